# Build of the twtt block

comma := ,

DESIGN := twtt
NUM_TAPS ?= 32
NUM_CORES ?= 8
SYNTH_EFFORT ?= medium
SYNTH_CLOCK_GATING ?= 1
SYNTH_CLOCK_GATE ?= sky130_fd_sc_hd__sdlclkp_4
# The register file and the epoch timer gate their own registers, in groups that open only on events,
# so synthesis infers no second gate level below those gates.
SYNTH_CLOCK_GATE_EXCEPT ?= u_regs u_epoch
# Put at most eight register bits behind one inferred gate, so that each gate sits among its registers
# and drives them without a buffer level of its own, which keeps core_clk insertion within its limit
# with the inferred gates nested behind the ranging gate.
SYNTH_CLOCK_GATE_MAX_BITS ?= 8
# Let every enable be weighed for a gate, however few bits share it. Left to the cost estimate, synthesis
# of release 2.2 dropped the gates of the front end's 164 epoch-start register bits, which then took
# every edge of the ranging clock.
SYNTH_CLOCK_GATE_MIN_BITS ?= 1
RTL_DIR ?= rtl
RTL_FILES ?= $(RTL_DIR)/twtt_pkg.sv $(sort $(filter-out $(RTL_DIR)/twtt_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))

BUILD ?= build/$(DESIGN)
KIT := $(abspath $(BUILD)/kit)
STAMPS := $(BUILD)/stamps
WORK := $(abspath $(BUILD)/orfs)
RESULTS := $(WORK)/results/sky130hd/$(DESIGN)/base
LOGS := $(WORK)/logs/sky130hd/$(DESIGN)/base
REPORTS := $(WORK)/reports/sky130hd/$(DESIGN)/base
VIEWS := $(BUILD)/views

SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(foreach name,$(SRAM_NAMES),$(KIT)/$(name).lef $(KIT)/$(name)_TT_1p8V_25C.lib)
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(WORK) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) TWTT_KIT=$(KIT) \
	KLAYOUT_TECH_FILE=$(KIT)/sky130hd.lyt

.PHONY: all synth floorplan place cts grt route final gds views update-views eco check-floorplan early signoff ci ci-gate-probe ci-bench ci-place ci-equivalence ci-check-floorplan-cases ci-early pictures check-floorplan-cases equivalence clean FORCE
all: place

# Take a stage's settings from its own sections of the flow configuration.
settings = awk 'blank && /^\# /{section=substr($$0, 3)} {blank = ($$0 == "")} $(foreach s,design SRAM corners $(1),section ~ /^$(s)/ ||) 0' flow/config.mk

# Rewrite a stamp only when its inputs' content changes, so that a stage reruns on content alone.
define stamp
	@mkdir -p $(@D)
	@{ $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# SRAM views
# Hold the SRAM inputs to the plan's slew bound in place of the views' 0.04 ns, which no cell meets,
# so that repair drives them from beside the pins. The own check sram-slew judges the same bound.
SRAM_INPUT_SLEW_NS := 0.15

$(STAMPS)/kit.sum: FORCE
	$(call stamp,flow/kit_copies.py,echo SRAM_INPUT_SLEW_NS=$(SRAM_INPUT_SLEW_NS))

$(KIT)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib $(STAMPS)/kit.sum
	@mkdir -p $(@D)
	python3 flow/kit_copies.py lib $< $@ $(SRAM_INPUT_SLEW_NS)

# Give each SRAM input an antenna gate area, which the kit's LEF lacks, so that antenna repair sees it.
$(KIT)/%.lef: $(SRAM_DIR)/lef/%.lef flow/kit_copies.py
	@mkdir -p $(@D)
	python3 flow/kit_copies.py lef $< $@

# Map metal fill to the kit's fill layers in a copy of the layout technology, so that fill reaches the GDS.
$(KIT)/sky130hd.lyt: $(PLATFORM_DIR)/sky130hd.lyt flow/kit_copies.py
	@mkdir -p $(@D)
	python3 flow/kit_copies.py lyt $< $@

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc flow/synth.sdc tools/synth.tcl $(SRAM_VIEWS)

$(STAMPS)/synth.sum: FORCE $(SRAM_VIEWS)
	$(call stamp,$(SYNTH_INPUTS),echo NUM_TAPS=$(NUM_TAPS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_CLOCK_GATE_EXCEPT="$(SYNTH_CLOCK_GATE_EXCEPT)" SYNTH_CLOCK_GATE_MAX_BITS=$(SYNTH_CLOCK_GATE_MAX_BITS) SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS))

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(@D)
	cd $(@D) && env DESIGN_HOME=$(CURDIR) NUM_CORES=$(NUM_CORES) SYNTH_TOP=$(DESIGN) \
	  SYNTH_FILES="$(abspath $(RTL_FILES))" SYNTH_PARAMETERS="NUM_TAPS $(NUM_TAPS)" \
	  SYNTH_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %.lib,$(SRAM_VIEWS))" \
	  SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	  SYNTH_LEFS="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(SRAM_VIEWS))" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_CLOCK_GATE_EXCEPT="$(SYNTH_CLOCK_GATE_EXCEPT)" SYNTH_CLOCK_GATE_MAX_BITS=$(SYNTH_CLOCK_GATE_MAX_BITS) SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) \
	  SYNTH_SDC=$(abspath flow/synth.sdc) FUNC_SDC=$(abspath constraints/func.sdc) \
	  SYNTH_REPORTS=$(abspath $(@D)) SYNTH_NETLIST=$(abspath $@).new SYNTH_STAGES=$(abspath $(@D))/stages \
	  $(SYNTH_RUN) > $(SYNTH_LOG_NAME) 2>&1 || { tail -30 $(SYNTH_LOG_NAME); exit 1; }
	mv $@.new $@
	@grep -E "cells|slack|FLOW-04" $(@D)/$(SYNTH_LOG_NAME) | tail -8

# Keep cells that have no scan twin, the slow enable flops and the kit's special cells out of the netlist.
SYNTH_DONT_USE = sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__probe* \
	sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__*dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdly*

synth: $(SYNTH_NETLIST)

# floorplan, macros, taps, grid and scan flops
FLOORPLAN_SCRIPTS = flow/reset_arcs.tcl flow/floorplan.tcl flow/floorplan_post.tcl flow/scan_swap.tcl flow/queries.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/flow.sdc constraints/func.sdc

$(STAMPS)/floorplan.sum: FORCE $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS),$(call settings,floorplan ADC macros taps))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp flow/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# placement, with the scan chains stitched after the first pass
$(STAMPS)/place.sum: FORCE $(RESULTS)/2_floorplan.odb
	$(call stamp,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/scan_stitch.tcl flow/pins.tcl flow/padding.tcl flow/place_pre.tcl flow/spares.tcl flow/place_gates.tcl flow/place_post.tcl flow/place_launch.tcl flow/port_buffers.tcl,$(call settings,scan placement spares))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report.tcl) RUN_LOG_NAME_STEM=3_report REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc > /dev/null
	@grep "^Summary" $(LOGS)/3_report.log
	@mkdir -p $(VIEWS)
	EXPORT_ODB=$@ EXPORT_DEF=$(abspath $(VIEWS))/place.def $(PNR_EXE) -exit -no_init flow/export.tcl > $(LOGS)/3_6_export.log 2>&1

place: $(RESULTS)/3_place.odb

# clock tree
$(STAMPS)/cts.sum: FORCE $(RESULTS)/3_place.odb
	$(call stamp,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/cts_pre.tcl flow/gate_centres.tcl flow/clock_trunk.tcl flow/clock_pads.tcl flow/cts_post.tcl flow/padding.tcl flow/flow.sdc constraints/func.sdc,$(call settings,clock))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS) do-cts

