# Global-route overflow over the top's north and south strips and its
# horizontal channel, with each layer's use
#   env: OVERFLOW_DB (the top's global-route database), OVERFLOW_REPORT (the
#        router's congestion report of that route), PLATFORM_DIR,
#        FLOW_SETTINGS_OVERRIDE (optional)
# The router reports overflow by gcell edge and direction, summed over the
# layers of that direction, and that is what passes or fails. Its report gives
# no layer, so each layer's use is estimated here from the route guides that the
# global route leaves in the database: a net crosses a gcell edge on a layer
# where it has guides on that layer in both gcells, and the edge holds the
# layer's tracks that cross it and are not covered by supply wires of that
# layer, less the flow's adjustment for the layer. Guides around pins count as
# crossings too, so the estimate runs high near dense logic.

set database $::env(OVERFLOW_DB)
set stage [file rootname [file tail $database]]
set build [file dirname $database]
source flow/top/settings.tcl
if {[info exists ::env(FLOW_SETTINGS_OVERRIDE)]} {
    source $::env(FLOW_SETTINGS_OVERRIDE)
}

proc fail {message} {
    global stage
    puts "overflow: FAIL ($message, $stage)"
    exit 1
}
set report $::env(OVERFLOW_REPORT)
foreach file [list $database $report] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scale [$block getDbUnitsPerMicron]

# gcells
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail "no gcell grid, so no global route"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
proc column {x} {
    global grid_x
    expr {[lsearch -bisect -integer $grid_x $x]}
}
proc row {y} {
    global grid_y
    expr {[lsearch -bisect -integer $grid_y $y]}
}

# layers and their adjustment; a single value serves every signal layer
lassign [split $signal_layers -] lowest highest
set layers {}
set inside 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $lowest} {
        set inside 1
    }
    if {$inside} {
        lappend layers [$layer getName]
        dict set adjustment [$layer getName] 0.0
    }
    if {[$layer getName] eq $highest} {
        break
    }
}
if {[llength $routing_adjustment] == 1} {
    set routing_adjustment [list $signal_layers $routing_adjustment]
}
foreach {range value} $routing_adjustment {
    lassign [split $range -] first last
    set inside 0
    foreach name $layers {
        if {$name eq $first} {
            set inside 1
        }
        if {$inside} {
            dict set adjustment $name $value
        }
        if {$name eq $last || ($last eq "" && $inside)} {
            set inside 0
        }
    }
}

# strips and channel, across the lane cluster
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
        set box [$inst getBBox]
        lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $lanes] != 4} {
    fail "[llength $lanes] lanes placed, 4 expected"
}
set lanes [lsort -integer -index 1 $lanes]
set core [$block getCoreArea]
set west [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 0}]]
set east [tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 2}]]
set regions [dict create \
    "north strip" [list $west [tcl::mathfunc::max {*}[lmap lane [lrange $lanes 2 3] {lindex $lane 3}]] $east [$core yMax]] \
    "channel" [list $west [tcl::mathfunc::max {*}[lmap lane [lrange $lanes 0 1] {lindex $lane 3}]] \
                   $east [tcl::mathfunc::min {*}[lmap lane [lrange $lanes 2 3] {lindex $lane 1}]]] \
    "south strip" [list $west [$core yMin] $east [tcl::mathfunc::min {*}[lmap lane [lrange $lanes 0 1] {lindex $lane 1}]]]]

# Gcells whose centre lies in a region, as region -> {column row}
set region_of [dict create]
dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $y0} {
        fail "the $name is empty"
    }
    for {set i [column $x0]} {$i < [llength $grid_x] - 1} {incr i} {
        set centre [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2}]
        if {$centre < $x0} continue
        if {$centre > $x1} break
        for {set j [row $y0]} {$j < [llength $grid_y] - 1} {incr j} {
            set middle [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
            if {$middle < $y0} continue
            if {$middle > $y1} break
            dict set region_of "$i $j" $name
        }
    }
}

# guides in the regions, per layer: gcell -> nets
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni $layers} continue
        set box [$guide getBox]
        set i0 [column [$box xMin]]
        set i1 [column [expr {[$box xMax] - 1}]]
        set j0 [row [$box yMin]]
        set j1 [row [expr {[$box yMax] - 1}]]
        for {set i $i0} {$i <= $i1} {incr i} {
            for {set j $j0} {$j <= $j1} {incr j} {
                if {[dict exists $region_of "$i $j"]} {
                    set used($layer,$i,$j,$name) 1
                }
            }
        }
        incr guides
    }
}
if {$guides == 0} {
    fail "no route guides"
}

# supply wires by layer, as boxes
foreach layer $layers {
    set supply($layer) {}
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer in $layers} {
                lappend supply($layer) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}

