# ============================================================================
# eco.tcl : register cones of a new netlist onto a routed design
# ============================================================================

namespace eval eco {
  variable master;   array set master   {}
  variable pins;     array set pins     {}
  variable driver;   array set driver   {}
  variable loads;    array set loads    {}
  variable insts;    array set insts    {}
  variable outputs;  array set outputs  {}
  variable kinds;    array set kinds    {}
  variable inputs;   array set inputs   {}
  variable regs;     array set regs     {}
  variable node_id;  array set node_id  {}
  variable net_id;   array set net_id   {}
  variable db_id;    array set db_id    {}
  variable db_numbers; array set db_numbers {}

  variable mapped;   array set mapped   {}
  variable root;     array set root     {}
  variable touched;  array set touched  {}
  variable by_base;  array set by_base  {}
  variable taps;     array set taps     {}
  variable removed       {}
  variable new_cells     {}
  variable tap_cells     {}
  variable clock_cells   {}
  variable new_flops     {}
  variable chain_changed {}
  variable counter       0
  variable reused        0
}

# Cones are walked by recursion, as deep as the logic
interp recursionlimit {} 20000

# ============================================================================
# Netlists
# ============================================================================

# An escaped Verilog name keeps its brackets, which the database escapes
proc eco::db_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    return [string map {\[ \\\[ \] \\\]} [string range $text 1 end]]
  }
  return $text
}

# Register names carry the kind of flop that synthesis inferred, which can
# change with the logic ahead of it, so registers pair by the name before it.
proc eco::base_name {name} {
  regsub {\$_[A-Z][A-Z0-9_]*_$} $name {} name
  return $name
}

# Cell kinds: reg, gate (clock gate), macro, tie or comb
proc eco::kind {master_name} {
  variable kinds
  if {[info exists kinds($master_name)]} {
    return $kinds($master_name)
  }
  set lib_master [[ord::get_db] findMaster $master_name]
  if {$lib_master eq "NULL"} {
    utl::error FLW 100 "The new netlist uses $master_name, which no library holds."
  }
  set names [lmap mterm [$lib_master getMTerms] {$mterm getName}]
  if {[$lib_master isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_tie* $master_name]} {
    set kind tie
  } elseif {"GCLK" in $names} {
    set kind gate
  } elseif {"CLK" in $names} {
    set kind reg
  } else {
    set kind comb
  }
  set kinds($master_name) $kind
  return $kind
}

proc eco::is_input {master_name pin} {
  variable inputs
  if {[info exists inputs($master_name/$pin)]} {
    return $inputs($master_name/$pin)
  }
  set mterm [[[ord::get_db] findMaster $master_name] findMTerm $pin]
  if {$mterm eq "NULL"} {
    utl::error FLW 101 "$master_name has no pin $pin."
  }
  set inputs($master_name/$pin) [expr {[$mterm getIoType] eq "INPUT"}]
  return $inputs($master_name/$pin)
}

proc eco::is_clock {master_name pin} {
  set mterm [[[ord::get_db] findMaster $master_name] findMTerm $pin]
  return [expr {$mterm ne "NULL" && [$mterm getSigType] eq "CLOCK"}]
}

# A flat gate-level netlist: ports, cells and single-bit connections. Bus
# pins of macros come as concatenations, most significant bit first.
proc eco::read_netlist {tag path} {
  variable master
  variable pins
  variable driver
  variable loads
  variable insts
  variable outputs

  set stream [open $path r]
  set text   [read $stream]
  close $stream
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all -line {//.*$} $text {} text

  set insts($tag)   {}
  set outputs($tag) {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|wire|endmodule)\M} $statement]} continue
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> direction msb lsb names]} {
      foreach name [split $names ,] {
        set name [db_name $name]
        set bits [list $name]
        if {$msb ne ""} {
          set bits [lmap bit [range_bits $msb $lsb] {format "%s\[%d\]" $name $bit}]
        }
        foreach bit $bits {
          if {$direction eq "input"} {
            set driver($tag,$bit) [list port $bit]
          } else {
            lappend outputs($tag) $bit
          }
        }
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> cell name body]} {
      utl::error FLW 102 "Cannot read this statement of $path: [string range $statement 0 80]"
    }
    set name [db_name $name]
    set master($tag,$name) $cell
    lappend insts($tag) $name
    set connections {}
    foreach {-> pin text} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      set text [string trim $text]
      if {$text eq ""} continue
      if {[string index $text 0] eq "\{"} {
        set items [split [string trim $text "{} \n\t"] ,]
        set bit [llength $items]
        foreach item $items {
          incr bit -1
          lappend connections "$pin\[$bit\]" [net_name $tag $item]
        }
      } else {
        lappend connections $pin [net_name $tag $text]
      }
    }
    set pins($tag,$name) $connections
    foreach {pin net} $connections {
      if {[is_input $cell $pin]} {
        lappend loads($tag,$net) [list $name $pin]
      } else {
        set driver($tag,$net) [list cell $name $pin]
      }
    }
  }
  utl::info FLW 103 "$path: [llength $insts($tag)] cells, [llength $outputs($tag)] output bits."
}

