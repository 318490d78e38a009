# setup into named pins on the synthesised netlist at SS, ideal clocks and no wires
foreach lib [concat $::env(SLOW_LIBS) $::env(DRIVER_SLOW_LIB) $::env(SRAM_LIB)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)

foreach pin $::env(PINS) {
  set path [lindex [find_timing_paths -path_delay max -through [get_pins $pin]] 0]
  if {$path eq ""} {
    error "synth_paths: no path through $pin"
  }
  set cells 0
  set points [get_property $path points]
  foreach point $points {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr cells
    }
  }
  puts [format "synth_paths: %s from %s, %d cells, arrival %.1f ps, slack %.1f ps" $pin \
    [get_full_name [get_property $path startpoint]] $cells [get_property [lindex $points end] arrival] \
    [get_property $path slack]]
}
