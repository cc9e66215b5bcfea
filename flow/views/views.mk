# HAND-OFF VIEWS
# Each revision's views come from its routed database into
# build/views/REVISION/. VIEWS_SOURCE_REVISION names the folder that holds
# 6_final.odb and 6_final.gds, for example build/run4 for the first routed
# pass: make views_sbt_engine VIEWS_SOURCE_sbt_engine=build/run4
VIEWS_REVISIONS := sbt_engine sbt_engine_strip
VIEWS_SOURCE_sbt_engine       ?= build/sbt_engine
VIEWS_SOURCE_sbt_engine_strip ?= build/sbt_engine_strip
VIEWS_CORNERS := SS TT FF
VIEWS_THREADS ?= 2

.PHONY: views views_revision view_faults views_compare $(addprefix views_,$(VIEWS_REVISIONS))
views: $(addprefix views_,$(VIEWS_REVISIONS))

$(addprefix views_,$(VIEWS_REVISIONS)): views_%:
	$(MAKE) --no-print-directory views_revision VIEWS_DESIGN=$* VIEWS_SOURCE=$(VIEWS_SOURCE_$*)

# ONE REVISION
VIEWS_DESIGN ?= $(DESIGN)
VIEWS_SOURCE ?= $(VIEWS_SOURCE_$(VIEWS_DESIGN))
VIEWS_DIR    := build/views/$(VIEWS_DESIGN)
VIEWS_WORK   := $(VIEWS_DIR)/work
VIEWS_PREFIX := $(VIEWS_DIR)/$(VIEWS_DESIGN)
VIEWS_ODB    := $(VIEWS_SOURCE)/6_final.odb
VIEWS_GDS    := $(VIEWS_SOURCE)/6_final.gds
VIEWS_BUMPS  := signoff/$(VIEWS_DESIGN).bumps.toml
VIEWS_STAMP  := $(VIEWS_WORK)/source.sha

VIEWS_LIBS  = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PREFIX)_$(corner).lib)
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PREFIX)_$(corner).spef)
VIEWS_FILES = $(VIEWS_PREFIX).gds $(VIEWS_PREFIX).lef $(VIEWS_PREFIX).v $(VIEWS_LIBS) $(VIEWS_SPEFS) \
              $(VIEWS_PREFIX)_func.sdc $(VIEWS_PREFIX)_shift.sdc $(VIEWS_PREFIX)_pins.csv $(VIEWS_PREFIX)_bumps.csv

# The flow's own run target gives the scripts the platform's libraries and
# corners. Its logs go to the views' work folder, never to the flow's.
$(VIEWS_FILES) $(VIEWS_WORK)/check_views.log view_faults: BUILD = $(VIEWS_WORK)
$(VIEWS_FILES) $(VIEWS_WORK)/check_views.log view_faults: NUM_CORES = $(VIEWS_THREADS)

views_revision: $(VIEWS_WORK)/check_views.log

# SOURCE
# The views follow the content of the routed database, its GDS and the
# committed bumps. The source files are no prerequisites of their own, so
# that making views never starts the flow that builds them.
$(VIEWS_STAMP): FORCE
	@mkdir -p $(@D)
	@for file in $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_BUMPS); do \
	  [ -f $$file ] || { echo "views: $$file is missing; build $(VIEWS_DESIGN) or set VIEWS_SOURCE_$(VIEWS_DESIGN)"; exit 1; }; \
	done
	@sha256sum $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_BUMPS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: source $(VIEWS_SOURCE) changed"; fi

# LAYOUT VIEWS
$(VIEWS_PREFIX).gds: $(VIEWS_STAMP)
	cp $(VIEWS_GDS) $@

$(VIEWS_PREFIX).lef: $(VIEWS_STAMP) flow/views/abstract.py
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views/abstract.py RUN_LOG_NAME_STEM=abstract \
		VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_LEF=$(CURDIR)/$@

$(VIEWS_PREFIX)_pins.csv: $(VIEWS_STAMP) flow/views/pin_plan.py
	$(OPENROAD) -python -no_splash -exit flow/views/pin_plan.py $(VIEWS_ODB) $@

