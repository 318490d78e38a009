source flow/load.tcl

# timing after the tree
# Port budgets count from the built tree, so the constraints are read with the tree in place (CLOCK_TREE_BUILT).
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
# Hold is repaired with scan_en free, so that the stitched shift paths are repaired too, and with the delay cells
# that the placement bars, since each stands for several buffers.
unset_case_analysis [get_ports scan_en]
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_case_analysis 0 [get_ports scan_en]

# legalisation
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $::env(REPORT_DIR)/timing.rpt
report_design_area
global_connect
write_db $::env(OUT_DB)
