source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# VIEW
# The supply mesh would hide the cells, so only its ring and the macro straps stay.
set width 1400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/TopVia1 false} \
  -display_option {Layers/TopVia2 false} \
  $::env(PICTURE)
