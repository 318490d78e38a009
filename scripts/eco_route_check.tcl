# one change routed on a routed block, with the DEF written before and after it
source flow/load.tcl
source flow/eco_route.tcl
set_thread_count $::env(ECO_THREADS)
set out $::env(OUT_DIR)
set block [ord::get_db_block]
set method [expr {[info exists ::env(ECO_METHOD)] ? $::env(ECO_METHOD) : "eco_route"}]
set change $::env(ECO_CHANGE)

write_def $out/before.def
set start [clock seconds]
set placed [eco_route::begin]

if {$change eq "clock_delay"} {
  set pin [get_pins $::env(ECO_REGISTER)/CLK]
  puts "eco_route_check: leaf net [get_full_name [get_nets -of_objects $pin]]"
  insert_buffer -load_pins $pin -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0] \
    -buffer_name eco_check_delay -net_name eco_check_delay_net
} elseif {$change ne "none"} {
  error "eco_route_check: ECO_CHANGE is none or clock_delay, not $change"
}

if {$method eq "plain"} {
  # the earlier script's steps: a free legalisation, the changed nets' wires taken off, incremental global route
  detailed_placement
  set nets [eco_route::changed_nets $placed]
  eco_route::unroute $nets
  global_route -end_incremental
  detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1
} elseif {$method eq "eco_route"} {
  eco_route::route $placed $out/drc.rpt
} else {
  error "eco_route_check: ECO_METHOD is eco_route or plain, not $method"
}
puts [format "eco_route_check: %s with %s in %d s" $change $method [expr {[clock seconds] - $start}]]
write_def $out/after.def
