source flow/load.tcl
set failures {}

# constraints
foreach line [split $::sdc_messages "\n"] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    lappend failures "constraints: $line"
  }
}
tee -variable setup_messages -quiet {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
# Spare flops (flow/spares.tcl, every name from SPARE_PREFIX) have their clock pin tied and take no clock until a
# metal-only change puts one to use, so their pins are left out of the listings below; a listing that held only
# spare pins is passed, and any other pin in it fails with its heading.
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
set heading ""
set listed {}
set heading_spares 0
set spare_pins 0
proc flush_listing {} {
  upvar #0 heading heading listed listed failures failures heading_spares heading_spares
  if {$heading ne "" && ([llength $listed] || !$heading_spares)} {
    lappend failures "constraints: $heading"
    foreach pin $listed {
      lappend failures "constraints: $pin"
    }
  }
  set heading ""
  set listed {}
  set heading_spares 0
}
foreach line [split [string trim $setup_messages] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[regexp {^\s+(\S+)} $line match pin]} {
    if {[string match "${spare_prefix}*" $pin] && $heading ne ""} {
      incr spare_pins
      incr heading_spares
    } elseif {$heading ne ""} {
      lappend listed $line
    } else {
      lappend failures "constraints: $line"
    }
  } else {
    flush_listing
    if {[regexp {^Warning: There are \d+ } $line]} {
      set heading $line
    } else {
      lappend failures "constraints: $line"
    }
  }
}
flush_listing
puts "check_place: $spare_pins spare pins (${spare_prefix}*) left out of the constraint check's listings"

# placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      lappend failures "macro: $name overlaps a placement blockage"
    }
  }
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net: $message"
  }
}
set loose 0
set crossed 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr loose
    } elseif {[[$iterm getNet] getSigType] ne $kind} {
      incr crossed
    }
  }
}
if {$loose} {
  lappend failures "supply: $loose supply pins are not connected"
}
if {$crossed} {
  lappend failures "supply: $crossed supply pins are on a net of another kind"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL" || ![[$block findNet $net] isSpecial]} {
    lappend failures "supply: $net is missing or no longer a special net"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_place: constraints, placement, macros and supplies are clean"
