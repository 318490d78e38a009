include flow/config.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan place cts route eco finish picture paths path-budget synth-paths eco-route-check place-paths place-congestion spare-checks spare-trial spare-trial-signoff ci ci-place signoff clean FORCE
.PHONY: own-checks own-scan own-xcheck own-xcheck-unknown own-floorplan own-clock own-vt formal

export TMPDIR = /tmp

# Two configurations build side by side from the same RTL. Without LANES, the release (LANES = 6, design.json,
# signoff/resampler.toml) in build/flow; with LANES=12, the derivative (design_lanes12.json,
# signoff/resampler_lanes12.toml) in build/flow/lanes12, with the settings of flow/config_lanes12.mk on top of
# flow/config.mk. Each design description names its RTL files and the defines that set LANES.
LANES ?=
ifneq ($(filter-out 12,$(LANES)),)
$(error LANES is 12 for the derivative, or unset for the release)
endif
SUFFIX = $(if $(LANES),_lanes$(LANES))
CONFIG = $(DESIGN)$(SUFFIX)
DESIGN_JSON = design$(SUFFIX).json
ifneq ($(LANES),)
include flow/config_lanes$(LANES).mk
endif
BUILD = build/flow$(if $(LANES),/lanes$(LANES))
LIBS = build/flow/lib
LAYOUT_JSON = $(DESIGN_JSON)
RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LAYOUT_JSON)"))["files"]))')
RTL_DEFINES = $(shell python3 -c 'import json; print(" ".join(f"{k}={v}" for k, v in (json.load(open("$(LAYOUT_JSON)")).get("defines") or {}).items()))')
DONE = $(BUILD)/final
DONE_SYNTH = $(BUILD)/synth/$(DESIGN).v

SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
SCAN_SWAP = flow/scan_swap.py
SCAN_STITCH = flow/scan_stitch.py
OPENROAD = openroad -no_init -exit
OPENROAD_PYTHON = openroad -python

export DESIGN CLOCK_PERIOD_PS PLATFORM_DIR TECH_LEF CELL_LEFS SRAM SRAM_LEF SRAM_LIB CELL_GDS LAYER_MAP
export TRACKS_TCL RC_TCL SLOW_LIBS FAST_LIBS FLOP_LIB DONT_USE CLOCK_GATE CLOCK_GATE_MIN_FLOPS KEEP_MODULES
export CORE_HEIGHT_ROUNDING DIE_SIZE_UM
export TIE_HIGH TIE_LOW SITE CORE_UTILISATION ASPECT_RATIO CORE_MARGIN_UM MACRO_KEEPOUT_UM SRAM_CHANNEL_UM SRAM_ROW_WEST_UM
export SCAN_FLOP TAP_CELL PLACE_DENSITY ROUTING_LAYERS CLOCK_ROUTING_LAYERS CLOCK_BUFFERS CLOCK_ROOT_BUFFER
export HOLD_MARGIN_PS SETUP_MARGIN_PS FILL_CELLS SDC DRIVER_SLOW_LIB DRIVER_FAST_LIB PLACE_DONT_USE
export ROUTING_ADJUSTMENT RCX_RULES CLOCK_INSERTION_LIMIT_PS CLOCK_SKEW_LIMIT_PS SRAM_CLOCK_BUFFER SRAM_CLOCK_BUFFER_DELAY_PS CLOCK_WIRE_LAYER HOLD_CELLS
export CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER_UM CLOCK_TREE_OPTIONS MAX_FANOUT CLOCK_GATE_DRIVE CLOCK_GATE_SPAN_UM PORT_BUFFER
export SRAM_CLOCK_WIRE_PS_PER_UM
export ROUTE_SLEW_MARGIN_PCT ECO_SETUP_MARGIN_PS ECO_REGISTER_HOLD_MARGIN_PS CLOCK_DELAY_REGISTERS CLOCK_DELAY_CELL
export SPARE_PREFIX SPARE_GATES SPARE_FLOP SPARE_FLOPS SPARE_PITCH_UM SPARE_NEAR_PITCH_UM SPARE_NEAR_UM SPARE_CONE_GATES
export SPARE_DENSE_SHARE SPARE_WORST_ENDPOINTS

# each step logs beside its result and shows the log's end when it fails
run_logged = $(1) > $(2) 2>&1 || { tail -n 40 $(2); false; }

# a stage reruns when the content of its inputs or settings changes, never on a date alone
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

all: finish

