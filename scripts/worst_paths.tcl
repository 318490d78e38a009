set_thread_count 4

set mode $::env(MODE)
set corner $::env(CORNER)
set count $::env(ENDPOINTS)
array set check {SS setup FF hold}
array set side {SS max FF min}
if {![info exists check($corner)]} {
  error "worst_paths: corner $corner is neither SS (setup) nor FF (hold)"
}
foreach file [list $::env(IN_DB) $::env(SPEF) constraints/$mode.sdc] {
  if {![file readable $file]} {
    error "worst_paths: cannot read $file"
  }
}

# libraries of one corner
# The SRAM has one typical view, read at both corners.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(CORNER_LIBS) $::env(DRIVER_LIB) $::env(SRAM_LIB)] {
  read_liberty $lib
}
read_db $::env(IN_DB)

# parasitics and constraints
# The SPEF is read before the constraints, because the port delays count from the register nearest the mean clock
# arrival, which the constraints pick from the extracted tree as they are read.
read_spef $::env(SPEF)

# unread inputs and the tree's dummy loads drive no pin and need no parasitics
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation match listed]} {
  error "worst_paths: no parasitic annotation report"
}
set block [ord::get_db_block]
set unannotated {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
  } elseif {[regexp {^(.*)/([^/]+)$} $name match instance pin] && [$block findInst $instance] ne "NULL"} {
    set net [[[$block findInst $instance] findITerm $pin] getNet]
  } else {
    error "worst_paths: unannotated driver $name not found"
  }
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach term [$net getITerms] {
    incr loads [$term isInputSignal]
  }
  foreach term [$net getBTerms] {
    incr loads [expr {[$term getIoType] eq "OUTPUT"}]
  }
  if {$loads} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "worst_paths: the SPEF leaves [llength $unannotated] loaded nets unannotated: [lrange $unannotated 0 9]"
}

# Shift opens every clock gate through its SE pin, but OpenSTA passes no rising edge through an ICG whose SE is held
# at 1, which leaves every register behind a gate without a clock. The SE pins are held at 0 instead, before the
# constraints pick their reference register, so that the clock reaches those registers through the gate's own arc.
if {$mode eq "shift"} {
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# units by instance name
# Synthesis keeps the weight generator, register file and MAC array as modules and flattens the rest, so every
# instance name starts with its path of RTL instances (u_weights/..., u_datapath.u_mac_array...). A register whose
# output is a port of its module is named after the net that the port drives one level up (fill_texels[13]_reg),
# and such names are traced through the instance connections in the RTL to the instance that drives the net.
set unit_names {
  u_arbiter                     "port arbiter"
  u_front_end                   "request front end"
  u_fill_writer                 "fill writer"
  u_weights                     "weight generator"
  u_datapath.u_gather_sequencer "gather sequencer"
  u_datapath.u_tile_buffer      "tile buffer"
  u_datapath.u_crossbar         "crossbar"
  u_datapath.u_window_regfile   "register file"
  u_datapath.u_mac_array        "MAC array"
  u_result_fifo                 "result FIFO"
  u_counters                    "counters"
  u_ahb                         "AHB slave"
  u_reset_sync                  "reset synchroniser"
  u_enable_sync                 "enable synchroniser"
}

proc read_lines {module} {
  set file [open rtl/$module.sv]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# net -> instance, for the nets that an instance's output drives in the given module
proc output_drivers {module} {
  set drivers {}
  set instance ""
  foreach line [read_lines $module] {
    if {[regexp {^\s*(\w+)\s+(u_\w+)\s*\(} $line match child instance]} {
      set outputs {}
      foreach child_line [read_lines $child] {
        if {[regexp {^\s*output\s+(?:logic\s+|wire\s+)?(?:signed\s+)?(?:\[[^]]*\]\s*)*(\w+)} $child_line match port]} {
          lappend outputs $port
        }
      }
      continue
    }
    if {$instance eq ""} {
      continue
    }
    if {[regexp {^\s*\.(\w+)\s*\(\s*(\w+)} $line match port net] && $port in $outputs} {
      dict set drivers $net $instance
    }
    if {[regexp {^\s*\);} $line]} {
      set instance ""
    }
  }
  return $drivers
}

set drivers [dict create "" [output_drivers resampler] u_datapath. [output_drivers sample_datapath]]

proc instance_unit {name} {
  global unit_names drivers
  set name [string map {\\ ""} $name]
  if {[string match scan_lockup* $name] || [string match scan_out_buffer* $name]} {
    return "scan chain"
  }
  set prefix ""
  if {[regexp {^(u_datapath[./])(.*)$} $name match level rest]} {
    set prefix u_datapath.
    set name $rest
  }
  if {[regexp {^(u_\w+)[./]} $name match instance]} {
    set key $prefix$instance
  } else {
    set net [regsub -all {\[\d+\]} [regsub {_reg$} $name ""] ""]
    if {![dict exists $drivers $prefix $net]} {
      return ""
    }
    set key $prefix[dict get $drivers $prefix $net]
  }
  if {[dict exists $unit_names $key]} {
    return [dict get $unit_names $key]
  }
  return $key
}

# A cell that synthesis left without a hierarchical name, such as a clock gate, takes the unit of the registers
# that it drives.
proc pin_unit {pin} {
  if {[get_property $pin is_port]} {
    return "port"
  }
  set cell [get_cells -of_objects $pin]
  set unit [instance_unit [get_full_name $cell]]
  if {$unit ne ""} {
    return $unit
  }
  set cells [list $cell]
  for {set index 0} {$index < [llength $cells] && $index < 1000} {incr index} {
    foreach output [get_pins -of_objects [lindex $cells $index] -filter "direction == output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set next [get_cells -of_objects $load]
        set unit [instance_unit [get_full_name $next]]
        if {$unit ne ""} {
          return $unit
        }
        lappend cells $next
      }
    }
  }
  error "worst_paths: no unit for [get_full_name $pin]"
}

proc is_sram {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM)}]
}

