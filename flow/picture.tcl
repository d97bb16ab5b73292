# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(CCF_DEF)

# Draw cells, macros and pins without the power grid
set resolution 0.1
if {[info exists ::env(CCF_RESOLUTION)]} {
    set resolution $::env(CCF_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(CCF_PNG)