# liberty
$(LIBS)/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIBS)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# synthesis
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/inputs.sha256: $(RTL) flow/synth.tcl FORCE | $(SLOW_LIBS)
	$(call stamp,$(RTL_DEFINES) $(CLOCK_PERIOD_PS) $(DONT_USE) $(CLOCK_GATE) $(CLOCK_GATE_MIN_FLOPS) $(KEEP_MODULES) $(VT_LIST))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	RTL_FILES="$(RTL)" RTL_DEFINES="$(RTL_DEFINES)" OUT_DIR=$(@D) yosys -q -c flow/synth.tcl -l $(@D)/synth.log >/dev/null

# floorplan
floorplan: $(BUILD)/floorplan/$(DESIGN).odb

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(DESIGN).v flow/floorplan.py FORCE
	$(call stamp,$(CORE_UTILISATION) $(ASPECT_RATIO) $(CORE_MARGIN_UM) $(MACRO_KEEPOUT_UM) $(SRAM_CHANNEL_UM) $(SRAM_ROW_WEST_UM) $(SCAN_FLOP) $(TAP_CELL) $(CORE_HEIGHT_ROUNDING) $(DIE_SIZE_UM))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(call run_logged,$(OPENROAD_PYTHON) flow/floorplan.py $(BUILD)/synth/$(DESIGN).v $@ $(@D)/floorplan.rpt,$(@D)/floorplan.log)

# power grid
pdn: $(BUILD)/pdn/$(DESIGN).odb

$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/$(DESIGN).odb flow/pdn.tcl FORCE
	$(call stamp,$(SRAM))

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha256
	$(call run_logged,IN_DB=$(BUILD)/floorplan/$(DESIGN).odb OUT_DB=$@ $(OPENROAD) flow/pdn.tcl,$(@D)/pdn.log)

# scan flops
scan: $(BUILD)/scan/$(DESIGN).odb

$(BUILD)/scan/inputs.sha256: $(BUILD)/pdn/$(DESIGN).odb $(SCAN_SWAP) FORCE
	$(call stamp)

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha256
	$(call run_logged,$(OPENROAD_PYTHON) $(SCAN_SWAP) $(BUILD)/pdn/$(DESIGN).odb $@,$(@D)/scan.log)

# placement
TIMING_INPUTS = flow/load.tcl $(SDC)
TIMING_SETTINGS = $(VT_LIST) $(PLACE_DONT_USE) $(ROUTING_LAYERS) $(CLOCK_ROUTING_LAYERS)
place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/place/global.sha256: $(BUILD)/scan/$(DESIGN).odb flow/place_global.tcl $(TIMING_INPUTS) FORCE | $(FAST_LIBS) $(DRIVER_SLOW_LIB) $(DRIVER_FAST_LIB)
	$(call stamp,$(TIMING_SETTINGS) $(PLACE_DENSITY) $(TIE_HIGH) $(TIE_LOW))

$(BUILD)/place/global.odb: $(BUILD)/place/global.sha256
	$(call run_logged,IN_DB=$(BUILD)/scan/$(DESIGN).odb OUT_DB=$@ REPORT_DIR=$(@D) $(OPENROAD) flow/place_global.tcl,$(@D)/global.log)

# spare cells after global placement (flow/spares.tcl), their clusters listed in $(BUILD)/place/spares.rpt
SPARE_SETTINGS = $(SPARE_PREFIX) $(SPARE_GATES) $(SPARE_FLOP) $(SPARE_FLOPS) $(SPARE_PITCH_UM) $(SPARE_NEAR_PITCH_UM) \
  $(SPARE_NEAR_UM) $(SPARE_CONE_GATES) $(SPARE_DENSE_SHARE) $(SPARE_WORST_ENDPOINTS)
$(BUILD)/place/spares.sha256: $(BUILD)/place/global.odb flow/spares.tcl $(TIMING_INPUTS) FORCE
	$(call stamp,$(TIMING_SETTINGS) $(SPARE_SETTINGS) $(TIE_HIGH) $(TIE_LOW) $(MACRO_KEEPOUT_UM) $(SRAM_CHANNEL_UM))

$(BUILD)/place/spares.odb: $(BUILD)/place/spares.sha256
	$(call run_logged,IN_DB=$(BUILD)/place/global.odb OUT_DB=$@ REPORT_DIR=$(@D) $(OPENROAD) flow/spares.tcl,$(@D)/spares.log)

$(BUILD)/place/stitch.sha256: $(BUILD)/place/spares.odb $(SCAN_STITCH) FORCE
	$(call stamp,$(SPARE_PREFIX))

