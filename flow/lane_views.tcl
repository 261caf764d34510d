# Lane abstract and timing view for the top, one corner a session
source flow/common.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set stage $::env(LANE_STAGE)
file mkdir $views

# Only this corner's libraries are loaded. With several in one session the
# faster views would take the slow clock-to-output and hide hold at the top.
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
foreach vt {R L SL} {
    foreach pattern [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                         OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                         SEQ_${vt}VT_${corner}_nldm_220123.lib] {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_$pattern
    }
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_db $build/$stage.odb

# After the clock tree the clock port drives only the tree's root, and the
# views then carry the tree's latency.
set tree_built 1
foreach iterm [[[[block] findBTerm $clock_port] getNet] getITerms] {
    if {[[$iterm getInst] isBlock] || [$iterm isClocked]} {
        set tree_built 0
    }
}

# The lane's constraints without set_driving_cell, which would count the
# clock port's driver into every arc of the view.
set source [open $mode_sdc]
set stripped $views/$design.views.sdc
set sink [open $stripped w]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $sink $line
}
close $source
close $sink
set ::clock_tree_built $tree_built
read_constraints $stripped
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

source $kit/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
puts "$design views at $corner from $stage, clock tree [expr {$tree_built ? "built" : "ideal"}]"
