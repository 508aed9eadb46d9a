# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_EFFORT := medium
CELL_COUNT = tclsh tools/cell_count.tcl

# PLACE AND ROUTE
PNR_TOOL := laypnr
PNR = $(PNR_TOOL) -exit
