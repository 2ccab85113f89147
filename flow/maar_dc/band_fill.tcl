# ============================================================================
# band_fill.tcl : fill cells in the port-buffer band's gaps
# ============================================================================

# Every cell's N-well reaches 0.24 um past its outline, so two cells of the
# band one or two sites apart leave less than the 0.62 um that NW.b asks
# for. The band is kept out of the general fill by its blockages, so its
# gaps get fill cells here, with their wells joining the buffers' wells.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set partitions [lmap inst [block_instances] {
  expr {[[$inst getMaster] getName] eq $aperture_master ? $inst : [continue]}
}]
set band_top [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]

set fill_masters {}
foreach name $fill_cells {
  set master [[ord::get_db] findMaster $name]
  lappend fill_masters [list [$master getWidth] $master]
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]

# Cells standing in the band
set band_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] < $band_top} {
    lappend band_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Free sites of each band row. The fill is LOCKED, which remove_fillers
# leaves in place, so that a later edit on the final design finds the band
# still full.
set fill_count 0
set gap_count  0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] > $band_top} continue
  set site_width [[$row getSite] getWidth]
  set row_start  [$row_box xMin]

  set taken {}
  foreach cell $band_cells {
    lassign $cell x0 y0 x1 y1
    if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin]} {
      lappend taken [list $x0 $x1]
    }
  }
  lappend taken [list [$row_box xMax] [$row_box xMax]]

  set free_from $row_start
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span x0 x1
    set gap_start [expr {$row_start + ($free_from - $row_start + $site_width - 1) / $site_width * $site_width}]
    set gap_end   [expr {$row_start + ($x0 - $row_start) / $site_width * $site_width}]
    if {$gap_end > $gap_start} {
      incr gap_count
      set x $gap_start
      foreach entry $fill_masters {
        lassign $entry width master
        while {$x + $width <= $gap_end} {
          set inst [odb::dbInst_create $block $master band_fill_$fill_count]
          $inst setOrient [$row getOrient]
          $inst setLocation $x [$row_box yMin]
          $inst setPlacementStatus LOCKED
          incr fill_count
          set x [expr {$x + $width}]
        }
      }
    }
    set free_from [expr {max($free_from, $x1)}]
  }
}

# The band's blockages now lie over fill cells, which the placement check
# counts as a fault. The rows they guarded are full, so they go.
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] <= $band_top} {
    odb::dbBlockage_destroy $blockage
  }
}

utl::info FLW 55 "Band: $fill_count fill cells in $gap_count gaps under [format %.2f [expr {double($band_top) / $dbu}]] um."
