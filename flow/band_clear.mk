# BAND MARGINS
# Supply stacks beside an M7 band are taken out of the routed database
# (flow/band_clear.py), so that the top's bus keeps the wide-metal spacing
# on a band's outer tracks. They were obstructions to the router, so every
# signal wire keeps its spacing without them. The stage's result takes the
# place of 5_route.odb for the finishing stage.
BAND_CLEAR_INPUTS = flow/band_clear.py flow/band_clear.mk

BAND_CLEAR_FIGURES = awk '/^band clear bands [0-9]+ margin [0-9.]+ um$$/ { bands++ } \
	/^band clear shapes removed VDD [0-9]+ VSS [0-9]+$$/ { removed++ } \
	END { if (bands != 1 || removed != 1) { print "band clearance: figures missing or unparsed"; exit 1 } }'

$(BUILD)/hash/band_clear.sha: $(BUILD)/hash/eco_vt.sha FORCE
	@{ cat $<; sha256sum $(BAND_CLEAR_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "band clearance inputs changed"; fi

.PHONY: band_clear band_clear_fault
band_clear: $(BUILD)/5_6_band_clear.odb
$(BUILD)/5_6_band_clear.odb: $(BUILD)/hash/band_clear.sha | $(BUILD)/5_5_eco_vt.odb
	rm -f $@
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/band_clear.py RUN_LOG_NAME_STEM=5_6_band_clear
	test -s $@
	$(BAND_CLEAR_FIGURES) $(BUILD)/logs/5_6_band_clear.log || { rm -f $@; exit 1; }
	grep "^band clear" $(BUILD)/logs/5_6_band_clear.log
	cp $@ $(BUILD)/5_route.odb

# The stage's own check on the uncleared database must fail.
band_clear_fault: $(BUILD)/5_5_eco_vt.odb
	! $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/band_clear.py RUN_LOG_NAME_STEM=band_clear_fault \
		BAND_CLEAR_CHECK_ONLY=1
