# Spare cells, added after global placement so that every later stage sees them (plan, section "Engineering change:
# identification register on spare cells (release 1.2)").
#
# A cluster holds one of each gate of SPARE_GATES, SPARE_FLOPS scan flops and a TIEHI and TIELO pair, all LVT. Every
# input, the flops' clock, data, scan input and scan enable among them, is tied to the cluster's TIELO; outputs are
# left open. The gates, the ties and the two tie nets are dont_touch, so that no repair resizes, buffers or removes
# them. The flops are left free, since the tree builder stops on a dont_touch flop (ODB-0370); they take no clock from
# the tree and join no chain. Every spare instance is named from SPARE_PREFIX, the one prefix that the scan stitcher
# and the project's own checks exempt.
#
# Clusters stand on two grids:
# - a regular grid of about SPARE_PITCH_UM over the core, outside the SRAM row and its keep-out;
# - a finer field of SPARE_NEAR_PITCH_UM within SPARE_NEAR_UM of the AHB slave's registers, where the identification
#   register's change is mapped; its clusters must hold at least twice SPARE_CONE_GATES logic gates, the cone of
#   that change as counted from its trial synthesis, or the stage fails.
# Each cluster goes to the spot near its grid point, within a third of its pitch, with the least placed cell area
# around it, avoiding the register file's densest tiles and the cells of the weight generator's worst setup paths.
source flow/load.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set gates $::env(SPARE_GATES)
set flop_master $::env(SPARE_FLOP)
set flop_count $::env(SPARE_FLOPS)
set pitch [expr {$::env(SPARE_PITCH_UM) * $dbu}]
set near_pitch [expr {$::env(SPARE_NEAR_PITCH_UM) * $dbu}]
set near [expr {$::env(SPARE_NEAR_UM) * $dbu}]
set cone $::env(SPARE_CONE_GATES)
set tile [expr {round(5.4 * $dbu)}]
set dense_share $::env(SPARE_DENSE_SHARE)

proc fail {message} {
  puts "spares: error: $message"
  exit 1
}

foreach name [concat $gates $flop_master [lindex $::env(TIE_HIGH) 0] [lindex $::env(TIE_LOW) 0]] {
  if {[$db findMaster $name] eq "NULL"} {
    fail "cell $name is not in the libraries read"
  }
}
foreach inst [$block getInsts] {
  if {[string match "${prefix}*" [$inst getName]]} {
    fail "instance [$inst getName] carries the spare prefix already"
  }
}

set core [$block getCoreArea]
set cx0 [$core xMin]
set cy0 [$core yMin]
set cx1 [$core xMax]
set cy1 [$core yMax]

