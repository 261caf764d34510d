# Final database, DEF and netlist, then the routed top's figures
source flow/top/corners.tcl
open_top_stage 17_fill
file mkdir $build/reports

# Written before extraction, which drops the router's patches from the database.
save_stage 18_final
write_verilog -remove_cells {TAPCELL* FILLER*} $build/18_final.v

# router violations on the finished layout
detailed_route -check_only -output_drc $build/reports/18_final.drc.rpt

# utilization: standard cells with the trees, repair buffers and taps, and the
# SRAMs and lanes, over the core
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# wire length of the signal and clock nets
set length 0
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set length [expr {$length + [$wire getLength]}]
}

extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_corners 18_final
report_groups 18_final
report_clock_balance 18_final
report_hold_buffers 18_final
set summary [open $build/reports/18_final.summary.txt w]
puts $summary [format "utilization %.1f%% (cells %.0f um2 in %d instances, macros %.0f um2, core %.0f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $cells $macro_area $core_area]
puts $summary [format "wire length %.0f um" [microns $length]]
close $summary
