# Layout picture

foreach lef $::env(FLOW_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)

# Draw cells, macros and pins without the power grid
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_PICTURE_PNG)
puts "picture: $::env(FLOW_PICTURE_PNG)"
