DESIGN    := sbt_engine
BUILD     ?= build/$(DESIGN)
NUM_CORES ?= 8
OPENROAD  ?= openroad
SIGNOFF   ?= signoff

# The platform rewrites DONT_USE_CELLS, so the full list goes on the command
# line. DFFHQx4 has no scan twin, and leaving it out makes Yosys map to
# DFFHQN, which the scan swap understands.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	RESULTS_DIR=$(CURDIR)/$(BUILD) \
	LOG_DIR=$(CURDIR)/$(BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' \
	SDC_FILE=$(abspath $(SDC_FILE)) \
	SRAM_DIR=$(abspath $(SRAM_DIR))

RTL_FILES ?= rtl/sbt_pkg.sv $(filter-out rtl/sbt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE  ?= constraints/func.sdc
SRAM_DIR  ?= macros/sram_128x64_1r1w
SRAM_VIEWS = $(SRAM_DIR)/sram_128x64_1r1w.lef $(SRAM_DIR)/sram_128x64_1r1w.lib

.PHONY: all synth floorplan place cts grt route eco final early check band_margin_fault check_spares check_spares_placed spare_faults check_layout check_clock_slew tap_spread macro_hold layout_faults scan_shift signoff clean ci test xcheck function cases FORCE
all: place

# CONTENT HASHES
# A stage is redone when the hash of its inputs changes. Each hash file is
# rewritten only when its content differs, so its date moves only then.
config_section = awk '/^\# [A-Z ]+$$/ { keep = ($$0 ~ /$(1)/) } keep' flow/config.mk

SYNTH_INPUTS     = $(RTL_FILES) $(wildcard $(dir $(SDC_FILE))*.sdc) $(SRAM_VIEWS)
FLOORPLAN_INPUTS = flow/floorplan.py flow/post_floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
                   flow/pdn.tcl flow/post_pdn.tcl flow/check_supply.tcl flow/check_constraints.tcl flow/fastroute.tcl flow/scan.tcl
PLACE_INPUTS     = flow/scan_stitch.tcl flow/spares.tcl flow/scan_enable.tcl flow/scan.tcl flow/place_checks.tcl flow/check_supply.tcl \
                   flow/check_constraints.tcl flow/report_place.tcl

$(BUILD)/hash/synth.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); \
	   $(call config_section,SOURCES|MACROS|LIBRARIES|SYNTHESIS); \
	   echo '$(DONT_USE)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth inputs changed"; fi

$(BUILD)/hash/floorplan.sha: $(BUILD)/1_synth.odb FORCE
	@{ sha256sum $(BUILD)/1_2_yosys.v $(BUILD)/1_synth.sdc | sed "s|  .*/|  |"; sha256sum $(FLOORPLAN_INPUTS); \
	   $(call config_section,FLOORPLAN|ROUTING|REPAIR); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "floorplan inputs changed"; fi

$(BUILD)/hash/place.sha: $(BUILD)/hash/floorplan.sha FORCE
	@{ cat $<; sha256sum $(PLACE_INPUTS); $(call config_section,PLACEMENT); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "placement inputs changed"; fi

CTS_INPUTS   = flow/set_rc.tcl flow/pre_cts.tcl flow/post_cts.tcl flow/clock_tree.tcl flow/clock_balance.tcl flow/clock_slew.tcl flow/spares.tcl flow/scan.tcl flow/report_stage.tcl
GRT_INPUTS   = flow/fastroute.tcl flow/pre_grt.tcl flow/post_grt.tcl
ROUTE_INPUTS =
FINAL_INPUTS = flow/final_rc.tcl

$(BUILD)/hash/cts.sha: $(BUILD)/hash/place.sha FORCE
	@{ cat $<; sha256sum $(CTS_INPUTS); $(call config_section,TIMING REPAIR|CLOCK TREE); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "clock tree inputs changed"; fi

$(BUILD)/hash/grt.sha: $(BUILD)/hash/cts.sha FORCE
	@{ cat $<; sha256sum $(GRT_INPUTS); $(call config_section,GLOBAL ROUTE); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "global route inputs changed"; fi

$(BUILD)/hash/route.sha: $(BUILD)/hash/grt.sha FORCE
	@{ cat $<; $(call config_section,DETAILED ROUTE); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "detailed route inputs changed"; fi

$(BUILD)/hash/final.sha: $(BUILD)/hash/port_hold.sha FORCE
	@{ cat $<; sha256sum $(FINAL_INPUTS); $(call config_section,FINISH); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "finishing inputs changed"; fi

# STAGES
synth: $(BUILD)/1_synth.odb
$(BUILD)/1_synth.odb: $(BUILD)/hash/synth.sha
	$(FLOW) clean_synth
	$(FLOW) synth RTL_FILES='$(abspath $(RTL_FILES))'
	$(OPENROAD) -python -no_splash -exit flow/unit_cells.py $@ 2>/dev/null > $(BUILD)/reports/synth_units.txt
	cat $(BUILD)/reports/synth_units.txt

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/hash/floorplan.sha
	$(FLOW) clean_floorplan
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/floorplan.py RUN_LOG_NAME_STEM=2_0_floorplan_plan
	$(FLOW) do-floorplan

place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(BUILD)/hash/place.sha | $(BUILD)/2_floorplan.odb
	$(FLOW) clean_place
	$(FLOW) do-place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_6_place_report \
		> $(BUILD)/reports/3_place_timing.rpt
	$(OPENROAD) -python -no_splash -exit flow/unit_cells.py $@ 2>/dev/null > $(BUILD)/reports/place_units.txt
	$(OPENROAD) -python -no_splash -exit flow/layout_image.py $@ $(BUILD)/reports/layout.png
	grep "^worst slack\|^tns" $(BUILD)/reports/3_place_timing.rpt
	cat $(BUILD)/reports/place_units.txt

# Each later stage keeps its database and is redone only when its own
# inputs or an earlier stage's change.
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/hash/cts.sha | $(BUILD)/3_place.odb
	$(FLOW) clean_cts
	$(FLOW) do-cts
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=4_2_cts_report \
		STAGE_DB=4_cts.odb STAGE_SDC=4_cts.sdc STAGE_PARASITICS=clock_routes > $(BUILD)/reports/4_cts_timing.rpt
	grep "^stage" $(BUILD)/reports/4_cts_timing.rpt

grt: $(BUILD)/5_1_grt.odb
$(BUILD)/5_1_grt.odb: $(BUILD)/hash/grt.sha | $(BUILD)/4_cts.odb
	$(FLOW) clean_route
	$(FLOW) do-5_1_grt
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=5_1_grt_report \
		STAGE_DB=5_1_grt.odb STAGE_SDC=5_1_grt.sdc STAGE_PARASITICS=global_routing \
		> $(BUILD)/reports/5_1_grt_timing.rpt
	grep "^stage" $(BUILD)/reports/5_1_grt_timing.rpt

route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(BUILD)/hash/route.sha | $(BUILD)/5_1_grt.odb
	rm -f $(BUILD)/5_2_route.odb $(BUILD)/5_3_fillcell.odb $(BUILD)/5_route.odb
	$(if $(ROUTE_LOCK),flock $(ROUTE_LOCK)) $(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

include flow/eco_repair.mk
include flow/eco_vt.mk
include flow/clock_post_balance.mk
include flow/port_hold.mk

final: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/hash/final.sha | $(BUILD)/5_8_port_hold.odb
	$(FLOW) clean_finish
	$(FLOW) do-finish
	$(FLOW) do-gds
	$(OPENROAD) -python -no_splash -exit flow/layout_image.py $(BUILD)/6_final.odb $(BUILD)/reports/layout_final.png

# CHECKS
early: $(BUILD)/3_place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(NUM_CORES) --early $< --out build/signoff-early

check: $(BUILD)/3_place.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan

# ROUTED CHECKS
# Utilization, SLVT share, M7 reservation and pins on the routed database,
# clock slew where a mode SDC limits it, and a shift through every chain.
check_layout: $(BUILD)/6_final.gds
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_layout.py RUN_LOG_NAME_STEM=check_layout \
		CHECK_ODB=$(CURDIR)/$(BUILD)/6_final.odb UTIL_TARGET=49 UTIL_TOLERANCE=1

check_clock_slew: $(BUILD)/6_final.gds
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_slew.tcl RUN_LOG_NAME_STEM=check_clock_slew \
		CHECK_ODB=$(CURDIR)/$(BUILD)/6_final.odb

# Mean register arrival of each clock tap, and each macro's advance, on the
# routed database with the caller's SPEF, one corner a session.
tap_spread:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/report_tap_spread.tcl RUN_LOG_NAME_STEM=tap_spread_slow \
		CHECK_ODB=$(CURDIR)/$(BUILD)/6_final.odb CHECK_CORNER=slow CHECK_SPEF=$(abspath $(TAP_SPREAD_SPEF_SS))
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/report_tap_spread.tcl RUN_LOG_NAME_STEM=tap_spread_fast \
		CHECK_ODB=$(CURDIR)/$(BUILD)/6_final.odb CHECK_CORNER=fast CHECK_SPEF=$(abspath $(TAP_SPREAD_SPEF_FF))

# Worst hold at each macro's inputs, one corner a session, on the routed
# database with the SPEFs given in MACRO_HOLD_SPEF_SS and MACRO_HOLD_SPEF_FF.
macro_hold:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/report_macro_hold.tcl RUN_LOG_NAME_STEM=macro_hold_slow \
		CHECK_ODB=$(CURDIR)/$(BUILD)/6_final.odb CHECK_CORNER=slow CHECK_SPEF=$(abspath $(MACRO_HOLD_SPEF_SS))
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/report_macro_hold.tcl RUN_LOG_NAME_STEM=macro_hold_fast \
		CHECK_ODB=$(CURDIR)/$(BUILD)/6_final.odb CHECK_CORNER=fast CHECK_SPEF=$(abspath $(MACRO_HOLD_SPEF_FF))

# SPARES
# The spare check on the routed database, and on the placed one before the
# tree has clocked and protected the spare flops. spare_faults plants faults
# that the check must catch.
check_spares: $(BUILD)/6_final.gds
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_spares.py RUN_LOG_NAME_STEM=check_spares \
		CHECK_ODB=$(CURDIR)/$(BUILD)/6_final.odb

check_spares_placed: $(BUILD)/3_place.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_spares.py RUN_LOG_NAME_STEM=check_spares_placed \
		CHECK_ODB=$(CURDIR)/$< SPARE_FLOPS_FREE=1

spare_faults: $(BUILD)/6_final.gds
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/make_spare_faults.py RUN_LOG_NAME_STEM=spare_faults \
		CHECK_ODB=$(CURDIR)/$(BUILD)/6_final.odb

# A supply shape planted beside a band must stop the floorplan's band check.
band_margin_fault: $(BUILD)/2_floorplan.odb
	! $(FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/band_margin_fault.tcl RUN_LOG_NAME_STEM=band_margin_fault \
		CHECK_ODB=$(CURDIR)/$<
	grep -q "FLW-0957" $(BUILD)/logs/band_margin_fault.log

layout_faults: $(BUILD)/3_place.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/make_layout_faults.py RUN_LOG_NAME_STEM=layout_faults \
		CHECK_ODB=$(CURDIR)/$<

scan_shift: $(BUILD)/6_final.gds
	scripts/scan_shift.sh $(BUILD)/6_final.v build/scan_shift

# SIGN-OFF LEVEL
# Outside CI: about 9 hours on 12 threads on a 15-core machine (t6).
signoff:
	NUM_CORES=$(NUM_CORES) CHECK_CORES=$(CHECK_CORES) scripts/signoff.sh

# FUNCTION
test:
	python3 -m pytest -q tests

cases:
	python3 model/make_cases.py

xcheck:
	scripts/xcheck.sh build/xcheck

function:
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(NUM_CORES) --only lock,design,bench,mutants --out build/signoff-function

# REDUCED REVISION AND HAND-OFF VIEWS
-include eco/strip.mk
-include flow/views/views.mk

# CONTINUOUS INTEGRATION
ci:
	NUM_CORES=$(NUM_CORES) scripts/ci.sh

clean:
	rm -rf $(BUILD)
