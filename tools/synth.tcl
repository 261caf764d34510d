# Synthesis of one level at the slow corner: gatesyn tools/synth.tcl TOP OUT [BLACKBOX..]
lassign $argv top out
set boxes [lrange $argv 2 end]
set kit $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count 4
file mkdir $out

# slow corner, three thresholds, macros last because the first file sets the units
foreach vt {R L SL} {
    read_liberty -cache $out/../liberty_cache \
        $kit/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $kit/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $kit/fakeram_256x128.lib $kit/fakeram7_64x256.lib $kit/fakeregfile_128x64.lib

# cells left out
# DFFHQx4 has no scan twin, so every register maps to a DFFHQN that the scan swap
# can replace by SDFH. Clock gates come only from the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set_reset_inputs [dict get {idx_lane rst_n bikaner_idx {rst_n rst_reg_n}} $top]
set options [list -top $top -library_dir rtl]
foreach box $boxes { lappend options -blackbox $box }
read_rtl {*}$options rtl/idx_pkg.sv rtl/$top.sv

# constraints
read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

synthesize -effort high -stages $out/stages

# results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 30 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist $out/$top.v
write_reference -findings $out/$top.ref.findings $out/$top.ref.v

# threshold mix: SLVT must stay at or under a quarter of the cells
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
}
set standard [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set share [expr {$standard ? 100.0 * [dict get $counts SL] / $standard : 0.0}]
set report [open $out/vt.txt w]
puts $report [format "cells %d  RVT %d  LVT %d  SLVT %d (%.1f%%)  other %d" $standard \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share [dict get $counts other]]
close $report
puts [format "SLVT share %.1f%% of %d cells" $share $standard]
if {$share > 25.0} {
    puts "ERROR: SLVT share over 25%"
    exit 1
}
