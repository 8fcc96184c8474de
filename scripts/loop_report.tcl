# register patterns of the two loops: the select slot closes the metric loop from the branch
# bundle to the metric, survivor and residual registers, and the metric slot runs from the
# survivor and residual to the next bundle
set state_registers {u_trellis/u_state*/bundle* u_trellis/u_state*/metric* u_trellis/u_state*/residual*}
set survivor_registers {u_trellis/u_state*/survivor* u_trellis/u_state*/residual*}
set branch_registers {u_trellis/u_state*/bundle*}
set data_pin D
set path_count 5

source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
set def_file $::env(LOOP_DEF)
set spef_files [expr {[info exists ::env(LOOP_SPEF)] ? $::env(LOOP_SPEF) : ""}]
set report_file $::env(LOOP_REPORT)
set sdc_file $::env(LOOP_SDC)

# every exception of the constraints is recorded as it is read
set exceptions {}
proc record_exception {call operation} {
    lappend ::exceptions [list [namespace tail [lindex $call 0]] [lrange $call 1 end]]
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    trace add execution $command enter record_exception
}

read_views
read_def $def_file
read_sdc $sdc_file
source $platform/setRC.tcl

# functional mode, as at sign-off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# a port net that still reaches thousands of pins has no tree yet
set clock_loads [llength [[[[ord::get_db_block] findBTerm $clock_port] getNet] getITerms]]
set clock_mode [expr {$clock_loads > 100 ? "ideal" : "propagated"}]
if {$clock_mode eq "propagated"} { set_propagated_clock [all_clocks] }

# parasitics: one SPEF for every corner, or corner=FILE pairs
if {$spef_files eq ""} {
    estimate_parasitics -placement
    set parasitics "placement estimates"
} else {
    foreach item $spef_files {
        if {[regexp {^(\w+)=(.+)$} $item -> spef_corner file]} {
            read_spef -corner $spef_corner $file
        } else {
            read_spef $item
        }
    }
    set parasitics "SPEF $spef_files"
}

proc registers {patterns} {
    set all [dict create]
    foreach cell [all_registers -cells] { dict set all $cell 1 }
    set cells [lmap cell [get_cells -quiet $patterns] { expr {[dict exists $all $cell] ? $cell : [continue]} }]
    if {![llength $cells]} { error "no register matches $patterns" }
    return $cells
}

proc data_pins {cells} {
    set pins [get_pins -quiet -of_objects $cells -filter "name == $::data_pin"]
    if {![llength $pins]} { error "registers have no $::data_pin pin" }
    return $pins
}

set loops [dict create \
    "state metric loop" [list [registers $state_registers] [registers $state_registers]] \
    "survivor to branch metric" [list [registers $survivor_registers] [registers $branch_registers]]]

proc ns {seconds} { expr {$seconds * 1e9} }

# late arrival of the launching edge at the start register's clock pin
proc launch_arrival {path_end corner} {
    set cell [get_cells -of_objects [get_property $path_end startpoint]]
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
    set clock [get_name [get_property $path_end startpoint_clock]]
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $clock_pin]
    if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
        error "no $clock arrival at [get_full_name $clock_pin]: $text"
    }
    return $late
}

# cell and wire share of a path, from the arrival at each point
proc split_delay {path_end corner} {
    set launch [launch_arrival $path_end $corner]
    set previous $launch
    set cell 0.0
    set wire 0.0
    set cells 0
    foreach point [get_property $path_end points] {
        set arrival [get_property $point arrival]
        set step [expr {$arrival - $previous}]
        if {[get_property [get_property $point pin] direction] eq "output"} {
            set cell [expr {$cell + $step}]
            incr cells
        } else {
            set wire [expr {$wire + $step}]
        }
        set previous $arrival
    }
    list $launch $cell $wire $cells
}

