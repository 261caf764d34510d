# Routed lane's abstract and timing view at one corner, for the top
source flow/common.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
foreach vt {R L SL} {
    foreach file [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_$file
    }
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_db $build/15_final.odb

# The constraints without set_driving_cell, which would count the port
# driver into every arc of the view, read against the built tree.
set source [open $mode_sdc]
set stripped $views/$design.$corner.sdc
set sink [open $stripped w]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $sink $line
}
close $source
close $sink
set ::clock_tree_built 1
read_constraints $stripped
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
puts "$design views at $corner from 15_final"
