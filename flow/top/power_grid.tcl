# Supply grid: rails and M5/M6 straps for the top's rows, M7 onto the lanes' M6
# pins, an M8/M9 mesh, and the bump feed points on M9
source flow/top/open.tcl
open_stage 3_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

proc straps {grid layer strap} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset]
}

# core: rails, straps, mesh
define_pdn_grid -name core -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    straps core $layer $strap
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# lanes: the core's M7 straps cross them and land on their M6 supply pins
define_pdn_grid -name lanes -macro -cells $lane_master -grid_over_boundary \
    -halo [lrepeat 4 $lane_grid_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# SRAMs: the core's M5 straps run over them and take their M4 rails
define_pdn_grid -name srams -macro -cells [list $park_master $reorder_master] -grid_over_boundary
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Bump feed points. Each site is a pad of bump_pad um. Points are put on every M9
# strap of the pad's net whose centre lies under the pad, bump_point_step um apart
# along the strap and centred on the pad.
set m9 [[[ord::get_db] getTech] findLayer M9]
set die [[block] getDieArea]
set half [expr {$bump_pad / 2}]
set sources [open $build/power_sources.toml w]
puts $sources "# Bump feed points of $design for sign-off's power sources, written by flow/top/power_grid.tcl"
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[[block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $m9 || [$box isVia]} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
                [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    lassign [dict get $bump_origin $net] x0 y0
    set points {}
    set sites 0
    for {set x $x0} {$x + $half <= [microns [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
        for {set y $y0} {$y + $half <= [microns [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
            set fed 0
            foreach strap $straps {
                lassign $strap center bottom top
                if {abs($center - $x) > $half} continue
                set steps [expr {int(ceil($half / $bump_point_step)) - 1}]
                for {set step -$steps} {$step <= $steps} {incr step} {
                    set point_y [expr {$y + $step * $bump_point_step}]
                    if {$point_y < $bottom || $point_y > $top} continue
                    lappend points [format {["M9", %.3f, %.3f]} $center $point_y]
                    incr fed
                }
            }
            if {!$fed} {
                error [format "%s bump at %.1f %.1f has no M9 strap under its pad" $net $x $y]
            }
            incr sites
        }
    }
    puts $sources "# $net: $sites bumps, [llength $points] points"
    puts $sources "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    puts "$net: $sites bumps, [llength $points] feed points"
}
close $sources

save_stage 4_power_grid
