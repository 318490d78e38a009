DESIGN = resampler
CLOCK_PERIOD_PS = 943

# kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM = fakeram7_256x32
SRAM_LEF = $(PLATFORM_DIR)/lef/$(SRAM).lef
SRAM_LIB = $(LIB_DIR)/$(SRAM).lib
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
           $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# liberty, unpacked under build/ at run time
VT_LIST = L SL
LIB_GROUPS = AO_%VT_%C_nldm_211120 INVBUF_%VT_%C_nldm_220122 OA_%VT_%C_nldm_211120 \
             SIMPLE_%VT_%C_nldm_211120 SEQ_%VT_%C_nldm_220123
vt_name = $(if $(filter L,$(1)),LVT,SLVT)
corner_libs = $(foreach vt,$(VT_LIST),$(foreach group,$(LIB_GROUPS),\
  $(LIBS)/asap7sc7p5t_$(subst %C,$(1),$(subst %VT,$(call vt_name,$(vt)),$(group))).lib))
SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)
FLOP_LIB = $(LIBS)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# the port driver that the constraints name is an RVT buffer, read for that alone
DRIVER_SLOW_LIB = $(LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib
DRIVER_FAST_LIB = $(LIBS)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib

# synthesis
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
CLOCK_GATE = ICGx1_ASAP7_75t_L
CLOCK_GATE_MIN_FLOPS = 4
KEEP_MODULES = window_regfile mac_array weight_generator
TIE_HIGH = TIEHIx1_ASAP7_75t_L H
TIE_LOW = TIELOx1_ASAP7_75t_L L

# floorplan
SITE = asap7sc7p5t
CORE_UTILISATION = 0.52
ASPECT_RATIO = 1.5
CORE_MARGIN_UM = 2.16
MACRO_KEEPOUT_UM = 2.0
SRAM_CHANNEL_UM = 5.0
SRAM_ROW_WEST_UM = 14
SCAN_FLOP = SDFHx1_ASAP7_75t_L
TAP_CELL = TAPCELL_ASAP7_75t_L

# placement
PLACE_DONT_USE = $(DONT_USE) *_ASAP7_75t_R
MAX_FANOUT = 40
PORT_BUFFER = BUFx2_ASAP7_75t_L
PLACE_DENSITY = 0.62
ROUTING_LAYERS = M2-M7
CLOCK_ROUTING_LAYERS = M4-M7

# spare cells (flow/spares.tcl), after global placement
# Every spare instance's name starts with SPARE_PREFIX, which the scan stitcher and the own checks exempt. A cluster
# is one of each gate below (AO22 stands for the MUX2 that the library lacks: with both polarities of a select it
# is one), two scan flops and a tie pair, all LVT. The cone is the trial mapping's count of spare gates for the
# identification register's change (doc/plan.rst, "Spare cells"); the clusters within SPARE_NEAR_UM of the AHB
# slave must hold twice it.
SPARE_PREFIX = spare_
SPARE_GATES = NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L \
  XOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
SPARE_FLOP = SDFHx1_ASAP7_75t_L
SPARE_FLOPS = 2
SPARE_PITCH_UM = 30
SPARE_NEAR_PITCH_UM = 8
SPARE_NEAR_UM = 20
SPARE_CONE_GATES = 75
SPARE_DENSE_SHARE = 0.25
SPARE_WORST_ENDPOINTS = 50

# clock tree
CLOCK_BUFFERS = BUFx12_ASAP7_75t_SL
CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
CLOCK_GATE_DRIVE = ICGx3_ASAP7_75t_SL
CLOCK_GATE_SPAN_UM = 40
CLOCK_CLUSTER_SIZE = 20
CLOCK_CLUSTER_DIAMETER_UM = 50
CLOCK_TREE_OPTIONS =
SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_SL
SRAM_CLOCK_BUFFER_DELAY_PS = 60
SRAM_CLOCK_WIRE_PS_PER_UM = 0.7
CLOCK_WIRE_LAYER = M5
CLOCK_INSERTION_LIMIT_PS = 350
CLOCK_SKEW_LIMIT_PS = 80
HOLD_MARGIN_PS = 15
HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
SETUP_MARGIN_PS = 0
# Registers that get a delay cell at their clock pin after the tree is built (flow/cts_repair.tcl). The residual's
# top three bits, horizontal and vertical, capture paths of 27 levels that are all SLVT already, under a copy of the
# clock gate whose clock arrives about 45 ps before the launch registers' (y_result[41]: launch 316.0, capture 271.4
# ps at the tree stage); they were the six worst endpoints after the tree's repair, from -39.4 to -7.4 ps, with the
# next at -0.1 ps (runs/closure.rst, section Capture clocks of the residual).
CLOCK_DELAY_REGISTERS = u_weights/y_result[41]_reg u_weights/weight_x[41]_reg u_weights/y_result[40]_reg \
  u_weights/weight_x[40]_reg u_weights/y_result[39]_reg u_weights/weight_x[39]_reg
CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L

# routing
ROUTING_ADJUSTMENT = 0.25
ROUTE_SLEW_MARGIN_PCT = 15

# repair on extracted parasitics
ECO_SETUP_MARGIN_PS = 5
# the hold slack that a register swapped to SLVT on the routed block must keep (flow/eco.tcl)
ECO_REGISTER_HOLD_MARGIN_PS = 5

# finish
FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
