# Picture of a top stage from its DEF, for openroad with QT_QPA_PLATFORM=offscreen
set kit $::env(PLATFORM_DIR)
set stage $::env(IMAGE_STAGE)
source flow/top/settings.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master [list fakeram_256x128 $park_master $reorder_master] {
    read_lef $kit/lef/$master.lef
}
read_lef $lane_lef
read_def $::env(FLOW_BUILD)/$stage.def

# The supply straps would hide the cells, so they are left out of the picture.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -resolution 0.25 $::env(FLOW_BUILD)/reports/$stage.png
