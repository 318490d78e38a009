source flow/load.tcl
source flow/rename.tcl

# fill as the base left it
check_placement -verbose
global_connect

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# checks
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# extracted timing
# The database is written first, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORT_DIR)/$::env(DESIGN).spef
read_spef -corner slow $::env(REPORT_DIR)/$::env(DESIGN).spef
read_spef -corner fast $::env(REPORT_DIR)/$::env(DESIGN).spef
report_stage_timing $::env(REPORT_DIR)/timing.rpt
report_design_area
