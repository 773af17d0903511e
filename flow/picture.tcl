# Layout picture of a DEF

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/fakeram_256x64.lef
read_lef $platform/fakeram7_128x64.lef
read_def $::env(PICTURE_DEF)

# The supply straps would cover the cells at this scale.
save_image -resolution 0.25 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_PNG)
