# Run-time copies of the kit's cell models for netlist simulation
#   tclsh checks/cell_models.tcl KIT_VERILOG_DIR OUT_DIR
# The kit ships RVT models only. The LVT and SLVT copies are the same models
# under their own names. Every file repeats the shared primitives, which are
# written once to a file of their own.

# Clock gates, which the models from Liberty leave out: a copy of our own
# model under the name of every clock gate in the libraries
#   tclsh checks/cell_models.tcl -clock-gates MODEL OUT LIBERTY..
if {[lindex $argv 0] eq "-clock-gates"} {
    set libraries [lassign $argv - model out]
    set channel [open $model]
    set text [read $channel]
    close $channel
    if {![regexp {module\s+(\w+)} $text -> model_name]} {
        puts stderr "cell models: no module in $model"
        exit 1
    }
    set names {}
    foreach library $libraries {
        set channel [open $library]
        if {[string match *.gz $library]} {
            zlib push gunzip $channel
        }
        foreach {- name} [regexp -all -inline {cell\s*\(\s*"?(ICG\w+)"?\s*\)} [read $channel]] {
            lappend names $name
        }
        close $channel
    }
    if {![llength $names]} {
        puts stderr "cell models: no clock gate in $libraries"
        exit 1
    }
    set channel [open $out w]
    foreach name [lsort -unique $names] {
        puts $channel [regsub "module\\s+$model_name\\y" $text "module $name"]
    }
    close $channel
    puts "cell models: [llength [lsort -unique $names]] clock gates in $out"
    exit 0
}

lassign $argv source_dir out_dir
if {$out_dir eq ""} {
    puts stderr "usage: tclsh checks/cell_models.tcl KIT_VERILOG_DIR OUT_DIR"
    exit 2
}
set sources [lsort [glob -nocomplain $source_dir/asap7sc7p5t_*_RVT_TT_*.v]]
if {[llength $sources] != 5} {
    puts stderr "cell models: expected 5 RVT model files in $source_dir, found [llength $sources]"
    exit 1
}
file mkdir $out_dir

proc adapt {text vt} {
    # Cells drive their delayed_* inputs only from timing checks, which are off
    # in these runs, so each is tied to its pin.
    set result {}
    foreach line [split $text \n] {
        lappend result $line
        if {[regexp {^\s*wire\s+(delayed_\w+(\s*,\s*delayed_\w+)*)\s*;} $line -> names]} {
            foreach name [regexp -all -inline {delayed_\w+} $names] {
                lappend result "\tassign $name = [string range $name 8 end];"
            }
        }
    }
    set text [join $result \n]

    # Flop outputs change 10 ps, the models' precision, after the edge. With
    # zero-delay clock trees a flop whose clock arrives a delta later would
    # otherwise take the new value.
    regsub -all -line {^(\s*)buf \((QN?|Q), (int_fwire_\w+)\);} $text {\1buf #(0.01) (\2, \3);} text

    if {$vt ne "R"} {
        regsub -all {_ASAP7_75t_R\y} $text "_ASAP7_75t_$vt" text
    }
    regsub -all {\nprimitive\s.*?\nendprimitive} $text {} text
    return $text
}

set written [list $out_dir/primitives.v]
set primitives [open $out_dir/primitives.v w]
set channel [open [lsearch -inline $sources *INVBUF*]]
set found [regexp -all -inline {\nprimitive\s.*?\nendprimitive} [read $channel]]
close $channel
if {![llength $found]} {
    puts stderr "cell models: no primitives in the INVBUF models"
    exit 1
}
puts $primitives "`timescale 1ns/10ps"
puts $primitives [join $found \n]
close $primitives

foreach source $sources {
    set channel [open $source]
    set text [read $channel]
    close $channel
    foreach vt {R L SL} {
        set name [string map [list _RVT_ _${vt}VT_] [file tail $source]]
        set out [open $out_dir/$name w]
        puts -nonewline $out [adapt $text $vt]
        close $out
        lappend written $out_dir/$name
    }
}

set list [open $out_dir/cells.f w]
puts $list [join $written \n]
close $list
puts "cell models: [llength $written] files in $out_dir"
