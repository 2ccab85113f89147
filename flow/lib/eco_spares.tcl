# ============================================================================
# eco_spares.tcl : metal-only patch built on spare cells
# ============================================================================

namespace eval eco {
  variable patch_cells   {}
  variable patch_inputs  {}
  variable patch_outputs {}
  variable patch_assigns {}
  variable patch_flops   {}
  variable wire_of;      array set wire_of   {}
  variable functions;    array set functions {}
  variable wire_count    0
  variable signatures;   array set signatures   {}
  variable by_signature; array set by_signature {}
}

# Signature width and the fewest ones or zeros that pair nets
set eco_signature_bits  8192
set eco_signature_least 8

# ============================================================================
# Cell functions
# ============================================================================

# Output functions of the combinational cells, as Verilog expressions, from
# the Liberty file that synthesis reads
proc eco::read_functions {path} {
  variable functions
  set stream [open $path r]
  set text   [read $stream]
  close $stream
  set cell ""
  set pin  ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
    } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
      set functions($cell/$pin) [string map {! ~ * & + |} $function]
    }
  }
}

proc eco::function_of {cell pin} {
  variable functions
  if {![info exists functions($cell/$pin)]} {
    utl::error FLW 130 "No function for $cell/$pin in the library."
  }
  return $functions($cell/$pin)
}

# ============================================================================
# Clock gates
# ============================================================================

# Registers behind a net of the database, through the tree's buffers
proc eco::db_clock_sinks {net} {
  set sinks {}
  set nets  [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [kind [[$inst getMaster] getName]]
      if {$kind eq "reg" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [base_name [$inst getName]]
      } elseif {$kind eq "comb"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort $sinks]
}

# Each clock gate with the registers that it clocks, in the database and in
# the new netlist, and each register's gate ("" where it takes a root clock)
proc eco::gate_sets {} {
  variable insts
  variable master
  variable loads
  set start {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[kind [[$inst getMaster] getName]] ne "gate"} continue
    set net [[$inst findITerm GCLK] getNet]
    dict set start [$inst getName] [expr {$net eq "NULL" ? {} : [db_clock_sinks $net]}]
  }
  set new {}
  foreach inst $insts(new) {
    if {[kind $master(new,$inst)] ne "gate"} continue
    set sinks {}
    set net [pin_net new $inst GCLK]
    if {[info exists loads(new,$net)]} {
      foreach load $loads(new,$net) {
        lassign $load reg pin
        if {[kind $master(new,$reg)] eq "reg" && $pin eq "CLK"} {
          lappend sinks [base_name $reg]
        }
      }
    }
    dict set new $inst [lsort $sinks]
  }
  return [list $start $new]
}

