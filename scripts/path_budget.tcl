# where the time of one setup path goes: clocks, cells, wires and placed distance
source flow/load.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
  set basis "extracted ($::env(SPEF))"
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_routing"} {
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
  set basis "global route estimate"
} else {
  estimate_parasitics -placement
  set basis "placement estimate"
}

set selection {}
if {[info exists ::env(FROM)] && $::env(FROM) ne ""} {
  lappend selection -from $::env(FROM)
}
if {[info exists ::env(TO)] && $::env(TO) ne ""} {
  lappend selection -through [get_pins $::env(TO)]
}
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$selection]
if {![llength $paths]} {
  puts stderr "path_budget: no path $selection"
  exit 1
}
# one path for each group: the worst of them
set path [lindex $paths 0]
foreach candidate $paths {
  if {[get_property $candidate slack] < [get_property $path slack]} {
    set path $candidate
  }
}

set slack [get_property $path slack]
set startpoint [get_property $path startpoint]
set endpoint [get_property $path endpoint]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_delay 0.0
set wire_delay 0.0
set distance 0.0
set cells 0
set previous_arrival ""
set previous_xy ""
set lines {}
set first_arrival ""
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set arrival [get_property $point arrival]
  set name [get_full_name $pin]
  if {$first_arrival eq ""} {
    set first_arrival $arrival
  }
  set xy ""
  if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set xy [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set master [get_property $cell ref_name]
  } else {
    set master port
  }
  set step 0.0
  set hop 0.0
  if {$previous_arrival ne ""} {
    set step [expr {$arrival - $previous_arrival}]
    if {[get_property $pin direction] eq "output"} {
      set cell_delay [expr {$cell_delay + $step}]
      incr cells
    } else {
      set wire_delay [expr {$wire_delay + $step}]
      if {$xy ne "" && $previous_xy ne ""} {
        set hop [expr {abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
        set distance [expr {$distance + $hop}]
      }
    }
  }
  lappend lines [format "  %-58s %-26s %8.1f %7.1f %7.1f %7.1f %5.1f" $name $master $arrival $step \
    [lindex $xy 0] [lindex $xy 1] $hop]
  set previous_arrival $arrival
  if {$xy ne ""} {
    set previous_xy $xy
  }
}


# The path's points are read first, since the report below searches again and frees the path.
# The clock terms are read from the report of that one path, since a path end gives its latencies only there.
tee -quiet -variable report [list report_checks -path_delay max -from $startpoint -to $endpoint -format full -digits 2]
set latencies [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $report]
set crpr 0.0
regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $report match crpr
set uncertainty 0.0
regexp {([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $report match uncertainty
set setup 0.0
regexp {([-0-9.]+)\s+[-0-9.]+\s+library setup time} $report match setup
if {[llength $latencies] != 4} {
  puts stderr "path_budget: launch and capture clock latencies not found in the report"
  exit 1
}
set launch [lindex $latencies 1]
set capture [lindex $latencies 3]

puts [format "path_budget: %s" $basis]
# The path's first point is the launching register's output (or the input port), so the clock-to-output delay is
# the first arrival less the launch clock.
puts [format "path_budget: slack %.1f launch %.1f capture %.1f skew %.1f crpr %.1f uncertainty %.1f setup %.1f clk_to_q %.1f cells %d cell %.1f wire %.1f distance %.1f um" \
  $slack $launch $capture [expr {$launch - $capture}] $crpr $uncertainty $setup [expr {$first_arrival - $launch}] \
  $cells $cell_delay $wire_delay $distance]
puts [format "path_budget: from %s to %s" [get_full_name $startpoint] [get_full_name $endpoint]]
puts [format "  %-58s %-26s %8s %7s %7s %7s %5s" pin cell arrival step x y hop]
foreach line $lines {
  puts $line
}