proc eco::range_bits {msb lsb} {
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend bits $bit
  }
  return $bits
}

# Constants become nets of their own, driven by a tie cell when copied
proc eco::net_name {tag text} {
  variable driver
  set text [string trim $text]
  if {[regexp {^1'b([01])$} $text -> value]} {
    set driver($tag,const$value) [list const $value]
    return const$value
  }
  return [db_name $text]
}

proc eco::pin_net {tag inst pin} {
  variable pins
  foreach {name net} $pins($tag,$inst) {
    if {$name eq $pin} {
      return $net
    }
  }
  return ""
}

# ============================================================================
# Changed ends
# ============================================================================

# Registers of a netlist, base name to instance
proc eco::registers {tag} {
  variable insts
  variable master
  variable regs
  if {![info exists regs($tag)]} {
    set regs($tag) {}
    foreach inst $insts($tag) {
      if {[kind $master($tag,$inst)] eq "reg"} {
        dict set regs($tag) [base_name $inst] $inst
      }
    }
  }
  return $regs($tag)
}

# Every input of a register, clock gate or macro but its clock
proc eco::ends_of {inst} {
  variable master
  variable pins
  set ends {}
  set cell $master(new,$inst)
  foreach {pin net} $pins(new,$inst) {
    if {[is_input $cell $pin] && ![is_clock $cell $pin]} {
      lappend ends [list [base_name $inst] $pin] [list $inst $net]
    }
  }
  return $ends
}

# Ends that read the given nets through logic alone
proc eco::reading_ends {nets} {
  variable loads
  variable master
  variable pins
  variable outputs
  set ports {}
  foreach port $outputs(new) {
    dict set ports $port 1
  }
  set seen {}
  set ends {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[dict exists $ports $net]} {
      lappend ends [list port $net] [list "" $net]
    }
    if {![info exists loads(new,$net)]} continue
    foreach load $loads(new,$net) {
      lassign $load inst pin
      set cell $master(new,$inst)
      if {[kind $cell] eq "comb"} {
        foreach {out output} $pins(new,$inst) {
          if {![is_input $cell $out]} {
            lappend nets $output
          }
        }
      } elseif {[kind $cell] in {reg gate macro} && ![is_clock $cell $pin]} {
        lappend ends [list [base_name $inst] $pin] [list $inst $net]
      }
    }
  }
  return $ends
}

# Registers, ports and macro pins named by a line of the list or of the
# equivalence points, as NAME, NAME:PIN or a pattern of register names
proc eco::named_ends {text source} {
  variable master
  variable outputs
  lassign [split $text :] name pin
  if {$pin eq "" && [lsearch -exact $outputs(new) $text] >= 0} {
    return [list [list port $text] [list "" $text]]
  }

  # Brackets in a name stand for themselves, not for a set of characters
  set registers [registers new]
  set pattern   [string map {[ \\[ ] \\]} [base_name $name]]
  set matches   {}
  foreach base [dict keys $registers] {
    if {[string match $pattern [string map {\\ {}} $base]]} {
      lappend matches [dict get $registers $base]
    }
  }
  set inst [string map {[ \\[ ] \\]} $name]
  if {[info exists master(new,$inst)] && [kind $master(new,$inst)] in {gate macro}} {
    set matches [list $inst]
  }
  if {[llength $matches] == 0} {
    utl::error FLW 105 "$source names $text, which matches no register, macro or port of the new netlist."
  }

  set ends {}
  foreach inst $matches {
    foreach {key end} [ends_of $inst] {
      if {[kind $master(new,$inst)] eq "macro" && $pin ne "" && [lindex $key 1] ne $pin} continue
      lappend ends $key $end
    }
  }
  return $ends
}

proc eco::read_lines {path} {
  set lines {}
  if {![file exists $path]} {
    return $lines
  }
  set stream [open $path r]
  foreach line [split [read $stream] "\n"] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line ne ""} {
      lappend lines [lindex $line 0]
    }
  }
  close $stream
  return $lines
}

# Each net gets the number of its logic as a structure: nets share a
# number only if cells of the same function, pin for pin, lie between them
# and the same registers, ports or constants. An equal number proves equal
# logic; a cone that synthesis built anew counts as different.
proc eco::net_number {tag net} {
  variable net_id
  variable node_id
  variable driver
  variable master
  variable pins
  if {[info exists net_id($tag,$net)]} {
    return $net_id($tag,$net)
  }
  set key "undriven $net"
  if {[info exists driver($tag,$net)]} {
    lassign $driver($tag,$net) source inst out_pin
    switch $source {
      port  { set key "port $net" }
      const { set key "const $inst" }
      default {
        set cell $master($tag,$inst)
        if {[kind $cell] in {comb tie}} {
          set inputs {}
          foreach {pin input} $pins($tag,$inst) {
            if {[is_input $cell $pin]} {
              lappend inputs $pin [net_number $tag $input]
            }
          }
          set key [concat [list [family $cell] $out_pin] [cell_inputs $cell $inputs]]
        } else {
          set key [list out [base_name $inst] $out_pin]
        }
      }
    }
  }
  if {![info exists node_id($key)]} {
    set node_id($key) [array size node_id]
  }
  set net_id($tag,$net) $node_id($key)
  return $node_id($key)
}

