set_thread_count 4
set out $::env(OUT_DIR)/$::env(DESIGN)

# abstract and netlists
if {![info exists ::env(CORNER)]} {
  read_db $::env(IN_DB)
  set block [ord::get_db_block]

  # Every layer that the block uses is one obstruction over the whole outline, so the texture unit reaches the
  # signal pins from outside the edge and the supply straps from M8.
  write_abstract_lef -bloat_occupied_layers $out.lef

  # fillers and taps hold no logic and have no timing or simulation model
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out.v
  write_verilog -include_pwr_gnd -remove_cells $physical_only ${out}_pg.v

  set um [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  puts [format "views: die %.3f x %.3f um, %d ports, %d physical-only masters left out" \
    [expr {[$die dx] / double($um)}] [expr {[$die dy] / double($um)}] [llength [$block getBTerms]] \
    [llength $physical_only]]
  exit
}

# libraries of one corner
# With several corners loaded, write_timing_model gives every corner's model the slow corner's clock-to-output, so
# each corner is written from a session of its own. The SRAM has one typical view, read at every corner.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(CORNER_LIBS) $::env(SRAM_LIB)] {
  read_liberty $lib
}

read_db $::env(IN_DB)
set block [ord::get_db_block]

# hand-off constraints of one mode
# The project's constraints count each port delay from the register nearest the mean clock arrival, through the
# sign-off helper's -reference_pin. OpenSTA adds that register's late arrival to -max delays and its early arrival
# to -min delays, for inputs and outputs alike, with no pessimism removal, so the hand-off copy gets exactly those
# sums as plain numbers and reads with nothing but itself.
if {[info exists ::env(MODE_SDC)]} {
  read_liberty $::env(DRIVER_LIB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)

  set file [open $::env(MODE_SDC)]
  set text [read $file]
  close $file

  set propagated {((?:#[^\n]*\n)*)if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock \[all_clocks\])\n\}}
  if {[regsub $propagated $text "# clocks propagated through the built trees\n\\2" text] != 1} {
    error "views: no propagated clock block in $::env(MODE_SDC)"
  }

  set lines {}
  set notes {}
  foreach line [split $text \n] {
    if {[regexp {^source\s+\S*sdc\.tcl\s*$} $line]} {
      continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> name clock]} {
      set pin [lindex [at_mean_arrival $clock] end]
      set vertex [lindex [$pin vertices] 0]
      foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        dict set arrival $name $side [sta::time_sta_ui [$path arrival]]
      }
      dict set arrival $name clock $clock
      lappend notes [format "# %s: %s, early %.2f and late %.2f ps, mean of the registers %.2f ps" $clock \
        [sta::get_full_name $pin] [dict get $arrival $name min] [dict get $arrival $name max] [mean_clock_arrival $clock]]
      continue
    }
    if {[regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) -(min|max) ([-0-9.]+) (.+)$} $line -> command \
           direction name side budget ports]} {
      if {![dict exists $arrival $name]} {
        error "views: \$$name is used before it is set in $::env(MODE_SDC)"
      }
      set offset [dict get $arrival $name $side]
      set delay [expr {$direction eq "input" ? $budget + $offset : $budget - $offset}]
      set line [format "%s -clock %s -%s %.2f %s" $command [dict get $arrival $name clock] $side $delay $ports]
    }
    lappend lines $line
  }
  set text [regsub -all {\n{3,}} [join $lines \n] \n\n]
  if {[regexp -line {^.*(at_mean_arrival|mean_clock_arrival|clock_tree_built|\{\*\}|^\s*source\s).*$} $text found]} {
    error "views: the hand-off constraints still need the helper: $found"
  }

  set header [list \
    "# $::env(MODE) mode at $::env(CORNER), written by flow/views.tcl from $::env(MODE_SDC) and the finished block" \
    "# Port delays count from the clock edge at the port, with propagated clocks. Each is the budget plus, for an" \
    "# input, or minus, for an output, the arrival at the register nearest the mean arrival of its clock: the late" \
    "# arrival for -max and the early arrival for -min."]
  set file [open $::env(OUT_SDC) w]
  puts $file [join [concat $header $notes [list ""]] \n]
  puts -nonewline $file $text
  close $file
  puts "views: $::env(OUT_SDC)"
  puts [join $notes \n]
  exit
}

# constraints
# write_timing_model sets the derates aside, so the arcs are the block's nominal timing at the corner. The clock
# uncertainty is left to the texture unit's constraints, which apply their own at the checks of the model's pins.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_clock_uncertainty 0 [all_clocks]

# parasitics
# Without a SPEF the wires are estimated from placement, which gives early models of an unrouted database.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(RC_TCL)
  estimate_parasitics -placement
}
report_parasitic_annotation
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set library $::env(DESIGN)_$::env(CORNER)
set model ${out}_$::env(CORNER).lib
write_timing_model -library_name $library -cell_name $::env(DESIGN) $model

# supply pins and area
# write_timing_model writes VDD and VSS as plain input pins and gives the cells' area. The supplies are rewritten as
# pg_pins at the corner's voltage, and the area is made the outline's, which is what the texture unit places.
set file [open $model]
set text [read $file]
close $file

if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text match voltage]} {
  error "views: no nominal voltage in $model"
}
set die [$block getDieArea]
set area [expr {[$die dx] * [$die dy] / double([$block getDbUnitsPerMicron]) ** 2}]
set supply_pin "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }"
set edits [list \
  [list {(nom_voltage\s*:\s*[0-9.]+\s*;)} "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);"] \
  [list {pin\("VDD"\) \{[^\}]*\}} [format $supply_pin VDD VDD primary_power]] \
  [list {pin\("VSS"\) \{[^\}]*\}} [format $supply_pin VSS VSS primary_ground]] \
  [list {area\s*:\s*[0-9.]+[ \t]*;?(\s*is_macro_cell)} [format "area : %.4f;\\1" $area]]]
foreach edit $edits {
  lassign $edit pattern replacement
  if {[regsub $pattern $text $replacement text] != 1} {
    error "views: $model does not match $pattern once"
  }
}

set file [open $model w]
puts -nonewline $file $text
close $file

puts [format "views: %s at %s V, area %.1f um2" $library $voltage $area]
