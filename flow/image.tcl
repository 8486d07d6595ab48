# Layout picture

source $::env(FLOW_SETTINGS)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(IMAGE_DEF)

# Leave out the supply nets, whose M9 straps would hide the cells
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