# Cells that differ only in drive strength have the same function
proc eco::family {cell} {
  regsub {_[0-9]+$} $cell {} cell
  return $cell
}

# Numbers of the database's nets on the same structure, so that a net of
# the new netlist can take a start net of the same logic in place of a
# copy. Buffers and delay cells pass their input's number.
proc eco::number_database {} {
  variable db_numbers
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      lappend db_numbers([db_number $net]) $net
    }
  }
}

proc eco::db_number {net} {
  variable db_id
  variable node_id
  set name [$net getName]
  if {[info exists db_id($name)]} {
    return $db_id($name)
  }
  set db_id($name) -1
  set source [$net getFirstOutput]
  if {$source eq "NULL"} {
    set bterm [lindex [$net getBTerms] 0]
    set key [expr {$bterm ne "" && [$bterm getIoType] eq "INPUT" ? "port [$bterm getName]" : "undriven $name"}]
  } else {
    set inst [$source getInst]
    set cell [[$inst getMaster] getName]
    set pin  [[$source getMTerm] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
      set input [[$inst findITerm A] getNet]
      set db_id($name) [expr {$input eq "NULL" ? -1 : [db_number $input]}]
      return $db_id($name)
    }
    if {[kind $cell] in {comb tie}} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
          lappend inputs [[$iterm getMTerm] getName] [expr {$input eq "NULL" ? -1 : [db_number $input]}]
        }
      }
      set key [concat [list [family $cell] $pin] [cell_inputs $cell $inputs]]
    } else {
      set key [list out [base_name [$inst getName]] $pin]
    }
  }
  if {![info exists node_id($key)]} {
    set node_id($key) [array size node_id]
  }
  set db_id($name) $node_id($key)
  return $node_id($key)
}

# Inputs of a cell as pin and number pairs in pin order; the inputs of a
# plain AND, OR or XOR gate and their inversions may be swapped, so they
# go by number alone.
proc eco::cell_inputs {cell inputs} {
  if {[regexp {^sg13g2_(and|or|nand|nor|xor|xnor)[0-9]_} $cell]} {
    return [lsort -integer [lmap {pin number} $inputs {set number}]]
  }
  return [lsort -stride 2 -index 0 $inputs]
}

# A start net that carries the logic of a net of the new netlist, the one
# nearest to the given point, or NULL
proc eco::start_net {net xy} {
  variable db_numbers
  set number [net_number new $net]
  if {![info exists db_numbers($number)]} {
    return "NULL"
  }
  set best      "NULL"
  set best_cost ""
  foreach candidate $db_numbers($number) {
    set cost [net_distance $candidate $xy]
    if {$cost ne "" && ($best_cost eq "" || $cost < $best_cost)} {
      set best      $candidate
      set best_cost $cost
    }
  }
  return $best
}

# An end of a start register whose logic is built alike in both netlists
proc eco::same_logic {key net} {
  variable pins
  variable master
  set old [dict get [registers old] [lindex $key 0]]
  foreach {pin old_net} $pins(old,$old) {
    if {$pin eq [lindex $key 1]} {
      return [expr {[net_number new $net] == [net_number old $old_net]}]
    }
  }
  return 0
}

# The ends whose logic the ECO replaces: every end of a new register, of a
# register that the list or the equivalence points name, and every end
# that reads a new register. Returns a dict of the ends and where each
# came from.
proc eco::changed_ends {list_file points_file} {
  variable master
  variable pins
  set old_registers [registers old]
  set changed {}
  set reasons {}
  set new_outputs {}
  dict for {base inst} [registers new] {
    if {[dict exists $old_registers $base]} continue
    foreach {key end} [ends_of $inst] {
      dict set changed $key $end
      dict lappend reasons $base new
    }
    foreach {pin net} $pins(new,$inst) {
      if {![is_input $master(new,$inst) $pin]} {
        lappend new_outputs $net
      }
    }
  }
  foreach {key end} [reading_ends $new_outputs] {
    dict set changed $key $end
    dict lappend reasons [lindex $key 0] reads
  }
  foreach {path tag} [list $list_file listed $points_file differs] {
    foreach line [read_lines $path] {
      foreach {key end} [named_ends $line $path] {
        dict set changed $key $end
        dict lappend reasons [lindex $key 0] $tag
      }
    }
  }

  # A named register keeps the inputs that are built alike, its reset most
  # often
  foreach key [dict keys $changed] {
    lassign $key base pin
    if {$base ne "port" && [dict exists $old_registers $base] && [same_logic $key [lindex [dict get $changed $key] 1]]} {
      dict unset changed $key
    }
  }
  return [list $changed $reasons]
}

