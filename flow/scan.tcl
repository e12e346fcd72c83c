# clock mux, reset synchronizer and synchronizer instances, written by synthesis
proc noscan_scopes {} {
  set scopes {}
  set file [open $::env(RESULTS_DIR)/1_2_yosys.noscan]
  foreach line [split [read $file] \n] {
    if {$line ne ""} {
      lappend scopes $line
    }
  }
  close $file
  return $scopes
}

proc scan_master_for {master_name} {
  if {[string match DFFHQN* $master_name]} {
    return $::env(SCAN_FLOP_CELL)
  }
  if {[string match DFFLQN* $master_name]} {
    return [string map {SDFH SDFL} $::env(SCAN_FLOP_CELL)]
  }
  return ""
}

proc scan_candidate {inst scopes} {
  if {[scan_master_for [[$inst getMaster] getName]] eq ""} {
    return 0
  }
  set name [$inst getName]
  foreach scope $scopes {
    if {[string first "$scope." $name] == 0} {
      return 0
    }
  }
  return 1
}

# Every functional flip-flop becomes a scan flip-flop of the same name, with SE on scan_en and
# SI left open for stitching. Clock gates from synthesis get their SE from scan_en as well, so
# that shift reaches the registers behind them.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
  }
  set scopes [noscan_scopes]

  set swapped 0
  set kept 0
  set kept_by_scope [dict create]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[scan_master_for $master_name] eq ""} {
      continue
    }
    if {![scan_candidate $inst $scopes]} {
      incr kept
      foreach scope $scopes {
        if {[string first "$scope." [$inst getName]] == 0} {
          dict incr kept_by_scope $scope
        }
      }
      continue
    }
    set scan_master [$db findMaster [scan_master_for $master_name]]
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    if {$output ne "NULL"} {
      [$scan findITerm QN] connect $output
    }
    [$scan findITerm SE] connect $scan_enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }

  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_enable} {
      continue
    }
    $enable disconnect
    $enable connect $scan_enable
    incr gates
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set tie [[lindex [$net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }

  puts "scan swap: $swapped flip-flops to scan flip-flops, $kept kept out of scan, $gates clock gates on scan_en"
  dict for {scope count} $kept_by_scope {
    puts "scan swap: kept $count in $scope"
  }
  return $swapped
}
