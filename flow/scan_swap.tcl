source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
# The RTL leaves scan_en unread until the chains exist, so its net may be missing.
set scan_en [$block findBTerm scan_en]
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en connect $scan_en_net
}

# FLIP-FLOPS TO SCAN FLIP-FLOPS
# DFFHQN and DFFLQN have scan twins SDFH and SDFL of the same drive, with the same D, CLK and QN.
# The twin has two more pins, which the database's own swap refuses, so each flip-flop is made
# anew under its name, with its nets and its group.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
        set scan [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        if {$scan eq "NULL"} {
            lappend kept [$inst getName]
            continue
        }
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $scan_en_net
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        incr swapped
    } elseif {[regexp {^DFF|^DHL|^DLL} $master]} {
        lappend kept [$inst getName]
    }
}
puts "scan_swap: $swapped flip-flops now scan flip-flops"
if {[llength $kept]} {
    puts "scan_swap: [llength $kept] storage cells without a scan twin: [lrange $kept 0 9]"
}

write_db $::env(STAGE_OUT)
