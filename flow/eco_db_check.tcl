set def_file $::env(DEF)
set odb_file $::env(ODB)
set label "eco db [file tail $odb_file]"

# DEF COUNTS
if {[catch {exec grep -E {^(COMPONENTS|PINS|SPECIALNETS|NETS) [0-9]+ ;} $def_file} lines]} {
    puts "$label: FAIL cannot read the section counts of $def_file"
    exit 1
}
set expected [dict create]
foreach line [split $lines "\n"] {
    dict set expected [lindex $line 0] [lindex $line 1]
}

# DATABASE COUNTS
# The database is read back in a session of its own, as the views and SDC sessions read it.
read_db $odb_file
set block [ord::get_db_block]
set special 0
set regular 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        incr special
    } else {
        incr regular
    }
}
set found [dict create COMPONENTS [llength [$block getInsts]] PINS [llength [$block getBTerms]] \
    SPECIALNETS $special NETS $regular]

set problems {}
dict for {section count} $found {
    if {![dict exists $expected $section]} {
        lappend problems "no $section count in $def_file"
    } elseif {[dict get $expected $section] != $count} {
        lappend problems "$section: [dict get $expected $section] in $def_file, $count in $odb_file"
    }
}
foreach problem $problems {
    puts "$label: $problem"
}
if {[llength $problems]} {
    puts "$label: FAIL [llength $problems] of 4 counts differ"
    exit 1
}
puts "$label: PASS [join [lmap {section count} $found { string cat "$count [string tolower $section]" }] {, }] as in $def_file"
