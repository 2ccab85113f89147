# ============================================================================
# image.tcl : picture of the maar_dc layout, drawn offscreen
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $aperture_lef
read_def $env(DEF)

save_image -width 900 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $env(IMAGE)]