# the SRAM row with its keep-out and the channel in front of it
set keepout [expr {round(($::env(MACRO_KEEPOUT_UM) + $::env(SRAM_CHANNEL_UM)) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                           [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}
if {![llength $macro_boxes]} {
  fail "no SRAM in the block"
}
set row_x0 [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set row_y0 [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
set row_x1 [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
set row_y1 [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]
proc in_row {x y} {
  upvar #0 row_x0 x0 row_y0 y0 row_x1 x1 row_y1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# the AHB slave: its registers, all of which carry its instance name
set slave {}
foreach inst [$block getInsts] {
  if {[string match "u_ahb.*" [$inst getName]]} {
    lappend slave $inst
  }
}
if {![llength $slave]} {
  fail "no register of the AHB slave (u_ahb.*) found"
}
set sx0 [tcl::mathfunc::min {*}[lmap inst $slave {[$inst getBBox] xMin}]]
set sy0 [tcl::mathfunc::min {*}[lmap inst $slave {[$inst getBBox] yMin}]]
set sx1 [tcl::mathfunc::max {*}[lmap inst $slave {[$inst getBBox] xMax}]]
set sy1 [tcl::mathfunc::max {*}[lmap inst $slave {[$inst getBBox] yMax}]]
proc slave_distance {x y} {
  upvar #0 sx0 x0 sy0 y0 sx1 x1 sy1 y1
  set dx [expr {max($x0 - $x, 0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0, $y - $y1)}]
  return [expr {hypot($dx, $dy)}]
}
puts [format "spares: AHB slave registers %d, box %.2f %.2f %.2f %.2f um" [llength $slave] \
        [expr {$sx0 / double($dbu)}] [expr {$sy0 / double($dbu)}] [expr {$sx1 / double($dbu)}] [expr {$sy1 / double($dbu)}]]

# placed cell area by tile, the register file's share of it, and the weight generator's worst-path cells
set columns [expr {($cx1 - $cx0) / $tile + 1}]
set rows [expr {($cy1 - $cy0) / $tile + 1}]
array set area {}
array set regfile_area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {(([$box xMin] + [$box xMax]) / 2 - $cx0) / $tile}],[expr {(([$box yMin] + [$box yMax]) / 2 - $cy0) / $tile}]"
  set cell_area [expr {double([$box getDX]) * [$box getDY]}]
  if {![info exists area($key)]} {
    set area($key) 0.0
    set regfile_area($key) 0.0
  }
  set area($key) [expr {$area($key) + $cell_area}]
  if {[string match "*u_window_regfile/*" [$inst getName]]} {
    set regfile_area($key) [expr {$regfile_area($key) + $cell_area}]
  }
}
set tile_area [expr {double($tile) * $tile}]
set regfile_tiles {}
foreach key [array names regfile_area] {
  if {$regfile_area($key) > 0.5 * $area($key)} {
    lappend regfile_tiles [list $key [expr {$area($key) / $tile_area}]]
  }
}
# the densest of the register file's tiles, the top SPARE_DENSE_SHARE of them by utilisation
set regfile_tiles [lsort -real -decreasing -index 1 $regfile_tiles]
array set avoid {}
set dense_count [expr {int(ceil([llength $regfile_tiles] * $dense_share))}]
foreach entry [lrange $regfile_tiles 0 [expr {$dense_count - 1}]] {
  set avoid([lindex $entry 0]) regfile
}
set dense_limit [expr {$dense_count ? [lindex [lindex $regfile_tiles [expr {$dense_count - 1}]] 1] : 1.0}]
puts [format "spares: %d register file tiles of %.1f um, the densest %d (%.0f%% and over) kept clear" \
        [llength $regfile_tiles] [expr {$tile / double($dbu)}] $dense_count [expr {100 * $dense_limit}]]

set worst_endpoints $::env(SPARE_WORST_ENDPOINTS)
set path_cells 0
set weight_paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  if {[string match "u_weights/*" [get_full_name [get_property $path endpoint]]]} {
    lappend weight_paths $path
    if {[llength $weight_paths] >= $worst_endpoints} {
      break
    }
  }
}
if {![llength $weight_paths]} {
  fail "no setup path ends in the weight generator (u_weights/*)"
}
puts [format "spares: worst setup slack into the weight generator %.1f ps, %d endpoints taken" \
        [get_property [lindex $weight_paths 0] slack] [llength $weight_paths]]
foreach path $weight_paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
      continue
    }
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {(([$box xMin] + [$box xMax]) / 2 - $cx0) / $tile}],[expr {(([$box yMin] + [$box yMax]) / 2 - $cy0) / $tile}]"
    if {![info exists avoid($key)]} {
      set avoid($key) weights
      incr path_cells
    }
  }
}
puts "spares: $path_cells tiles hold cells of the weight generator's $worst_endpoints worst setup paths, kept clear"

# score of a spot: placed area in the 3 x 3 tiles around it, or none if its own tile is kept clear or taken or the spot
# lies outside the core or in the SRAM row
proc spot_score {x y} {
  upvar #0 cx0 cx0 cy0 cy0 cx1 cx1 cy1 cy1 tile tile area area avoid avoid
  set margin [expr {$tile / 2}]
  if {$x < $cx0 + $margin || $x > $cx1 - $margin || $y < $cy0 + $margin || $y > $cy1 - $margin || [in_row $x $y]} {
    return ""
  }
  set column [expr {($x - $cx0) / $tile}]
  set row [expr {($y - $cy0) / $tile}]
  if {[info exists avoid($column,$row)]} {
    return ""
  }
  set sum 0.0
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key "[expr {$column + $i}],[expr {$row + $j}]"
      if {[info exists area($key)]} {
        set sum [expr {$sum + $area($key)}]
      }
    }
  }
  return $sum
}

proc best_spot {x y reach} {
  upvar #0 tile tile
  set best ""
  set step [expr {$tile / 2}]
  for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
    for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $step} {
      set score [spot_score [expr {$x + $dx}] [expr {$y + $dy}]]
      if {$score eq ""} {
        continue
      }
      set distance [expr {hypot($dx, $dy)}]
      if {$best eq "" || $score < [lindex $best 0] - 1e-6 || (abs($score - [lindex $best 0]) < 1e-6 && $distance < [lindex $best 3])} {
        set best [list $score [expr {$x + $dx}] [expr {$y + $dy}] $distance]
      }
    }
  }
  return $best
}

