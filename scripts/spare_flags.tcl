read_db $::env(STAGE_IN)

set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend names [list [$inst getName] [$inst isDoNotTouch]]
    }
}
set out [open $::env(SPARE_FLAGS) w]
foreach entry [lsort -index 0 $names] {
    puts $out [join $entry]
}
close $out
puts "spare flags: [llength $names] spare cells in $::env(STAGE_IN)"
