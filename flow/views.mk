.PHONY: views

VIEWS = $(BUILD)/views
VIEW_CORNERS = SS TT FF
TT_LIBS = $(call corner_libs,TT)
VIEW_DB = $(DONE)/$(DESIGN).odb
VIEW_SPEF = $(DONE)/$(DESIGN).spef
VIEW_MODES = func shift
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN),.lef .v _pg.v $(VIEW_CORNERS:%=_%.lib) .spef .gds _func.sdc _shift.sdc _scan_chains.txt)
HANDOFF_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_$(mode)_%.sdc))
driver_lib = $(LIBS)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib
mode_sdc = $(if $(filter func,$(1)),$(SDC),$(SHIFT_SDC))
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))

views: $(VIEWS)/check.rpt

# the finish stage writes its parasitics beside the database, and the new chain order its report
$(VIEW_SPEF): $(VIEW_DB) ;
$(BUILD)/cts/scan_chains.txt: $(BUILD)/cts/reordered.odb ;

# abstract and netlists
$(VIEWS)/physical.sha256: $(VIEW_DB) flow/views.tcl FORCE
	$(call stamp)

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v &: $(VIEWS)/physical.sha256
	$(call run_logged,IN_DB=$(VIEW_DB) OUT_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl,$(VIEWS)/physical.log)

# timing models
# write_timing_model counts the driving cell of the clock ports into every arc, which hides hold time at the
# texture unit, and keeps the output load in the clock-to-output delay that its tables then add the texture unit's
# load to. The models are written from a copy of the functional constraints without either.
$(VIEWS)/model.sdc: $(SDC)
	@mkdir -p $(@D)
	test $$(grep -c '^set_driving_cell' $<) -eq 1
	test $$(grep -c '^set_load' $<) -eq 1
	grep -v '^set_driving_cell\|^set_load' $< > $@

$(VIEW_CORNERS:%=$(VIEWS)/timing_%.sha256): $(VIEWS)/timing_%.sha256: $(VIEW_DB) $(VIEW_SPEF) $(VIEWS)/model.sdc flow/views.tcl FORCE | $(SLOW_LIBS) $(TT_LIBS) $(FAST_LIBS)
	$(call stamp,$(call corner_libs,$*) $(SRAM_LIB))

$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib): $(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/timing_%.sha256
	$(call run_logged,CORNER=$* CORNER_LIBS="$(call corner_libs,$*)" IN_DB=$(VIEW_DB) SPEF=$(VIEW_SPEF) MODEL_SDC=$(VIEWS)/model.sdc OUT_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl,$(VIEWS)/timing_$*.log)

# copies
$(VIEWS)/$(DESIGN).spef: $(VIEW_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).gds: $(DONE)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_scan_chains.txt: $(BUILD)/cts/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_func.sdc: $(SDC)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

# hand-off constraints, each mode at each corner, with the port delays as numbers
$(HANDOFF_SDCS): $(VIEWS)/$(DESIGN)_%.sdc: $(VIEW_DB) $(VIEW_SPEF) $(SDC) $(SHIFT_SDC) flow/views.tcl | $(SLOW_LIBS) $(TT_LIBS) $(FAST_LIBS) $(foreach corner,$(VIEW_CORNERS),$(call driver_lib,$(corner)))
	$(call run_logged,MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) CORNER_LIBS="$(call corner_libs,$(call view_corner,$*))" DRIVER_LIB=$(call driver_lib,$(call view_corner,$*)) MODE_SDC=$(call mode_sdc,$(call view_mode,$*)) IN_DB=$(VIEW_DB) SPEF=$(VIEW_SPEF) OUT_SDC=$@ OUT_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl,$(VIEWS)/handoff_$*.log)

# timing of the views in OpenSTA, one corner a session
# The hand-off constraints are timed against constraints/ with the helper at the slow and the fast corner, and each
# model against the netlist under the same plain port constraints.
COMPARE = $(VIEWS)/compare
COMPARE_CORNERS = SS FF
HANDOFF_TIMING = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(COMPARE_CORNERS),$(addprefix $(COMPARE)/,helper_$(mode)_$(corner).tsv handoff_$(mode)_$(corner).tsv)))
MODEL_TIMING = $(foreach corner,$(VIEW_CORNERS),$(addprefix $(COMPARE)/,layout_$(corner).tsv model_$(corner).tsv))
VIEW_TIMING = DESIGN=$(DESIGN) NETLIST=$(VIEWS)/$(DESIGN).v SPEF=$(VIEWS)/$(DESIGN).spef sta -no_init -no_splash -exit scripts/view_timing.tcl
VIEW_NETLIST = $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef scripts/view_timing.tcl
VIEW_LIBS = $(SLOW_LIBS) $(TT_LIBS) $(FAST_LIBS) $(foreach corner,$(VIEW_CORNERS),$(call driver_lib,$(corner)))

$(COMPARE)/helper_%.tsv: $(VIEW_NETLIST) $(SDC) $(SHIFT_SDC) | $(VIEW_LIBS)
	@mkdir -p $(@D)
	$(call run_logged,LIBS="$(call corner_libs,$(call view_corner,$*)) $(SRAM_LIB) $(call driver_lib,$(call view_corner,$*))" SDC=$(call mode_sdc,$(call view_mode,$*)) PORTS=ends OUT=$@ $(VIEW_TIMING),$(@D)/helper_$*.log)

$(COMPARE)/handoff_%.tsv: $(VIEWS)/$(DESIGN)_%.sdc $(VIEW_NETLIST) | $(VIEW_LIBS)
	@mkdir -p $(@D)
	$(call run_logged,LIBS="$(call corner_libs,$(call view_corner,$*)) $(SRAM_LIB) $(call driver_lib,$(call view_corner,$*))" SDC=$< PORTS=ends OUT=$@ $(VIEW_TIMING),$(@D)/handoff_$*.log)

$(COMPARE)/derates.sdc: $(SDC)
	@mkdir -p $(@D)
	test $$(grep -c '^set_timing_derate' $<) -eq 6
	grep '^set_timing_derate' $< > $@

$(COMPARE)/layout_%.tsv: $(VIEW_NETLIST) scripts/model_ports.sdc $(COMPARE)/derates.sdc | $(VIEW_LIBS)
	$(call run_logged,LIBS="$(call corner_libs,$*) $(SRAM_LIB)" SDC=scripts/model_ports.sdc DERATES=$(COMPARE)/derates.sdc PORTS=each OUT=$@ $(VIEW_TIMING),$(@D)/layout_$*.log)

$(COMPARE)/model_%.tsv: $(VIEWS)/$(DESIGN)_%.lib $(VIEW_NETLIST) scripts/model_ports.sdc | $(VIEW_LIBS)
	@mkdir -p $(@D)
	$(call run_logged,LIBS="$(call corner_libs,$*) $(SRAM_LIB)" MODEL=$< SDC=scripts/model_ports.sdc PORTS=each OUT=$@ $(VIEW_TIMING),$(@D)/model_$*.log)

# views against each other, the database and the netlist's timing
$(VIEWS)/check.rpt: $(VIEW_FILES) $(HANDOFF_SDCS) $(HANDOFF_TIMING) $(MODEL_TIMING) $(VIEW_DB) scripts/check_views.py
	$(call run_logged,$(OPENROAD_PYTHON) -exit scripts/check_views.py --database $(VIEW_DB) --spare-prefix $(SPARE_PREFIX) $(VIEWS),$(VIEWS)/check.log)
	cp $(VIEWS)/check.log $@