# New gates whose registers match a start gate's exactly take its place.
# The registers of the others are clocked by their start gates, which get
# the union of the new enables, and each register whose own new enable is
# not that union holds its value through a multiplexer on D. Returns the
# pairs, the gate ends and the hold ends.
proc eco::reconcile_gates {} {
  variable driver
  variable master
  lassign [gate_sets] start new
  set by_set {}
  dict for {name sinks} $start {
    if {[llength $sinks] > 0} {
      dict set by_set $sinks $name
    }
  }
  set pairs {}
  set odd_new {}
  dict for {name sinks} $new {
    if {[llength $sinks] > 0 && [dict exists $by_set $sinks]} {
      dict set pairs $name [dict get $by_set $sinks]
    } else {
      lappend odd_new $name
    }
  }
  set paired_start [dict values $pairs]
  set odd_start {}
  dict for {name sinks} $start {
    if {$name ni $paired_start && [llength $sinks] > 0} {
      lappend odd_start $name
    }
  }

  # Gate of each register on both sides
  set start_gate {}
  dict for {name sinks} $start {
    foreach base $sinks {
      dict set start_gate $base $name
    }
  }
  set new_regs [registers new]
  set involved {}
  foreach name $odd_new {
    foreach base [dict get $new $name] {
      dict set involved $base 1
    }
  }
  foreach name $odd_start {
    foreach base [dict get $start $name] {
      dict set involved $base 1
    }
  }

  set gate_ends {}
  set single    {}
  foreach name $odd_start {
    set enables {}
    set gates   {}
    foreach base [dict get $start $name] {
      lassign [new_enable $base] gate enable
      lappend enables $enable
      lappend gates $gate
    }
    dict set gate_ends [list $name GATE] [lsort -unique $enables]
    dict set single $name [expr {[llength [lsort -unique $gates]] == 1 && [lindex $gates 0] ne ""}]
  }

  set hold_ends {}
  foreach base [lsort [dict keys $involved]] {
    if {![dict exists $new_regs $base]} continue
    set inst [dict get $new_regs $base]
    if {[find_register $base] eq "NULL"} continue
    lassign [new_enable $base] gate enable
    set data [pin_net new $inst D]
    set gated_alike 0
    if {[dict exists $start_gate $base] && [dict exists $single [dict get $start_gate $base]]} {
      set gated_alike [dict get $single [dict get $start_gate $base]]
    }
    if {$gate eq "" || $gated_alike} {
      dict set hold_ends [list $base D] [list $inst $data ""]
    } else {
      dict set hold_ends [list $base D] [list $inst $data $enable]
    }
  }
  foreach name $odd_new {
    utl::info FLW 131 "Clock gate $name of the new netlist matches no start gate: [llength [dict get $new $name]] registers."
  }
  foreach name $odd_start {
    utl::info FLW 132 "Start clock gate $name takes the enables [join [dict get $gate_ends [list $name GATE]] {, }]."
  }
  return [list $pairs $gate_ends $hold_ends]
}

# The gate and enable net of a register in the new netlist
proc eco::new_enable {base} {
  variable driver
  variable master
  set regs [registers new]
  if {![dict exists $regs $base]} {
    return [list "" ""]
  }
  set net [pin_net new [dict get $regs $base] CLK]
  if {[info exists driver(new,$net)] && [lindex $driver(new,$net) 0] eq "cell"} {
    set gate [lindex $driver(new,$net) 1]
    if {[kind $master(new,$gate)] eq "gate"} {
      return [list $gate [pin_net new $gate GATE]]
    }
  }
  return [list "" ""]
}

# ============================================================================
# Signatures
# ============================================================================

# Random words at the registers, ports and macro pins, the same on both
# sides by name, give every net of a netlist a signature. Logic that
# synthesis built anew finds its start nets by signature, and the
# equivalence check of the result proves the choice.
proc eco::cut_value {text} {
  set hash 5381
  foreach char [split $text ""] {
    set hash [expr {($hash * 33 + [scan $char %c]) % 2305843009213693951}]
  }
  set value 0
  for {set word 0} {$word < $::eco_signature_bits / 61 + 1} {incr word} {
    set hash  [expr {($hash * 6364136223846793005 + 1442695040888963407) % 2305843009213693951}]
    set value [expr {($value << 61) | $hash}]
  }
  return [expr {$value & ((1 << $::eco_signature_bits) - 1)}]
}

proc eco::signature {tag net} {
  variable signatures
  variable driver
  variable master
  variable pins
  if {[info exists signatures($tag,$net)]} {
    return $signatures($tag,$net)
  }
  set mask [expr {(1 << $::eco_signature_bits) - 1}]
  if {![info exists driver($tag,$net)]} {
    set value [cut_value "undriven $net"]
  } else {
    lassign $driver($tag,$net) source inst out_pin
    if {$source eq "port"} {
      set value [cut_value "port $net"]
    } elseif {$source eq "const"} {
      set value [expr {$inst ? $mask : 0}]
    } elseif {[kind $master($tag,$inst)] eq "tie"} {
      set value [expr {[string match *tiehi* $master($tag,$inst)] ? $mask : 0}]
    } elseif {[kind $master($tag,$inst)] ne "comb"} {
      set value [cut_value "out [base_name $inst] $out_pin"]
    } else {
      set expression [function_of $master($tag,$inst) $out_pin]
      foreach {pin input} $pins($tag,$inst) {
        if {$pin ne $out_pin && [is_input $master($tag,$inst) $pin]} {
          regsub -all "\\m$pin\\M" $expression [signature $tag $input] expression
        }
      }
      set value [expr "($expression) & $mask"]
    }
  }
  set signatures($tag,$net) $value
  return $value
}

