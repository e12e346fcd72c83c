set odb_file $::env(SPARE_ODB)
set groups_file $::env(SPARE_GROUPS)
set reach $::env(SPARE_REACH)
set used_file $::env(SPARE_USED)

set kinds {
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
  tie   TIELOx1_ASAP7_75t_R
  inv0  INVx2_ASAP7_75t_SL
  inv1  INVx2_ASAP7_75t_SL
  buf0  BUFx2_ASAP7_75t_SL
  buf1  BUFx2_ASAP7_75t_SL
  nand  NAND2x1_ASAP7_75t_SL
  nor   NOR2x1_ASAP7_75t_SL
  aoi   AOI22x1_ASAP7_75t_SL
  oai   OAI22x1_ASAP7_75t_SL
  xor   XOR2x2_ASAP7_75t_SL
  ao    AO22x1_ASAP7_75t_SL
  delay HB1xp67_ASAP7_75t_R
}
# a group is two abutting rows of cells, at most this wide
set group_width 5.0

set failures 0
proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

set files [list $odb_file $groups_file]
if {$used_file ne ""} {
  lappend files $used_file
}
foreach file $files {
  if {![file exists $file]} {
    puts "spare_check: FAIL, no file $file"
    exit 1
  }
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# the placed list of groups
set expected [dict create]
set file [open $groups_file]
foreach line [lrange [split [read $file] \n] 1 end] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(\d+) (\w+) ([\d.]+) ([\d.]+)$} $line -> group kind x y]} {
    puts "spare_check: FAIL, unparsed line in $groups_file: $line"
    exit 1
  }
  dict set expected $group [list $x $y]
}
close $file

# spares that a metal-only change list uses: each spare named in its lines (comments aside) is
# still checked for its place, size and hold, but not for tied inputs and open outputs
set used {}
if {$used_file ne ""} {
  set file [open $used_file]
  foreach line [split [read $file] \n] {
    foreach name [regexp -all -inline {spare_\d+_\w+} [regsub {#.*$} $line ""]] {
      lappend used $name
    }
  }
  close $file
  set used [lsort -unique $used]
  if {![llength $used]} {
    puts "spare_check: FAIL, $used_file names no spare"
    exit 1
  }
  foreach name $used {
    if {[$block findInst $name] eq "NULL"} {
      puts "spare_check: FAIL, $used_file names $name, which is not in the database"
      exit 1
    }
  }
}

# groups: whole, fixed, in place, inputs tied low, outputs open
set found [dict create]
set spare_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group kind]} {
    dict lappend found $group [list $kind $inst]
    incr spare_cells
  }
}
set boxes {}
set broken {}
dict for {group expected_xy} $expected {
  if {![dict exists $found $group]} {
    lappend broken "group $group is missing"
    continue
  }
  set cells [dict get $found $group]
  set problems {}
  set box ""
  set tie_net ""
  foreach entry $cells {
    lassign $entry kind inst
    if {[lindex $kinds [expr {[lsearch -exact $kinds $kind] + 1}]] ne [[$inst getMaster] getName]} {
      lappend problems "$kind is [[$inst getMaster] getName]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend problems "$kind is [$inst getPlacementStatus]"
    }
    if {$kind eq "tie"} {
      set tie_net [[$inst findITerm L] getNet]
    }
    set cell [$inst getBBox]
    if {$box eq ""} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
        [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
    }
  }
  set have [lsort [lmap entry $cells {lindex $entry 0}]]
  set want [lsort [dict keys $kinds]]
  if {$have ne $want} {
    lappend problems "holds {$have}"
  }
  if {$tie_net eq "" || $tie_net eq "NULL"} {
    lappend problems "no tie-low net"
  }
  foreach entry $cells {
    lassign $entry kind inst
    if {[$inst getName] in $used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin "$kind/[$mterm getName]"
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$kind ne "tie" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend problems "$pin drives [$net getName]"
        }
      } elseif {[$mterm getName] eq "CLK"} {
        if {$net eq "NULL" || $net eq $tie_net} {
          lappend problems "$pin is not on a clock"
        }
      } elseif {$net eq "NULL" || $net ne $tie_net} {
        lappend problems "$pin is not on the group's tie-low net"
      }
    }
  }
  if {$tie_net ne "" && $tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {![string match "spare_${group}_*" [[$iterm getInst] getName]]} {
        lappend problems "tie-low net reaches [[$iterm getInst] getName]"
      }
    }
  }
  if {$box ne ""} {
    lassign $expected_xy x y
    if {abs([um [lindex $box 0]] - $x) > 0.001 || abs([um [lindex $box 1]] - $y) > 0.001} {
      lappend problems [format "moved to (%.3f %.3f)" [um [lindex $box 0]] [um [lindex $box 1]]]
    }
    if {[um [expr {[lindex $box 2] - [lindex $box 0]}]] > $group_width || [lindex $box 3] - [lindex $box 1] > 2 * 270} {
      lappend problems "spread over [format %.2f [um [expr {[lindex $box 2] - [lindex $box 0]}]]] um"
    }
    lappend boxes $box
  }
  if {[llength $problems]} {
    lappend broken "group $group: [join $problems {, }]"
  }
}
dict for {group cells} $found {
  if {![dict exists $expected $group]} {
    lappend broken "group $group is not in $groups_file"
  }
}
check "groups" [expr {[dict size $expected] > 0 && ![llength $broken]}] \
  "[dict size $found] of [dict size $expected] groups whole, fixed and tied[expr {[llength $used] ? " (used by the change, not tied: [join $used {, }])" : ""}] [lrange $broken 0 3]"