$(BUILD)/place/stitched.odb: $(BUILD)/place/stitch.sha256
	$(call run_logged,SPARE_PREFIX=$(SPARE_PREFIX) $(OPENROAD_PYTHON) $(SCAN_STITCH) $(BUILD)/place/spares.odb $@,$(@D)/stitch.log)

$(BUILD)/place/detail.sha256: $(BUILD)/place/stitched.odb flow/place_detail.tcl $(TIMING_INPUTS) FORCE
	$(call stamp,$(TIMING_SETTINGS) $(MAX_FANOUT) $(PORT_BUFFER))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/detail.sha256
	$(call run_logged,IN_DB=$(BUILD)/place/stitched.odb OUT_DB=$@ REPORT_DIR=$(@D) $(OPENROAD) flow/place_detail.tcl,$(@D)/detail.log)

# clock tree
cts: $(BUILD)/cts/$(DESIGN).odb $(BUILD)/cts/clock.rpt

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/$(DESIGN).odb flow/cts.tcl $(TIMING_INPUTS) FORCE
	$(call stamp,$(TIMING_SETTINGS) $(SRAM) $(CLOCK_BUFFERS) $(CLOCK_ROOT_BUFFER) $(CLOCK_GATE_DRIVE) $(CLOCK_GATE_SPAN_UM) $(CLOCK_CLUSTER_SIZE) $(CLOCK_CLUSTER_DIAMETER_UM) $(CLOCK_TREE_OPTIONS) $(SRAM_CLOCK_BUFFER) $(SRAM_CLOCK_BUFFER_DELAY_PS) $(SRAM_CLOCK_WIRE_PS_PER_UM) $(CLOCK_WIRE_LAYER))

$(BUILD)/cts/tree.odb: $(BUILD)/cts/inputs.sha256
	$(call run_logged,IN_DB=$(BUILD)/place/$(DESIGN).odb OUT_DB=$@ REPORT_DIR=$(@D) $(OPENROAD) flow/cts.tcl,$(@D)/cts.log)

# chains ordered again leaf by leaf on the built tree, the report in $(BUILD)/cts/scan_chains.txt
$(BUILD)/cts/reorder.sha256: $(BUILD)/cts/tree.odb $(SCAN_STITCH) FORCE
	$(call stamp)

$(BUILD)/cts/reordered.odb: $(BUILD)/cts/reorder.sha256
	$(call run_logged,$(OPENROAD_PYTHON) $(SCAN_STITCH) --reorder $(BUILD)/cts/tree.odb $@,$(@D)/reorder.log)

$(BUILD)/cts/repair.sha256: $(BUILD)/cts/reordered.odb flow/cts_repair.tcl $(TIMING_INPUTS) FORCE
	$(call stamp,$(TIMING_SETTINGS) $(CLOCK_WIRE_LAYER) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(HOLD_CELLS) $(CLOCK_DELAY_REGISTERS) $(CLOCK_DELAY_CELL))

$(BUILD)/cts/func.odb: $(BUILD)/cts/repair.sha256
	$(call run_logged,IN_DB=$(BUILD)/cts/reordered.odb OUT_DB=$@ REPORT_DIR=$(@D) CLOCK_TREE_BUILT=1 $(OPENROAD) flow/cts_repair.tcl,$(@D)/repair.log)

$(BUILD)/cts/shift.sha256: $(BUILD)/cts/func.odb flow/shift_hold.tcl flow/load.tcl $(SHIFT_SDC) FORCE
	$(call stamp,$(TIMING_SETTINGS) $(CLOCK_WIRE_LAYER) $(HOLD_MARGIN_PS) $(HOLD_CELLS))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/shift.sha256
	$(call run_logged,IN_DB=$(BUILD)/cts/func.odb OUT_DB=$@ REPORT_DIR=$(@D) SDC=$(SHIFT_SDC) CLOCK_TREE_BUILT=1 $(OPENROAD) flow/shift_hold.tcl,$(@D)/shift.log)

$(BUILD)/cts/clock.sha256: $(BUILD)/cts/$(DESIGN).odb flow/clock_report.tcl $(TIMING_INPUTS) FORCE
	$(call stamp,$(CLOCK_WIRE_LAYER) $(CLOCK_INSERTION_LIMIT_PS) $(CLOCK_SKEW_LIMIT_PS))

