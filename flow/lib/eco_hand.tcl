# ============================================================================
# eco_hand.tcl : ports of a hand-mapped patch on the start database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/eco.tcl
source $flow_dir/lib/eco_spares.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/eco_settings.tcl

set clock_tree_built 1
load_eco_step 0_start
set block [ord::get_db_block]

set patch_dir $env(PATCH_DIR)
file mkdir $patch_dir

# ============================================================================
# Start pins of the ports
# ============================================================================

# The instance names of the list are plain; the database escapes brackets
proc start_iterm {item} {
  set cut  [string last "/" $item]
  set name [string range $item 0 [expr {$cut - 1}]]
  set pin  [string range $item [expr {$cut + 1}] end]
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 160 "The patch names $name, which the start database does not hold."
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 161 "[$inst getName] has no pin $pin."
  }
  return $iterm
}

set stream [open $env(ECO_CONNECT) r]
set ports  [open $patch_dir/patch.ports w]
set record [open $patch_dir/patch.txt w]
puts $record "hand-mapped patch:    $env(ECO_HAND)"
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line port direction item
  set iterm [start_iterm $item]
  set inst  [$iterm getInst]
  if {$direction eq "input"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 162 "$item carries no net for input $port."
    }
    puts $ports [list input $port [$net getName]]
    puts $record [format "  %-20s <- %s (%s)" $port [$net getName] $item]
  } elseif {$direction eq "output"} {
    if {![$iterm isInputSignal]} {
      utl::error FLW 163 "$item is no input pin, so output $port cannot drive it."
    }
    puts $ports [list output $port [list [list [$inst getName] [[$iterm getMTerm] getName]]]]
    puts $record [format "  %-20s -> %s" $port $item]
  } else {
    utl::error FLW 164 "Direction $direction of $port is neither input nor output."
  }
}
close $stream
close $ports
close $record

file copy -force $env(ECO_HAND) $patch_dir/spares.v
utl::info FLW 165 "Hand-mapped patch $env(ECO_HAND) on the start pins of $env(ECO_CONNECT)."
