# ROUTED REPAIR
# Design rules, setup and hold are repaired once more on the routed database
# against its extracted parasitics, and only the nets that the repair
# changed are routed again, around the wires of all the others. The stage
# reads 5_3_fillcell.odb, which it never writes, so a rerun starts from the
# route stage's result. ORFS's 5_route.odb is a copy of that file, and the
# stage's result takes its place, since the finishing stage reads
# 5_route.odb. 5_route.sdc stays.
ECO_INPUTS = flow/eco_repair.tcl flow/eco_repair.mk

# The clock sink slew is reported against 65 ps at SS, which held every
# clock pin of run5b to 57 ps at TT. Hold and setup margins in ps, the slew
# margin in percent, and at most ECO_SLEW_GROUP loads for each slew buffer
# (a buffer at the centre of each group). The hold margin covers the 6 ps that
# the block keeps for the top at every corner and what sign-off's
# extraction reads worse.
ECO_SETTINGS = ECO_CLOCK_SLEW=65 ECO_HOLD_MARGIN=13 ECO_SETUP_MARGIN=10 ECO_SLEW_MARGIN=10 \
	ECO_SLEW_BUFFER=BUFx4_ASAP7_75t_L ECO_SLEW_GROUP=24

ECO_OUTPUTS = $(BUILD)/5_4_eco_input.spef $(BUILD)/5_4_eco_grt.odb $(BUILD)/5_4_eco.odb $(BUILD)/5_4_eco.spef

# Every figure that the stage prints for the routed database must be a
# number, or the stage fails.
ECO_FIGURES = awk '/^eco routed (slow|fast) (setup|hold) wns -?[0-9.]+ ps tns -?[0-9.]+ ps$$/ { timing++ } \
	/^eco routed endpoints failing (setup|hold) [0-9]+$$/ { endpoints++ } \
	/^eco routed slew violations [0-9]+$$/ { slew++ } \
	/^eco routed clock sink slew slow [0-9.]+ ps at .*, nets over [0-9.]+ ps [0-9]+$$/ { clock++ } \
	/^eco routed nets kept [0-9]+ rerouted [0-9]+$$/ { nets++ } \
	/^eco routed nets rerouted asked [0-9]+ unasked [0-9]+$$/ { asked++ } \
	END { if (timing != 4 || endpoints != 2 || slew != 1 || clock != 1 || nets != 1 || asked != 1) { \
		print "routed repair: figures missing or unparsed"; exit 1 } }'

$(BUILD)/hash/eco.sha: $(BUILD)/hash/route.sha FORCE
	@{ cat $<; sha256sum $(ECO_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "routed repair inputs changed"; fi

.PHONY: eco
eco: $(BUILD)/5_4_eco.odb
$(BUILD)/5_4_eco.odb: $(BUILD)/hash/eco.sha | $(BUILD)/5_route.odb
	rm -f $(ECO_OUTPUTS)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_extract ECO_STEP=extract
	test -s $(BUILD)/5_4_eco_input.spef
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_repair $(ECO_SETTINGS)
	test -s $(BUILD)/5_4_eco_grt.odb
	$(if $(ROUTE_LOCK),flock $(ROUTE_LOCK)) $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_route ECO_STEP=route $(ECO_SETTINGS) \
		|| { rm -f $@; exit 1; }
	test -s $(BUILD)/5_4_eco.spef || { rm -f $@; exit 1; }
	$(ECO_FIGURES) $(BUILD)/logs/5_4_eco_route.log || { rm -f $@; exit 1; }
	grep "^eco" $(BUILD)/logs/5_4_eco_repair.log $(BUILD)/logs/5_4_eco_route.log
	cp $@ $(BUILD)/5_route.odb