cts: $(RESULTS)/4_cts.odb

# global route and antennas
$(STAMPS)/grt.sum: FORCE $(RESULTS)/4_cts.odb
	$(call stamp,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/grt_pre.tcl flow/grt_post.tcl flow/clock_pads.tcl,$(call settings,routing))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt

grt: $(RESULTS)/5_1_grt.odb

# detailed route
$(STAMPS)/route.sum: FORCE $(RESULTS)/5_1_grt.odb
	$(call stamp,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc flow/drt_post.tcl flow/clock_pads.tcl,$(call settings,routing))

$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# fill, final report and GDS
$(STAMPS)/final.sum: FORCE $(RESULTS)/5_route.odb
	$(call stamp,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc,$(call settings,finishing))

$(RESULTS)/6_final.odb: $(STAMPS)/final.sum
	$(ORFS) do-finish
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report.tcl) RUN_LOG_NAME_STEM=6_timing REPORT_ODB=6_final.odb REPORT_SDC=6_final.sdc \
	  REPORT_SPEF=$(RESULTS)/6_final.spef > /dev/null
	@grep "^Summary" $(LOGS)/6_timing.log
	@mkdir -p $(VIEWS)
	EXPORT_ODB=$@ EXPORT_DEF=$(abspath $(VIEWS))/final.def $(PNR_EXE) -exit -no_init flow/export.tcl > $(LOGS)/6_export.log 2>&1

final: $(RESULTS)/6_final.odb

gds: $(RESULTS)/6_final.odb $(KIT)/sky130hd.lyt
	$(ORFS) do-gds

# hand-off views: GDS, abstract, netlist, SPEF per corner, Liberty per corner and mode, SDC per mode
PYTHON_EXE ?= python3
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_ENV = VIEW_ODB=$(RESULTS)/6_final.odb VIEW_DESIGN=$(DESIGN) VIEW_OUT=$(abspath $(HANDOFF)) \
	VIEW_MACRO_LIBS="$(abspath $(filter %.lib,$(SRAM_VIEWS)))"
VIEW_FILES = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).func.sdc $(DESIGN).shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN).$(corner).spef $(foreach mode,$(VIEW_MODES),$(DESIGN).$(corner).$(mode).lib))

# Write the models from constraints without the driving cells, which would otherwise be counted into
# every arc of the model.
$(HANDOFF)/%_views.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

# Mark the abstract and the models as generated, in place of the writer's own first line.
GENERATED_LINE := Generated by make views from the routed database. Do not edit.
mark_generated = sed -i -e '1s|^\# generated-by: .*|\# $(GENERATED_LINE)|' -e '1s|^/\* generated-by: .*|/* $(GENERATED_LINE) */|' $(1)

# Write each corner's models in sessions of their own, since with several corners loaded a fast model
# took the slow clock-to-output. Extract each corner with the open extractor from the DEF that sign-off
# reads, because the place-and-route tool's own extraction gave 9.6% more wire capacitance than
# sign-off's (394.5 against 360.0 pF at ss on run 22's layout).
views: gds $(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(mode)_views.sdc)
	@mkdir -p $(HANDOFF)
	VIEW_GDS_IN=$(RESULTS)/6_final.gds VIEW_GDS_OUT=$(abspath $(HANDOFF))/$(DESIGN).gds $(PYTHON_EXE) flow/gds_pins.py > $(HANDOFF)/gds.log 2>&1
	$(VIEW_ENV) $(PNR_EXE) -exit -no_init flow/view_block.tcl > $(HANDOFF)/block.log 2>&1
	@pids=""; \
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in ss*) rc=max;; tt*) rc=nom;; ff*) rc=min;; esac; \
	  ( export $(VIEW_ENV) VIEW_CORNER=$$corner VIEW_CELL_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib; \
	    VIEW_PLATFORM=$(PLATFORM_DIR) VIEW_MACRO_LEFS="$(abspath $(filter %.lef,$(SRAM_VIEWS)))" VIEW_DEF=$(abspath $(VIEWS))/final.def \
	      VIEW_RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$$rc.calibre \
	      $(VIEW_EXE) -exit -no_init flow/view_extract.tcl > $(HANDOFF)/extract.$$corner.log 2>&1 && \
	    VIEW_MODE=func VIEW_SDC=$(abspath $(HANDOFF))/func_views.sdc \
	      $(PNR_EXE) -exit -no_init flow/view_corner.tcl > $(HANDOFF)/corner.$$corner.func.log 2>&1 && \
	    VIEW_MODE=shift VIEW_SDC=$(abspath $(HANDOFF))/shift_views.sdc \
	      $(PNR_EXE) -exit -no_init flow/view_corner.tcl > $(HANDOFF)/corner.$$corner.shift.log 2>&1 ) & \
	  pids="$$pids $$!"; \
	done; \
	for mode in $(VIEW_MODES); do \
	  $(VIEW_ENV) VIEW_MODE=$$mode VIEW_CELL_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    VIEW_SDC=$(abspath constraints)/$$mode.sdc \
	    $(PNR_EXE) -exit -no_init flow/view_mode.tcl > $(HANDOFF)/mode.$$mode.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^Views:" $(HANDOFF)/*.log; \
	exit $$status
	$(call mark_generated,$(HANDOFF)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(DESIGN).$(corner).$(mode).lib)))
	@for file in $(VIEW_FILES); do \
	  [ -s $(HANDOFF)/$$file ] || { echo "views: $$file is missing"; exit 1; }; \
	done; \
	echo "views: every view written to $(HANDOFF)"

# Copy the abstract and the models into the repository after a change of the layout. Sign-off holds
# the committed copies equal to the views just built.
COMMITTED_VIEWS := $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(DESIGN).$(corner).$(mode).lib))
update-views: views
	cp $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS)) views/

# ECO on the final database
$(STAMPS)/eco.sum: FORCE $(RESULTS)/6_final.odb
	$(call stamp,$(RESULTS)/6_final.odb flow/eco.tcl flow/liberty.tcl flow/padding.tcl,true)

$(BUILD)/eco/$(DESIGN).odb: $(STAMPS)/eco.sum
	@mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(abspath flow) FLOW_SDC=$(abspath flow/flow.sdc) FUNC_SDC=$(abspath constraints/func.sdc) \
	  SLOW_LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %.lib,$(SRAM_VIEWS))" \
	  FAST_LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(filter %.lib,$(SRAM_VIEWS))" \
	  ECO_IN=$(RESULTS)/6_final.odb ECO_OUT=$(abspath $@) $(PNR_EXE) -exit -no_init flow/eco.tcl > $(@D)/eco.log 2>&1
	EXPORT_ODB=$(abspath $@) EXPORT_DEF=$(abspath $(@D))/$(DESIGN).def $(PNR_EXE) -exit -no_init flow/export.tcl > $(@D)/export.log 2>&1

eco: $(BUILD)/eco/$(DESIGN).odb

# checks
check-floorplan: $(VIEWS)/place.def
	CHECK_DEF=$(abspath $(VIEWS))/place.def CHECK_CONFIG=$(abspath flow/config.mk) CHECK_KIT=$(KIT) \
	  $(VIEW_EXE) -exit -no_init scripts/check_floorplan.tcl

$(VIEWS)/place.def: $(RESULTS)/3_place.odb