$(BUILD)/cts/clock.rpt: $(BUILD)/cts/clock.sha256
	$(call run_logged,IN_DB=$(BUILD)/cts/$(DESIGN).odb CLOCK_TREE_BUILT=1 $(OPENROAD) flow/clock_report.tcl,$(@D)/clock.log)
	grep -A2 '^clk\|^hclk' $(@D)/clock.log > $@

# routing
route: $(BUILD)/route/$(DESIGN).odb

$(BUILD)/route/inputs.sha256: $(BUILD)/cts/$(DESIGN).odb flow/route.tcl $(TIMING_INPUTS) FORCE
	$(call stamp,$(TIMING_SETTINGS) $(ROUTING_ADJUSTMENT) $(ROUTE_SLEW_MARGIN_PCT) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(HOLD_CELLS))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256
	$(call run_logged,IN_DB=$(BUILD)/cts/$(DESIGN).odb OUT_DB=$@ REPORT_DIR=$(@D) CLOCK_TREE_BUILT=1 $(OPENROAD) flow/route.tcl,$(@D)/route.log)

# repair on extracted parasitics
eco: $(BUILD)/eco/$(DESIGN).odb

$(BUILD)/eco/inputs.sha256: $(BUILD)/route/$(DESIGN).odb flow/extract.tcl flow/rename.tcl flow/eco.tcl $(TIMING_INPUTS) FORCE
	$(call stamp,$(TIMING_SETTINGS) $(RCX_RULES) $(ECO_SETUP_MARGIN_PS) $(ECO_REGISTER_HOLD_MARGIN_PS))

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha256
	$(call run_logged,IN_DB=$(BUILD)/route/$(DESIGN).odb OUT_SPEF=$(@D)/routed.spef $(OPENROAD) flow/extract.tcl,$(@D)/extract.log)
	$(call run_logged,IN_DB=$(BUILD)/route/$(DESIGN).odb SPEF=$(@D)/routed.spef OUT_DB=$@ REPORT_DIR=$(@D) CLOCK_TREE_BUILT=1 $(OPENROAD) flow/eco.tcl,$(@D)/eco.log)

# fill, extraction and stream out
finish: $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/clock.rpt

$(BUILD)/final/inputs.sha256: $(BUILD)/eco/$(DESIGN).odb flow/finish.tcl flow/rename.tcl $(TIMING_INPUTS) FORCE
	$(call stamp,$(TIMING_SETTINGS) $(FILL_CELLS))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha256
	$(call run_logged,IN_DB=$(BUILD)/eco/$(DESIGN).odb OUT_DB=$@ OUT_DEF=$(@D)/$(DESIGN).def REPORT_DIR=$(@D) CLOCK_TREE_BUILT=1 $(OPENROAD) flow/finish.tcl,$(@D)/finish.log)

$(BUILD)/final/clock.sha256: $(BUILD)/final/$(DESIGN).odb flow/clock_report.tcl $(TIMING_INPUTS) FORCE
	$(call stamp,$(CLOCK_INSERTION_LIMIT_PS) $(CLOCK_SKEW_LIMIT_PS))

$(BUILD)/final/clock.rpt: $(BUILD)/final/clock.sha256
	$(call run_logged,IN_DB=$(BUILD)/final/$(DESIGN).odb SPEF=$(@D)/$(DESIGN).spef CLOCK_TREE_BUILT=1 $(OPENROAD) flow/clock_report.tcl,$(@D)/clock.log)
	grep -A2 '^clk\|^hclk' $(@D)/clock.log > $@

$(BUILD)/final/gds.sha256: $(BUILD)/final/$(DESIGN).odb flow/gds.py FORCE
	$(call stamp,$(CELL_GDS) $(LAYER_MAP))

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/gds.sha256
	$(call run_logged,IN_DEF=$(@D)/$(DESIGN).def OUT_GDS=$@ klayout -zz -r flow/gds.py,$(@D)/gds.log)

# hand-off views
include flow/views.mk

# layout picture for the run records
picture: runs/placement$(SUFFIX).png runs/routed$(SUFFIX).png

runs/placement$(SUFFIX).png: $(BUILD)/place/$(DESIGN).odb flow/picture.py
	$(OPENROAD_PYTHON) flow/picture.py $< $@ > $(BUILD)/place/picture.log 2>&1

runs/routed$(SUFFIX).png: $(DONE)/$(DESIGN).odb flow/picture.py
	$(OPENROAD_PYTHON) flow/picture.py $< $@ > $(DONE)/picture.log 2>&1

