# CONNECTIONS
# Each cell pin's net, taken before the repairs. A pin swap or a clone by
# repair_timing moves pins of unchanged cells to other nets, and the wires of
# both nets would then end on the wrong pins.
proc eco_connections {block} {
  set connections {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set connections "$name/[[$iterm getMTerm] getName]" [$net getName]
      }
    }
  }
  return $connections
}

# NETS TO ROUTE AGAIN
# The wires of every net on a new, resized or moved cell are removed, so
# that the router connects the changed pins afresh, and so are those of
# every net that gained or lost a pin. BEFORE maps each cell that existed
# before the ECO to its master and location, and CONNECTIONS is the
# snapshot above.
proc eco_dirty_nets {block before connections} {
  set changed {}
  set rows {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    dict lappend rows [$box yMin] $inst
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    lappend changed $inst
  }

  # An unchanged cell that abuts a changed one (within a site) may lose the
  # access points that its routed pins use, and the incremental route then
  # stops with DRT-1231. Its nets are routed again too.
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set touched {}
  foreach inst $changed {
    dict set touched [$inst getName] $inst
    set box [$inst getBBox]
    foreach other [dict get $rows [$box yMin]] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= [$box xMin] - $site && [$other_box xMin] <= [$box xMax] + $site} {
        dict set touched [$other getName] $other
      }
    }
  }

  # A neighbour's nets with a non-default rule (the clock trunk) keep their
  # wires. In the seventh run the router left core_clk unrouted once its wire
  # had been removed because a changed cell abutted the trunk's root buffer.
  set moved {}
  foreach inst $changed {
    dict set moved [$inst getName] 1
  }
  set dirty {}
  foreach inst [dict values $touched] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set neighbour [expr {![dict exists $moved [$inst getName]]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {$neighbour && [$net getNonDefaultRule] ne "NULL"} {
        continue
      }
      dict set dirty [$net getName] $net
    }
  }

  # Pins that changed net, and pins of removed cells
  set moved_pins 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set key "$name/[[$iterm getMTerm] getName]"
      if {[dict exists $connections $key]} {
        set old [dict get $connections $key]
        dict unset connections $key
        if {$old eq [$net getName]} {
          continue
        }
        set old_net [$block findNet $old]
        if {$old_net ne "NULL"} {
          dict set dirty $old $old_net
        }
      }
      incr moved_pins
      dict set dirty [$net getName] $net
    }
  }
  foreach old [lsort -unique [dict values $connections]] {
    set old_net [$block findNet $old]
    if {$old_net ne "NULL"} {
      dict set dirty $old $old_net
    }
  }
  utl::info FLW 960 "[llength $changed] cells new, resized or moved; [dict size $touched] cells changed or beside a changed cell; $moved_pins pins new or on another net; [dict size $connections] pins removed"
  return $dirty
}
