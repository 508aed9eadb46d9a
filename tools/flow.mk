# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH = $(PIN) $(SYNTH_TOOL) tools/synth.tcl
SYNTH_EFFORT := medium
CELL_COUNT = tclsh tools/cell_count.tcl

# PLACE AND ROUTE
PNR_TOOL := laypnr
PNR = $(PIN) $(PNR_TOOL) -exit

# SIMULATION
SIM_RTL = poppy sim
SIM_GATES = poppy sim -nospecify