# setup by unit at global placement, to judge a placement before the tree is built
PLACE_PATHS_DB ?= $(BUILD)/place/global.odb
place-paths: | $(SLOW_LIBS) $(FAST_LIBS) $(DRIVER_SLOW_LIB) $(DRIVER_FAST_LIB)
	$(call run_logged,IN_DB=$(PLACE_PATHS_DB) $(OPENROAD) scripts/place_paths.tcl,$(BUILD)/place/paths.log)
	grep -B1 -A1 ' ps ' $(BUILD)/place/paths.log

# where one setup path's time goes at a stage: clocks, cell delay, wire delay and placed distance (scripts/path_budget.tcl)
# BUDGET_DB names the stage's database, BUDGET_SPEF an extraction to read with it, and FROM and TO the path, else the
# worst one; BUDGET_PARASITICS=global_routing estimates the wires from global routes.
BUDGET_DB ?= $(BUILD)/cts/$(DESIGN).odb
path-budget: | $(SLOW_LIBS) $(FAST_LIBS) $(DRIVER_SLOW_LIB) $(DRIVER_FAST_LIB)
	IN_DB=$(BUDGET_DB) SPEF=$(BUDGET_SPEF) PARASITICS=$(BUDGET_PARASITICS) CLOCK_TREE_BUILT=1 FROM='$(FROM)' TO='$(TO)' \
	  $(OPENROAD) scripts/path_budget.tcl | sed -n '/^path_budget:/,$$p'

# setup into named pins of the synthesised netlist, ideal clocks and no wires, to compare two syntheses of one unit
SYNTH_PINS ?= u_weights/weight_x[41]_reg/D
synth-paths: $(BUILD)/synth/$(DESIGN).v | $(SLOW_LIBS) $(DRIVER_SLOW_LIB)
	NETLIST=$< PINS='$(SYNTH_PINS)' sta -no_init -no_splash -exit scripts/synth_paths.tcl | grep '^synth_paths:'

# one change routed on the routed block, then every other net's wiring compared with the block's before it
# ECO_CHANGE is none or clock_delay (a delay cell at ECO_REGISTER's clock pin), ECO_METHOD eco_route (flow/eco_route.tcl)
# or plain (the steps of the earlier clock delay script).
ECO_CHECK_DB ?= $(BUILD)/route/$(DESIGN).odb
ECO_CHANGE ?= clock_delay
ECO_METHOD ?= eco_route
ECO_REGISTER ?= u_weights/weight_x[41]_reg
ECO_END_ITER ?= 64
ECO_THREADS ?= 4
ECO_CHECK = $(BUILD)/eco_check/$(ECO_METHOD)_$(ECO_CHANGE)
eco-route-check: | $(SLOW_LIBS) $(FAST_LIBS) $(DRIVER_SLOW_LIB) $(DRIVER_FAST_LIB)
	@mkdir -p $(ECO_CHECK)
	$(call run_logged,IN_DB=$(ECO_CHECK_DB) OUT_DIR=$(ECO_CHECK) ECO_CHANGE=$(ECO_CHANGE) ECO_METHOD=$(ECO_METHOD) ECO_THREADS=$(ECO_THREADS) ECO_REGISTER='$(ECO_REGISTER)' DRT_END_ITER=$(ECO_END_ITER) CLOCK_TREE_BUILT=1 $(OPENROAD) scripts/eco_route_check.tcl,$(ECO_CHECK)/eco.log)
	grep '^eco_route\|DRT-0199\|Number of violations' $(ECO_CHECK)/eco.log || true
	python3 scripts/wire_compare.py $(ECO_CHECK)/before.def $(ECO_CHECK)/after.def $(if $(filter eco_route,$(ECO_METHOD)),--ignore-taper) --allow-inst '*eco_check_*' \
	  $(if $(filter clock_delay,$(ECO_CHANGE)),--allow-net '*eco_check_*' --allow-net "$$(grep -o 'eco_route_check: leaf net .*' $(ECO_CHECK)/eco.log | cut -d' ' -f4)") | tee $(ECO_CHECK)/compare.rpt

# The spare flops' exemption (E1 of the design review): the scan stitcher's check, the floorplan check, the views'
# scan report check and the placement check each pass on SPARE_CHECK_DB and fail on a copy of it with one ordinary
# flop taken off its chain (tests/spares/unchain.py chain), or for the placement check, with one ordinary flop's
# clock tied (unchain.py clock). Each database is checked in a folder of its own, where its chain report is written.
SPARE_CHECK_DB ?= $(BUILD)/place/$(DESIGN).odb
SPARE_CHECKS = $(BUILD)/spare_checks
spare_expect = if { $(2); } > $(SPARE_CHECKS)/$(1).log 2>&1; then status=pass; else status=fail; fi; \
  echo "spare-checks: $(1): $$status, expected $(3)"; [ $$status = $(3) ] || { tail -n 5 $(SPARE_CHECKS)/$(1).log; failed=1; }