# Each changed register with its changed pins and the reasons: new, reads
# a new register, listed, or differs by the equivalence points. A register
# that differs but is missing from a given list is warned of.
proc eco::report_changed {changed reasons list_file} {
  dict for {base why} $reasons {
    set pins [lmap key [dict keys $changed] {expr {[lindex $key 0] eq $base ? [lindex $key 1] : [continue]}}]
    utl::info FLW 120 "Changed: [plain $base] ([join $pins {, }]), [join [lsort -unique $why] {, }]"
    if {[file exists $list_file] && "differs" in $why && "listed" ni $why} {
      utl::warn FLW 123 "[plain $base] differs but is not in $list_file."
    }
  }
}

# ============================================================================
# Database lookups
# ============================================================================

proc eco::index_database {} {
  variable by_base
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
      set by_base([base_name [$inst getName]]) $inst
    }
  }
}

proc eco::find_register {base} {
  variable by_base
  if {[info exists by_base($base)]} {
    return $by_base($base)
  }
  return "NULL"
}

proc eco::inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco::pin_xy {iterm} {
  if {[$iterm getInst] ne "NULL" && [[$iterm getInst] isPlaced]} {
    return [inst_xy [$iterm getInst]]
  }
  return ""
}

proc eco::bterm_xy {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco::signal_loads {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A net and every net below it through plain buffers carry the same signal
proc eco::copies {net} {
  set copies [list $net]
  for {set i 0} {$i < [llength $copies] && $i < 256} {incr i} {
    foreach iterm [[lindex $copies $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend copies $output
      }
    }
  }
  return $copies
}

# Distance from a point to the nearest placed pin or port of a net
proc eco::net_distance {net xy} {
  set cost ""
  foreach iterm [$net getITerms] {
    set at [pin_xy $iterm]
    if {$at ne "" && ($cost eq "" || [distance $at $xy] < $cost)} {
      set cost [distance $at $xy]
    }
  }
  foreach bterm [$net getBTerms] {
    set at [bterm_xy $bterm]
    if {$cost eq "" || [distance $at $xy] < $cost} {
      set cost [distance $at $xy]
    }
  }
  return $cost
}

# A new load joins the copy nearest to it with room under the fanout limit
proc eco::nearest_copy {net xy} {
  if {$xy eq ""} {
    return $net
  }
  set best      $net
  set best_cost ""
  foreach candidate [copies $net] {
    set cost [net_distance $candidate $xy]
    if {$cost eq ""} continue
    if {[signal_loads $candidate] >= $::eco_fanout_limit} {
      set cost [expr {$cost + 1000000000}]
    }
    if {$best_cost eq "" || $cost < $best_cost} {
      set best      $candidate
      set best_cost $cost
    }
  }
  return $best
}

# New loads far from every copy of a signal get a buffer of their own at
# the signal's driver, so that the start net carries a short stub and not
# the ECO's wire: a partition's output pin slowed a critical path of the
# top by 0.8 ns when its net took the new gates directly. Loads of one
# signal share the buffer.
proc eco::tap {net xy} {
  variable taps
  variable tap_cells
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [net_distance $net $xy]
  if {$xy eq "" || $reach eq "" || $reach <= $::eco_tap_distance * $dbu} {
    return $net
  }
  if {[info exists taps([$net getName])]} {
    return [[ord::get_db_block] findNet $taps([$net getName])]
  }
  set source [$net getFirstOutput]
  if {$source ne "NULL"} {
    set at [list [[$source getBBox] xMin] [[$source getBBox] yMin]]
  } else {
    set at [bterm_xy [lindex [$net getBTerms] 0]]
  }
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::eco_tap_cell] [new_name]]
  $buffer setLocation {*}$at
  $buffer setPlacementStatus PLACED
  set output [create_net]
  connect [$buffer findITerm A] $net
  connect [$buffer findITerm X] $output
  lappend tap_cells $buffer
  set taps([$net getName]) [$output getName]
  return $output
}

# ============================================================================
# Edits
# ============================================================================

proc eco::new_name {} {
  variable counter
  incr counter
  return "$::eco_prefix$counter"
}

proc eco::touch {net} {
  variable touched
  if {$net ne "NULL"} {
    set touched([$net getName]) 1
  }
}

proc eco::connect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
}

proc eco::create_net {} {
  return [odb::dbNet_create [ord::get_db_block] [new_name]_net]
}

# A new register becomes a scan flop of the same name, placed and hooked to
# its clock and chain once its neighbours are known. New clock gates and
# macros are not taken.
proc eco::create_flop {inst} {
  variable master
  variable new_flops
  variable by_base
  set scan [scan_master_for $master(new,$inst)]
  if {[kind $master(new,$inst)] ne "reg" || $scan eq ""} {
    utl::error FLW 106 "$inst ($master(new,$inst)) is new, and only new flops with a scan twin can be added."
  }
  set flop [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $scan] $inst]
  lappend new_flops [list $flop $inst]
  set by_base([base_name $inst]) $flop
  return $flop
}

