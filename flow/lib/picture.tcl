# ============================================================================
# picture.tcl : layout picture of a DEF, drawn offscreen
# ============================================================================

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_def $env(DEF)

save_image -width 320 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  [file normalize $env(IMAGE)]