# Run the check on a configuration that must fail, then on the flow's own.
check-floorplan-cases: $(VIEWS)/place.def
	@echo "check-floorplan-cases: tests/cases/check_floorplan/bad_config.mk must fail"
	@if CHECK_DEF=$(abspath $(VIEWS))/place.def CHECK_CONFIG=$(abspath tests/cases/check_floorplan/bad_config.mk) CHECK_KIT=$(KIT) \
	  $(VIEW_EXE) -exit -no_init scripts/check_floorplan.tcl > $(VIEWS)/check_bad.log 2>&1; then \
	  echo "check-floorplan-cases: the bad configuration passed"; exit 1; fi
	@grep "^MISS" $(VIEWS)/check_bad.log
	@echo "check-floorplan-cases: flow/config.mk must pass"
	@$(MAKE) --no-print-directory check-floorplan > $(VIEWS)/check_good.log 2>&1 || { grep "^MISS" $(VIEWS)/check_good.log; exit 1; }
	@echo "check-floorplan-cases: 2 passed, 0 failed"

# pictures
$(VIEWS)/%.png: $(VIEWS)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_KIT=$(KIT) PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=2.0 \
	  $(VIEW_EXE) -exit -no_init flow/picture.tcl > $(@:.png=.picture.log) 2>&1

pictures: $(VIEWS)/place.png $(VIEWS)/final.png $(VIEWS)/trunk.png $(VIEWS)/spares.png

# Draw core_clk's trunk over the floorplan: the risers from the pin, the spine segments and the taps'
# connections to their leaves, as straight lines from each driver to its loads.
$(VIEWS)/trunk.png: $(VIEWS)/final.def flow/trunk_picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_KIT=$(KIT) PICTURE_WIDTH=900 PICTURE_DRAW=$(abspath $(VIEWS))/trunk.mvg \
	  $(VIEW_EXE) -exit -no_init flow/trunk_picture.tcl > $(VIEWS)/trunk.picture.log 2>&1 || { tail -3 $(VIEWS)/trunk.picture.log; exit 1; }
	convert mvg:$(VIEWS)/trunk.mvg $@

# Draw the spare clusters over the floorplan, each with a circle of its reach, in red where an ECO uses it.
$(VIEWS)/spares.png: $(VIEWS)/final.def flow/spare_picture.tcl
	$(SPARE_SETTINGS) PICTURE_DEF=$(abspath $<) PICTURE_KIT=$(KIT) PICTURE_WIDTH=900 PICTURE_DRAW=$(abspath $(VIEWS))/spares.mvg \
	  $(VIEW_EXE) -exit -no_init flow/spare_picture.tcl > $(VIEWS)/spares.picture.log 2>&1 || { tail -3 $(VIEWS)/spares.picture.log; exit 1; }
	convert mvg:$(VIEWS)/spares.mvg $@

doc/spares.png: $(VIEWS)/spares.png
	cp $< $@

doc/trunk.png: $(VIEWS)/trunk.png
	cp $< $@

# Scale the routed picture down for the README.
doc/layout.png: $(VIEWS)/final.png
	convert $< -resize 480x -colors 16 -strip $@

early: $(VIEWS)/place.def
	signoff run signoff/$(DESIGN).toml --early $(VIEWS)/place.def

# Rebuild every result through the views, then run sign-off and the own checks, both whatever the other
# says. Only SIGNOFF PASS and own checks within the specification's limits end with status 0; an aim
# that the project set itself prints as AIM MISS and stands in signoff/pending.
signoff: views
	@mkdir -p $(BUILD)
	@status=0; \
	signoff run signoff/$(DESIGN).toml 2>&1 | tee $(BUILD)/signoff.log; \
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff.log || { echo "make signoff: sign-off did not pass"; status=1; }; \
	{ $(MAKE) -k --no-print-directory own-checks 2>&1 || echo "make signoff: an own check failed"; } | tee $(BUILD)/own_checks.log; \
	! grep -q "^make signoff: an own check failed" $(BUILD)/own_checks.log || status=1; \
	grep "AIM MISS" $(BUILD)/own_checks.log | sed 's/^/make signoff: /'; \
	exit $$status

# continuous integration: bench, placement, equivalence, floorplan check and early sign-off
CI_STEPS = model bench gate-probe place equivalence check-floorplan-cases early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage

ci-gate-probe: gate-probe

ci-model:
	/usr/bin/python3 -m pytest -q model/tests

ci-place: place
ci-equivalence: equivalence
ci-check-floorplan-cases: check-floorplan-cases
ci-early: early

clean:
	rm -rf $(BUILD)/orfs $(BUILD)/stamps $(BUILD)/synth $(BUILD)/views $(BUILD)/eco $(BUILD)/equiv

# tools, last so that their rules see the paths above
include tools/tools.mk

# own checks of the targets that sign-off does not measure
CHECKS := $(BUILD)/checks
ROUTED_DEF ?= $(RESULTS)/6_final.def
ROUTED_ODB ?= $(RESULTS)/6_final.odb
ROUTED_NETLIST ?= $(RESULTS)/6_final.v
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/verilog/$(name).v)
TIMING_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CORE_PERIOD_NS := 12.218
CHECK_ENV = CHECK_LIBS=$(CELL_LIBS) CHECK_PLATFORM=$(PLATFORM_DIR) CHECK_KIT=$(KIT) \
	CHECK_RC_DIR=$(PDK_ROOT)/sky130A/libs.tech/openlane CHECK_WORK=$(abspath $(CHECKS)) CHECK_DEF=$(abspath $(ROUTED_DEF))

# limits of the specification
LANE_SPREAD_MAX_NS := 0.5
# Hold core_clk to the specification's limits, and report the trunk's aims, which keep 0.5 ns of the
# insertion limit and 0.2 ns of the skew limit in hand for the chip top.
CLOCK_INSERTION_MAX_NS := 3.5
CLOCK_SKEW_MAX_NS := 0.6
CLOCK_INSERTION_AIM_NS := 3.0
CLOCK_SKEW_AIM_NS := 0.4
IDLE_POWER_MAX_PCT := 15
# Report the standard-cell power aims at the judged corner, which do not fail the check.
POWER_LOAD_AIM_MW := 15.9
POWER_IDLE_AIM_MW := 2.0
# The specification's corner is judged; the typical corner is reported beside it.
POWER_JUDGED_CORNER := ss_100C_1v60
POWER_CORNERS := ss_100C_1v60 tt_025C_1v80
GATED_SHARE_MIN_PCT := 85

.PHONY: review-macro-gate-reach spares unloaded-cells detours lane-spread clock-tree gated-share idle-power power-breakdown sram-slew sram-edges scan-shift xcheck check-scripts own-checks formal formal-corr-tap formal-reset-stage2 formal-discriminator worst-paths boundary-model

# Time every ADC lane at each corner, one session a corner.
LANE_SPREAD_SDC ?= constraints/func.sdc
lane-spread:
	@mkdir -p $(CHECKS)
	@pids=""; \
	for corner in $(TIMING_CORNERS); do \
	  $(CHECK_ENV) CHECK_SDC="$(abspath $(LANE_SPREAD_SDC))" CHECK_CORNER=$$corner LANE_SPREAD_MAX_NS=$(LANE_SPREAD_MAX_NS) \
	    $(VIEW_EXE) -exit -no_init scripts/lane_spread.tcl > $(CHECKS)/lane_spread.$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(TIMING_CORNERS); do \
	  grep -E "^(lane_spread|lane |rx_|lb_|FIGURE|Error)" $(CHECKS)/lane_spread.$$corner.log | grep -v "^lane_spread: reading"; \
	done; \
	exit $$status

# Measure core_clk insertion and skew at the slow corner.
CLOCK_TREE_SDC ?= constraints/func.sdc
clock-tree:
	@mkdir -p $(CHECKS)
	@$(CHECK_ENV) CHECK_SDC="$(abspath $(CLOCK_TREE_SDC))" CHECK_CORNER=ss_100C_1v60 \
	  CLOCK_INSERTION_MAX_NS=$(CLOCK_INSERTION_MAX_NS) CLOCK_SKEW_MAX_NS=$(CLOCK_SKEW_MAX_NS) \
	  CLOCK_INSERTION_AIM_NS=$(CLOCK_INSERTION_AIM_NS) CLOCK_SKEW_AIM_NS=$(CLOCK_SKEW_AIM_NS) \
	  $(VIEW_EXE) -exit -no_init scripts/clock_tree.tcl > $(CHECKS)/clock_tree.log 2>&1; \
	  status=$$?; grep -v -E "^\[|^OpenROAD|^Features|^This program|^Components" $(CHECKS)/clock_tree.log; exit $$status

