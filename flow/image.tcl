# Layout picture of tpf

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(IMAGE_DEF)
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
