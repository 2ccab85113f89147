# ============================================================================
# eco.tcl : changed ends of a new netlist in a routed design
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
  variable inverse;  array set inverse  {}

  variable touched;  array set touched  {}
  variable by_base;  array set by_base  {}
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
    # A clock gate's scan enable is tied in synthesis and wired by scan
    # insertion, so it is no end of the functional logic
    if {$pin eq "SCE" && [kind $cell] eq "gate"} continue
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
        # Buffers pass their input's number, as in the database, whose
        # repair removed and added its own
        if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
          set net_id($tag,$net) [net_number $tag [pin_net $tag $inst A]]
          return $net_id($tag,$net)
        }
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
  set net_id($tag,$net) [node_number $key]
  return $net_id($tag,$net)
}

# The number of a structure. Two inverters in a row pass their input's
# number, since repair drives loads from either end of such a pair.
proc eco::node_number {key} {
  variable node_id
  variable inverse
  set inverter [expr {[lindex $key 0] eq "sg13g2_inv" && [llength $key] == 4}]
  if {$inverter && [info exists inverse([lindex $key 3])]} {
    return $inverse([lindex $key 3])
  }
  if {![info exists node_id($key)]} {
    set node_id($key) [array size node_id]
    if {$inverter} {
      set inverse($node_id($key)) [lindex $key 3]
    }
  }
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
  set db_id($name) [node_number $key]
  return $db_id($name)
}

# Inputs of a cell as pin and number pairs in pin order; the inputs of a
# plain AND, OR or XOR gate and their inversions may be swapped, so they
# go by number alone.
proc eco::cell_inputs {cell inputs} {
  if {[regexp {^sg13g2_(and|or|nand|nor|xor|xnor)[0-9]_} $cell]} {
    return [lsort -integer [lmap {pin number} $inputs {set number}]]
  }

  # The pins of one AND or OR term of a complex gate may be swapped too
  if {[regexp {^sg13g2_[ao][0-9]+(oi|ai|o|a)?_} $cell]} {
    set groups {}
    foreach {pin number} $inputs {
      dict lappend groups [string index $pin 0] $number
    }
    set result {}
    foreach group [lsort [dict keys $groups]] {
      lappend result $group [lsort -integer [dict get $groups $group]]
    }
    return $result
  }
  return [lsort -stride 2 -index 0 $inputs]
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

# ============================================================================
# Edits
# ============================================================================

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
    [format "%-22s%s after the ECO route" "router DRC:" [drc_count $build_dir/2_route.drc.rpt]] \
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
  if {[dict size $added] + [dict size $removed] + [dict size $resized] > 0} {
    utl::error FLW 127 "A metal-only change added, removed or resized cells."
  }
  return $lines
}

proc eco::drc_count {path} {
  if {![file exists $path]} {
    return "no report"
  }
  set stream [open $path r]
  set count [llength [regexp -all -inline -line {^\s*violation type} [read $stream]]]
  close $stream
  return $count
}
