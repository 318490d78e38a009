source flow/load.tcl
set block [ord::get_db_block]

# root buffers at the clock corner
# Each tree starts from a buffer beside its pin at the south-west corner, where the texture unit's spine drops.
foreach clock {clk hclk} {
  set pin [lindex [[$block findBTerm $clock] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [expr {max([$box xMin] / 1000.0, 3.0)}]
  set y [expr {max([$box yMin] / 1000.0, 3.0)}]
  insert_buffer -net $clock -buffer_cell $::env(CLOCK_ROOT_BUFFER) -location [list $x $y] \
    -buffer_name ${clock}_root -net_name ${clock}_tree
}

# clock gates split by span
# Synthesis gives each enable one gate, which placement leaves beside its enable logic, tens of um from registers
# that can spread over half the die, and the tree builder then pads every other branch to the slowest gate's
# subtree. Each gate's registers are split into groups no wider than CLOCK_GATE_SPAN_UM (half perimeter), and
# each group gets its own copy of the gate at its centre, in the stronger cell of the same pins.
proc split_by_span {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [split_by_span [lrange $sorted $half end] $span]]
}

set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_DRIVE)]
set span [expr {$::env(CLOCK_GATE_SPAN_UM) * [$block getDbUnitsPerMicron]}]
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  list [[$inst getMaster] getName] $inst
}] "$::env(CLOCK_GATE) *"]
set copies 0
foreach gate $gates {
  set inst [lindex $gate 1]
  $inst swapMaster $gate_master
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set part 0
  foreach group [split_by_span $sinks $span] {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    if {$part == 0} {
      set copy $inst
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$inst getName]_split$part"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_split$part"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      incr copies
    }
    $copy setLocation [expr {$x - [$gate_master getWidth] / 2}] $y
    $copy setPlacementStatus PLACED
    incr part
  }
}
puts [format "cts: %d clock gates split into %d" [llength $gates] [expr {[llength $gates] + $copies}]]
detailed_placement

# sram clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well before the registers around them, so
# their clock pins join the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# clock trees
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER_UM) \
  {*}$::env(CLOCK_TREE_OPTIONS)

# srams onto the register tree
# Only nets of the ungated tree are candidates, those that clock flops and clock gates directly, so that a macro is
# never behind a gate.
proc ungated_leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[regexp {^(SDFH|DFF|ICG)} $master]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Facing macros share one buffer in their channel, next to their clock pins. It hangs from the tree net whose
# arrival, plus the buffer's own delay and its wire to the channel, comes closest to the registers' mean arrival.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {pin} {
  tee -quiet -variable text [list report_arrival -scene slow $pin]
  if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text match arrival]} {
    return $arrival
  }
  return ""
}

set total 0.0
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set arrival [late_arrival $pin]
  if {$arrival ne "" && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set target [expr {$total / $count}]

set candidates {}
foreach net [ungated_leaf_nets [[$block findBTerm clk] getNet]] {
  set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
  set arrival [late_arrival $driver]
  foreach iterm [$net getITerms] {
    if {$arrival ne "" && [$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend candidates [list $net $arrival $x $y]
    }
  }
}

set sram_pins {}
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  lappend sram_pins [list $x $y $iterm]
}
set sram_pins [lsort -integer -index 0 $sram_pins]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
for {set pair 0} {$pair < [llength $sram_pins] / 2} {incr pair} {
  lassign [lindex $sram_pins [expr {2 * $pair}]] x0 y0 left
  lassign [lindex $sram_pins [expr {2 * $pair + 1}]] x1 y1 right
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]

  set chosen ""
  set best 0
  foreach candidate $candidates {
    lassign $candidate net arrival dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]
    set expected [expr {$arrival + $::env(SRAM_CLOCK_BUFFER_DELAY_PS) + $::env(SRAM_CLOCK_WIRE_PS_PER_UM) * $distance}]
    set score [expr {abs($expected - $target)}]
    if {$chosen eq "" || $score < $best} {
      set chosen $candidate
      set best $score
    }
  }
  lassign $chosen nearest arrival dx dy
  set expected [expr {$arrival + $::env(SRAM_CLOCK_BUFFER_DELAY_PS) + $::env(SRAM_CLOCK_WIRE_PS_PER_UM) * (abs($dx - $x) + abs($dy - $y)) / 1000.0}]

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_$pair]
  set net [odb::dbNet_create $block sram_clock_$pair]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $net
  $left connect $net
  $right connect $net
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - 2000}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: srams %s and %s clocked through sram_clock_%d from %s, expected at %.1f ps for a target of %.1f ps" \
    [[$left getInst] getName] [[$right getInst] getName] $pair [$nearest getName] $expected $target]
}
detailed_placement

# The chains are ordered again on the built tree (flow/scan_stitch.py --reorder), and the timing is repaired after
# that in flow/cts_repair.tcl.
global_connect
write_db $::env(OUT_DB)
