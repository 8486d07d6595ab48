# Pictures of the routed parent

read_lef $::env(TRIAL_PLATFORM)/lef/asap7_tech_1x_201209.lef
read_lef $::env(TRIAL_BLOCK_LEF)
read_lef $::env(TRIAL_DIR)/cluster_standin.lef
read_def $::env(TRIAL_DIR)/$::env(TRIAL_DESIGN)_parent_routed.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Draw the whole parent without the supply straps, which would hide the rest
save_image -resolution $::env(TRIAL_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(TRIAL_PICTURE)
puts "integration picture: wrote $::env(TRIAL_PICTURE)"

# Draw the notch's inner corner with everything on it
set box [[$block findInst u_cluster] getBBox]
set corner_x [expr {[$box xMin] / double($dbu)}]
set corner_y [expr {[$box yMin] / double($dbu)}]
set reach $::env(TRIAL_CORNER_REACH)
save_image -area [list [expr {$corner_x - $reach}] [expr {$corner_y - $reach}] [expr {$corner_x + $reach}] \
  [expr {$corner_y + $reach}]] -width 640 \
  -display_option {Nets/Power true} -display_option {Nets/Ground true} $::env(TRIAL_CORNER_PICTURE)
puts "integration picture: wrote $::env(TRIAL_CORNER_PICTURE)"