# reach: on every row, each usable site within reach of a group (Manhattan, to the group's box),
# usable being outside macros and their halo
set halo [expr {round(1.08 * $dbu)}]
set macros {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
  }
}
set reach_dbu [expr {round($reach * $dbu)}]
set uncovered {}
set worst 0
set worst_at ""
set rows 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
  incr rows
  # usable spans
  set spans [list [list [$row_box xMin] [$row_box xMax]]]
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {$y < $my0 || $y >= $my1} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$mx1 <= $sx0 || $mx0 >= $sx1} {
        lappend cut $span
        continue
      }
      if {$mx0 > $sx0} {
        lappend cut [list $sx0 $mx0]
      }
      if {$mx1 < $sx1} {
        lappend cut [list $mx1 $sx1]
      }
    }
    set spans $cut
  }
  # covered intervals
  set covered {}
  foreach box $boxes {
    lassign $box gx0 gy0 gx1 gy1
    set dy [expr {max(0, $gy0 - $y, $y - $gy1)}]
    if {$dy <= $reach_dbu + 10000} {
      lappend covered [list [expr {$gx0 - ($reach_dbu - $dy)}] [expr {$gx1 + ($reach_dbu - $dy)}] $dy $gx0 $gx1]
    }
  }
  set covered [lsort -integer -index 0 $covered]
  foreach span $spans {
    lassign $span sx0 sx1
    set x $sx0
    foreach interval $covered {
      lassign $interval cx0 cx1 dy
      if {$dy > $reach_dbu} {
        continue
      }
      if {$cx0 > $x} {
        break
      }
      set x [expr {max($x, $cx1)}]
      if {$x >= $sx1} {
        break
      }
    }
    if {$x < $sx1} {
      lappend uncovered [format "(%.2f %.2f)" [um $x] [um $y]]
    }
    # largest distance on every row, sampled at 0.27 um
    if {1} {
      for {set sx [expr {$sx0 + 135}]} {$sx < $sx1} {incr sx 270} {
        set best 1000000000
        foreach interval $covered {
          lassign $interval cx0 cx1 dy gx0 gx1
          set best [expr {min($best, $dy + max(0, $gx0 - $sx, $sx - $gx1))}]
        }
        if {$best > $worst} {
          set worst $best
          set worst_at [format "(%.2f %.2f)" [um $sx] [um $y]]
        }
      }
    }
  }
}
check "reach" [expr {[llength $boxes] > 0 && ![llength $uncovered]}] \
  [format "%d rows, %d spans beyond %.1f um of a group %s; largest distance %.2f um at %s (sites sampled at 0.27 um)" \
    $rows [llength $uncovered] $reach [lrange $uncovered 0 3] [um $worst] $worst_at]

# the port or cell at the top of a clock net, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst getName] eq "u_test_mux.u_output"} {
      return "core clock"
    } else {
      return [$inst getName]
    }
  }
  return "unknown"
}

# the integration notes' table of groups, where asked for
if {[info exists ::env(SPARE_TABLE)] && $::env(SPARE_TABLE) ne ""} {
  set kinds_of [dict create]
  set file [open $groups_file]
  foreach line [lrange [split [read $file] \n] 1 end] {
    if {[regexp {^(\d+) (\w+) } $line -> group kind]} {
      dict set kinds_of $group $kind
    }
  }
  close $file
  set table [open $::env(SPARE_TABLE) w]
  puts $table ".. generated by scripts/spare_check --table from [file tail $odb_file]; do not edit"
  puts $table ""
  puts $table ".. list-table::"
  puts $table "   :header-rows: 1"
  puts $table ""
  foreach heading {Group "x (um)" "y (um)" "Placed by" "Flip-flop clock, leaf net"} {
    puts $table "   [expr {$heading eq "Group" ? "* -" : "  -"}] $heading"
  }
  foreach group [lsort -integer [dict keys $found]] {
    set box ""
    set clock ""
    foreach entry [dict get $found $group] {
      lassign $entry kind inst
      set cell [$inst getBBox]
      if {$box eq ""} {
        set box [list [$cell xMin] [$cell yMin]]
      } else {
        set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}]]
      }
      if {[string match flop* $kind]} {
        set net [[$inst findITerm CLK] getNet]
        set text [expr {$net eq "NULL" ? "open" : "[clock_root $net], ``[$net getName]``"}]
        if {$clock eq ""} {
          set clock $text
        } elseif {$text ne $clock} {
          set clock "$clock (``flop0``), $text (``flop1``)"
        }
      }
    }
    set placed [dict get {lattice lattice path "completion path" fill fill} [dict get $kinds_of $group]]
    puts $table "   * - $group"
    puts $table [format "     - %.3f" [um [lindex $box 0]]]
    puts $table [format "     - %.3f" [um [lindex $box 1]]]
    puts $table "     - $placed"
    puts $table "     - $clock"
  }
  close $table
}

puts [format "spare cells: %d in %d groups, %.2f%% of %d placed cells (taps aside)" \
  $spare_cells [dict size $found] [expr {100.0 * $spare_cells / max(1, $cells)}] $cells]

if {$failures} {
  puts "spare_check: FAIL, $failures failed"
  exit 1
}
puts "spare_check: PASS"
exit 0
