# Layout picture

source $::env(FLOW_SETTINGS)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(DEF)

# Draw cells and signal routing, small enough for the README
save_image -width 640 \
  -display_option {Instances/Physical/Fill* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
