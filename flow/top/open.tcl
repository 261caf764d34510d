# Shared set-up of the top's stages: the kit, the top's SRAMs and the lane's views
source flow/common.tcl

rename read_kit read_cell_kit
proc macro_lef {master} {
    global kit reorder_master reorder_lef
    if {$master eq $reorder_master} {
        return $reorder_lef
    }
    return $kit/lef/$master.lef
}

proc read_kit {} {
    global kit lane_lef lane_lib park_master reorder_master
    read_cell_kit
    foreach master [list $park_master $reorder_master] {
        read_lef [macro_lef $master]
        read_liberty $kit/lib/NLDM/$master.lib
    }
    read_lef $lane_lef
    read_liberty $lane_lib
}

# Instances of a master whose names match a pattern, in name order
proc instances_of {master {pattern .*}} {
    set found {}
    foreach inst [[block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [regexp "^$pattern\$" $name]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc snap {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}