proc owner_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# cell stages after the launching register, and how many of them only buffer or delay
proc depth {path} {
  set start [get_property $path startpoint]
  set launch ""
  if {![get_property $start is_port]} {
    set launch [get_full_name [get_cells -of_objects $start]]
  }
  set stages 0
  set buffers 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] eq $launch} {
      continue
    }
    incr stages
    if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      incr buffers
    }
  }
  return [list $stages $buffers]
}

# property times are already in the constraints' unit, ps
proc ps {time} {
  return [format %.1f $time]
}

# simple reStructuredText table, columns as wide as their longest cell
proc table {header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq {}} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format %-*s $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

# worst paths of each group
# A search frees the paths of the one before, so each path is read out before the next group is searched.
set groups {}
set found {}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set group_paths [find_timing_paths -path_delay $side($corner) -path_group [list $group] \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {![llength $group_paths]} {
    lappend groups [list $group none "" ""]
    continue
  }
  foreach path $group_paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set basis [expr {[is_sram $start] || [is_sram $end] ? "SRAM estimate" : "measured"}]
    lappend found [list [get_property $path slack] $start $end [depth $path] $basis]
  }
  lassign [lindex $found end-[expr {[llength $group_paths] - 1}]] slack start end stages basis
  lappend groups [list $group [ps $slack] "``[get_full_name $end]``" $basis]
}

# worst endpoints over every group, one path each
set rows {}
set seen {}
foreach entry [lsort -real -index 0 $found] {
  lassign $entry slack start end stages basis
  set key [owner_name $end]
  if {[dict exists $seen $key]} {
    continue
  }
  dict set seen $key 1
  set units [pin_unit $start]
  if {[pin_unit $end] ne $units} {
    append units " to [pin_unit $end]"
  }
  lappend rows [list "``[owner_name $start]``" "``[get_full_name $end]``" [ps $slack] {*}$stages $units $basis]
  if {[llength $rows] == $count} {
    break
  }
}
if {![llength $rows]} {
  error "worst_paths: no $check($corner) path in mode $mode at $corner"
}

# worst register or macro input of each unit
set worst {}
set srams [get_cells -hierarchical -filter "ref_name == $::env(SRAM)"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
foreach pin [concat [all_registers -data_pins] $sram_inputs] {
  set slack [get_property $pin slack_$side($corner)]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    continue
  }
  set unit [pin_unit $pin]
  if {[is_sram $pin]} {
    set unit "$unit SRAM"
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $pin]
  }
}
set unit_rows {}
foreach entry [lsort -real -index {1 0} [dict values [dict map {unit value} $worst {list $unit {*}$value}]]] {
  lassign $entry unit slack end
  set path [lindex [find_timing_paths -path_delay $side($corner) -to $end -group_path_count 1 -endpoint_path_count 1] 0]
  set start [get_property $path startpoint]
  lassign [depth $path] stages buffers
  set basis [expr {[is_sram $start] || [is_sram $end] ? "SRAM estimate" : "measured"}]
  lappend unit_rows [list $unit [ps $slack] "``[owner_name $start]``" "``[get_full_name $end]``" $stages $basis]
}

# report
set title "[string totitle $check($corner)] at $corner, mode $mode"
set text [list $title [string repeat ~ [string length $title]] ""]
lappend text [table {"Path group" "Worst slack (ps)" "Endpoint" "Basis"} $groups] ""
lappend text [table {"Startpoint" "Endpoint" "Slack (ps)" "Depth" "Buffers" "Unit" "Basis"} $rows] ""
lappend text [table {"Endpoint unit" "Worst slack (ps)" "Startpoint" "Endpoint" "Depth" "Basis"} $unit_rows] ""
set file [open $::env(OUT) w]
puts $file [join $text "\n"]
close $file
puts [join $text "\n"]
puts [format "worst_paths: %s %s %s worst slack %s ps" $mode $corner $check($corner) [lindex $rows 0 2]]
