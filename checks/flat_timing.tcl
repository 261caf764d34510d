# Flat timing of the top with its four lanes, one mode and corner a session
#   env: FLAT_MODE (func, scan_shift), FLAT_CORNER (SS, FF), FLAT_TOP_NETLIST,
#        FLAT_TOP_SPEF, FLAT_LANE_NETLIST, FLAT_LANE_SPEF, FLAT_REPORTS, PLATFORM_DIR,
#        FLAT_FUNC_SDC (default constraints/bikaner_idx.func.sdc)
# The generated clock clk_reg takes its latency from the corners loaded, so
# each corner gets a session of its own.

set kit $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set name "flat $mode $corner"
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc fail {message} {
    global name
    puts "$name: FAIL ($message)"
    exit 1
}

set sdc constraints/bikaner_idx.$mode.sdc
if {$mode eq "func" && [info exists ::env(FLAT_FUNC_SDC)] && $::env(FLAT_FUNC_SDC) ne ""} {
    set sdc $::env(FLAT_FUNC_SDC)
}
set inputs [dict create top_netlist $::env(FLAT_TOP_NETLIST) lane_netlist $::env(FLAT_LANE_NETLIST) \
    lane_spef $::env(FLAT_LANE_SPEF) sdc $sdc]
# Before the top is routed, "none" times the lanes' wires alone. That tries
# out the set-up but gives no figure, so the run still fails.
set top_spef $::env(FLAT_TOP_SPEF)
if {$top_spef ne "none"} {
    dict set inputs top_spef $top_spef
}
dict for {what file} $inputs {
    if {$file eq "" || ![file readable $file]} {
        fail "no $what ($file)"
    }
}
if {$corner ni {SS FF}} {
    fail "unknown corner $corner"
}

# kit and SRAM views; the SRAMs have a typical view only
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {R L SL} {
    foreach file [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_$file
    }
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $kit/lef/$master.lef
    read_liberty $kit/lib/NLDM/$master.lib
}

# Both levels' netlists. The hierarchy is kept so that each lane's parasitics
# can be read under its instance.
read_verilog [dict get $inputs lane_netlist]
read_verilog [dict get $inputs top_netlist]
link_design -hier bikaner_idx
foreach lane $lanes {
    if {![llength [get_cells -quiet $lane/*]]} {
        fail "no cells under $lane"
    }
}

# parasitics: the top's own nets, then each lane's by its instance path
if {$top_spef ne "none"} {
    read_spef $top_spef
}
foreach lane $lanes {
    read_spef -path $lane [dict get $inputs lane_spef]
}

set ::clock_tree_built 1
read_sdc [dict get $inputs sdc]
set_propagated_clock [all_clocks]

# every driven net needs its parasitics
# Repair leaves a few dead drivers (an inverter or an unread SRAM output with
# nothing on its net), which extraction skips; only drivers with a load count.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "annotation report not understood"
}
set unannotated 0
set dead 0
foreach line [lrange [split $annotation \n] 1 end] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Found *" $pin]} continue
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
        fail "annotation report names $pin, which the netlist does not hold"
    }
    set others [get_pins -quiet -of_objects [get_nets -of_objects $found]]
    if {[llength $others] > 1} {
        incr unannotated
    } else {
        incr dead
    }
}
if {$unannotated + $dead != $listed} {
    fail "annotation report lists $listed drivers, $unannotated + $dead read"
}
puts "$name: $dead drivers without a load and without parasitics"
if {$top_spef ne "none" && $unannotated > 0} {
    fail "$unannotated drivers without parasitics"
}

file mkdir $::env(FLAT_REPORTS)
set base $::env(FLAT_REPORTS)/flat.$mode.$corner
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $base.setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $base.hold.txt

set failed 0
foreach {side kind} {max setup min hold} {
    set slack [sta::worst_slack_cmd $side]
    if {$slack > 1e29 || $slack < -1e29} {
        fail "no $kind path was timed"
    }
    set slack_ps [expr {$slack * 1e12}]
    sta::with_output_to_variable ends {report_tns -[expr {$side eq "max" ? "max" : "min"}] -digits 1}
    if {$slack_ps < 0} {
        puts [format "%s %s: worst %.1f ps, %s: FAIL" $name $kind $slack_ps [string trim $ends]]
        set failed 1
    } else {
        puts [format "%s %s: worst %.1f ps: PASS" $name $kind $slack_ps]
    }
}
if {$top_spef eq "none"} {
    fail "no parasitics for the top's own wires ($unannotated drivers), so the figures above are no result"
}
exit $failed
