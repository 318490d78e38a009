# routing a change on a routed block: new and resized cells legalised around the rest, and only the nets of those
# cells and the nets whose pins changed routed again
namespace eval eco_route {
  # The global router follows the database from here, so that the change's nets get guides.
  proc begin {} {
    variable connected
    set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
    global_route -start_incremental
    set connected [connections]
    return [placement]
  }

  # net name -> its instance pins and ports, for a change that only moves connections
  proc connections {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
      }
      dict set found [$net getName] [lsort $pins]
    }
    return $found
  }

  # nets whose pins changed since begin, new nets among them
  proc reconnected_nets {} {
    variable connected
    set block [ord::get_db_block]
    set nets {}
    dict for {name pins} [connections] {
      if {![dict exists $connected $name] || [dict get $connected $name] ne $pins} {
        lappend nets [$block findNet $name]
      }
    }
    return $nets
  }

  # instance name -> master, location and orientation
  proc placement {} {
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $placed
  }

  # instances that are new, or that moved or changed master since the placement given
  proc changed_insts {placed} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
        lappend changed $inst
      }
    }
    return $changed
  }

  # signal and clock nets on the pins of the changed instances, and those whose pins changed
  proc changed_nets {placed} {
    set nets {}
    foreach net [reconnected_nets] {
      dict set nets [$net getName] $net
    }
    foreach inst [changed_insts $placed] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set nets [$net getName] $net
        }
      }
    }
    return [dict values $nets]
  }

  proc unroute {nets} {
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }

  # A net's wiring encoded again, op by op, on the same net with every path of the wire type given; the wire
  # passed in must be detached from the net first. Encoded again as ROUTED, every net of a finished base comes out
  # byte for byte its own wire (67,469 nets of the twelve-lane base, tried once in a scratch run).
  proc recode {wire net type} {
    # The decoder gives no rectangle's offsets here, so each is read from the wire's own data: the k-th rectangle
    # decoded is the k-th rectangle op (code 14 in the op's low five bits), and its value and the three operands
    # that follow are the four offsets.
    set rects {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      if {([$wire getOpcode $index] & 0x1f) == 14} {
        lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
      }
    }
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    set new [odb::dbWire_create $net]
    $encoder begin $new
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch $op \
        $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - \
        $odb::dbWireDecoder_VWIRE {
          set layer [$decoder getLayer]
          set rule {}
          if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
            $decoder next
            set rule [list [$decoder getRule]]
          }
          if {$op == $odb::dbWireDecoder_PATH} {
            $encoder newPath $layer $type {*}$rule
          } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            $encoder newPath [$decoder getJunctionValue] $type {*}$rule
          } elseif {$op == $odb::dbWireDecoder_SHORT} {
            $encoder newPathShort [$decoder getJunctionValue] $layer $type {*}$rule
          } else {
            $encoder newPathVirtualWire [$decoder getJunctionValue] $layer $type {*}$rule
          }
        } \
        $odb::dbWireDecoder_POINT {
          $encoder addPoint {*}[$decoder getPoint]
        } \
        $odb::dbWireDecoder_POINT_EXT {
          $encoder addPoint {*}[$decoder getPoint_ext]
        } \
        $odb::dbWireDecoder_VIA {
          $encoder addVia [$decoder getVia]
        } \
        $odb::dbWireDecoder_TECH_VIA {
          $encoder addTechVia [$decoder getTechVia]
        } \
        $odb::dbWireDecoder_RECT {
          if {![llength $rects]} {
            error "eco_route: net [$net getName]: more rectangles decoded than its wire holds"
          }
          $encoder addRect {*}[lindex $rects 0]
          set rects [lrange $rects 1 end]
        } \
        $odb::dbWireDecoder_ITERM {
          $encoder addITerm [$decoder getITerm]
        } \
        $odb::dbWireDecoder_BTERM {
          $encoder addBTerm [$decoder getBTerm]
        } \
        default {
          error "eco_route: net [$net getName]: wire op $op can't be encoded again"
        }
    }
    $encoder end
    # the same ops and values as the wire given, the wire type bits (0xe0) of its path ops aside
    if {[$new length] != [$wire length]} {
      error "eco_route: net [$net getName]: its wire encoded again holds [$new length] entries, not [$wire length]"
    }
    for {set index 0} {$index < [$wire length]} {incr index} {
      set before [$wire getOpcode $index]
      set after [$new getOpcode $index]
      if {[$wire getData $index] != [$new getData $index]
          || ([lsearch {0 1 2 13} [expr {$before & 0x1f}]] >= 0 ? ($before & 0x1f) != ($after & 0x1f) : $before != $after)} {
        error "eco_route: net [$net getName]: its wire encoded again differs at entry $index"
      }
    }
    return $new
  }

  # Legalise the new and resized cells around the locked rest, route the nets they touch and write the markers.
  # The nets that keep their wires are handed to the detailed router as FIXED wiring, which it neither rips up nor
  # reroutes (without it the router reworked nets next to its markers: 155 untouched nets in the first six-lane run
  # of the identification change), and every layer above top_layer is blocked over the whole die for the route, so
  # that the changed nets stay off the layers the change holds. Each kept net gets its own wire object back after
  # the route, so its wiring is the base's byte for byte.
  proc route {placed drc_file {top_layer ""}} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set insts [changed_insts $placed]
    set nets [changed_nets $placed]
    unroute $nets
    puts [format "eco_route: %d instances new or changed, %d nets routed again" [llength $insts] [llength $nets]]
    foreach net $nets {
      puts "eco_route: routed again [$net getName]"
    }
    # congestion allowed, so that nets crossing a full tile are not taken in with the change
    if {$top_layer ne ""} {
      set_routing_layers -signal [lindex [split $::env(ROUTING_LAYERS) -] 0]-$top_layer
      puts "eco_route: guides of the changed nets up to $top_layer"
    }
    global_route -end_incremental -allow_congestion
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
    # Every net keeps its guides from the route stage, and track assignment would run on all of them, so only the
    # nets routed again keep theirs. The route stage also writes a clock net's pin stubs as TAPER segments of its
    # non-default rule, and the detailed router reads them back under the full rule, so the nets that keep their
    # wires lose the rule for this route.
    set routed {}
    foreach net $nets {
      dict set routed [$net getName] 1
    }
    set cleared 0
    set rules {}
    set kept {}
    foreach net [$block getNets] {
      if {[dict exists $routed [$net getName]] || [$net isSpecial]} {
        continue
      }
      if {[llength [$net getGuides]]} {
        $net clearGuides
        incr cleared
      }
      if {[$net getNonDefaultRule] ne "NULL"} {
        lappend rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        $wire detach
        recode $wire $net FIXED
        lappend kept $net $wire
      }
    }
    puts [format "eco_route: guides taken off %d nets, non-default rules off %d and %d kept as FIXED wiring" \
      $cleared [expr {[llength $rules] / 2}] [expr {[llength $kept] / 2}]]
    set blocked {}
    if {$top_layer ne ""} {
      set tech [ord::get_db_tech]
      set die [$block getDieArea]
      set above 0
      foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        if {$above} {
          lappend blocked [odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
          puts "eco_route: [$layer getName] blocked for the route"
        }
        if {[$layer getName] eq $top_layer} {
          set above 1
        }
      }
      if {!$above} {
        error "eco_route: no routing layer $top_layer"
      }
    }
    detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1
    foreach obstruction $blocked {
      odb::dbObstruction_destroy $obstruction
    }
    # each kept net's own wire and rule back
    foreach {net wire} $kept {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $wire attach $net
    }
    foreach {net rule} $rules {
      $net setNonDefaultRule $rule
    }
    puts [format "eco_route: wiring given back to %d nets and non-default rules to %d" \
      [expr {[llength $kept] / 2}] [expr {[llength $rules] / 2}]]
    global_connect
  }
}