# The database net that carries a net of the new netlist. Registers, clock
# gates, macros and ports are found by name, and logic by its structure in
# the start database; other cells are copied with the cells ahead of them.
proc eco::map_net {net xy} {
  variable mapped
  variable root
  variable reused
  variable driver
  variable master
  variable pins
  variable new_cells
  if {[info exists mapped($net)]} {
    return $mapped($net)
  }
  set block [ord::get_db_block]
  if {![info exists driver(new,$net)]} {
    utl::error FLW 107 "Net $net of the new netlist has no driver."
  }
  set source [lindex $driver(new,$net) 0]
  if {$source eq "port"} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 108 "Port $net is missing from the database."
    }
    set root($net) [$bterm getNet]
    set result [tap [nearest_copy $root($net) $xy] $xy]
  } elseif {$source eq "const"} {
    set value  [lindex $driver(new,$net) 1]
    set cell   [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie    [odb::dbInst_create $block [[ord::get_db] findMaster $cell] [new_name]]
    set result [create_net]
    connect [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] $result
    lappend new_cells $tie
  } else {
    lassign $driver(new,$net) -> inst out_pin
    set cell $master(new,$inst)
    if {[kind $cell] in {reg gate macro}} {
      set target [find_register [base_name $inst]]
      if {$target eq "NULL"} {
        set target [create_flop $inst]
      }
      set iterm [$target findITerm $out_pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 109 "[$target getName] has no pin $out_pin."
      }
      if {[$iterm getNet] eq "NULL"} {
        connect $iterm [create_net]
      }
      set root($net) [$iterm getNet]
      set result [tap [nearest_copy $root($net) $xy] $xy]
    } elseif {[set start [start_net $net $xy]] ne "NULL"} {
      set root($net) $start
      set result [tap [nearest_copy $start $xy] $xy]
      incr reused
    } else {
      set copy   [odb::dbInst_create $block [[ord::get_db] findMaster $cell] [new_name]]
      set result [create_net]
      connect [$copy findITerm $out_pin] $result
      lappend new_cells $copy
      set mapped($net) $result
      foreach {pin input} $pins(new,$inst) {
        if {$pin ne $out_pin && [is_input $cell $pin]} {
          connect [$copy findITerm $pin] [map_net $input $xy]
        }
      }
    }
  }
  set mapped($net) $result
  return $result
}

# Where the cone of one end is built: at the end's cell, or for a new
# register at the registers and ports that its logic joins
proc eco::end_location {inst} {
  variable driver
  set target [find_register [base_name $inst]]
  if {$target ne "NULL" && [$target isPlaced]} {
    return [inst_xy $target]
  }
  set points {}
  foreach net [cone_leaves new [lmap {pin net} [eco::pins_of new $inst] {set net}]] {
    set source $driver(new,$net)
    if {[lindex $source 0] eq "port"} {
      set bterm [[ord::get_db_block] findBTerm $net]
      if {$bterm ne "NULL"} {
        lappend points [bterm_xy $bterm]
      }
    } elseif {[lindex $source 0] eq "cell"} {
      set leaf [find_register [base_name [lindex $source 1]]]
      if {$leaf ne "NULL" && [$leaf isPlaced]} {
        lappend points [inst_xy $leaf]
      }
    }
  }
  return [centroid $points]
}

proc eco::pins_of {tag inst} {
  variable pins
  variable master
  set inputs {}
  foreach {pin net} $pins($tag,$inst) {
    if {[is_input $master($tag,$inst) $pin] && ![is_clock $master($tag,$inst) $pin]} {
      lappend inputs $pin $net
    }
  }
  return $inputs
}

# Nets at the edge of the logic ahead of the given nets
proc eco::cone_leaves {tag nets} {
  variable driver
  variable master
  variable pins
  set seen   {}
  set leaves {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net] || ![info exists driver($tag,$net)]} continue
    dict set seen $net 1
    lassign $driver($tag,$net) source inst out_pin
    if {$source eq "cell" && [kind $master($tag,$inst)] eq "comb"} {
      foreach {pin input} $pins($tag,$inst) {
        if {$pin ne $out_pin} {
          lappend nets $input
        }
      }
    } else {
      lappend leaves $net
    }
  }
  return $leaves
}

proc eco::centroid {points} {
  if {[llength $points] == 0} {
    return ""
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Each changed end takes the copied cone. Returns the nets that lost a load.
proc eco::rewire_ends {changed} {
  variable root
  set block  [ord::get_db_block]
  set orphan {}
  foreach {key end} $changed {
    lassign $key base pin
    lassign $end inst net
    if {$base eq "port"} {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        utl::error FLW 110 "Output port $pin is missing from the database."
      }
      set old [$bterm getNet]
      set new [map_net $net [bterm_xy $bterm]]
      if {$old ne $new} {
        $bterm disconnect
        $bterm connect $new
        touch $old
        touch $new
        lappend orphan $old
      }
      continue
    }
    set target [find_register $base]
    if {$target eq "NULL"} {
      set target [create_flop $inst]
    }
    set iterm [$target findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 111 "[$target getName] has no pin $pin."
    }
    # An end that already reads a buffered copy of its new source keeps it
    set old [$iterm getNet]
    set new [map_net $net [end_location $inst]]
    if {$old ne "NULL" && [info exists root($net)] && [lsearch -exact [copies $root($net)] $old] >= 0} continue
    if {$old ne $new} {
      connect $iterm $new
      if {$old ne "NULL"} {
        lappend orphan $old
      }
    }
  }
  return $orphan
}

# Registers of the old netlist that the new one lacks leave their chain and
# the design. Returns their input nets.
proc eco::remove_registers {} {
  variable removed
  set orphan {}
  set new_registers [registers new]
  foreach base [dict keys [registers old]] {
    if {[dict exists $new_registers $base]} continue
    set flop [find_register $base]
    if {$flop eq "NULL"} continue
    bypass_in_chain $flop
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal] && [signal_loads $net] > 0} {
        utl::error FLW 112 "Register $base is gone from the new netlist, but [$net getName] still has loads."
      }
      $iterm disconnect
      touch $net
      lappend orphan $net
    }
    dict incr removed [[$flop getMaster] getName]
    odb::dbInst_destroy $flop
  }
  return $orphan
}

