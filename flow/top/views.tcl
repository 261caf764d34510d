# Hand-off views of the routed top at one corner: Liberty, and at SS also the
# LEF, the SPEF and the pin order
source flow/top/corners.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses in the chip.
set repair_corners [list $corner]
read_top_corners $repair_corners
read_db $build/18_final.odb
apply_hooks

# The constraints without set_driving_cell, which would count the port driver
# into every arc of the view. A constraint file that sources another of the
# project's gets a stripped copy of that one too.
proc strip_sdc {file folder} {
    set source [open $file]
    set text [read $source]
    close $source
    set copy $folder/[file tail $file].stripped
    set sink [open $copy w]
    foreach line [split $text \n] {
        if {[regexp {^\s*set_driving_cell\M} $line]} continue
        if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> included]} {
            set line "source [strip_sdc $included $folder]"
        }
        puts $sink $line
    }
    close $sink
    return $copy
}
set ::clock_tree_built 1
read_constraints [strip_sdc $mode_sdc $views]
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner ne "SS"} {
    puts "$design views at $corner"
    exit
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_spef $views/$design.spef

# pin order: each edge's signal pins west to east or south to north, with the
# layer. The supply pins are the M9 straps under the bumps, in the LEF.
set die [[block] getDieArea]
set edges {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box yMax] >= [$die yMax]} {
                set edge north
                set position $x
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
                set position $x
            } elseif {[$box xMin] <= [$die xMin]} {
                set edge west
                set position $y
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
                set position $y
            } else {
                error "pin [$bterm getName] is on no edge of the die"
            }
            dict lappend edges $edge [list $position [$bterm getName] [[$box getTechLayer] getName] \
                [format "%.3f %.3f" [microns $x] [microns $y]]]
        }
    }
}
set file [open $views/$design.pins.txt w]
puts $file "# edge  pin  layer  x y (um), west to east or south to north"
foreach edge {west north east south} {
    if {![dict exists $edges $edge]} continue
    foreach entry [lsort -integer -index 0 [dict get $edges $edge]] {
        lassign $entry position name layer location
        puts $file "$edge $name $layer $location"
    }
}
close $file
puts "$design views at SS, with LEF, SPEF and pin order"
