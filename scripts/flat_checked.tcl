# FLAT LOAD WITH WIRES
# Both levels through scripts/flat_load.tcl, which goes on without parasitics when a SPEF is
# missing; a measurement without wires is none, so every driver must be annotated. The caller
# defines fail.
foreach variable {MODE CORNER TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
foreach file [list $::env(TOP_SPEF) $::env(LANE_SPEF)] {
    if {![file readable $file]} {
        fail "cannot read '$file'"
    }
}
if {[catch {source scripts/flat_load.tcl} message]} {
    fail "flat load: $message"
}
if {[llength $load_problems]} {
    fail [join $load_problems ", "]
}
if {!$spef_read} {
    fail "parasitics not read"
}
lassign [unannotated_drivers] unannotated partial
if {$unannotated != 0 || $partial != 0} {
    fail "$unannotated drivers without parasitics, $partial in part"
}