spare-checks: | $(SLOW_LIBS) $(FAST_LIBS) $(DRIVER_SLOW_LIB) $(DRIVER_FAST_LIB)
	rm -rf $(SPARE_CHECKS) && mkdir -p $(SPARE_CHECKS)/base $(SPARE_CHECKS)/chain $(SPARE_CHECKS)/clock
	cp $(SPARE_CHECK_DB) $(SPARE_CHECKS)/base/block.odb
	$(OPENROAD_PYTHON) tests/spares/unchain.py chain $(SPARE_PREFIX) $(SPARE_CHECK_DB) $(SPARE_CHECKS)/chain/block.odb | grep '^unchain'
	$(OPENROAD_PYTHON) tests/spares/unchain.py clock $(SPARE_PREFIX) $(SPARE_CHECK_DB) $(SPARE_CHECKS)/clock/block.odb | grep '^unchain'
	failed=0; \
	for case in base chain; do \
	  expected=$$([ $$case = base ] && echo pass || echo fail); db=$(SPARE_CHECKS)/$$case/block.odb; \
	  $(call spare_expect,stitch_$$case,$(OPENROAD_PYTHON) $(SCAN_STITCH) --check $$db,$$expected); \
	  $(call spare_expect,floorplan_$$case,$(OPENROAD_PYTHON) -exit scripts/check_floorplan.py $(FLOORPLAN_CONFIG) --floorplan $(BUILD)/floorplan/$(DESIGN).odb $$db,$$expected); \
	  ODB=$$db NETLIST=$(SPARE_CHECKS)/$$case/block.v $(OPENROAD) tests/scan/netlist.tcl > $(SPARE_CHECKS)/$$case/netlist.log 2>&1 || { echo "spare-checks: no netlist of $$case"; failed=1; }; \
	  $(call spare_expect,views_$$case,$(OPENROAD_PYTHON) -exit scripts/check_views.py --spare-prefix $(SPARE_PREFIX) --database - --scan-only $(SPARE_CHECKS)/$$case/block.v $(SPARE_CHECKS)/$$case/scan_chains.txt,$$expected); \
	done; \
	for case in base clock; do \
	  expected=$$([ $$case = base ] && echo pass || echo fail); \
	  $(call spare_expect,place_$$case,IN_DB=$(SPARE_CHECKS)/$$case/block.odb $(OPENROAD) flow/check_place.tcl,$$expected); \
	done; \
	exit $$failed

# Trial reconnection on the finished block (E2 of the design review): four spare gates each take one input from a
# signal net of the kinds the identification register's change uses (flow/spare_map.py trial), outputs left open,
# and flow/reconnect.tcl routes exactly the nets whose pins moved. The wiring is then compared with the block's, and
# signoff judges routing, DRC, LVS and the layers held against the finished block (a configuration of its own, made
# from the block's by the rule below). ECO_TOP_LAYER, if set, is the top layer of the changed nets' global routes.
TRIAL = $(BUILD)/trial
ECO_TOP_LAYER ?= M4
TRIAL_HELD ?= M6 M7 V5 V6
spare-trial: $(TRIAL)/compare.rpt

$(TRIAL)/connections.txt: $(BUILD)/final/$(DESIGN).odb flow/spare_map.py
	@mkdir -p $(@D)
	$(call run_logged,$(OPENROAD_PYTHON) flow/spare_map.py trial $< $@,$(@D)/map.log)
	grep '^spare_map' $(@D)/map.log

$(TRIAL)/$(DESIGN).odb: $(TRIAL)/connections.txt flow/reconnect.tcl flow/eco_route.tcl | $(SLOW_LIBS) $(FAST_LIBS) $(DRIVER_SLOW_LIB) $(DRIVER_FAST_LIB)
	$(call run_logged,IN_DB=$(BUILD)/final/$(DESIGN).odb CONNECTIONS=$< OUT_DB=$@ OUT_DEF=$(@D)/$(DESIGN).def REPORT_DIR=$(@D) ECO_TOP_LAYER=$(ECO_TOP_LAYER) CLOCK_TREE_BUILT=1 $(OPENROAD) flow/reconnect.tcl,$(@D)/reconnect.log)
	grep '^reconnect\|^eco_route: [0-9g]\|DRT-0199\|Number of violations' $(@D)/reconnect.log | tail -n 8

