# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

proc scan_master_for {master_name} {
  if {[regexp {^sg13g2_dfrbpq?_([12])$} $master_name -> drive]} {
    return sg13g2_sdfrbp_$drive
  }
  return ""
}

proc plain_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_master_for [[$inst getMaster] getName]] ne ""} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::scan_masters [[$inst getMaster] getName]] >= 0} {
      lappend flops $inst
    }
  }
  return $flops
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc scan_swap_area {} {
  set db    [ord::get_db]
  set delta 0.0
  foreach inst [plain_flops] {
    set master [$inst getMaster]
    set scan   [$db findMaster [scan_master_for [$master getName]]]
    set delta  [expr {$delta + [master_area $scan] - [master_area $master]}]
  }
  return $delta
}

# ============================================================================
# Swap
# ============================================================================

# A new instance takes each flop's place, nets and region, since the scan
# flop has more pins than the plain one and the master cannot be swapped in
# place.
proc swap_scan_flops {scan_enable_port} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable_port] getNet]

  set tie_master [$db findMaster sg13g2_tielo]
  set tie        [odb::dbInst_create $block $tie_master scan_tie_cell]
  set tie_net    [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm L_LO] connect $tie_net

  set count 0
  foreach flop [plain_flops] {
    set name   [$flop getName]
    set scan   [$db findMaster [scan_master_for [[$flop getMaster] getName]]]
    set region [$flop getRegion]
    set twin   [odb::dbInst_create $block $scan ${name}_scan]
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $flop
    $twin rename $name
    if {$region ne "NULL"} {
      $region addInst $twin
    }
    [$twin findITerm SCE] connect $enable
    [$twin findITerm SCD] connect $tie_net
    incr count
  }

  # Inferred clock gates come with their test enable tied off
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    set net         [$test_enable getNet]
    if {$net eq "NULL" || [is_tie_net $net]} {
      $test_enable disconnect
      $test_enable connect $enable
    }
  }

  utl::info FLW 1 "Swapped $count flops for scan flops."
}

proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Stitching
# ============================================================================

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are split into columns of equal count by x and each column is walked
# up and down in bands, so a chain runs through one part of the die.
proc order_by_location {flops chain_count band} {
  set keyed {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    lappend keyed [list $x $y $flop]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set per_chain [expr {int(ceil(double([llength $keyed]) / $chain_count))}]
  set chains {}
  for {set c 0} {$c < $chain_count} {incr c} {
    set column [lrange $keyed [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]
    set walked {}
    foreach item $column {
      lassign $item x y flop
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend walked [list $row $key $flop]
    }
    set walked [lsort -integer -index 1 $walked]
    set walked [lsort -integer -index 0 $walked]
    set chain {}
    foreach item $walked {
      lappend chain [lindex $item 2]
    }
    lappend chains $chain
  }
  return $chains
}

proc output_net {flop} {
  set q   [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# A chain must never end on the first stage of a synchronizer, so such a flop
# changes places with the one before it.
proc move_off_end {chain pattern} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![string match $pattern [[lindex $chain $i] getName]]} break
  }
  if {$i == $last} {
    return $chain
  }
  set keep [lindex $chain $i]
  set chain [lreplace $chain $i $i]
  return [linsert $chain end $keep]
}

proc stitch_scan_chains {in_port out_port chain_count sync_pattern} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set ring  {}
  set core  {}
  foreach flop [scan_flops] {
    if {[clock_root $flop] eq "clk"} {
      lappend core $flop
    } else {
      lappend ring $flop
    }
  }

  # Flops of the other clock open chain 0, so each chain changes clock at
  # most once and the shift path between trees sits in one place.
  set chains [order_by_location $core $chain_count [expr {50 * $dbu}]]
  set first  [lindex [order_by_location $ring 1 [expr {50 * $dbu}]] 0]
  lset chains 0 [concat $first [lindex $chains 0]]

  set tie_net [$block findNet scan_tie_low]
  for {set c 0} {$c < $chain_count} {incr c} {
    set chain [move_off_end [lindex $chains $c] $sync_pattern]

    set previous [[$block findBTerm "${in_port}\[$c\]"] getNet]
    foreach flop $chain {
      set data [$flop findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [output_net $flop]
    }

    set out_term [$block findBTerm "${out_port}\[$c\]"]
    set old_net  [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    remove_dangling_driver $old_net

    utl::info FLW 2 "Chain $c: [llength $chain] flops, ends on [[lindex $chain end] getName]."
  }

  if {$tie_net ne "NULL" && [$tie_net getITermCount] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  remove_unloaded_buffers
}

# Timing-driven global placement buffers the tie net before the chains take
# its loads, which leaves trees of buffers that drive nothing.
proc remove_unloaded_buffers {} {
  set block   [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|inv|tielo|tiehi)} [[$inst getMaster] getName]]} continue
      set outputs {}
      set loaded  0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getBTermCount] > 0 || [$net getITermCount] > 1} {
          set loaded 1
        }
        lappend outputs $net
      }
      if {$loaded} continue
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    }
  }
  utl::info FLW 54 "Removed $removed buffers and tie cells that drive nothing."
}

proc remove_dangling_driver {net} {
  if {$net eq "NULL"} return
  if {[$net getBTermCount] > 0 || [$net getITermCount] > 1} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      set others 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
          incr others
        }
      }
      if {$others == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
  odb::dbNet_destroy $net
}
