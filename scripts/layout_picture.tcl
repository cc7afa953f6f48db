# Picture of a placed or routed layout, from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(LAYOUT_DEF)

# Cells, macros and the upper straps; rails and lower straps would hide the cells
set hidden {}
foreach layer {M1 M2 M3 M4 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden $::env(LAYOUT_PICTURE)
