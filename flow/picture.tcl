# Layout picture

set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach lef [glob $kit/asap7sc7p5t_28_*_1x_220121a.lef $kit/fakeram7_256x256.lef $kit/fakeram7_2048x39.lef] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Leave out the supply nets, which would hide the cells and wires, and the
# instance names, which cover the macros
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(LAYOUT_PICTURE)
puts "picture: $::env(LAYOUT_PICTURE) from $::env(LAYOUT_DEF)"
