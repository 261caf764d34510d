# Pictures of a top stage from its DEF, for openroad with QT_QPA_PLATFORM=offscreen
source flow/top/open.tcl
set stage $::env(IMAGE_STAGE)

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master [list fakeram_256x128 $park_master $reorder_master] {
    read_lef [macro_lef $master]
}
read_lef $lane_lef
read_def $build/$stage.def
file mkdir $build/reports

# Congestion map: the DEF holds no global routes, so the stage is routed here
# again with the flow's layers and adjustment, before the straps go.
set congestion [expr {[info exists ::env(IMAGE_CONGESTION)] && $::env(IMAGE_CONGESTION)}]
if {$congestion} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    dict for {layers adjustment} $routing_adjustment {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -allow_congestion -congestion_iterations 10
    gui::dump_heatmap Routing $build/reports/$stage.congestion.csv
}

# The supply straps would hide the cells, so they are left out of the pictures.
foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -resolution 0.25 $build/reports/$stage.png
if {$congestion} {
    save_image -resolution 0.25 -display_option {"Heat Maps/Routing Congestion" true} \
        $build/reports/$stage.congestion.png
}
