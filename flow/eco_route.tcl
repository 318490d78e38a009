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

  # Legalise the new and resized cells around the locked rest, route the nets they touch and write the markers.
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
    # A top layer bounds the changed nets' guides only. The detailed router keeps the full range, since it stops
    # on a net whose kept wiring lies above its top layer (DRT-0415).
    if {$top_layer ne ""} {
      set_routing_layers -signal [lindex [split $::env(ROUTING_LAYERS) -] 0]-$top_layer
      puts "eco_route: guides of the changed nets up to $top_layer"
    }
    global_route -end_incremental -allow_congestion
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
    # Every net keeps its guides from the route stage, and track assignment would run on all of them, so only the
    # nets routed again keep theirs. The route stage also writes a clock net's pin stubs as TAPER segments of its
    # non-default rule, and the detailed router reads them back under the full rule, which gives spacing markers at
    # every clock gate, so the nets that keep their wires lose the rule for this route, and a copy of their wiring
    # is kept.
    set routed {}
    foreach net $nets {
      dict set routed [$net getName] 1
    }
    set cleared 0
    set released 0
    set rules {}
    foreach net [$block getNets] {
      if {[dict exists $routed [$net getName]]} {
        continue
      }
      if {[llength [$net getGuides]]} {
        $net clearGuides
        incr cleared
      }
      if {[$net getNonDefaultRule] ne "NULL"} {
        set kept "NULL"
        if {[$net getWire] ne "NULL"} {
          set kept [odb::dbWire_create $block]
          $kept append [$net getWire]
        }
        lappend rules $net [$net getNonDefaultRule] $kept
        $net setNonDefaultRule NULL
        incr released
      }
    }
    puts "eco_route: guides taken off $cleared nets and non-default rules off $released nets that keep their wires"
    detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1
    # The router writes those nets back without the TAPER marks of their pin stubs, which then read at the rule's
    # width, so each gets its rule and its wiring as they were before.
    foreach {net rule kept} $rules {
      $net setNonDefaultRule $rule
      if {$kept ne "NULL"} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $kept attach $net
      }
    }
    puts "eco_route: non-default rules and wiring given back to $released nets"
    global_connect
  }
}