# ============================================================================
# Dead logic
# ============================================================================

# Cells whose outputs drive nothing go, then the cells ahead of them, from
# the nets that lost a load. Diodes on a net that goes go with it.
proc eco::sweep {nets} {
  variable removed
  set block [ord::get_db_block]
  set names [lmap net $nets {$net getName}]
  set count 0
  while {[llength $names] > 0} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [signal_loads $net] - [diode_count $net] > 0} continue
    set driver_term [$net getFirstOutput]
    if {$driver_term eq "NULL"} {
      if {[$net getBTermCount] == 0} {
        remove_net $net
      }
      continue
    }
    set inst [$driver_term getInst]
    if {[kind [[$inst getMaster] getName]] ni {comb tie}} continue
    set busy 0
    foreach iterm [$inst getITerms] {
      set output [$iterm getNet]
      if {[$iterm isOutputSignal] && $output ne "NULL" && [signal_loads $output] - [diode_count $output] > 0} {
        set busy 1
      }
    }
    if {$busy} continue
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
      $iterm disconnect
      if {[$iterm isOutputSignal]} {
        remove_net $other
      } else {
        touch $other
        lappend names [$other getName]
      }
    }
    dict incr removed [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
    incr count
  }
  return $count
}

proc eco::diode_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc eco::remove_net {net} {
  variable removed
  variable touched
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      dict incr removed [[$inst getMaster] getName]
      odb::dbInst_destroy $inst
    }
  }
  if {[$net getITermCount] + [$net getBTermCount] == 0} {
    unset -nocomplain touched([$net getName])
    odb::dbNet_destroy $net
  }
}

# ============================================================================
# Scan and clock of new flops
# ============================================================================

# The flop that follows in the chain, through buffers and delay cells, as
# the SCD pin or scan port that the chain reaches
proc eco::chain_successor {flop} {
  set net [[$flop findITerm Q] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm isInputSignal]} {
        return $iterm
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $cell]} {
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL" && [chain_reaches $output]} {
          set next $output
        }
      }
    }
    set net $next
  }
  return "NULL"
}

proc eco::chain_reaches {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
      }
      if {[regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    set net $next
  }
  return 0
}

proc eco::bypass_in_chain {flop} {
  set next [chain_successor $flop]
  set data [[$flop findITerm SCD] getNet]
  if {$next eq "NULL" || $data eq "NULL"} {
    utl::error FLW 113 "[$flop getName] is gone, but its place in the scan chain was not found."
  }
  connect $next $data
}

# The nearest start flop that the new netlist clocks from the same net as
# the given register and that passes the test
proc eco::nearest_flop {inst xy test} {
  variable new_flops
  set clock_net [pin_net new $inst CLK]
  set best      "NULL"
  set best_cost ""
  dict for {base other} [registers new] {
    if {[pin_net new $other CLK] ne $clock_net} continue
    set candidate [find_register $base]
    if {$candidate eq "NULL" || [lsearch -index 0 $new_flops $candidate] >= 0} continue
    if {![{*}$test $candidate]} continue
    set cost [distance [inst_xy $candidate] $xy]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best      $candidate
      set best_cost $cost
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 114 "No start flop shares the clock of $inst."
  }
  return $best
}

# A flop may lead a new one in its chain if the next flop is on the same
# clock and it is no synchronizer's first stage
proc eco::can_lead {flop} {
  if {[string match $::sync_first_stage [$flop getName]]} {
    return 0
  }
  set next [chain_successor $flop]
  return [expr {$next ne "NULL" && [clock_root [$next getInst]] eq [clock_root $flop]}]
}

proc eco::any_flop {flop} {
  return 1
}

# The clock net of a nearby flop, or where that net has no room under the
# fanout limit, a copy of its leaf buffer beside the new flop, fed from the
# same parent net
proc eco::clock_net_near {flop xy} {
  variable new_cells
  variable clock_cells
  set leaf [[$flop findITerm CLK] getNet]
  if {[signal_loads $leaf] < $::eco_fanout_limit} {
    return $leaf
  }
  set source [$leaf getFirstOutput]
  if {$source eq "NULL" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
    utl::error FLW 116 "Clock net [$leaf getName] is full and has no leaf buffer to copy."
  }
  set buffer [$source getInst]
  set parent [[$buffer findITerm A] getNet]
  if {[signal_loads $parent] >= $::eco_fanout_limit} {
    utl::warn FLW 117 "Clock net [$parent getName] gets a load past the fanout limit."
  }
  set copy [odb::dbInst_create [ord::get_db_block] [$buffer getMaster] [new_name]]
  $copy setLocation {*}$xy
  $copy setPlacementStatus PLACED
  set net [create_net]
  $net setSigType CLOCK
  connect [$copy findITerm A] $parent
  connect [$copy findITerm X] $net
  lappend new_cells $copy
  lappend clock_cells $copy
  return $net
}

