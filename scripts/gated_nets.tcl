source flow/load.tcl
source flow/core_gates.tcl
check_gated_nets
