# A change of connections only, on a finished block: the pins listed in CONNECTIONS are moved onto the nets given
# there, and exactly the nets whose pins changed are routed again with every other net's wiring kept.
#
# CONNECTIONS holds lines "connect INSTANCE PIN NET", a net that does not exist yet being made, and lines
# "changes NET", the nets whose pins the change moves as its writer listed them. The stage fails where that list
# and the nets found changed differ, or where a cell was added, removed, moved or resized.
source flow/load.tcl
source flow/eco_route.tcl
set block [ord::get_db_block]
set placed [eco_route::begin]

set listed {}
set moves 0
set released {}
set file [open $::env(CONNECTIONS)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [split $line]
  switch [lindex $words 0] {
    connect {
      lassign [lrange $words 1 end] name pin net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "reconnect: no instance $name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "reconnect: $name has no pin $pin"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }

      # spare cells and their tie nets are dont_touch, which odb holds against a new connection
      foreach object [list $inst $net [$iterm getNet]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend released $object
        }
      }
      $iterm disconnect
      $iterm connect $net
      incr moves
    }
    changes {
      lappend listed [lindex $words 1]
    }
    default {
      error "reconnect: can't read the line \"$line\""
    }
  }
}
close $file
foreach object $released {
  $object setDoNotTouch 1
}

# a net left with no pins at all would hold a floating wire
set reconnected [eco_route::reconnected_nets]
foreach net $reconnected {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    error "reconnect: net [$net getName] has no pin left"
  }
}

set found [lsort [lmap net $reconnected {$net getName}]]
set listed [lsort -unique $listed]
if {$found ne $listed} {
  puts "reconnect: nets found changed: $found"
  puts "reconnect: nets listed: $listed"
  error "reconnect: the nets whose pins changed are not the nets listed"
}
set moved [llength [eco_route::changed_insts $placed]]
if {$moved} {
  error "reconnect: $moved instances were added, moved or resized"
}
puts "reconnect: $moves pins moved, [llength $found] nets changed, as listed"

# wires
eco_route::route $placed $::env(REPORT_DIR)/drc.rpt [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : ""}]
check_placement -verbose
global_connect

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