$(VIEWS_PREFIX)_bumps.csv: $(VIEWS_STAMP) flow/views/bumps.py
	python3 flow/views/bumps.py $(VIEWS_BUMPS) $@

$(VIEWS_PREFIX).v: $(VIEWS_STAMP) flow/views/netlist.tcl
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views/netlist.tcl RUN_LOG_NAME_STEM=netlist \
		VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_NETLIST=$(CURDIR)/$@

# SDC OF EACH MODE
# The mode SDC is read once on the routed database with its parasitics, and
# the pins that at_mean_arrival picks there are written into the view, so
# the view follows the database's content.
$(VIEWS_PREFIX)_%.sdc: constraints/%.sdc constraints/sbt_engine.sdc flow/views/flatten_sdc.py \
		flow/views/reference_pins.tcl $(VIEWS_STAMP) $(VIEWS_SPEFS)
	@mkdir -p $(@D)
	rm -f $(VIEWS_WORK)/$*_reference.txt
	python3 flow/views/flatten_sdc.py $< $(VIEWS_WORK)/$*_measured.sdc
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views/reference_pins.tcl RUN_LOG_NAME_STEM=reference_pins_$* \
		VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_PREFIX=$(CURDIR)/$(VIEWS_PREFIX) \
		VIEWS_SDC=$(CURDIR)/$(VIEWS_WORK)/$*_measured.sdc VIEWS_REFERENCE=$(CURDIR)/$(VIEWS_WORK)/$*_reference.txt
	python3 flow/views/flatten_sdc.py $< $@ --reference $(VIEWS_WORK)/$*_reference.txt --database $(VIEWS_ODB)

# write_timing_model counts a port's driving cell into every arc, so the
# timing models are written from the functional SDC without set_driving_cell.
$(VIEWS_WORK)/func_model.sdc: constraints/func.sdc constraints/sbt_engine.sdc flow/views/flatten_sdc.py
	@mkdir -p $(@D)
	python3 flow/views/flatten_sdc.py $< $@ --drop set_driving_cell

# PARASITICS AND TIMING MODELS
# Each corner is extracted and characterized in a session of its own.
$(VIEWS_PREFIX)_%.spef: $(VIEWS_STAMP) flow/views/extract.tcl
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views/extract.tcl RUN_LOG_NAME_STEM=extract_$* \
		VIEWS_CORNER=$* VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_SPEF=$(CURDIR)/$@

$(VIEWS_PREFIX)_%.lib: $(VIEWS_PREFIX)_%.spef $(VIEWS_WORK)/func_model.sdc flow/views/timing_model.tcl
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views/timing_model.tcl RUN_LOG_NAME_STEM=timing_model_$* \
		VIEWS_CORNER=$* VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_SPEF=$(CURDIR)/$< \
		VIEWS_SDC=$(CURDIR)/$(VIEWS_WORK)/func_model.sdc VIEWS_LIB=$(CURDIR)/$@

# CHECK
$(VIEWS_WORK)/check_views.log: $(VIEWS_FILES) scripts/check_views.py flow/views/liberty.py flow/views/arrivals.py
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_views.py RUN_LOG_NAME_STEM=check_views \
		VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_PREFIX=$(CURDIR)/$(VIEWS_PREFIX) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	grep "^check_views" $@

# Plants one fault in each of fourteen copies of the views and requires
# check_views.py to fail each on its own items, and a wire in a band of a
# copy of the database, which abstract.py must refuse.
view_faults: $(VIEWS_WORK)/check_views.log
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/tests/cases/make_view_faults.py RUN_LOG_NAME_STEM=view_faults \
		VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_PREFIX=$(CURDIR)/$(VIEWS_PREFIX)

# The timing models beside sign-off's figures at each corner, as a table
# for the integration notes. VIEWS_SIGNOFF names a whole sign-off run on the
# same database.
VIEWS_SIGNOFF ?= build/signoff
views_compare: $(VIEWS_WORK)/check_views.log
	python3 flow/views/compare_signoff.py $(VIEWS_PREFIX) $(VIEWS_SIGNOFF)