# Start nets by signature: each net of the reference netlist whose
# structure the database holds
proc eco::index_signatures {} {
  variable insts
  variable pins
  variable master
  variable by_signature
  variable db_numbers
  foreach inst $insts(old) {
    foreach {pin net} $pins(old,$inst) {
      if {[is_input $master(old,$inst) $pin]} continue
      if {![info exists db_numbers([net_number old $net])]} continue
      set value [signature old $net]
      if {![informative $value]} continue
      lappend by_signature($value) $net
    }
  }
}

# Signatures with few ones or few zeros say too little to pair nets
proc eco::informative {value} {
  set ones [llength [regexp -all -inline 1 [format %llb $value]]]
  return [expr {$ones >= $::eco_signature_least && $::eco_signature_bits - $ones >= $::eco_signature_least}]
}

# ============================================================================
# Patch
# ============================================================================

proc eco::patch_wire {} {
  variable wire_count
  incr wire_count
  return "w$wire_count"
}

# A start net as an input of the patch
proc eco::patch_input {net} {
  variable patch_inputs
  set name [$net getName]
  if {![dict exists $patch_inputs $name]} {
    dict set patch_inputs $name "i[dict size $patch_inputs]"
  }
  return [dict get $patch_inputs $name]
}

# A start net of the same structure, nearest the point, that neither a
# spare nor a tie cell drives
proc eco::patch_start_net {net xy} {
  variable db_numbers
  set number [net_number new $net]
  if {![info exists db_numbers($number)]} {
    return "NULL"
  }
  set best      "NULL"
  set best_cost ""
  foreach candidate $db_numbers($number) {
    set source [$candidate getFirstOutput]
    if {$source ne "NULL"} {
      set inst [$source getInst]
      if {[string match spare_* [$inst getName]] || [kind [[$inst getMaster] getName]] eq "tie"} continue
    }
    set cost [net_distance $candidate $xy]
    if {$cost ne "" && ($best_cost eq "" || $cost < $best_cost)} {
      set best      $candidate
      set best_cost $cost
    }
  }
  return $best
}

# A start net whose reference net has the same signature, nearest the point
proc eco::signature_start_net {net xy} {
  variable by_signature
  variable db_numbers
  set value [signature new $net]
  if {![info exists by_signature($value)]} {
    return "NULL"
  }
  set best      "NULL"
  set best_cost ""
  foreach old $by_signature($value) {
    foreach candidate $db_numbers([net_number old $old]) {
      set cost [net_distance $candidate $xy]
      if {$cost ne "" && ($best_cost eq "" || $cost < $best_cost)} {
        set best      $candidate
        set best_cost $cost
      }
    }
  }
  return $best
}

