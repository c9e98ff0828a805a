set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach block $::env(BLOCKS) {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}
read_def $::env(OUT)/$::env(STAGE).def

# cells and macros over the upper metals, supply straps hidden
set options {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4 V5 V6 V7 V8 M8 M9 Pad} {
  lappend options [list "Layers/$layer" false]
}
lappend options {"Nets/Power" false} {"Nets/Ground" false}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution 0.15 {*}$arguments $::env(OUT)/$::env(STAGE).png