# nominal points: the field around the slave first, then the regular grid away from it
set points {}
set fx0 [expr {max($cx0, $sx0 - $near)}]
set fy0 [expr {max($cy0, $sy0 - $near)}]
set fx1 [expr {min($cx1, $sx1 + $near)}]
set fy1 [expr {min($cy1, $sy1 + $near)}]
set field_columns [expr {max(1, round(double($fx1 - $fx0) / $near_pitch))}]
set field_rows [expr {max(1, round(double($fy1 - $fy0) / $near_pitch))}]
for {set i 0} {$i < $field_columns} {incr i} {
  for {set j 0} {$j < $field_rows} {incr j} {
    lappend points [list near [expr {$fx0 + ($fx1 - $fx0) * (2 * $i + 1) / (2 * $field_columns)}] \
                      [expr {$fy0 + ($fy1 - $fy0) * (2 * $j + 1) / (2 * $field_rows)}] [expr {$near_pitch / 2}]]
  }
}
set grid_columns [expr {max(1, round(double($cx1 - $cx0) / $pitch))}]
set grid_rows [expr {max(1, round(double($cy1 - $cy0) / $pitch))}]
set skipped_row 0
set skipped_field 0
for {set i 0} {$i < $grid_columns} {incr i} {
  for {set j 0} {$j < $grid_rows} {incr j} {
    set x [expr {$cx0 + ($cx1 - $cx0) * (2 * $i + 1) / (2 * $grid_columns)}]
    set y [expr {$cy0 + ($cy1 - $cy0) * (2 * $j + 1) / (2 * $grid_rows)}]
    if {[in_row $x $y]} {
      incr skipped_row
    } elseif {$x >= $fx0 && $x <= $fx1 && $y >= $fy0 && $y <= $fy1} {
      incr skipped_field
    } else {
      lappend points [list grid $x $y [expr {$pitch / 3}]]
    }
  }
}
puts "spares: grid of $grid_columns x $grid_rows points, $skipped_row in the SRAM row and $skipped_field in the slave's field left out; field of $field_columns x $field_rows points"

# clusters
set tie_low_master [$db findMaster [lindex $::env(TIE_LOW) 0]]
set tie_high_master [$db findMaster [lindex $::env(TIE_HIGH) 0]]
set row_height [[$db findMaster $flop_master] getHeight]
set report [open $::env(REPORT_DIR)/spares.rpt w]
puts $report "# cluster kind x_um y_um moved_um slave_distance_um"
set index 0
set created {}
set tie_nets {}
set spare_cells 0
set near_gates 0
set near_clusters 0
foreach point $points {
  lassign $point kind x y reach
  set spot [best_spot $x $y $reach]
  if {$spot eq ""} {
    puts [format "spares: no free spot within %.1f um of the %s point %.2f %.2f um, left out" \
            [expr {$reach / double($dbu)}] $kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    continue
  }
  lassign $spot score px py moved
  set name [format "%s%s%02d" $prefix [string index $kind 0] $index]
  incr index
  set low [odb::dbNet_create $block ${name}_lo]
  set high [odb::dbNet_create $block ${name}_hi]
  if {$low eq "NULL" || $high eq "NULL"} {
    fail "net ${name}_lo or ${name}_hi exists already"
  }
  set members [list [list tielo $tie_low_master] [list tiehi $tie_high_master]]
  foreach gate $gates {
    lappend members [list [string tolower [lindex [split $gate _] 0]] [$db findMaster $gate]]
  }
  for {set f 0} {$f < $flop_count} {incr f} {
    lappend members [list ff$f [$db findMaster $flop_master]]
  }
  # two rows of cells centred on the spot; detailed placement legalises them
  set widths 0
  foreach member $members {
    incr widths [[lindex $member 1] getWidth]
  }
  set offset [expr {$px - $widths / 4}]
  set start $offset
  set row 0
  foreach member $members {
    lassign $member suffix master
    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    if {$inst eq "NULL"} {
      fail "instance ${name}_$suffix exists already"
    }
    if {$offset - $start > $widths / 2 && $row == 0} {
      set row 1
      set offset $start
    }
    $inst setLocation $offset [expr {$py + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $low
      } elseif {$suffix eq "tielo"} {
        $iterm connect $low
      } elseif {$suffix eq "tiehi"} {
        $iterm connect $high
      }
    }
    lappend created $inst [expr {![string match ff* $suffix]}]
    incr spare_cells
  }
  lappend tie_nets $low $high

  # one cluster a tile, so that neighbouring points do not pick the same spot
  set avoid([expr {($px - $cx0) / $tile}],[expr {($py - $cy0) / $tile}]) spare
  set distance [slave_distance $px $py]
  if {$distance <= $near} {
    incr near_clusters
    incr near_gates [llength $gates]
  }
  puts $report [format "%s %s %.2f %.2f %.2f %.2f" $name $kind [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] \
                  [expr {$moved / double($dbu)}] [expr {$distance / double($dbu)}]]
}
close $report

set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts [format "spares: %d clusters, %d spare cells, %.2f%% of %d standard cells (taps aside)" \
        $index $spare_cells [expr {100.0 * $spare_cells / $cells}] $cells]
puts "spares: $near_clusters clusters with $near_gates logic gates lie within $::env(SPARE_NEAR_UM) um of the AHB slave, for a cone of $cone gates"
if {$near_gates < 2 * $cone} {
  fail "the clusters near the AHB slave hold $near_gates logic gates, fewer than twice the cone of $cone"
}

# supplies first: global_connect passes over dont_touch instances
global_connect
foreach {inst fixed} $created {
  if {$fixed} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
set loose 0
foreach {inst fixed} $created {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  fail "$loose supply pins of spare cells are not connected"
}
write_db $::env(OUT_DB)
