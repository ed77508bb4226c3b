set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, with the supply grid left out
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