# Each new flop joins the clock of the nearest start flop on the same clock
# net of the new netlist, and follows the nearest such flop that can lead it
# in a scan chain, taking its scan enable.
proc eco::hook_new_flops {} {
  variable new_flops
  variable chain_changed
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach item $new_flops {
    lassign $item flop inst
    set xy [inst_xy $flop]

    set neighbour [nearest_flop $inst $xy eco::any_flop]
    connect [$flop findITerm CLK] [clock_net_near $neighbour $xy]

    set leader [nearest_flop $inst $xy eco::can_lead]
    set next   [chain_successor $leader]
    lappend chain_changed [base_name [[$next getInst] getName]]
    connect [$flop findITerm SCE] [[$leader findITerm SCE] getNet]
    connect [$flop findITerm SCD] [$next getNet]
    connect $next [[$flop findITerm Q] getNet]

    utl::info FLW 115 [format "%s: clock net %s, beside %s (%.1f um); follows %s in its chain (%.1f um)." \
      $inst [[[$flop findITerm CLK] getNet] getName] [$neighbour getName] \
      [expr {double([distance [inst_xy $neighbour] $xy]) / $dbu}] [$leader getName] \
      [expr {double([distance [inst_xy $leader] $xy]) / $dbu}]]
  }
}

# A new gate on a net that a hardened block drives gets a diode beside it,
# since the block's abstract has no antenna values. Returns the diodes.
proc eco::add_block_diodes {cells} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      set source [$net getFirstOutput]
      if {$source eq "NULL" || ![[[$source getInst] getMaster] isBlock]} continue
      set diode [odb::dbInst_create $block $master [new_name]]
      $diode setLocation {*}[$inst getLocation]
      $diode setPlacementStatus PLACED
      connect [$diode findITerm A] $net
      lappend diodes $diode
    }
  }
  return $diodes
}

# ============================================================================
# Placement
# ============================================================================

# New cells start at the centroid of the placed pins on their nets, taken
# over and over so that a chain of new cells settles between its ends.
proc eco::seed_locations {cells} {
  set pending $cells
  set core [[ord::get_db_block] getCoreArea]
  for {set round 0} {[llength $pending] > 0 && $round < 64} {incr round} {
    set waiting {}
    foreach inst $pending {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
            lappend points [inst_xy [$other getInst]]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend points [bterm_xy $bterm]
        }
      }
      if {[llength $points] == 0} {
        lappend waiting $inst
        continue
      }
      lassign [centroid $points] x y
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $pending]} break
    set pending $waiting
  }
  foreach inst $pending {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
    $inst setPlacementStatus PLACED
  }
}

# Every start cell is LOCKED while the new cells are legalized, then takes
# its own status back.
proc eco::legalize {cells} {
  set moving {}
  foreach inst $cells {
    dict set moving $inst 1
  }
  set status {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $moving $inst]} continue
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst value} $status {
    $inst setPlacementStatus $value
  }
}

# ============================================================================
# Modes
# ============================================================================

# Every mode joins the session at both corners, so that one repair sees
# them all. The functional mode takes the place of the constraints read
# with the design and keeps the corners' scenes; the others get their own.
proc eco::time_modes {sdc_dir modes corner_libs} {
  read_sdc -mode func $sdc_dir/func.sdc
  set_propagated_clock [all_clocks]
  eco_func_constraints
  foreach mode $modes {
    read_sdc -mode $mode $sdc_dir/$mode.sdc
    dict for {corner libs} $corner_libs {
      define_scene ${mode}_$corner -mode $mode -liberty $libs
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# ============================================================================
# Repair bounds
# ============================================================================

# Repair may size and add cells only at the ECO: new cells and the cells on
# a net that the edits touched stay free, with their nets, but for a macro's
# other nets; every other cell and net is held. Start cells are LOCKED so
# that no legalization moves them. Returns what was held and locked.
proc eco::hold_all_but_edits {start nets_file} {
  set block [ord::get_db_block]
  set free  {}
  foreach name [read_lines $nets_file] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      dict set free [$iterm getInst] 1
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
      dict set free $inst 1
    }
  }
  set free_nets {}
  dict for {inst -} $free {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set free_nets $net 1
      }
    }
  }

  set held   {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $free $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $free_nets $net] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  utl::info FLW 124 "Repair bounds: [dict size $free] cells and [dict size $free_nets] nets free."
  return [list $held $locked]
}

