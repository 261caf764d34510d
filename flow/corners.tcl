# Slow and fast corners in one session, for repair and reports after the tree

# The SRAMs' typical view serves both corners, with the SDC's 10% derates.
proc read_kit_corners {corners} {
    global kit
    define_corners {*}$corners
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $kit/lef/fakeram_256x128.lef
    foreach corner $corners {
        foreach vt {R L SL} {
            foreach file [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                              OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                              SEQ_${vt}VT_${corner}_nldm_220123.lib] {
                read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_$file
            }
        }
        read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x128.lib
    }
}

# A stage after the tree: both corners, the constraints against the built tree,
# clocks propagated
proc open_routed_stage {stage} {
    global build kit mode_sdc repair_corners
    read_kit_corners $repair_corners
    read_db $build/$stage.odb
    set ::clock_tree_built 1
    read_constraints $mode_sdc
    set_propagated_clock [all_clocks]
    source $kit/setRC.tcl
}

# worst setup and hold at each corner, the paths behind them and the limits
proc report_corners {name} {
    global build repair_corners
    file mkdir $build/reports
    set summary {}
    foreach corner $repair_corners {
        foreach {side kind} {max setup min hold} {
            sta::with_output_to_variable ends {report_checks -path_delay $side -corner $corner -format end -group_path_count 1}
            # one endpoint a path group: the worst is the least of them
            set slack "-"
            foreach {line value} [regexp -all -line -inline {\)[ \t]+[^ \t\n]+[ \t]+[^ \t\n]+[ \t]+(-?[0-9.]+)} $ends] {
                if {$slack eq "-" || $value < $slack} {
                    set slack $value
                }
            }
            lappend summary "$corner $kind worst $slack"
            report_checks -path_delay $side -corner $corner -group_path_count 5 -fields {fanout capacitance slew} \
                > $build/reports/$name.$corner.$kind.txt
        }
    }
    sta::with_output_to_variable tns {report_tns -max -digits 1}
    sta::with_output_to_variable hold_tns {report_tns -min -digits 1}
    sta::with_output_to_variable area {report_design_area}
    sta::with_output_to_variable skew {report_clock_skew -digits 1}
    set file [open $build/reports/$name.slack.txt w]
    puts $file [join $summary \n]
    puts $file "setup [string trim $tns]"
    puts $file "hold [string trim $hold_tns]"
    puts $file [string trim $area]
    puts $file [string trim $skew]
    close $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$name.limits.txt
}