# The patch signal that carries a net of the new netlist: a start net, a
# constant or a wire of copied logic
proc eco::patch_net {net xy} {
  variable wire_of
  variable driver
  variable master
  variable pins
  variable patch_cells
  variable patch_flops
  if {[info exists wire_of($net)]} {
    return $wire_of($net)
  }
  set block [ord::get_db_block]
  if {![info exists driver(new,$net)]} {
    utl::error FLW 133 "Net $net of the new netlist has no driver."
  }
  lassign $driver(new,$net) source inst out_pin
  if {$source eq "port"} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 134 "Port $net is missing from the database."
    }
    set result [patch_input [$bterm getNet]]
  } elseif {$source eq "const"} {
    set result "1'b$inst"
  } elseif {[kind $master(new,$inst)] eq "tie"} {
    set result [expr {[string match *tiehi* $master(new,$inst)] ? "1'b1" : "1'b0"}]
  } elseif {[kind $master(new,$inst)] in {reg gate macro}} {
    set target [find_register [base_name $inst]]
    if {$target eq "NULL"} {
      lappend patch_flops [base_name $inst]
      set result [patch_wire]
    } else {
      set iterm [$target findITerm $out_pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 135 "[$target getName] has no net on $out_pin."
      }
      set result [patch_input [$iterm getNet]]
    }
  } elseif {[set start [patch_start_net $net $xy]] ne "NULL"} {
    set result [patch_input $start]
  } elseif {[set start [signature_start_net $net $xy]] ne "NULL"} {
    set result [patch_input $start]
  } else {
    set result [patch_wire]
    set wire_of($net) $result
    set cell $master(new,$inst)
    set terms {}
    foreach {pin input} $pins(new,$inst) {
      if {$pin ne $out_pin && [is_input $cell $pin]} {
        lappend terms $pin [patch_net $input $xy]
      }
    }
    lappend patch_cells [list $result $cell $out_pin $terms]
  }
  set wire_of($net) $result
  return $result
}

# An output keeps the buffers that drive it alone, since they carry the
# port's load, and the patch feeds the first of them
proc eco::port_end {bterm} {
  set end [list port [$bterm getName]]
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set source [$net getFirstOutput]
    if {$source eq "NULL" || [signal_loads $net] != 1} break
    set inst [$source getInst]
    if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} break
    set end [list [$inst getName] A]
    set net [[$inst findITerm A] getNet]
  }
  return $end
}

# An end that reads a start net of the same structure as its patch input
# keeps its wire
proc eco::same_start_net {value net} {
  variable patch_inputs
  if {$net eq "NULL"} {
    return 0
  }
  dict for {name port} $patch_inputs {
    if {$port eq $value} {
      set start [[ord::get_db_block] findNet $name]
      return [expr {$start eq $net || [db_number $start] == [db_number $net]}]
    }
  }
  return 0
}

# Each changed end reads a patch output; ends on the same signal share it.
# Plain ends take the new netlist's net, hold ends a multiplexer on their
# enable, gate ends the union of their enables.
proc eco::build_patch {changed pairs gate_ends hold_ends} {
  variable master
  variable patch_outputs
  variable patch_assigns
  set block [ord::get_db_block]
  set signals {}

  foreach {key end} $changed {
    lassign $key base pin
    lassign $end inst net
    if {$base eq "port"} {
      set bterm [$block findBTerm $pin]
      set end   [port_end $bterm]
      set xy    [expr {[lindex $end 0] eq "port" ? [bterm_xy $bterm] : [inst_xy [$block findInst [lindex $end 0]]]}]
      dict lappend signals [patch_net $net $xy] $end
      continue
    }
    if {[dict exists $pairs $base]} {
      set base [dict get $pairs $base]
    } elseif {[kind $master(new,$inst)] eq "gate"} {
      continue
    }
    if {[dict exists $hold_ends [list $base $pin]]} continue
    set target [find_register $base]
    if {$target eq "NULL"} {
      utl::error FLW 136 "$base is new: a metal-only change takes no new register but a spare flop."
    }
    set value [patch_net $net [inst_xy $target]]
    if {[same_start_net $value [[$target findITerm $pin] getNet]]} continue
    dict lappend signals $value [list [$target getName] $pin]
  }

  foreach {key end} $hold_ends {
    lassign $key base pin
    lassign $end inst data enable
    set target [find_register $base]
    set xy     [inst_xy $target]
    set value  [patch_net $data $xy]
    if {$enable ne ""} {
      set hold [patch_input [[$target findITerm Q] getNet]]
      set value "([patch_net $enable $xy] ? $value : $hold)"
    }
    dict lappend signals $value [list [$target getName] $pin]
  }

  foreach {key enables} $gate_ends {
    lassign $key name pin
    set target [[ord::get_db_block] findInst $name]
    set xy     [inst_xy $target]
    set terms  {}
    foreach enable $enables {
      if {$enable eq ""} {
        set terms [list "1'b1"]
        break
      }
      lappend terms [patch_net $enable $xy]
    }
    dict lappend signals "([join $terms { | }])" [list $name $pin]
  }

  set number 0
  dict for {value ends} $signals {
    set port "o$number"
    incr number
    dict set patch_outputs $port $ends
    lappend patch_assigns [list $port $value]
  }
}