# Count the flops behind clock gates in the routed database, or in a netlist given as GATED_NETLIST.
gated-share:
	@mkdir -p $(CHECKS)
	@if [ -n "$(GATED_NETLIST)" ]; then \
	  CHECK_PLATFORM=$(PLATFORM_DIR) CHECK_KIT=$(KIT) CHECK_NETLIST=$(abspath $(GATED_NETLIST)) CHECK_TOP=$(GATED_TOP) \
	    GATED_SHARE_MIN_PCT=$(GATED_SHARE_MIN_PCT) $(VIEW_EXE) -exit -no_init scripts/gated_share.tcl > $(CHECKS)/gated_share.log 2>&1; \
	else \
	  CHECK_ODB=$(abspath $(ROUTED_ODB)) GATED_SHARE_MIN_PCT=$(GATED_SHARE_MIN_PCT) \
	    $(PNR_EXE) -exit -no_init scripts/gated_share.tcl > $(CHECKS)/gated_share.log 2>&1; \
	fi; \
	status=$$?; grep -E "^(gated_share|FIGURE|u_|Error)" $(CHECKS)/gated_share.log; exit $$status

# Shift a pattern through every chain, with the lengths that the stitching reported.
SCAN_LENGTHS ?= $(LOGS)/3_1_place_gp_skip_io.log
scan-shift:
	@mkdir -p $(CHECKS)/scan
	@lengths=$$(sed -n -E 's/^Scan: chain ([0-9]+) has ([0-9]+) flops.*/+chain\1=\2/p' $(SCAN_LENGTHS)); \
	echo "scan-shift: chain lengths from $(SCAN_LENGTHS):" $$lengths; \
	[ -n "$$lengths" ] || { echo "scan-shift: no chain lengths found"; exit 1; }; \
	cd $(CHECKS)/scan && $(SCAN_RUN) $$lengths > scan_shift.log 2>&1; \
	grep -E "^(scan:|ERROR|FIGURE|SCAN)" scan_shift.log; \
	grep -q "^SCAN PASS" scan_shift.log

# Compare standard-cell power over the workload's idle window with a full-load window of the same
# length, each dumped by its own gate-level run of the routed netlist. The testbench switches ranging
# off during the epoch before the idle window, so the full-load window ends one epoch (8,184 core
# cycles) before the idle window starts. A windows file with load_start_ns and load_end_ns figures
# sets the full-load window instead.
POWER_WINDOWS ?= $(CHECKS)/workload.log
ACTIVITY_SOURCES = $(filter tb/%,$(WORKLOAD_FILES)) tb/activity_tb.sv
EPOCH_NS := $(shell awk 'BEGIN {printf "%d", 8184 * $(CORE_PERIOD_NS) + 0.5}')

# Set load_from, load_to, idle_from and idle_to in the shell from the figures in POWER_WINDOWS.
power_windows = figure() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name {value = $$3} END {print value}' $(POWER_WINDOWS); }; \
	idle_from=$$(figure idle_start_ns); idle_to=$$(figure idle_end_ns); \
	load_from=$$(figure load_start_ns); load_to=$$(figure load_end_ns); \
	[ -n "$$idle_from" ] && [ -n "$$idle_to" ] || { echo "$(1): no idle window in $(POWER_WINDOWS)"; exit 1; }; \
	if [ -z "$$load_from" ]; then load_to=$$((idle_from - $(EPOCH_NS))); load_from=$$((load_to - idle_to + idle_from)); fi

idle-power: $(POWER_WINDOWS)
	@mkdir -p $(CHECKS)/activity
	@grep -E "^(BENCH|simulator)" $(POWER_WINDOWS) | sed 's/^/idle-power: workload run ended with /' || true
	@$(call power_windows,idle-power); \
	echo "idle-power: full load from $$load_from to $$load_to ns, idle from $$idle_from to $$idle_to ns"; \
	previous=""; \
	for window in "$$load_from $$load_to" "$$idle_from $$idle_to"; do \
	  [ "$$window" = "$$previous" ] && continue; previous=$$window; \
	  set -- $$window; run=$(abspath $(CHECKS))/activity/window_$$1_$$2; \
	  if [ ! -s $$run.vcd ] || [ -n "$$(find $(ROUTED_NETLIST) $(ACTIVITY_SOURCES) -newer $$run.vcd)" ] \
	    || ! grep -qs "^ACTIVITY DONE" $$run.log; then \
	    echo "idle-power: simulating the routed netlist to $$2 ns"; \
	    (cd $(CHECKS)/activity && $(ACTIVITY_RUN) +activity_file=$$run.vcd \
	      +activity_from_ns=$$1 +activity_to_ns=$$2 > $$run.log 2>&1) & \
	  fi; \
	done; \
	wait; \
	for window in "$$load_from $$load_to" "$$idle_from $$idle_to"; do \
	  set -- $$window; run=$(abspath $(CHECKS))/activity/window_$$1_$$2; \
	  grep -qs "^ACTIVITY DONE" $$run.log || { echo "idle-power: the run for $$1 to $$2 ns did not finish"; tail -5 $$run.log; exit 1; }; \
	done; \
	status=0; \
	for corner in $(POWER_CORNERS); do \
	  $(CHECK_ENV) CHECK_SDC="$(abspath constraints/func.sdc)" CHECK_CORNER=$$corner IDLE_POWER_MAX_PCT=$(IDLE_POWER_MAX_PCT) \
	    POWER_LOAD_AIM_MW=$(POWER_LOAD_AIM_MW) POWER_IDLE_AIM_MW=$(POWER_IDLE_AIM_MW) \
	    POWER_JUDGED=$$([ $$corner = $(POWER_JUDGED_CORNER) ] && echo 1 || echo 0) POWER_VCD_SCOPE=activity_tb/bench/dut CHECK_THREADS=4 \
	    POWER_LOAD_VCD=$(abspath $(CHECKS))/activity/window_$${load_from}_$${load_to}.vcd \
	    POWER_IDLE_VCD=$(abspath $(CHECKS))/activity/window_$${idle_from}_$${idle_to}.vcd \
	    $(VIEW_EXE) -exit -no_init scripts/idle_power.tcl > $(CHECKS)/idle_power.$$corner.log 2>&1 || status=1; \
	  grep -E "^(idle_power|FIGURE|Group|Sequential|Combinational|Clock|Macro|Pad|Total|Error)" $(CHECKS)/idle_power.$$corner.log | grep -v "^idle_power: reading"; \
	done; \
	exit $$status

