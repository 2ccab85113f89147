# ============================================================================
# eco_edit.tcl : patch wired onto spare cells of the start database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/routed.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/eco.tcl
source $flow_dir/lib/eco_spares.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/eco_settings.tcl

set clock_tree_built 1
load_eco_step 0_start
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer [lsort [array names eco_route_adjustment]] {
  set_global_routing_layer_adjustment $layer $eco_route_adjustment($layer)
}
set block [ord::get_db_block]

eco::write_start $build_dir/0_start.cells

# ============================================================================
# Patch
# ============================================================================

set patch_dir $env(PATCH_DIR)
lassign [eco::read_ports $patch_dir/patch.ports] inputs outputs
lassign [eco::read_spare_netlist $patch_dir/spares.v] cells assigns
set binding [eco::read_binding $patch_dir/binding.txt]
if {[dict size $binding] != [dict size $cells]} {
  utl::error FLW 141 "The binding holds [dict size $binding] of [dict size $cells] patch cells: run the count step first."
}

# A port of the patch names a start net; every other net of it is new
set db_nets {}
proc patch_db_net {name} {
  global inputs assigns db_nets block eco_prefix
  if {[dict exists $db_nets $name]} {
    return [dict get $db_nets $name]
  }
  if {[dict exists $inputs $name]} {
    set net [$block findNet [dict get $inputs $name]]
    if {$net eq "NULL"} {
      utl::error FLW 142 "Start net [dict get $inputs $name] is missing from the database."
    }
  } elseif {[dict exists $assigns $name]} {
    set net [patch_db_net [dict get $assigns $name]]
  } else {
    set net [odb::dbNet_create $block "${eco_prefix}[regsub -all {[^A-Za-z0-9_]} $name _]"]
  }
  dict set db_nets $name $net
  return $net
}

# ============================================================================
# Edits
# ============================================================================

global_route -start_incremental

# Each used input leaves its tie net, whose tie cell stays with the others.
# The spare and the tie net are held again once wired.
set used {}
dict for {name item} $cells {
  lassign $item cell connections
  set spare [$block findInst [dict get $binding $name]]
  $spare setDoNotTouch 0
  foreach {pin net_name} $connections {
    set iterm [$spare findITerm $pin]
    set old   [$iterm getNet]
    if {$old ne "NULL" && [$old isDoNotTouch]} {
      $old setDoNotTouch 0
      eco::connect $iterm [patch_db_net $net_name]
      $old setDoNotTouch 1
    } else {
      eco::connect $iterm [patch_db_net $net_name]
    }
  }
  $spare setDoNotTouch 1
  dict lappend used [eco::spare_kind $cell] [$spare getName]
}

# Each changed end moves onto its patch output. The logic that drove it
# stays where it is, whether or not anything still reads it.
set moved 0
dict for {port ends} $outputs {
  set net [patch_db_net $port]
  foreach end $ends {
    lassign $end inst pin
    if {$inst eq "port"} {
      set bterm [$block findBTerm $pin]
      set old   [$bterm getNet]
      if {$old ne $net} {
        $bterm disconnect
        $bterm connect $net
        eco::touch $old
        eco::touch $net
      }
    } else {
      set target [$block findInst $inst]
      set held   [$target isDoNotTouch]
      $target setDoNotTouch 0
      eco::connect [$target findITerm $pin] $net
      $target setDoNotTouch $held
    }
    incr moved
  }
}

# Wires of every net whose pins changed are routed anew
set rerouted 0
foreach name [lsort [array names eco::touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental

save_step 1_edit

# ============================================================================
# Record
# ============================================================================

set left {}
dict for {name item} [eco::spare_inventory] {
  if {[lindex $item 3]} {
    dict incr left [lindex $item 0]
  }
}
set new_nets [llength [lmap {name net} $db_nets {expr {[dict exists $inputs $name] || [dict exists $assigns $name] ? [continue] : $net}}]]

set stream [open $patch_dir/patch.txt r]
set lines  [split [string trimright [read $stream]] "\n"]
close $stream
set record [open $build_dir/1_edit.txt w]
puts $record [join $lines "\n"]
puts $record [format "%-22s%d" "patch cells:" [dict size $cells]]
foreach kind [lsort -unique [concat [dict keys $used] [dict keys $left]]] {
  set names [eco::dict_value $used $kind]
  puts $record [format "  %-6s used %3d, left %3d  %s" $kind [llength $names] [eco::dict_value $left $kind] [join [lsort $names] { }]]
}
puts $record [format "%-22s%d" "ends moved:" $moved]
puts $record [format "%-22s%d, %d of them new" "nets touched:" [array size eco::touched] $new_nets]
puts $record [format "%-22s%d" "wires removed:" $rerouted]
close $record

set stream [open $build_dir/1_edit.frozen w]
set logic {}
dict for {port ends} $outputs {
  foreach end $ends {
    set inst [$block findInst [lindex $end 0]]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      lappend logic [eco::base_name [$inst getName]]
    }
  }
}
puts $stream [list logic [lsort -unique $logic]]
puts $stream [list clock_tree {}]
close $stream

set stream [open $build_dir/1_edit.nets w]
puts $stream [join [lsort [array names eco::touched]] "\n"]
close $stream

utl::info FLW 143 "ECO edits: [dict size $cells] spares wired, $moved ends moved, [array size eco::touched] nets touched."
