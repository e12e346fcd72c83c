source $::env(FLOW_DIR)/layout.tcl

set block [ord::get_db_block]
set geometry [outline_geometry]
set side [dict get $geometry side]
set margin [dict get $geometry margin]
set notch_x [dict get $geometry notch_x]
set notch_y [dict get $geometry notch_y]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Ports matching pattern that the macro's outputs reach within depth cells, by bit index.
# Wide nets (clocks, enables, resets) are not followed.
proc reached_bits {macro pattern depth} {
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  set bits [dict create]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net] || [llength [$net getITerms]] > 16} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[regexp "^$pattern\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
          dict set bits $index 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -integer [dict keys $bits]]
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  puts [format "macro %-50s %-24s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# A facing pair is a mirrored macro, a pin channel and a plain one, so that the west-edge pins
# of both face the channel.
proc place_pair {left right x y channel} {
  set width [to_microns [[$left getMaster] getWidth]]
  place $left $x $y MY
  place $right [expr {$x + $width + $channel}] $y R0
}

# context banks: way 0 (banks 0 and 1) and way 1 (banks 2 and 3) as two facing pairs along the
# north edge of the west arm
set banks [macros_of fakeram_256x64]
if {[llength $banks] ni {2 4}} {
  error "expected 2 or 4 context banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [to_microns [$bank_master getWidth]]
set bank_height [to_microns [$bank_master getHeight]]
set bank_channel 8.0
set bank_pair_width [expr {2 * $bank_width + $bank_channel}]
set pairs [expr {[llength $banks] / 2}]
set arm_width [expr {$notch_x - 2 * $margin}]
set bank_gap [expr {($arm_width - $pairs * $bank_pair_width) / ($pairs + 1)}]
if {$bank_gap < 2 * $::env(MACRO_ROWS_HALO_X)} {
  error [format "context banks need %.1f um of the west arm, which has %.1f um" \
    [expr {$pairs * $bank_pair_width + ($pairs + 1) * 2 * $::env(MACRO_ROWS_HALO_X)}] $arm_width]
}
set bank_y [snap [expr {$side - $margin - 2.16 - $bank_height}]]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set x [snap [expr {$margin + $bank_gap + $pair * ($bank_pair_width + $bank_gap)}]]
  place_pair [lindex $banks [expr {2 * $pair}]] [lindex $banks [expr {2 * $pair + 1}]] $x $bank_y $bank_channel
}

# Regfiles whose read data reaches host_cpl_data hold the coalescing slots, and the bits they
# reach give their slice; the two others hold the ordering queues.
set slot_macros {}
set queue_macros {}
foreach regfile [macros_of fakeregfile_128x64] {
  set bits [reached_bits $regfile host_cpl_data 8]
  if {[llength $bits] >= 8} {
    set slice [expr {[lindex $bits [expr {[llength $bits] / 2}]] / 64}]
    lappend slot_macros [list $slice $regfile]
    puts "[$regfile getName]: reaches [llength $bits] bits of host_cpl_data, slice $slice"
  } else {
    lappend queue_macros $regfile
  }
}
set slot_macros [lsort -integer -index 0 $slot_macros]
if {[llength $slot_macros] != 8 || [llength $queue_macros] != 2} {
  error "expected 8 slot and 2 queue regfiles, found [llength $slot_macros] and [llength $queue_macros]"
}
if {[lsort -unique [lmap entry $slot_macros {lindex $entry 0}]] ne {0 1 2 3 4 5 6 7}} {
  error "slot regfiles do not cover slices 0 to 7: $slot_macros"
}

# coalescing slots: a 2 x 2 block of facing pairs, slices 0 to 3 in the west column and 4 to 7
# in the east one, the lower slices to the south
set slots [slot_block $geometry]
set slot_x [dict get $slots x]
set slot_y [dict get $slots y]
set slot_pair_width [dict get $slots pair_width]
set slot_height [dict get $slots macro_height]
for {set pair 0} {$pair < 4} {incr pair} {
  set column [expr {$pair / 2}]
  set row [expr {$pair % 2}]
  set x [slot_column_x $slots $column]
  set y [snap [expr {$slot_y + $row * ($slot_height + $::slot_row_gap)}]]
  place_pair [lindex $slot_macros [expr {2 * $pair}] 1] [lindex $slot_macros [expr {2 * $pair + 1}] 1] $x $y $::slot_pair_channel
}

# ordering queues: one facing pair in the south arm, east of the clock corridor
place_pair {*}$queue_macros [snap [expr {$notch_x + 10.0}]] [snap 30.0] $::slot_pair_channel

puts [format "clock corridor: x %.2f to %.2f um" [dict get $slots corridor_x] $notch_x]
