# DECAP CELLS FROM SPICE
# Capacitance and leakage of the kit's decap cells, which have no Liberty view, from its extracted
# netlists in ngspice at TT and SS. A measurement, not a check: it fails only where a run gives no figure.
DECAP_SPICE = $(BUILD)/decap_spice
DECAP_SPICE_SCRIPT = $(PIN) $(PYTHON) scripts/decap_spice.py

.PHONY: decap-spice decap-spice-bad
decap-spice:
	@mkdir -p $(DECAP_SPICE)
	$(DECAP_SPICE_SCRIPT) --out $(DECAP_SPICE) --table runs/decap_cells.tsv | tee $(DECAP_SPICE)/run.log
	@grep -q '^decap spice: PASS' $(DECAP_SPICE)/run.log

# Three bad inputs, each of which must stop the script before it writes the table: a cell that the
# netlist lacks, a folder without model cards, and empty model cards, on which ngspice runs but
# measures nothing.
decap-spice-bad:
	@rm -rf $(DECAP_SPICE)/bad
	@mkdir -p $(DECAP_SPICE)/bad/empty_models
	@touch $(DECAP_SPICE)/bad/empty_models/7nm_TT.pm $(DECAP_SPICE)/bad/empty_models/7nm_SS.pm
	! $(DECAP_SPICE_SCRIPT) --out $(DECAP_SPICE)/bad/cell --table $(DECAP_SPICE)/bad/table.tsv \
	    --cells DECAPx3 > $(DECAP_SPICE)/bad/cell.log 2>&1
	@grep -q '^decap spice: FAIL no subcircuit DECAPx3_ASAP7_75t_R in ' $(DECAP_SPICE)/bad/cell.log
	! $(DECAP_SPICE_SCRIPT) --out $(DECAP_SPICE)/bad/missing --table $(DECAP_SPICE)/bad/table.tsv \
	    --models $(DECAP_SPICE)/bad/no_models > $(DECAP_SPICE)/bad/missing.log 2>&1
	@grep -q '^decap spice: FAIL cannot read .*/no_models/7nm_TT.pm' $(DECAP_SPICE)/bad/missing.log
	! $(DECAP_SPICE_SCRIPT) --out $(DECAP_SPICE)/bad/empty --table $(DECAP_SPICE)/bad/table.tsv \
	    --models $(DECAP_SPICE)/bad/empty_models > $(DECAP_SPICE)/bad/empty.log 2>&1
	@grep -q '^decap spice: FAIL .*: no measurement ' $(DECAP_SPICE)/bad/empty.log
	@test ! -e $(DECAP_SPICE)/bad/table.tsv
	@echo "decap spice bad inputs: PASS 3 inputs stopped the script"
