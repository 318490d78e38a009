# The identification register as a metal-only change on the finished base (flow/config.mk: CHANGE = id).
#
# The stages up to finish build the base from its own design description, with the base version of each changed
# module (rtl/base). The change then starts from the base's finished database: the new RTL is synthesised and its
# registers compared with the base netlist's, the changed cones are mapped onto spare cells (flow/spare_map.py id),
# exactly the nets whose pins moved are routed again with every other net's wiring kept (flow/reconnect.tcl), and
# the block is extracted and streamed out with its fill unchanged. Sign-off, the own checks and the views read the
# changed block in $(CHANGE_DIR).
CHANGE_DIR = $(BUILD)/change
CHANGE_JSON = design$(SUFFIX).json
CHANGE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHANGE_JSON)"))["files"]))')
CHANGE_DEFINES = $(shell python3 -c 'import json; print(" ".join(f"{k}={v}" for k, v in (json.load(open("$(CHANGE_JSON)")).get("defines") or {}).items()))')

change: $(CHANGE_DIR)/$(DESIGN).gds $(CHANGE_DIR)/clock.rpt $(CHANGE_DIR)/compare.rpt $(CHANGE_DIR)/shorts.rpt

# synthesis of the new RTL, the netlist that equiv compares the changed block with
$(CHANGE_DIR)/synth/inputs.sha256: $(CHANGE_RTL) flow/synth.tcl FORCE | $(SLOW_LIBS)
	$(call stamp,$(CHANGE_DEFINES) $(CLOCK_PERIOD_PS) $(DONT_USE) $(CLOCK_GATE) $(CLOCK_GATE_MIN_FLOPS) $(KEEP_MODULES) $(VT_LIST))

$(CHANGE_DIR)/synth/$(DESIGN).v: $(CHANGE_DIR)/synth/inputs.sha256
	RTL_FILES="$(CHANGE_RTL)" RTL_DEFINES="$(CHANGE_DEFINES)" OUT_DIR=$(@D) yosys -q -c flow/synth.tcl -l $(@D)/synth.log >/dev/null

# the new netlist holds the base's registers, no more and no fewer
$(CHANGE_DIR)/registers.rpt: $(CHANGE_DIR)/synth/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v flow/compare_registers.py
	python3 flow/compare_registers.py $(BUILD)/synth/$(DESIGN).v $< | tee $@.new
	mv $@.new $@

# the change mapped onto spare cells, as moved connections
# flow/spare_avoid.txt names the spare gates whose pins the detailed router could not reach in an earlier run. Like
# the base's stages, each stage of the change runs again when the content of its inputs changes, not their dates.
$(CHANGE_DIR)/map.sha256: $(BUILD)/final/$(DESIGN).odb $(CHANGE_DIR)/registers.rpt flow/spare_map.py flow/spare_avoid.txt $(CHANGE_JSON) FORCE
	$(call stamp,$(or $(LANES),6) $(METAL_REVISION))

$(CHANGE_DIR)/connections.txt: $(CHANGE_DIR)/map.sha256
	$(call run_logged,$(OPENROAD_PYTHON) flow/spare_map.py id $(BUILD)/final/$(DESIGN).odb $@ --lanes $(or $(LANES),6) --revision $(METAL_REVISION) --avoid flow/spare_avoid.txt,$(CHANGE_DIR)/map.log)
	grep 'spare gates used\|spare gates avoided\|nets changed' $(CHANGE_DIR)/map.log

# the nets whose pins moved routed again, the rest held
$(CHANGE_DIR)/route.sha256: $(BUILD)/final/$(DESIGN).odb $(CHANGE_DIR)/connections.txt flow/reconnect.tcl flow/eco_route.tcl $(TIMING_INPUTS) FORCE
	$(call stamp,$(TIMING_SETTINGS) $(ROUTING_ADJUSTMENT) $(CHANGE_TOP_LAYER))

$(CHANGE_DIR)/routed.odb: $(CHANGE_DIR)/route.sha256 | $(FAST_LIBS) $(DRIVER_SLOW_LIB) $(DRIVER_FAST_LIB)
	$(call run_logged,IN_DB=$(BUILD)/final/$(DESIGN).odb CONNECTIONS=$(CHANGE_DIR)/connections.txt OUT_DB=$@ OUT_DEF=$(@D)/routed.def REPORT_DIR=$(@D) ECO_TOP_LAYER=$(CHANGE_TOP_LAYER) CLOCK_TREE_BUILT=1 $(OPENROAD) flow/reconnect.tcl,$(@D)/reconnect.log)
	grep '^reconnect\|DRT-0199\|Number of violations' $(@D)/reconnect.log | tail -n 4

# extraction and checks, fill unchanged
$(CHANGE_DIR)/finish.sha256: $(CHANGE_DIR)/routed.odb flow/change_finish.tcl flow/rename.tcl FORCE
	$(call stamp)

$(CHANGE_DIR)/$(DESIGN).odb: $(CHANGE_DIR)/finish.sha256
	$(call run_logged,IN_DB=$(CHANGE_DIR)/routed.odb OUT_DB=$@ OUT_DEF=$(@D)/$(DESIGN).def REPORT_DIR=$(@D) CLOCK_TREE_BUILT=1 $(OPENROAD) flow/change_finish.tcl,$(@D)/finish.log)

# no router marker left, and no net changed but those listed
$(CHANGE_DIR)/compare.rpt: $(CHANGE_DIR)/$(DESIGN).odb scripts/wire_compare.py
	test -f $(CHANGE_DIR)/drc.rpt
	test ! -s $(CHANGE_DIR)/drc.rpt || { echo "change: router markers remain in $(CHANGE_DIR)/drc.rpt"; false; }
	python3 scripts/wire_compare.py $(BUILD)/final/$(DESIGN).def $(CHANGE_DIR)/$(DESIGN).def --allow-net-file $(CHANGE_DIR)/connections.txt | tee $@.new
	mv $@.new $@

# no changed net's wiring on another net's (flow/change_shorts.py), which the router does not report against the
# FIXED wiring it was handed
$(CHANGE_DIR)/shorts.rpt: $(CHANGE_DIR)/$(DESIGN).odb $(CHANGE_DIR)/connections.txt flow/change_shorts.py
	$(OPENROAD_PYTHON) -exit flow/change_shorts.py $< $(CHANGE_DIR)/connections.txt --lanes $(or $(LANES),6) > $@.new 2>&1 || { grep '^change_shorts' $@.new; false; }
	grep '^change_shorts' $@.new
	mv $@.new $@

$(CHANGE_DIR)/clock.rpt: $(CHANGE_DIR)/$(DESIGN).odb flow/clock_report.tcl
	$(call run_logged,IN_DB=$< SPEF=$(@D)/$(DESIGN).spef CLOCK_TREE_BUILT=1 $(OPENROAD) flow/clock_report.tcl,$(@D)/clock.log)
	grep -A2 '^clk\|^hclk' $(@D)/clock.log > $@

$(CHANGE_DIR)/$(DESIGN).gds: $(CHANGE_DIR)/$(DESIGN).odb flow/gds.py
	$(call run_logged,IN_DEF=$(@D)/$(DESIGN).def OUT_GDS=$@ klayout -zz -r flow/gds.py,$(@D)/gds.log)
