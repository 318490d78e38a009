source flow/load.tcl

# timing after the tree
# Port budgets count from the built tree, so the constraints are read with the tree in place (CLOCK_TREE_BUILT).
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# useful skew at named registers
# A register of CLOCK_DELAY_REGISTERS whose clock the tree gives too early for the paths it captures gets a delay
# cell at its clock pin, before repair, so that the router routes it with the rest of the tree. The stage fails on a
# name that matches no register, or where the paths that the register launches lose their setup slack to the delay.
set delayed 0
foreach name $::env(CLOCK_DELAY_REGISTERS) {
  set pin [get_pins -quiet $name/CLK]
  if {[llength $pin] != 1} {
    error "cts_repair: $name is not a register with a clock pin"
  }
  set before [get_property $pin arrival_max_rise]
  set captured [get_property [get_pins $name/D] slack_max]
  incr delayed
  insert_buffer -load_pins $pin -buffer_cell [lindex [get_lib_cells */$::env(CLOCK_DELAY_CELL)] 0] \
    -buffer_name clock_delay_$delayed -net_name clock_delay_net_$delayed
  estimate_parasitics -placement
  set launched [get_property [lindex [find_timing_paths -path_delay max -from $pin] 0] slack]
  puts [format "cts_repair: %s clock %.1f ps to %.1f ps, captured setup %.1f ps to %.1f ps, launched setup %.1f ps" \
    $name $before [get_property $pin arrival_max_rise] $captured [get_property [get_pins $name/D] slack_max] $launched]
  if {$launched < 0} {
    error "cts_repair: the delay at $name breaks the setup of the paths it launches"
  }
}
puts "cts_repair: $delayed registers delayed"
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