proc eco::release_all {saved} {
  lassign $saved held locked
  foreach object $held {
    $object setDoNotTouch 0
  }
  # Repair may remove a free start cell, so they go by name
  foreach name $locked {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# ============================================================================
# Records
# ============================================================================

# Name, master and origin of every cell, and each wired net's length, so
# that the final step can count what changed
proc eco::write_start {path} {
  set stream [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $stream [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      puts $stream [list net [$net getName] [$wire getLength] [$wire length]]
    }
  }
  close $stream
}

# The start record as two dicts: cell name to master and origin, and net
# name to wire length and size
proc eco::read_start {path} {
  set cells {}
  set nets  {}
  set stream [open $path r]
  while {[gets $stream line] >= 0} {
    set kind [lindex $line 0]
    if {$kind eq "cell"} {
      dict set cells [lindex $line 1] [lrange $line 2 end]
    } else {
      dict set nets [lindex $line 1] [lrange $line 2 end]
    }
  }
  close $stream
  return [list $cells $nets]
}

# Names as sign-off prints them, without the escapes of the database
proc eco::plain {name} {
  return [string map {\\ {}} $name]
}

proc eco::plain_list {names} {
  return [join [lmap name $names {plain $name}] ", "]
}

proc eco::toml_list {names} {
  return "\[[join [lmap name $names {format {"%s"} [plain $name]}] {, }]\]"
}

proc eco::dict_value {dictionary key} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return {}
}

proc eco::count_kinds {cells} {
  set counts {}
  foreach inst $cells {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}

proc eco::format_counts {counts} {
  set words {}
  foreach name [lsort [dict keys $counts]] {
    lappend words "[dict get $counts $name] $name"
  }
  if {[llength $words] == 0} {
    return "none"
  }
  return [join $words ", "]
}

# Lines of the summary: the edit step's record, then what the final layout
# shows against the start. Fill cells come and go and are not counted. A
# start cell that moved fails the step.
proc eco::summary {start_cells start_nets build_dir} {
  set added   {}
  set resized {}
  set moved   {}
  set present {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $::fill_cells} continue
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
      set kind [expr {[string match $::eco_prefix* $name] || [$inst findITerm CLK] ne "NULL" ? "eco" : "repair"}]
      dict lappend added $kind $inst
      continue
    }
    lassign [dict get $start_cells $name] start_master x y
    if {$start_master ne $master} {
      dict lappend resized "$start_master to $master" $name
    }
    if {[list $x $y] ne [$inst getOrigin]} {
      lappend moved $name
    }
  }
  set removed       {}
  set removed_names {}
  dict for {name item} $start_cells {
    set master [lindex $item 0]
    if {$master ni $::fill_cells && ![dict exists $present $name]} {
      dict incr removed $master
      lappend removed_names $name
    }
  }

  set rerouted 0
  set new_nets 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {![dict exists $start_nets [$net getName]]} {
      incr new_nets
    } elseif {[dict get $start_nets [$net getName]] ne [list [$wire getLength] [$wire length]]} {
      incr rerouted
    }
  }

  set stream [open $build_dir/1_edit.txt r]
  set lines  [split [string trimright [read $stream]] "\n"]
  close $stream
  set stream [open $build_dir/1_edit.frozen r]
  set frozen [read $stream]
  close $stream

  foreach kind {eco repair} {
    set cells [dict_value $added $kind]
    lappend lines [format "%-22s%d (%s)" "cells added, $kind:" [llength $cells] [format_counts [count_kinds $cells]]]
  }
  lappend lines \
    [format "%-22s%d (%s)" "cells removed:" [tcl::mathop::+ 0 {*}[dict values $removed]] [format_counts $removed]] \
    [format "%-22s%d (%s)" "cells resized:" [llength [concat {*}[dict values $resized]]] \
       [join [lmap {kind names} $resized {format "%s: %s" $kind [plain_list $names]}] {; }]] \
    [format "%-22s%d" "start cells moved:" [llength $moved]] \
    [format "%-22s%d, and %d new nets" "nets rerouted:" $rerouted $new_nets] \
    [format "%-22s%d after the ECO route, %d after the last route" "router DRC:" \
       [drc_count $build_dir/2_route.drc.rpt] [drc_count $build_dir/6_final.drc.rpt]] \
    [format "%-22ssetup WNS %.3f ns, hold WNS %.3f ns (func)" "slow corner:" \
       [worst_slack -max -corner slow] [worst_slack -min -corner slow]] \
    [format "%-22ssetup WNS %.3f ns, hold WNS %.3f ns (func)" "fast corner:" \
       [worst_slack -max -corner fast] [worst_slack -min -corner fast]] \
    [format "%-22s%s" "frozen placement:" [toml_list [concat $removed_names $moved]]] \
    [format "%-22s%s" "frozen clock_tree:" [toml_list [dict get $frozen clock_tree]]] \
    [format "%-22s%s" "frozen logic:" [toml_list [dict get $frozen logic]]]

  if {[llength $moved] > 0} {
    utl::error FLW 125 "[llength $moved] start cells moved, such as [lindex $moved 0]."
  }
  return $lines
}

proc eco::drc_count {path} {
  if {![file exists $path]} {
    return 0
  }
  set stream [open $path r]
  set count [llength [regexp -all -inline -line {^\s*violation type} [read $stream]]]
  close $stream
  return $count
}
