# Pictures of a lane stage from its DEF, for openroad with QT_QPA_PLATFORM=offscreen
set kit $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set stage $::env(IMAGE_STAGE)
source flow/lane/settings.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_def $build/$stage.def
file mkdir $build/reports

# The supply straps would hide the cells, so they are left out of the pictures.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -resolution 0.1 $build/reports/$stage.png

# Congestion map: a placed stage is routed here again with the flow's layers and
# adjustment, since its DEF holds no global routes.
if {$::env(IMAGE_CONGESTION)} {
    set_routing_layers -signal $signal_layers
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    global_route -allow_congestion
    gui::dump_heatmap Routing $build/reports/$stage.congestion.csv
    save_image -resolution 0.1 -display_option {"Heat Maps/Routing Congestion" true} \
        $build/reports/$stage.congestion.png
}
