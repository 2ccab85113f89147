# ============================================================================
# synth.tcl : layout synthesis that also keeps stages and hints
# ============================================================================

# The layout's script runs unchanged. Its synthesize call gains the stages
# folder, which guides the checker and leaves the netlist as it is.
set hints_dir $env(EQUIV_HINTS)

rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain -stages $::hints_dir {*}$args
}

source [file join [file dirname [info script]] .. synth.tcl]

# ============================================================================
# Hints
# ============================================================================

write_hints $hints_dir