$(TRIAL)/$(DESIGN).gds: $(TRIAL)/$(DESIGN).odb flow/gds.py
	$(call run_logged,IN_DEF=$(@D)/$(DESIGN).def OUT_GDS=$@ klayout -zz -r flow/gds.py,$(@D)/gds.log)

$(TRIAL)/compare.rpt: $(TRIAL)/$(DESIGN).gds scripts/wire_compare.py
	python3 scripts/wire_compare.py $(BUILD)/final/$(DESIGN).def $(TRIAL)/$(DESIGN).def --allow-net-file $(TRIAL)/connections.txt | tee $@.new
	mv $@.new $@

spare-trial-signoff: $(TRIAL)/compare.rpt
	sed -e 's|^odb = .*|odb = "$(TRIAL)/$(DESIGN).odb"|' -e 's|^gds = .*|gds = "$(TRIAL)/$(DESIGN).gds"|' signoff/$(CONFIG).toml > $(TRIAL)/signoff.toml
	printf '\n[frozen]\nstart = "$(BUILD)/final/$(DESIGN).odb"\nkeep = ["base_layers", "pins", "outline"]\nlayers = [%s]\nreason = "trial reconnection of four spare gates"\n' \
	  "$$(printf '"%s", ' $(TRIAL_HELD) | sed 's/, $$//')" >> $(TRIAL)/signoff.toml
	signoff run $(TRIAL)/signoff.toml --only routing,drc,lvs,frozen --out build/signoff/trial$(SUFFIX)

# routing usage by grid cell after a global route of the placed block, to judge its congestion before the tree
CONGESTION_DB ?= $(BUILD)/place/$(DESIGN).odb
place-congestion: | $(SLOW_LIBS) $(FAST_LIBS) $(DRIVER_SLOW_LIB) $(DRIVER_FAST_LIB)
	@mkdir -p $(BUILD)/place/congestion
	$(call run_logged,IN_DB=$(CONGESTION_DB) OUT_DIR=$(BUILD)/place/congestion $(OPENROAD) scripts/place_congestion.tcl,$(BUILD)/place/congestion/route.log)
	grep -A12 'Final congestion report' $(BUILD)/place/congestion/route.log
	$(OPENROAD_PYTHON) scripts/congestion_map.py $(CONGESTION_DB) $(BUILD)/place/congestion/route.guide runs/congestion$(SUFFIX).png $(BUILD)/place/congestion/usage.rpt

# worst paths of the finished block, setup at SS and hold at FF in each mode, as tables for a run record
# The block is read as it stands and is not rebuilt, so PATHS_DB and PATHS_SPEF can name another build's files.
PATHS = $(BUILD)/paths
PATHS_DB ?= $(DONE)/$(DESIGN).odb
PATHS_SPEF ?= $(DONE)/$(DESIGN).spef
PATHS_ENDPOINTS ?= 10
PATH_TABLES = func_SS shift_SS func_FF shift_FF
path_mode = $(word 1,$(subst _, ,$(1)))
path_corner = $(word 2,$(subst _, ,$(1)))

paths: $(PATHS)/worst_paths.rst

$(PATHS)/worst_paths.rst: $(PATH_TABLES:%=$(PATHS)/%.rst)
	cat $^ > $@

$(PATH_TABLES:%=$(PATHS)/%.rst): $(PATHS)/%.rst: scripts/worst_paths.tcl FORCE | $(SLOW_LIBS) $(FAST_LIBS) $(DRIVER_SLOW_LIB) $(DRIVER_FAST_LIB)
	@mkdir -p $(@D)
	$(call run_logged,MODE=$(call path_mode,$*) CORNER=$(call path_corner,$*) CORNER_LIBS="$(call corner_libs,$(call path_corner,$*))" DRIVER_LIB=$(if $(filter SS,$(call path_corner,$*)),$(DRIVER_SLOW_LIB),$(DRIVER_FAST_LIB)) IN_DB=$(PATHS_DB) SPEF=$(PATHS_SPEF) ENDPOINTS=$(PATHS_ENDPOINTS) OUT=$@ $(OPENROAD) scripts/worst_paths.tcl,$(PATHS)/$*.log)
	tail -n 1 $(PATHS)/$*.log

