proc macro_clock_detach {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
  puts "clock: [llength $detached] macro clock pins detached"
  return $detached
}

# the net above a chain of buffers
proc clock_tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  error "clock: tree deeper than 64 at [$net getName]"
}

# Each macro clock pin joins the leaf net of its old clock's tree that drives the nearest register,
# so its arrival is that of the registers around it.
proc macro_clock_attach {detached} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set has_register 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && ([string match SDF* $master] || [string match DFF* $master])} {
        set has_register 1
        break
      }
    }
    if {!$has_register} {
      continue
    }
    dict lappend leaves [[clock_tree_root $net] getName] $net
  }

  foreach entry $detached {
    lassign $entry inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    if {![dict exists $leaves $root_name]} {
      error "clock: no tree leaf below $root_name for $inst_name/$pin_name"
    }
    set best ""
    set best_distance 0
    foreach net [dict get $leaves $root_name] {
      set buffer [[$net getFirstOutput] getInst]
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts [format "clock: %s/%s on %s, %.1f um from its buffer" $inst_name $pin_name [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}