# Tracks of a layer crossing a gcell edge, less those under supply wires. For
# a horizontal layer the edge lies at x = "at" across row "band", for a
# vertical one at y = "at" across column "band". Tracks and supply wires of a
# band are sorted out once.
proc edge_capacity {layer horizontal band at} {
    global tracks supply grid_x grid_y band_tracks band_supply
    if {![info exists band_tracks($layer,$band)]} {
        set edges [expr {$horizontal ? $grid_y : $grid_x}]
        set from [lindex $edges $band]
        set to [lindex $edges $band+1]
        set band_tracks($layer,$band) {}
        foreach track $tracks($layer) {
            if {$track < $from} continue
            if {$track >= $to} break
            lappend band_tracks($layer,$band) $track
        }
        set band_supply($layer,$band) {}
        foreach box $supply($layer) {
            lassign $box x0 y0 x1 y1
            set low [expr {$horizontal ? $y0 : $x0}]
            set high [expr {$horizontal ? $y1 : $x1}]
            if {$high >= $from && $low < $to} {
                lappend band_supply($layer,$band) [expr {$horizontal ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}]
            }
        }
    }
    set free 0
    foreach track $band_tracks($layer,$band) {
        set covered 0
        foreach box $band_supply($layer,$band) {
            lassign $box along0 along1 across0 across1
            if {$at >= $along0 && $at <= $along1 && $track >= $across0 && $track <= $across1} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            incr free
        }
    }
    return $free
}

# the router's overflow, by region and direction
set channel [open $report]
set text [read $channel]
close $channel
set markers [regexp -all -inline {violation type: (Horizontal|Vertical) congestion\s*\n\s*srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+)[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
if {[llength $markers] / 8 != [regexp -all {violation type:} $text]} {
    fail "[regexp -all {violation type:} $text] markers in $report, [expr {[llength $markers] / 8}] understood"
}
set failed 0
dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    foreach direction {Horizontal Vertical} {
        set edges 0
        set tracks_over 0
        foreach {- kind capacity usage mx0 my0 mx1 my1} $markers {
            if {$kind ne $direction || $usage <= $capacity} continue
            set x [expr {($mx0 + $mx1) / 2 * $scale}]
            set y [expr {($my0 + $my1) / 2 * $scale}]
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
            incr edges
            incr tracks_over [expr {$usage - $capacity}]
        }
        set pass [expr {$edges == 0}]
        if {!$pass} {
            set failed 1
        }
        puts [format "overflow %s %s: %d gcell edges over capacity by %d tracks (%s): %s" $name \
            [string tolower $direction] $edges $tracks_over $stage [expr {$pass ? "PASS" : "FAIL"}]]
    }
}

# each layer's use, estimated
foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    set track_grid [$block findTrackGrid $tech_layer]
    if {$track_grid eq "NULL"} {
        fail "no tracks on $layer"
    }
    set tracks($layer) [lsort -integer -unique [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]]
    set keep [expr {1.0 - [dict get $adjustment $layer]}]

    # demand on each gcell edge towards the next gcell along the layer
    array unset demand
    foreach key [array names used $layer,*] {
        lassign [split $key ,] - i j name
        set next [expr {$horizontal ? "[expr {$i + 1}],$j" : "$i,[expr {$j + 1}]"}]
        if {[info exists used($layer,$next,$name)]} {
            incr demand($i,$j)
        }
    }

    dict for {name box} $regions {
        set edges 0
        set load_sum 0
        set capacity_sum 0
        set highest 0.0
        dict for {cell region} $region_of {
            if {$region ne $name} continue
            lassign $cell i j
            set next [expr {$horizontal ? "[expr {$i + 1}] $j" : "$i [expr {$j + 1}]"}]
            if {![dict exists $region_of $next]} continue
            incr edges
            set load [expr {[info exists demand($i,$j)] ? $demand($i,$j) : 0}]
            if {$horizontal} {
                set tracks_free [edge_capacity $layer 1 $j [lindex $grid_x $i+1]]
            } else {
                set tracks_free [edge_capacity $layer 0 $i [lindex $grid_y $j+1]]
            }
            set capacity [expr {int($tracks_free * $keep)}]
            incr load_sum $load
            incr capacity_sum $capacity
            if {$capacity > 0 && 100.0 * $load / $capacity > $highest} {
                set highest [expr {100.0 * $load / $capacity}]
            }
        }
        if {$edges == 0 || $capacity_sum == 0} {
            fail "no gcell edges of $layer in the $name"
        }
        puts [format "use %s %s: %.0f%% of the free tracks on average, %.0f%% at most, over %d gcell edges (estimate)" \
            $name $layer [expr {100.0 * $load_sum / $capacity_sum}] $highest $edges]
    }
}
exit $failed