# Break the power of both windows down by group, unit and clock cell type at each power corner, from
# the dumps that idle-power leaves in POWER_ACTIVITY. Give POWER_SPEF, with % for the corner, to read
# saved parasitics in place of extracting them again.
POWER_ACTIVITY ?= $(abspath $(CHECKS))/activity
POWER_SPEF ?=
POWER_SUM_TOLERANCE_PCT := 0.5
power-breakdown:
	@mkdir -p $(CHECKS)/power_breakdown
	@$(call power_windows,power-breakdown); \
	echo "power-breakdown: full load from $$load_from to $$load_to ns, idle from $$idle_from to $$idle_to ns"; \
	load_vcd=$(POWER_ACTIVITY)/window_$${load_from}_$${load_to}.vcd; \
	idle_vcd=$(POWER_ACTIVITY)/window_$${idle_from}_$${idle_to}.vcd; \
	for vcd in $$load_vcd $$idle_vcd; do \
	  [ -s $$vcd ] || { echo "power-breakdown: FAIL: no activity dump $$vcd, which make idle-power writes"; exit 1; }; \
	done; \
	status=0; \
	for corner in $(POWER_CORNERS); do \
	  $(CHECK_ENV) CHECK_SDC="$(abspath constraints/func.sdc)" CHECK_CORNER=$$corner CHECK_THREADS=4 \
	    CHECK_SPEF=$(subst %,$$corner,$(POWER_SPEF)) POWER_VCD_SCOPE=activity_tb/bench/dut \
	    POWER_SUM_TOLERANCE_PCT=$(POWER_SUM_TOLERANCE_PCT) POWER_TABLE_DIR=$(abspath $(CHECKS))/power_breakdown \
	    POWER_LOAD_VCD=$$load_vcd POWER_IDLE_VCD=$$idle_vcd \
	    $(VIEW_EXE) -exit -no_init scripts/power_breakdown.tcl > $(CHECKS)/power_breakdown/$$corner.log 2>&1 || status=1; \
	  grep -v -E "^\[|^(OpenROAD|Features|This program|Components|Annotated) |^power_breakdown: reading" \
	    $(CHECKS)/power_breakdown/$$corner.log; \
	done; \
	exit $$status

# Hold the SRAM data and control inputs to the plan's slew bound at the slow corner, in each mode.
sram-slew:
	@mkdir -p $(CHECKS)
	@status=0; \
	for mode in func shift; do \
	  $(CHECK_ENV) CHECK_SDC="$(abspath constraints/$$mode.sdc)" CHECK_CORNER=ss_100C_1v60 SRAM_INPUT_SLEW_MAX_NS=$(SRAM_INPUT_SLEW_NS) \
	    $(VIEW_EXE) -exit -no_init scripts/sram_slew.tcl > $(CHECKS)/sram_slew.$$mode.log 2>&1 || status=1; \
	  echo "sram-slew: $$mode mode"; grep -E "^(sram_slew|FIGURE|Error)" $(CHECKS)/sram_slew.$$mode.log | grep -v "^sram_slew: reading"; \
	done; \
	exit $$status

# Count each macro's clock edges and selected edges over the workload's RTL run, and delete the dump,
# whatever the count gives.
SRAM_EDGES_RTL ?= $(RTL_FILES)
SRAM_EDGES_FILES = $(SRAM_EDGES_RTL) tb/twtt_tb_pkg.sv tb/adc_source.sv tb/ahb_master.sv tb/twtt_tb.sv tests/sram_edges/sram_edges_tb.sv
sram-edges:
	@mkdir -p $(CHECKS)/sram_edges
	@printf '%s\n' $(abspath $(SRAM_EDGES_FILES)) > $(CHECKS)/sram_edges/sram_edges.f
	@echo "sram-edges: workload run on $(words $(SRAM_EDGES_RTL)) design files, dumping the macro and wrapper clocks and the chip selects"
	@cd $(CHECKS)/sram_edges && rm -f edges.vcd && $(SRAM_EDGES_RUN) +edges_file=edges.vcd > run.log 2>&1; \
	  run_status=$$?; grep -E "^(BENCH|SRAM EDGES)|Error|error:" run.log | head -10; \
	  SRAM_EDGES_VCD=edges.vcd tclsh $(abspath scripts/sram_edges.tcl); \
	  status=$$?; rm -f edges.vcd; \
	  [ $$run_status -eq 0 ] || echo "sram-edges: FAIL: the workload run ended with status $$run_status"; \
	  [ $$run_status -eq 0 ] && [ $$status -eq 0 ]

# List every spare cell by cluster, cell, place and state (free, or used with its nets), and check that
# each free one has its inputs tied and its outputs open. A sed script given as SPARES_DEF_EDIT
# edits a copy of the layout first.
SPARE_SETTINGS = $(shell sed -n 's/^export \(SPARE_[A-Z_]*\) = \(.*\)/\1="\2"/p' flow/config.mk)
SPARES_DEF ?= $(ROUTED_DEF)
SPARES_DEF_EDIT ?=
spares:
	@mkdir -p $(CHECKS)
	@def=$(abspath $(SPARES_DEF)); \
	if [ -n "$(SPARES_DEF_EDIT)" ]; then \
	  sed -f $(SPARES_DEF_EDIT) $$def > $(CHECKS)/spares_edited.def; def=$(abspath $(CHECKS))/spares_edited.def; \
	  echo "spares: $(SPARES_DEF) edited by $(SPARES_DEF_EDIT)"; \
	fi; \
	$(SPARE_SETTINGS) CHECK_PLATFORM=$(PLATFORM_DIR) CHECK_KIT=$(KIT) CHECK_DEF=$$def \
	  $(VIEW_EXE) -exit -no_init scripts/spare_report.tcl > $(CHECKS)/spares.log 2>&1; \
	status=$$?; grep -v -E "^\[|^(OpenROAD|Features|This program|Components) |^spares: reading" $(CHECKS)/spares.log; exit $$status

own-checks: spares unloaded-cells lane-spread clock-tree gated-share idle-power sram-slew sram-edges scan-shift xcheck gate-probe boundary-model reset-phase review-reset-pin-paths review-macro-gate-reach reset-bus reset-bus-gate slew-filter kalman-unit

# Report the worst path of each path group, setup at ss and hold at ff, in each mode, for the run records.
# the free-clock gates whose enables take the gate reset
RESET_GATES := u_ranging_gate.u_cell u_epoch.u_event_gate.u_cell u_epoch.u_count_gate.u_cell
worst-paths:
	@mkdir -p $(CHECKS)
	@status=0; \
	for run in func:ss_100C_1v60:max func:ff_n40C_1v95:min shift:ss_100C_1v60:max shift:ff_n40C_1v95:min; do \
	  set -- $$(echo $$run | tr : ' '); \
	  $(CHECK_ENV) CHECK_SDC="$(abspath constraints/$$1.sdc)" CHECK_CORNER=$$2 PATHS_MODE=$$1 PATHS_DELAY=$$3 CHECK_THREADS=4 PATHS_GATES="$(RESET_GATES)" \
	    $(VIEW_EXE) -exit -no_init scripts/worst_paths.tcl > $(CHECKS)/worst_paths.$$1.$$2.log 2>&1 || status=1; \
	  grep -E "^(worst_paths|GROUP|NET|Error)" $(CHECKS)/worst_paths.$$1.$$2.log | grep -v "^worst_paths: reading"; \
	done; \
	exit $$status

# Time core reset through the registers' reset-to-output arcs, which the timer leaves out by default:
# from core_rst_n to the three core_clk output pins against their 6.5 ns (the 12 ns reset bound less
# the 5.5 ns output delay), and from the clocked reset register and from core_rst_n through the gate
# reset into the three gate enables. Further constraint files given in RESET_PIN_PATHS_SDC are read
# after the mode's own.
RESET_PIN_PATHS_SDC ?=
review-reset-pin-paths:
	@mkdir -p $(CHECKS)
	@status=0; \
	for run in ss_100C_1v60:max ff_n40C_1v95:min; do \
	  set -- $$(echo $$run | tr : ' '); \
	  $(CHECK_ENV) CHECK_SDC="$(abspath constraints/func.sdc $(RESET_PIN_PATHS_SDC))" CHECK_CORNER=$$1 PATHS_DELAY=$$2 PIN_BUDGET_NS=6.5 \
	    $(VIEW_EXE) -exit -no_init tests/review/reset_pin_paths.tcl > $(CHECKS)/reset_pin_paths.$$1.log 2>&1 || status=1; \
	  grep -E "^(reset_pin_paths|Error)" $(CHECKS)/reset_pin_paths.$$1.log | grep -v "^reset_pin_paths: reading"; \
	done; \
	exit $$status

