# Tools of the flow

# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_RUN = $(SYNTH_EXE) $(abspath tools/synth.tcl)
SYNTH_LOG_NAME = gatesyn.log

# place and route, which takes the flow's OpenROAD scripts
PNR_EXE ?= $(shell command -v laypnr)

# pictures, which the place-and-route tool does not draw
VIEW_EXE ?= $(shell command -v openroad)

# Prove the synthesized netlist equal to the RTL. The checker refuses paths through links and inputs
# in its own folder, so it runs in the real build folder with its inputs one folder below.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %.lib,$(SRAM_VIEWS))

equivalence: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	gatesyn ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -G NUM_TAPS=$(NUM_TAPS) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/out/ref.log 2>&1
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(abspath $(lib))'))|" \
	  tools/equivalence.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > out/stdout.txt 2>&1 || { tail -3 out/stdout.txt; exit 1; }
	@grep -o "Verdict: [A-Z-]*" $(EQUIV_DIR)/out/stdout.txt
