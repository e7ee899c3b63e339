# Gate-level runs of the reset phase check, with SDF and the kit's timing models (specify blocks, no
# -DFUNCTIONAL). Negative timing checks act, as the Liberty gives the gate's enable a negative hold.
# Violations are reported, not turned into unknowns, because the crossings' first flops violate by
# design. The macros are timed at their pins, as their models have no specify block.
RESET_PHASE_MODELS = --threads 1 --build-threads 1 -neg_tchk -sdf_macro $(subst $(eval) ,$(comma),$(SRAM_NAMES)) \
	-v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(foreach model,$(SRAM_MODELS),-v $(model))
reset_phase_run = $(SIM_EXE) sim $(RESET_PHASE_MODELS) -sdf $(1):reset_phase_tb.dut=$(2) -tchk_report $(3) --seed 1

# RTL run that gives every register its value after core reset
RESET_REFERENCE_RUN = $(SIM_EXE) sim $(SIM_MODELS) --seed 1

# Check the simulator's SDF summary in a run log: every cell and arc matched and applied, nothing
# skipped or unparsed, every macro matched. The only wires left unresolved may be those to antenna
# diodes, whose model has no input delay, so their count must equal the SDF's diode wires.
reset_phase_sdf_check = line=$$(grep -m1 '^\[sdf\]' $(1)); \
	diodes=$$(grep -c '\.DIODE ' $(2)); \
	echo "$$line" | grep -qE 'cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)' \
	&& echo "$$line" | grep -qE 'IOPATH ([0-9]+) \(\1 applied\)' \
	&& echo "$$line" | grep -qE 'TIMINGCHECK ([0-9]+) \(\1 applied\)' \
	&& echo "$$line" | grep -qE 'skipped constructs 0; parse errors 0' \
	&& echo "$$line" | grep -qE 'macro shells: ([0-9]+)/\1 matched' \
	&& echo "$$line" | grep -qE "applied, $$diodes unresolved\)"

# Count the simulator's timing check rows on one instance of the design.
reset_phase_tchk_rows = awk -F'\t' -v instance="reset_phase_tb.dut.$(1)" '$$2 == instance' $(2) | wc -l
