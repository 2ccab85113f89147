# ============================================================================
# setup.tcl : libraries, design, constraints and saved steps
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set level     $env(LEVEL)
set build_dir $env(BUILD_DIR)

set_thread_count $env(THREADS)

# Steps that only the layout tool in use has stand behind neutral names in
# the hook file that the tool include names
if {[info exists env(LAYOUT_HOOKS)]} {
  source $env(LAYOUT_HOOKS)
}

# Port budgets count from the mean clock arrival at the registers, which the
# constraints measure only once this is set and the tree stands.
set clock_tree_built 0

# ============================================================================
# Libraries and parasitics
# ============================================================================

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(SRAM_SLOW_LIB)
}

proc read_constraints {} {
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  read_sdc $::env(SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(RC_SCRIPT)
  set_dont_use $::dont_use_cells
}

# ============================================================================
# Steps
# ============================================================================

proc load_netlist {} {
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $::level
  read_constraints
}

proc load_step {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  read_constraints
}

proc save_step {name} {
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# ============================================================================
# Queries
# ============================================================================

proc block_instances {} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set blocks {}
  foreach item [lsort -dictionary -index 0 $named] {
    lappend blocks [lindex $item 1]
  }
  return $blocks
}

proc standard_cell_area {} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

proc flops_loading {net} {
  set flops {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
      lappend flops [$load getInst]
    }
  }
  return $flops
}

# ============================================================================
# Placement regions
# ============================================================================

# Boxes are in database units. Other cells may still use the region.
proc hold_in_region {name box insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}$box
  foreach inst $insts {
    $region addInst $inst
  }
  utl::info FLW 3 "[llength $insts] cells held in $name."
}