# Measure each SRAM's clock gate against the macro's clk0 pin, which the plan's macro clock timing
# takes as adjacent. MACRO_GATE_DEF_EDIT names a sed script that edits the routed DEF first.
MACRO_GATE_DEF_EDIT ?=
review-macro-gate-reach:
	@mkdir -p $(CHECKS)
	@def=$(abspath $(ROUTED_DEF)); \
	if [ -n "$(MACRO_GATE_DEF_EDIT)" ]; then \
	  sed -f $(MACRO_GATE_DEF_EDIT) $$def > $(CHECKS)/macro_gate_edited.def; def=$(abspath $(CHECKS))/macro_gate_edited.def; \
	  echo "review-macro-gate-reach: $(ROUTED_DEF) edited by $(MACRO_GATE_DEF_EDIT)"; \
	fi; \
	CHECK_PLATFORM=$(PLATFORM_DIR) CHECK_KIT=$(KIT) CHECK_DEF=$$def \
	  $(VIEW_EXE) -exit -no_init tests/review/macro_gate_reach.tcl > $(CHECKS)/macro_gate_reach.log 2>&1; \
	status=$$?; grep -E "^(macro_gate_reach|Error)" $(CHECKS)/macro_gate_reach.log | grep -v "reading"; exit $$status

# Time the boundary of each corner and mode once through the model and once through the routed netlist
# with the corner's parasitics, under the mode's clocks, case analysis, drive, load and derates, and
# compare each port group. The twelve sessions run side by side. A pairs file of "CORNER:MODEL_CORNER"
# words times a netlist corner against another corner's model.
TIMER_EXE ?= $(shell command -v sta)
BOUNDARY_MODELS ?= views
BOUNDARY_PAIRS_FILE ?=
BOUNDARY_PAIRS = $(if $(BOUNDARY_PAIRS_FILE),$(shell grep -v "^#" $(BOUNDARY_PAIRS_FILE)),$(foreach corner,$(TIMING_CORNERS),$(corner):$(corner)))
BOUNDARY_MODES := func shift
BOUNDARY_TOLERANCE_PS := 10
BOUNDARY_TOLERANCE_PCT := 1
boundary-model:
	@rm -rf $(CHECKS)/boundary_model
	@mkdir -p $(CHECKS)/boundary_model
	@echo "boundary-model: netlist:model corners $(BOUNDARY_PAIRS), modes $(BOUNDARY_MODES), models from $(BOUNDARY_MODELS)"
	@pids=""; \
	for pair in $(BOUNDARY_PAIRS); do \
	  corner=$${pair%%:*}; model=$${pair#*:}; \
	  for mode in $(BOUNDARY_MODES); do \
	    for side in netlist model; do \
	      $(CHECK_ENV) CHECK_WORK=$(abspath $(CHECKS))/boundary_model CHECK_SDC=$(abspath constraints/$$mode.sdc) \
	        CHECK_CORNER=$$corner CHECK_MODE=$$mode BOUNDARY_SIDE=$$side \
	        BOUNDARY_NETLIST=$(abspath $(HANDOFF))/$(DESIGN).v BOUNDARY_SPEF=$(abspath $(HANDOFF))/$(DESIGN).$$corner.spef \
	        BOUNDARY_MODEL=$(abspath $(BOUNDARY_MODELS))/$(DESIGN).$$model.$$mode.lib \
	        $(TIMER_EXE) -no_init -exit scripts/boundary_model.tcl > $(CHECKS)/boundary_model/$$side.$$corner.$$mode.log 2>&1 & \
	      pids="$$pids $$!"; \
	    done; \
	  done; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for log in $(CHECKS)/boundary_model/*.log; do \
	  grep -E "^boundary_model: (FAIL|netlist at|model at|model library)|^Error" $$log; \
	done; \
	CHECK_WORK=$(abspath $(CHECKS))/boundary_model BOUNDARY_PAIRS="$(BOUNDARY_PAIRS)" BOUNDARY_MODES="$(BOUNDARY_MODES)" \
	  BOUNDARY_TOLERANCE_PS=$(BOUNDARY_TOLERANCE_PS) BOUNDARY_TOLERANCE_PCT=$(BOUNDARY_TOLERANCE_PCT) \
	  tclsh scripts/boundary_table.tcl > $(CHECKS)/boundary_model/table.txt || status=1; \
	cat $(CHECKS)/boundary_model/table.txt; \
	exit $$status

FORMAL := $(BUILD)/formal
FORMAL_JOBS ?= 4
formal: formal-corr-tap formal-reset-stage2 formal-discriminator

# Prove the correlator tap equal to its released version at every edge (tests/formal/corr_tap), and
# see the proof fail on a tap whose upper gates miss the first sample. The three tasks take seconds.
formal-corr-tap:
	@mkdir -p $(FORMAL)
	patch -s -r - -o - rtl/corr_tap.sv tests/formal/corr_tap/mutants/first_dropped.patch > $(FORMAL)/corr_tap_broken.sv
	CORR_TAP_BROKEN=$(FORMAL)/corr_tap_broken.sv sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/corr_tap \
	  tests/formal/corr_tap/corr_tap.sby > $(FORMAL)/corr_tap.log 2>&1 || { tail -20 $(FORMAL)/corr_tap.log; exit 1; }
	@grep -q "corr_tap_prove\] summary: successful proof by k-induction" $(FORMAL)/corr_tap.log \
	  && grep -q "corr_tap_prove\] DONE (PASS, rc=0)" $(FORMAL)/corr_tap.log && echo "formal: corr_tap proved by induction"
	@grep -q "corr_tap_broken\] DONE (FAIL, rc=0)" $(FORMAL)/corr_tap.log && echo "formal: corr_tap with the first term dropped fails"
	@grep -q "corr_tap_reach\] DONE (PASS, rc=0)" $(FORMAL)/corr_tap.log && echo "formal: corr_tap swaps reached"

# Prove that the second stage of each reset synchronizer falls only through its clear
# (tests/formal/reset_stage2), which the functional constraints' false path on stage2 rests on, and
# see the proof fail on a second stage without its clear, and hold fall where stage2 rises with hold taking the
# clocked reset alone. The six tasks take seconds. The time-out
# turns a solver that hangs into a failure.
RESET_STAGE2_SYNC ?= rtl/reset_sync.sv
RESET_STAGE2_CORE ?= rtl/core_reset.sv
RESET_STAGE2_LOG = $(FORMAL)/reset_stage2.log

formal-reset-stage2:
	@mkdir -p $(FORMAL)
	@echo "formal-reset-stage2: second stages of $(RESET_STAGE2_SYNC) and $(RESET_STAGE2_CORE)"
	@rm -rf $(FORMAL)/reset_stage2_*
	@RESET_STAGE2_SYNC=$(RESET_STAGE2_SYNC) RESET_STAGE2_CORE=$(RESET_STAGE2_CORE) timeout 300 \
	  sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/reset_stage2 tests/formal/reset_stage2/reset_stage2.sby \
	  > $(RESET_STAGE2_LOG) 2>&1; \
	status=$$?; \
	[ $$status -eq 124 ] && echo "formal-reset-stage2: FAIL: sby did not finish in 300 s"; \
	grep -E "summary:   (failed|reached)|DONE" $(RESET_STAGE2_LOG) | sed -e 's/^SBY *[0-9:]* //' -e 's/^\[[^]]*reset_stage2_/[/'; \
	for task in sync_prove core_prove; do \
	  if grep -q "reset_stage2_$$task\] summary: successful proof by k-induction" $(RESET_STAGE2_LOG) \
	    && grep -q "reset_stage2_$$task\] DONE (PASS, rc=0)" $(RESET_STAGE2_LOG); then \
	    echo "formal-reset-stage2: $$task proved by induction"; \
	  else echo "formal-reset-stage2: FAIL: $$task not proved"; status=1; fi; \
	done; \
	for task in sync_reach core_reach; do \
	  grep -q "reset_stage2_$$task\] DONE (PASS, rc=0)" $(RESET_STAGE2_LOG) \
	    || { echo "formal-reset-stage2: FAIL: $$task did not reach every cover"; status=1; }; \
	done; \
	if grep -q "reset_stage2_sync_unheld\] DONE (FAIL, rc=0)" $(RESET_STAGE2_LOG); then \
	  echo "formal-reset-stage2: tests/cases/reset_stage2/reset_sync_unheld.sv fails, as it must"; \
	else echo "formal-reset-stage2: FAIL: the unheld second stage was not seen to fail"; status=1; fi; \
	if grep -q "reset_stage2_core_power_up\] DONE (FAIL, rc=0)" $(RESET_STAGE2_LOG); then \
	  echo "formal-reset-stage2: tests/cases/reset_stage2/core_reset_hold_without_assert1.sv fails, as it must"; \
	else echo "formal-reset-stage2: FAIL: hold without assert1 was not seen to fail"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "FORMAL RESET STAGE2 PASS"; else echo "FORMAL RESET STAGE2 FAIL"; fi; \
	exit $$status

# Prove the discriminator's surviving table-tag mutant invisible at its ports (tests/formal), outside CI
# because each of the nine tasks takes about three minutes. Every task must end in a pass.
formal-discriminator:
	@mkdir -p $(FORMAL)
	patch -s -r - -o - rtl/discriminator.sv tests/formal/discriminator_tag/mutant.patch > $(FORMAL)/discriminator_mutant.sv
	DISCRIMINATOR_MUTANT=$(FORMAL)/discriminator_mutant.sv sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/discriminator_tag \
	  tests/formal/discriminator_tag/discriminator_tag.sby > $(FORMAL)/discriminator_tag.log 2>&1 || { tail -20 $(FORMAL)/discriminator_tag.log; exit 1; }
	@tasks=$$(grep -c "DONE (PASS, rc=0)" $(FORMAL)/discriminator_tag.log); echo "formal: $$tasks tasks passed"; [ $$tasks -eq 10 ]

# capture test of the tap upper gates' enables (review row RR5)
include tests/rr5_capture/capture.mk

# core reset at each phase of core_clk with a gate closed (review rows PR1 and RR4)
include tests/reset_phase/reset_phase.mk

# Resets of each domain at the ports (tests/reset_bus): every test on the RTL in four states and from
# random two-state starts of the design, and on the routed netlist with SDF at each corner.
RESET_BUS_DIR ?= $(BUILD)/checks/reset_bus
RESET_BUS_RTL ?= $(RTL_FILES)
RESET_BUS_BENCH = tb/twtt_tb_pkg.sv tb/adc_source.sv tb/ahb_master.sv tests/reset_bus/reset_bus_tb.sv
RESET_BUS_TESTS ?= core_bus core hresetn rx lb together
# random starts of the RTL, as test:seed
RESET_BUS_RANDOM ?= together:11 together:12 core_bus:13 core:14 hresetn:15 rx:16 lb:17
RESET_BUS_GATE_TESTS ?= $(RESET_BUS_TESTS)
RESET_BUS_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
RESET_BUS_DELAYS_ss_100C_1v60 := max
RESET_BUS_DELAYS_ff_n40C_1v95 := min
RESET_BUS_JOBS ?= 3
# plusargs or a -f file for every run, as the bad cases give them
RESET_BUS_ARGS ?=
# Seconds one run may take before it counts as a run that did not finish.
RESET_BUS_TIMEOUT := 900

# Print each run's verdict, time and first failures, and set status to 1 unless it passed.
reset_bus_report = for name in $(1); do \
	  log=$(2)/$$name.log; \
	  verdict=$$(grep -ohE "RESET BUS (PASS|FAIL): .*" $$log | tail -1); \
	  echo "reset-bus: $$name: $${verdict:-no verdict}; $$(grep "^simulator exit status" $$log)"; \
	  grep -E "^reset_bus: (FAIL|refused|  )" $$log | head -12 | sed 's/^reset_bus: /  /'; \
	  grep -q "^RESET BUS PASS" $$log && grep -q "^simulator exit status 0 " $$log || status=1; \
	done

.PHONY: reset-bus reset-bus-gate reset-bus-cases

reset-bus:
	@rm -rf $(RESET_BUS_DIR)/rtl
	@mkdir -p $(RESET_BUS_DIR)/rtl
	@printf '%s\n' $(abspath $(RESET_BUS_RTL) $(RESET_BUS_BENCH)) > $(RESET_BUS_DIR)/rtl/files.f
	@echo "reset-bus: $(words $(RESET_BUS_TESTS)) tests in four states and $(words $(RESET_BUS_RANDOM)) from random starts of the RTL, $(RESET_BUS_JOBS) at a time"
	@started=$$(date +%s); \
	printf '%s\n' $(foreach test,$(RESET_BUS_TESTS),"$(test) 1 0") $(foreach run,$(RESET_BUS_RANDOM),"$(subst :, ,$(run)) 1") \
	  | xargs -P $(RESET_BUS_JOBS) -n 3 sh -c '\
	    test=$$0; seed=$$1; name=$$0; start=""; \
	    if [ $$2 = 1 ]; then name=$$test.random$$seed; start="$(call reset_bus_random,$$seed)"; fi; \
	    cd $(abspath $(RESET_BUS_DIR))/rtl; began=$$(date +%s); \
	    timeout $(RESET_BUS_TIMEOUT) $(RESET_BUS_RUN) $$start -f files.f --top reset_bus_tb --seed $$seed \
	      +test=$$test +seed=$$seed $(RESET_BUS_ARGS) > $$name.log 2>&1; \
	    echo "simulator exit status $$? after $$(( $$(date +%s) - began )) s" >> $$name.log'; \
	status=0; \
	$(call reset_bus_report,$(RESET_BUS_TESTS) $(foreach run,$(RESET_BUS_RANDOM),$(subst :,.random,$(run))),$(RESET_BUS_DIR)/rtl); \
	echo "reset-bus: $$(( $$(date +%s) - started )) s in all"; \
	if [ $$status -eq 0 ]; then echo "RESET BUS PASS"; else echo "RESET BUS FAIL"; fi; \
	exit $$status

# The gate-level runs also list the simulator's timing check violations by cell, which they report
# but do not judge: the first stages of the synchronizers violate by design.
reset-bus-gate: $(SRAM_VIEWS)
	@rm -rf $(RESET_BUS_DIR)/gate
	@mkdir -p $(RESET_BUS_DIR)/gate
	@echo "reset-bus-gate: netlist $(ROUTED_NETLIST), layout $(ROUTED_DEF), corners $(RESET_BUS_CORNERS)"
	@started=$$(date +%s); \
	for corner in $(RESET_BUS_CORNERS); do \
	  $(CHECK_ENV) CHECK_WORK=$(abspath $(RESET_BUS_DIR))/gate CHECK_SDC="$(abspath constraints/func.sdc)" CHECK_CORNER=$$corner \
	    SDF_OUT=$(abspath $(RESET_BUS_DIR))/gate/twtt.$$corner.sdf GATES_OUT=$(abspath $(RESET_BUS_DIR))/gate/gates.$$corner.txt \
	    RESET_PHASE_GATES=u_ranging_gate.u_cell \
	    $(VIEW_EXE) -exit -no_init tests/reset_phase/write_sdf.tcl > $(RESET_BUS_DIR)/gate/sdf.$$corner.log 2>&1 & \
	done; \
	wait; \
	for corner in $(RESET_BUS_CORNERS); do \
	  [ -s $(RESET_BUS_DIR)/gate/twtt.$$corner.sdf ] || { echo "reset-bus-gate: FAIL: no SDF for $$corner"; tail -3 $(RESET_BUS_DIR)/gate/sdf.$$corner.log; exit 1; }; \
	done; \
	echo "reset-bus-gate: SDF written for $(RESET_BUS_CORNERS) in $$(( $$(date +%s) - started )) s"; \
	printf '%s\n' $(foreach corner,$(RESET_BUS_CORNERS),$(foreach test,$(RESET_BUS_GATE_TESTS),"$(test) $(corner) $(RESET_BUS_DELAYS_$(corner))")) \
	  | xargs -P $(RESET_BUS_JOBS) -n 3 sh -c '\
	    test=$$0; corner=$$1; name=$$test.$$corner; \
	    cd $(abspath $(RESET_BUS_DIR))/gate; began=$$(date +%s); \
	    timeout $(RESET_BUS_TIMEOUT) $(call reset_bus_gate_run,$$2,twtt.$$corner.sdf,$$name.tchk.txt) --seed 1 \
	      $(abspath $(ROUTED_NETLIST) $(RESET_BUS_BENCH)) --top reset_bus_tb +test=$$test +seed=1 $(RESET_BUS_ARGS) > $$name.log 2>&1; \
	    echo "simulator exit status $$? after $$(( $$(date +%s) - began )) s" >> $$name.log'; \
	status=0; \
	$(call reset_bus_report,$(foreach corner,$(RESET_BUS_CORNERS),$(addsuffix .$(corner),$(RESET_BUS_GATE_TESTS))),$(RESET_BUS_DIR)/gate); \
	for corner in $(RESET_BUS_CORNERS); do \
	  for test in $(RESET_BUS_GATE_TESTS); do \
	    name=$$test.$$corner; log=$(RESET_BUS_DIR)/gate/$$name.log; \
	    if ! { $(call reset_phase_sdf_check,$$log,$(RESET_BUS_DIR)/gate/twtt.$$corner.sdf); }; then \
	      echo "reset-bus-gate: FAIL: $$name did not read the SDF in full:"; grep -m1 '^\[sdf\]' $$log | cut -c1-300; status=1; \
	    fi; \
	    echo "reset-bus-gate: $$name: timing check violations by cell (reported): $$(awk -F'\t' 'NR > 1 {print $$3}' $(RESET_BUS_DIR)/gate/$$name.tchk.txt | sort | uniq -c | tr -s ' ' | tr '\n' ';')"; \
	  done; \
	done; \
	echo "reset-bus-gate: $$(( $$(date +%s) - started )) s in all"; \
	if [ $$status -eq 0 ]; then echo "RESET BUS GATE PASS"; else echo "RESET BUS GATE FAIL"; fi; \
	exit $$status

# Show the checks failing on wrong expectations (tests/cases/reset_bus): responses expected two hclk
# edges early and two late, a wrong reset value and a late first epoch. Each case passes only if its
# run fails with a finding of the case's own kind.
RESET_BUS_CASES := early_accept late_accept wrong_reset_value late_first_epoch
RESET_BUS_CASE_TEST_early_accept := core_bus
RESET_BUS_CASE_FINDING_early_accept := answered ERROR, expected OKAY
RESET_BUS_CASE_TEST_late_accept := core_bus
RESET_BUS_CASE_FINDING_late_accept := answered OKAY, expected ERROR
RESET_BUS_CASE_TEST_wrong_reset_value := together
RESET_BUS_CASE_FINDING_wrong_reset_value := 0x0004 reads 0x00000a00, reset value 0x00000a01
RESET_BUS_CASE_TEST_late_first_epoch := together
RESET_BUS_CASE_FINDING_late_first_epoch := first mod_epoch after core edge 3 from the release, expected 4

reset-bus-cases:
	@mkdir -p $(RESET_BUS_DIR)/cases
	@status=0; \
	$(foreach case,$(RESET_BUS_CASES),\
	echo "reset-bus-cases: $(case) on test $(RESET_BUS_CASE_TEST_$(case)), must fail with: $(RESET_BUS_CASE_FINDING_$(case))"; \
	$(MAKE) --no-print-directory reset-bus RESET_BUS_TESTS=$(RESET_BUS_CASE_TEST_$(case)) RESET_BUS_RANDOM= \
	  RESET_BUS_ARGS="-f $(abspath tests/cases/reset_bus/$(case).f)" RESET_BUS_DIR=$(RESET_BUS_DIR)/cases/$(case) \
	  > $(RESET_BUS_DIR)/cases/$(case).log 2>&1; \
	if [ $$? -eq 0 ]; then \
	  echo "reset-bus-cases: FAIL: $(case) passed"; status=1; \
	elif found=$$(grep -c "$(RESET_BUS_CASE_FINDING_$(case))" $(RESET_BUS_DIR)/cases/$(case)/rtl/$(RESET_BUS_CASE_TEST_$(case)).log); then \
	  echo "reset-bus-cases: PASS: $(case) failed, $$found findings of its kind, as: $$(grep -m1 "$(RESET_BUS_CASE_FINDING_$(case))" $(RESET_BUS_DIR)/cases/$(case)/rtl/$(RESET_BUS_CASE_TEST_$(case)).log | cut -c1-160)"; \
	else \
	  echo "reset-bus-cases: FAIL: $(case) failed without a finding of its kind"; status=1; \
	fi;) \
	exit $$status

# Show each check failing on its bad input in tests/cases, then judge the routed design.
check-scripts:
	@bash scripts/check_scripts.sh "$(MAKE) --no-print-directory" $(CHECKS)/cases

# Count the routed nets whose wire is more than twice their pins' half perimeter, and list the longest.
DETOUR_DEF ?= $(ROUTED_DEF)
detours:
	@mkdir -p $(CHECKS)
	@CHECK_PLATFORM=$(PLATFORM_DIR) CHECK_KIT=$(KIT) CHECK_DEF=$(abspath $(DETOUR_DEF)) DETOUR_RATIO=2.0 DETOUR_LIST=6 \
	  $(VIEW_EXE) -exit -no_init scripts/route_detours.tcl > $(CHECKS)/detours.log 2>&1; \
	status=$$?; grep -E "^(route_detours|signal net |clock net |FIGURE|Error)|^[a-zA-Z_\\].*[0-9]+$$" $(CHECKS)/detours.log | grep -v "reading"; exit $$status

# List every logic and clock cell whose outputs reach no pin or port, spares, ties and physical cells
# aside. A sed script given as UNLOADED_DEF_EDIT edits a copy of the layout first.
UNLOADED_DEF_EDIT ?=
unloaded-cells:
	@mkdir -p $(CHECKS)
	@def=$(abspath $(ROUTED_DEF)); \
	if [ -n "$(UNLOADED_DEF_EDIT)" ]; then \
	  sed -f $(UNLOADED_DEF_EDIT) $$def > $(CHECKS)/unloaded_edited.def; def=$(abspath $(CHECKS))/unloaded_edited.def; \
	  echo "unloaded-cells: $(ROUTED_DEF) edited by $(UNLOADED_DEF_EDIT)"; \
	fi; \
	CHECK_PLATFORM=$(PLATFORM_DIR) CHECK_KIT=$(KIT) CHECK_DEF=$$def \
	  $(VIEW_EXE) -exit -no_init scripts/unloaded_cells.tcl > $(CHECKS)/unloaded_cells.log 2>&1; \
	status=$$?; grep -E "^(unloaded_cells|FIGURE|Error)" $(CHECKS)/unloaded_cells.log | grep -v "reading"; exit $$status
