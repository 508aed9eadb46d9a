# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH = $(PIN) $(SYNTH_TOOL) tools/synth.tcl
SYNTH_EFFORT := medium
CELL_COUNT = tclsh tools/cell_count.tcl

# PLACE AND ROUTE
PNR_TOOL := laypnr
PNR = $(PIN) $(PNR_TOOL) -exit

# TIMING
# The flat checks time both levels in the layout tool, since the standalone timer drops the clock
# behind a clock gate whose test enable is held at 1 (laypnr 0.25.0 against sta 3.1.0).
TIMER = $(PIN) $(PNR_TOOL) -exit

# SIMULATION
SIM_RTL = poppy sim
SIM_GATES = poppy sim -nospecify