# The patch as a module of full-library logic, written as expressions so
# that synthesis maps it afresh, and the start net or ends of each port
proc eco::write_patch {verilog ports} {
  variable patch_cells
  variable patch_inputs
  variable patch_outputs
  variable patch_assigns
  set inputs  [dict values $patch_inputs]
  set outputs [dict keys $patch_outputs]
  set stream [open $verilog w]
  puts $stream "module eco_patch ([join [concat $inputs $outputs] {, }]);"
  foreach port $inputs {
    puts $stream "  input $port;"
  }
  foreach port $outputs {
    puts $stream "  output $port;"
  }
  foreach item $patch_cells {
    puts $stream "  wire [lindex $item 0];"
  }
  foreach item $patch_cells {
    lassign $item wire cell out_pin terms
    set expression [function_of $cell $out_pin]
    set names [lsort -decreasing -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} \
                 [dict keys $terms]]
    foreach pin $names {
      regsub -all "\\m$pin\\M" $expression "@[dict get $terms $pin]@" expression
    }
    puts $stream "  assign $wire = [string map {@ {}} $expression]; // $cell"
  }
  foreach item $patch_assigns {
    puts $stream "  assign [lindex $item 0] = [lindex $item 1];"
  }
  puts $stream "endmodule"
  close $stream

  set stream [open $ports w]
  dict for {net port} $patch_inputs {
    puts $stream [list input $port $net]
  }
  dict for {port ends} $patch_outputs {
    puts $stream [list output $port $ends]
  }
  close $stream
}

proc eco::read_ports {path} {
  set inputs  {}
  set outputs {}
  set stream [open $path r]
  while {[gets $stream line] >= 0} {
    lassign $line kind port item
    if {$kind eq "input"} {
      dict set inputs $port $item
    } else {
      dict set outputs $port $item
    }
  }
  close $stream
  return [list $inputs $outputs]
}

# ============================================================================
# Spare netlist
# ============================================================================

# The patch as synthesis mapped it onto the spare kinds: cells as master
# and pin to net, and the ports that a plain assignment joins
proc eco::read_spare_netlist {path} {
  set stream [open $path r]
  set text   [read $stream]
  close $stream
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all -line {//.*$} $text {} text
  set cells   {}
  set assigns {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|input|output|wire|endmodule)\M} $statement]} continue
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
      dict set assigns [db_name $left] [db_name $right]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> cell name body]} {
      utl::error FLW 137 "Cannot read this statement of $path: [string range $statement 0 80]"
    }
    set connections {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      set net [string trim $net]
      if {$net ne ""} {
        lappend connections $pin [db_name $net]
      }
    }
    dict set cells [db_name $name] [list $cell $connections]
  }
  return [list $cells $assigns]
}

# ============================================================================
# Spares
# ============================================================================

# Spare cells of the database by kind, each with its centre and whether
# it is free: no output of a free spare is connected
proc eco::spare_inventory {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_[0-9]+_([a-z]+)_[0-9]+$} [$inst getName] -> kind]} continue
    if {$kind in {tielo tiehi}} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    dict set spares [$inst getName] [list $kind [$inst getMaster] [inst_xy $inst] $free]
  }
  return $spares
}

proc eco::spare_kind {master_name} {
  foreach {kind cell} $::spare_kinds {
    if {$cell eq $master_name} {
      return $kind
    }
  }
  if {$master_name eq $::spare_flop} {
    return flop
  }
  return ""
}

