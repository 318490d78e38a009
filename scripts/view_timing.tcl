sta::set_thread_count 4

foreach lib $::env(LIBS) {
  read_liberty $lib
}

# netlist, or the timing model in a wrapper of the same ports
# The wrapper takes its port declarations from the view netlist, so that both are timed through the same ports.
set design $::env(DESIGN)
if {[info exists ::env(MODEL)]} {
  read_liberty $::env(MODEL)
  set file [open $::env(NETLIST)]
  set head ""
  while {[gets $file line] >= 0 && ![regexp {^\s*wire\s} $line]} {
    append head $line \n
  }
  close $file
  if {![regexp "^module $design \\((.*?)\\);\n(.*)\$" $head -> names declarations]} {
    error "view_timing: no module $design at the head of $::env(NETLIST)"
  }
  set connections [lmap name [split [regsub -all {\s} $names ""] ,] { format ".%s(%s)" $name $name }]
  set top ${design}_model
  set wrapper [file rootname $::env(OUT)].v
  set file [open $wrapper w]
  puts $file "module $top ($names);\n$declarations\n $design block ([join $connections {, }]);\nendmodule"
  close $file
  read_verilog $wrapper
  link_design $top
} else {
  read_verilog $::env(NETLIST)
  link_design $design
  read_spef $::env(SPEF)
}

set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}

proc ps {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

proc worst {ends} {
  set slack ""
  foreach end $ends {
    set value [$end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "none" : [ps $slack]}]
}

set out [open $::env(OUT) w]

# the helper's reference registers, where the constraints use it
if {[info commands at_mean_arrival] ne ""} {
  foreach clock [all_clocks] {
    set name [sta::get_name $clock]
    set pin [lindex [at_mean_arrival $name] end]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      puts $out "reference\t$name\t[get_full_name $pin]\t$side\t[ps [$path arrival]]"
    }
  }
}

# worst slack and failing endpoints
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  puts $out "worst\t$side\t[worst $ends]"
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out "end\t$side\t[get_full_name [[$end vertex] pin]]\t[ps [$end slack]]"
  }
}

# each port, or each endpoint of a path from or to a port
# A model has one pin where the netlist has the registers behind a port, so models are compared port by port, and
# constraints endpoint by endpoint.
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set inputs [lsearch -all -inline -not -exact $inputs [get_ports hclk]]

proc each_port {label} {
  global out inputs
  foreach port $inputs {
    foreach side {max min} {
      puts $out "$label\tin\t[get_full_name $port]\t$side\t[worst [find_timing_paths -from $port -path_delay $side]]"
    }
  }
  foreach port [all_outputs] {
    foreach side {max min} {
      puts $out "$label\tout\t[get_full_name $port]\t$side\t[worst [find_timing_paths -to $port -path_delay $side]]"
    }
  }
}

proc each_end {label} {
  global out inputs
  foreach direction {in out} {
    set through [expr {$direction eq "in" ? [list -from $inputs] : [list -to [all_outputs]]}]
    foreach side {max min} {
      foreach end [find_timing_paths {*}$through -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        puts $out "$label\t$direction\t[get_full_name [[$end vertex] pin]]\t$side\t[ps [$end slack]]"
      }
    }
  }
}

# The delay of the wire from the block's output buffer to the pin bounds what a model, which adds the load to the
# buffer alone, leaves out of a clock-to-output delay.
proc output_wires {} {
  global out
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    set driver ""
    foreach other [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    set delay 0.0
    if {$driver ne ""} {
      foreach edge {rise fall} {
        set at_pin [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
        set at_driver [sta::vertex_worst_arrival_path_rf [lindex [$driver vertices] 0] $edge max]
        if {$at_pin ne "NULL" && $at_driver ne "NULL"} {
          set delay [expr {max($delay, [$at_pin arrival] - [$at_driver arrival])}]
        }
      }
    }
    puts $out "wire\t[get_full_name $port]\t[ps $delay]"
  }
}

if {$::env(PORTS) eq "each"} {
  each_port port
  if {![info exists ::env(MODEL)]} {
    output_wires
  }
} else {
  each_end port
}

# clock insertion
# report_clock_latency gives each clock's earliest and latest arrival at its sinks, for the rising and the falling
# edge, which is what the model's clock tree paths hold.
sta::redirect_string_begin
report_clock_latency -digits 3
set report [sta::redirect_string_end]
set clock ""
foreach line [split $report \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} continue
  if {[regexp {^(rise|fall) -> } $line -> edge]} continue
  if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
    puts $out "latency\t$clock\t$edge\tmin\t$early"
    puts $out "latency\t$clock\t$edge\tmax\t$late"
  }
}

# the same ports with the sign-off derates, for the record
if {[info exists ::env(DERATES)]} {
  read_sdc $::env(DERATES)
  each_port derated
}

close $out
puts "view_timing: $::env(OUT)"
