# LANE ALONE
# The lane alone with its own constraints, the slow and the fast corner in one session, as the
# flow's repair saw it, on the routed netlist and extraction that sign-off read.
foreach variable {NETLIST SPEF SDC} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        fail "cannot read [expr {[info exists ::env($variable)] ? $::env($variable) : $variable}]"
    }
}
set corner_names {slow fast}
define_corners {*}$corner_names
source flow/kit.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_kit_liberty $lib_dir SS -corner slow
read_kit_liberty $lib_dir FF -corner fast
read_verilog $::env(NETLIST)
link_design ndp_rdlane
set env(SIGNOFF_MODE) $mode
set clock_tree_built 1
read_sdc $::env(SDC)
foreach corner $corner_names {
    read_spef -corner $corner $::env(SPEF)
}