# continuous integration
# The release's function checks and placement, then the derivative's lock, design and bench checks and its flow
# through placement, each placed block held to its constraints, taps and floorplan.
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/ci/function
	$(MAKE) formal
	$(MAKE) ci-place
	signoff run signoff/$(DESIGN)_lanes12.toml --only lock,design,bench --out build/ci/function_lanes12
	$(MAKE) ci-place LANES=12
	$(MAKE) spare-checks
	$(MAKE) spare-checks LANES=12

ci-place: place
	@mkdir -p build/ci
	$(call run_logged,IN_DB=$(BUILD)/place/$(DESIGN).odb $(OPENROAD) flow/check_place.tcl,build/ci/check_place$(SUFFIX).log)
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/place/$(DESIGN).odb --out build/ci/early$(SUFFIX)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CONFIG) $(BUILD)/place/$(DESIGN).odb

# The snapshot handshake's formal check: the proof of a read's own copy at any ratio of the clocks and any
# timing of either reset, its cover statements, and the known defects that it must catch (tests/formal).
formal:
	$(MAKE) -C tests/formal all OUT=$(CURDIR)/build/formal

# sign-off
# signoff judges the layout, and the project's own checks judge what it leaves out: the scan shift, the
# four-state simulation after reset, the floorplan targets, the clock tree limits and the SLVT share. Every
# check runs whatever the others give, and the target fails if any of them does or if signoff fails.
OWN = build/signoff/own$(SUFFIX)
FINAL_DB = $(CURDIR)/$(DONE)/$(DESIGN).odb
FLOORPLAN_CONFIG = --config flow/config.mk $(if $(LANES),--config flow/config_lanes$(LANES).mk)
own_check = mkdir -p $(OWN) && { $(1) > $(OWN)/$(2).log 2>&1 && echo "own check $(2): pass"; } || { tail -n 20 $(OWN)/$(2).log; echo "own check $(2): FAIL"; false; }

signoff: finish
	@mkdir -p $(OWN)
	status=0; \
	signoff run signoff/$(CONFIG).toml --out build/signoff/$(CONFIG) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: own-scan own-xcheck own-xcheck-unknown own-floorplan own-clock own-vt

own-scan:
	@$(call own_check,$(MAKE) -C tests/scan ODB=$(FINAL_DB) CHAINS=$(CURDIR)/$(BUILD)/cts/scan_chains.txt WORK=$(CURDIR)/$(OWN)/scan,scan)

# The four-state simulation runs on the synthesised and on the finished netlist, and its bad input (a flop without
# its reset) is made from the synthesised one, whose register names keep their modules. own-xcheck starts the six
# flops of the snapshot handshake, which have no reset, at random known values; own-xcheck-unknown is the
# requirement's run, with every flop unknown at the start, and fails on this RTL (a listed miss, README).
own-xcheck: $(DONE)/$(DESIGN).v
	@$(call own_check,$(MAKE) -C tests/xcheck check NETLIST=$(CURDIR)/$(DONE_SYNTH) OUT=$(CURDIR)/$(OWN)/xcheck && $(MAKE) -C tests/xcheck check broken NETLIST=$(CURDIR)/$(DONE)/$(DESIGN).v BROKEN_NETLIST=$(CURDIR)/$(DONE_SYNTH) $(if $(XCHECK_BROKEN_FLOP),BROKEN_FLOP='$(XCHECK_BROKEN_FLOP)') OUT=$(CURDIR)/$(OWN)/xcheck,xcheck)

own-xcheck-unknown: $(DONE_SYNTH)
	@$(call own_check,$(MAKE) -C tests/xcheck check-unknown NETLIST=$(CURDIR)/$(DONE_SYNTH) OUT=$(CURDIR)/$(OWN)/xcheck,xcheck-unknown)

# the finished netlist, fillers and taps included
$(DONE)/$(DESIGN).v: $(DONE)/$(DESIGN).odb tests/scan/netlist.tcl
	$(call run_logged,ODB=$(CURDIR)/$< NETLIST=$(CURDIR)/$@ $(OPENROAD) tests/scan/netlist.tcl,$(@D)/netlist.log)

own-floorplan:
	@$(call own_check,$(OPENROAD_PYTHON) -exit scripts/check_floorplan.py $(FLOORPLAN_CONFIG) $(FINAL_DB),floorplan)

own-clock:
	@$(call own_check,{ grep -H . $(DONE)/clock.log && grep -q '^clock_report: 0 clocks miss a limit' $(DONE)/clock.log; },clock)

own-vt:
	@$(call own_check,$(OPENROAD_PYTHON) -exit scripts/check_vt.py $(FINAL_DB),vt)

clean:
	rm -rf $(BUILD)
