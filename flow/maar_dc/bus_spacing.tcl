# ============================================================================
# bus_spacing.tcl : TopMetal2 buses of the routed top set apart
# ============================================================================

# Sourced by eco.tcl on the routed and filled top. The grid draws the
# TopMetal2 buses 16 um wide on a 40 um pitch, 4 um apart, and placement,
# tree and routing take them so (pdn.tcl). The kit's rule TM2.bR asks for
# bus_wide_spacing beside a line wider than 5 um over a run of more than
# 50 um, so each bus below the northmost gives up the strip of its north
# edge that stands nearer than that to the bus above it. The northmost
# bus, with the taps, keeps its full width, and so do the VSS tap pieces.
#
# A TopVia2 array on a trimmed bus loses its northmost rows of cuts, as
# many as the trimmed strip reaches; the rows that remain keep their places
# and their enclosure. Nothing else changes: no cell, signal wire or other
# grid shape, and a bus already far enough from the one above is left as
# it is.

set block     [ord::get_db_block]
set tech      [ord::get_db_tech]
set dbu       [$block getDbUnitsPerMicron]
set topmetal2 [$tech findLayer TopMetal2]
set spacing   [expr {round($bus_wide_spacing * $dbu)}]
set die       [$block getDieArea]

# Bus pieces: TopMetal2 wires of the supply nets wider than 5 um that run
# over half the die. Each row is {yMin yMax} with its pieces.
set rows [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $topmetal2} continue
      if {[$sbox getDY] <= 5 * $dbu} continue
      dict lappend rows "[$sbox yMin] [$sbox yMax]" [list $swire $sbox]
    }
  }
}
set spans {}
dict for {row pieces} $rows {
  set length 0
  foreach piece $pieces {
    set length [expr {$length + [[lindex $piece 1] getDX]}]
  }
  if {$length > [$die dx] / 2} {
    lappend spans [list {*}$row]
  }
}
set spans [lsort -integer -decreasing -index 0 $spans]
if {[llength $spans] < 2} {
  utl::error FLW 172 "Found [llength $spans] TopMetal2 bus rows, two or more expected."
}

# $(via_rows VIA): rows of cuts and their pitch in y of a generated via
proc via_rows {via} {
  set params [$via getViaParams]
  return [list [$params getNumCutRows] [expr {[$params getYCutSize] + [$params getYCutSpacing]}]]
}

# A copy of a generated via with ROWS rows of cuts, made once
proc via_with_rows {block via rows} {
  set name "[$via getName]_r$rows"
  set copy [$block findVia $name]
  if {$copy ne "NULL"} {
    return $copy
  }
  set copy   [odb::dbVia_create $block $name]
  set params [$via getViaParams]
  $params setNumCutRows $rows
  $copy setViaGenerateRule [$via getViaGenerateRule]
  $copy setViaParams $params
  return $copy
}

set trimmed_buses 0
set trimmed_vias  0
for {set k 1} {$k < [llength $spans]} {incr k} {
  lassign [lindex $spans [expr {$k - 1}]] above_foot above_top
  lassign [lindex $spans $k] foot top
  set limit [expr {$above_foot - $spacing}]
  if {$top <= $limit} continue

  # The bus pieces of the row
  foreach piece [dict get $rows "$foot $top"] {
    lassign $piece swire sbox
    set x0 [$sbox xMin]
    set x1 [$sbox xMax]
    set shape [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $topmetal2 $x0 $foot $x1 $limit $shape
    incr trimmed_buses
  }

  # TopVia2 arrays on the row that reach over the new edge
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      set doomed {}
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox yMin] < $foot || [$sbox yMax] > $top || [$sbox yMax] <= $limit} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[$via getTopLayer] ne $topmetal2} continue
        if {[$sbox getBlockVia] eq "NULL" || ![$via hasParams]} {
          utl::error FLW 173 "A via at ([$sbox xMin], [$sbox yMin]) on a bus to be trimmed is not a generated block via."
        }
        lassign [via_rows $via] count pitch
        set drop [expr {int(ceil(double([$sbox yMax] - $limit) / $pitch))}]
        if {$drop >= $count} {
          utl::error FLW 174 "A via of $count rows at ([$sbox xMin], [$sbox yMin]) would lose them all."
        }
        lassign [$sbox getViaXY] x y
        lappend doomed [list $sbox [via_with_rows $block $via [expr {$count - $drop}]] $x \
          [expr {$y - $drop * $pitch / 2}] [$sbox getWireShapeType]]
      }
      foreach entry $doomed {
        lassign $entry sbox via x y shape
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $via $x $y $shape
        incr trimmed_vias
      }
    }
  }
}

utl::info FLW 175 [format "%d TopMetal2 bus pieces trimmed to stand %.1f um apart, %d TopVia2 arrays with fewer rows." \
  $trimmed_buses $bus_wide_spacing $trimmed_vias]
