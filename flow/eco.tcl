source flow/load.tcl
source flow/rename.tcl

# extracted parasitics
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
report_stage_timing $::env(REPORT_DIR)/routed.rpt

# threshold swaps on the failing paths
# An LVT cell and its SLVT twin have the same outline and pins, so a swap leaves placement and wiring as they are.
# A new buffer or a larger cell would need new routing, and the detailed router given back a routed database
# routes every net again, so repair on the routed block is limited to these swaps. Registers, clock gates and
# hold buffers keep their cells here; registers are taken below.
proc swap_candidates {margin} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG|HB)} $master]} {
        continue
      }
      if {[regexp {^(.*)_ASAP7_75t_L$} $master match base]} {
        dict set cells [get_full_name $cell] ${base}_ASAP7_75t_SL
      }
    }
  }
  return $cells
}

set margin $::env(ECO_SETUP_MARGIN_PS)
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
  set cells [swap_candidates $margin]
  if {![dict size $cells]} {
    break
  }
  dict for {name twin} $cells {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    incr swapped
  }
  puts [format "eco: round %d, %d cells swapped in all, worst setup slack %.1f ps" $round $swapped \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# Registers of the paths still short of the margin, the capture register and the launch registers, take their SLVT
# twin (same outline and pins) when the threshold swaps above leave a path failing with every cell of it SLVT. A
# faster register shortens the paths it launches, so each swapped register must keep the hold margin on the paths
# it launches and at its own inputs, or it gets its LVT cell back. Clock gates, latches and hold buffers keep theirs.
set register_margin $::env(ECO_REGISTER_HOLD_MARGIN_PS)
set registers_swapped 0
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  set registers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 50 -slack_max $margin] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      if {[regexp {^(SDFH.*)_ASAP7_75t_L$} [get_property $cell ref_name] match base]} {
        dict set registers [get_full_name $cell] $base
      }
    }
  }
  dict for {name base} $registers {
    replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
  }
  dict for {name base} $registers {
    set hold [get_property [get_pins $name/D] slack_min]
    foreach path [find_timing_paths -path_delay min -from [get_pins $name/CLK] -group_path_count 1 -endpoint_path_count 1] {
      set hold [expr {min($hold, [get_property $path slack])}]
    }
    # get_property gives slack in the user's unit, ps
    if {$hold < $register_margin} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_ASAP7_75t_L] 0]
      puts [format "eco: %s kept LVT, hold %.1f ps as SLVT" $name $hold]
    } else {
      incr registers_swapped
      puts [format "eco: %s to SLVT, hold %.1f ps" $name $hold]
    }
  }
}
puts [format "eco: %d registers swapped, worst setup slack %.1f ps, worst hold slack %.1f ps" $registers_swapped \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# legality and supplies
check_placement -verbose
global_connect
report_stage_timing $::env(REPORT_DIR)/repaired.rpt
report_design_area
write_db $::env(OUT_DB)