proc eco::euclid {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Each patch cell is bound to the free spare of its kind nearest the
# centroid of the pins that it drives. A cell is ready once every load is
# placed, ends or bound cells; of the ready cells the one with the fewest
# free spares in reach goes first, then by name. Returns one row a cell:
# name, kind, spare, distance and farthest load in um, candidates in reach.
proc eco::bind_spares {cells outputs spares} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Loads of each patch net: cells and pins, and ends through the ports
  set readers {}
  dict for {name item} $cells {
    lassign $item cell connections
    foreach {pin net} $connections {
      if {[is_input $cell $pin]} {
        dict lappend readers $net [list cell $name]
      }
    }
  }
  dict for {port ends} $outputs {
    foreach end $ends {
      dict lappend readers $port [list end {*}$end]
    }
  }

  set free {}
  dict for {name item} $spares {
    if {[lindex $item 3]} {
      dict lappend free [lindex $item 0] $name
    }
  }
  set bound {}
  set rows  {}
  set pending [lsort [dict keys $cells]]
  while {[llength $pending] > 0} {
    set ready {}
    foreach name $pending {
      lassign [dict get $cells $name] cell connections
      set points {}
      set waiting 0
      foreach {pin net} $connections {
        if {[is_input $cell $pin] || ![dict exists $readers $net]} continue
        foreach reader [dict get $readers $net] {
          if {[lindex $reader 0] eq "cell"} {
            if {![dict exists $bound [lindex $reader 1]]} {
              set waiting 1
            } else {
              lappend points [lindex [dict get $spares [dict get $bound [lindex $reader 1]]] 2]
            }
          } else {
            lappend points [end_xy [lindex $reader 1] [lindex $reader 2]]
          }
        }
      }
      if {$waiting} continue
      set kind  [spare_kind $cell]
      set at    [centroid $points]
      set reach [expr {($kind eq "flop" ? $::eco_flop_reach : $::eco_gate_reach) * $dbu}]
      set in_reach 0
      foreach spare [dict_value $free $kind] {
        if {[euclid [lindex [dict get $spares $spare] 2] $at] <= $reach} {
          incr in_reach
        }
      }
      lappend ready [list $in_reach $name $kind $at $points]
    }
    if {[llength $ready] == 0} {
      utl::error FLW 138 "The patch cells [join $pending {, }] drive one another in a loop."
    }
    lassign [lindex [lsort -integer -index 0 [lsort -index 1 $ready]] 0] in_reach name kind at points
    set best ""
    foreach spare [dict_value $free $kind] {
      set distance [euclid [lindex [dict get $spares $spare] 2] $at]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $spare $distance]
      }
    }
    set far 0.0
    if {$best ne ""} {
      set spare_xy [lindex [dict get $spares [lindex $best 0]] 2]
      foreach point $points {
        set far [expr {max($far, [euclid $spare_xy $point])}]
      }
      dict set bound $name [lindex $best 0]
      dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] [lindex $best 0]]
      lappend rows [list $name $kind [lindex $best 0] [expr {[lindex $best 1] / $dbu}] [expr {$far / $dbu}] $in_reach]
    } else {
      lappend rows [list $name $kind "" -1 -1 0]
    }
    set pending [lsearch -all -inline -not -exact $pending $name]
  }
  return $rows
}

proc eco::end_xy {inst pin} {
  set block [ord::get_db_block]
  if {$inst eq "port"} {
    return [bterm_xy [$block findBTerm $pin]]
  }

  # A partition's pin stands on its edge, far from the block's centre
  set target [$block findInst $inst]
  if {[[$target getMaster] isBlock]} {
    set box [[$target findITerm $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [inst_xy $target]
}

# ============================================================================
# Record
# ============================================================================

proc eco::read_binding {path} {
  set binding {}
  set stream [open $path r]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "bind"} {
      dict set binding [lindex $line 1] [lindex $line 2]
    }
  }
  close $stream
  return $binding
}