# a loop path must be an ordinary single-cycle check
proc exception_on_path {path_end role} {
    if {[$path_end is_unconstrained]} { return "unconstrained" }
    if {[$path_end is_path_delay]} { return "max or min delay" }
    if {![$path_end is_check]} { return "not a register check" }
    set period [get_property [$path_end target_clk] period]
    set expected [expr {$role eq "setup" ? $period : 0.0}]
    set capture [ns [$path_end target_clk_time]]
    if {abs($capture - $expected) > 1e-3} {
        return [format "captured at %.3f ns, not %.3f" $capture $expected]
    }
    return ""
}

set out [open $report_file w]
puts $out "loop timing of $def_file"
puts $out "$parasitics, $clock_mode clocks ($clock_loads loads on the $clock_port port net)"
puts $out ""

set failures {}
set path_exceptions {}
set loop_clocks {}
foreach corner $corners {
    dict for {loop ends} $loops {
        lassign $ends from to
        set to_pins [data_pins $to]
        set setup_ends [find_timing_paths -from $from -to $to_pins -corner $corner -path_delay max \
            -group_path_count [llength $to_pins] -endpoint_path_count 1 -unconstrained -sort_by_slack]
        set hold_ends [find_timing_paths -from $from -to $to_pins -corner $corner -path_delay min \
            -group_path_count [llength $to_pins] -endpoint_path_count 1 -unconstrained -sort_by_slack]
        if {![llength $setup_ends] || ![llength $hold_ends]} {
            error "$loop: no path from [llength $from] registers to [llength $to_pins] data pins at $corner"
        }

        foreach role {setup hold} path_ends [list $setup_ends $hold_ends] {
            foreach path_end $path_ends {
                set problem [exception_on_path $path_end $role]
                if {$problem ne ""} {
                    lappend path_exceptions "$loop, $corner $role, [get_full_name [get_property $path_end endpoint]]: $problem"
                    continue
                }
                lappend loop_clocks [get_name [get_property $path_end startpoint_clock]] \
                    [get_name [get_property $path_end endpoint_clock]]
            }
        }

        puts $out "$loop, $corner corner, [llength $from] start and [llength $to_pins] end registers"
        puts $out [format "  %8s %8s %8s %8s %8s %6s  %s" slack arrival launch cell wire cells "startpoint -> endpoint"]
        foreach path_end [lrange $setup_ends 0 [expr {$path_count - 1}]] {
            if {[$path_end is_unconstrained]} continue
            lassign [split_delay $path_end $corner] launch cell wire cells
            puts $out [format "  %8.3f %8.3f %8.3f %8.3f %8.3f %6d  %s -> %s" \
                [get_property $path_end slack] [ns [$path_end data_arrival_time]] $launch $cell $wire $cells \
                [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
        set setup_slack [get_property [lindex $setup_ends 0] slack]
        set hold_slack [get_property [lindex $hold_ends 0] slack]
        puts $out [format "  worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_slack $hold_slack]
        puts $out ""
        if {$setup_slack < 0} { lappend failures [format "%s, %s setup %.3f ns" $loop $corner $setup_slack] }
        if {$hold_slack < 0} { lappend failures [format "%s, %s hold %.3f ns" $loop $corner $hold_slack] }
    }
}
set loop_clocks [lsort -unique $loop_clocks]

# exceptions of the constraints whose ends and throughs reach a loop path
proc object_list {items} {
    set objects {}
    foreach item $items {
        if {[sta::is_object $item]} {
            lappend objects $item
            continue
        }
        foreach query {get_clocks get_pins get_cells get_ports get_nets} {
            set found [$query -quiet $item]
            if {[llength $found]} {
                lappend objects {*}$found
                break
            }
        }
    }
    return $objects
}

proc touches {objects cells} {
    if {![llength $objects]} { return 1 }
    foreach object $objects {
        switch [sta::object_type $object] {
            Clock { if {[get_name $object] in $::loop_clocks} { return 1 } }
            Instance { if {$object in $cells} { return 1 } }
            Pin { if {[get_cells -of_objects $object] in $cells} { return 1 } }
        }
    }
    return 0
}

# pins that lie on some path of a loop, found only when an exception has a -through
set cones [dict create]
proc cone {loop from to_pins} {
    if {[dict exists $::cones $loop]} { return [dict get $::cones $loop] }
    set forward [dict create]
    foreach pin [get_fanout -from [get_pins -of_objects $from -filter "direction == output"] -flat] {
        dict set forward [get_full_name $pin] 1
    }
    set both [dict create]
    foreach pin [get_fanin -to $to_pins -flat] {
        set name [get_full_name $pin]
        if {[dict exists $forward $name]} { dict set both $name 1 }
    }
    dict set ::cones $loop $both
    return $both
}

proc through_names {objects} {
    set names {}
    foreach object $objects {
        switch [sta::object_type $object] {
            Pin - Port { lappend names [get_full_name $object] }
            Net { foreach pin [get_pins -of_objects $object] { lappend names [get_full_name $pin] } }
            Instance { foreach pin [get_pins -of_objects $object] { lappend names [get_full_name $pin] } }
        }
    }
    return $names
}

proc exception_touches {loop arguments from to to_pins} {
    set from_objects {}
    set to_objects {}
    set throughs {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -from - -rise_from - -fall_from { lappend from_objects {*}[object_list [lindex $arguments [incr i]]] }
            -to - -rise_to - -fall_to { lappend to_objects {*}[object_list [lindex $arguments [incr i]]] }
            -through - -rise_through - -fall_through { lappend throughs [object_list [lindex $arguments [incr i]]] }
            -comment { incr i }
        }
    }
    if {![touches $from_objects $from] || ![touches $to_objects $to]} { return 0 }
    foreach through $throughs {
        set cone [cone $loop $from $to_pins]
        set hit 0
        foreach name [through_names $through] {
            if {[dict exists $cone $name]} { set hit 1; break }
        }
        if {!$hit} { return 0 }
    }
    return 1
}

# an exception as written, with object lists cut short
proc describe {command arguments} {
    set words [list $command]
    foreach word $arguments {
        set objects [lmap item $word { expr {[sta::is_object $item] ? $item : [continue]} }]
        if {![llength $objects]} {
            lappend words $word
            continue
        }
        set names [lmap object [lrange $objects 0 1] {
            expr {[sta::object_type $object] eq "Clock" ? [get_name $object] : [get_full_name $object]}
        }]
        if {[llength $objects] > 2} { lappend names "and [expr {[llength $objects] - 2}] more" }
        lappend words "{[join $names]}"
    }
    join $words
}

set sdc_exceptions {}
foreach exception $exceptions {
    lassign $exception command arguments
    dict for {loop ends} $loops {
        lassign $ends from to
        if {[exception_touches $loop $arguments $from $to [data_pins $to]]} {
            lappend sdc_exceptions "$loop: [describe $command $arguments]"
        }
    }
}

puts $out "loop clocks: $loop_clocks"
puts $out "exceptions read from $sdc_file: [llength $exceptions]"
if {![llength $sdc_exceptions] && ![llength $path_exceptions]} {
    puts $out "exceptions touching the loop paths: none"
} else {
    puts $out "exceptions touching the loop paths:"
    foreach line [concat $sdc_exceptions [lrange $path_exceptions 0 9]] { puts $out "  $line" }
    if {[llength $path_exceptions] > 10} { puts $out "  and [expr {[llength $path_exceptions] - 10}] more path ends" }
    lappend failures "[llength $sdc_exceptions] constraints and [llength $path_exceptions] path ends with exceptions"
}
puts $out ""
if {[llength $failures]} {
    puts $out "loop report: FAIL"
    foreach line $failures { puts $out "  $line" }
} else {
    puts $out "loop report: pass"
}
close $out

set text [open $report_file]
puts [read $text]
close $text
if {[llength $failures]} { exit 1 }
