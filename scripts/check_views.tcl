source $::env(DESIGN_SETUP)
set step $::env(VIEWS_STEP)
set handoff $::env(VIEWS_HANDOFF)
set final $::env(VIEWS_FINAL)
set work $::env(VIEWS_WORK)
set lines {}
set failures {}

# the specification's driver of every input
set port_driver sg13g2_buf_4

proc note {line} { lappend ::lines $line }
proc fail {message} { lappend ::failures $message }

proc finish {} {
    set verdict [expr {[llength $::failures] ? "fail" : "pass"}]
    set out [open $::work/$::step.txt w]
    foreach line $::lines { puts $out $line }
    foreach failure $::failures { puts $out "FAIL $failure" }
    puts $out "$::step: $verdict"
    close $out
    foreach failure $::failures { puts "FAIL $failure" }
    puts "$::step: $verdict"
    exit [expr {$verdict eq "fail"}]
}

proc require {args} {
    foreach file $args {
        if {![file readable $file]} { fail "missing input $file" }
    }
    if {[llength $::failures]} finish
}

# runs the commands in the caller's scope and fails on every warning or error they print
proc quietly {label commands} {
    set ::printed ""
    set stopped [catch {uplevel 1 [list with_output_to_variable ::printed $commands]} message]
    puts -nonewline $::printed
    set count 0
    foreach line [split $::printed \n] {
        if {![regexp {^(\[(WARNING|ERROR)|(Warning|Error):)} $line]} continue
        incr count
        if {$count <= 3} { fail "$label: $line" }
    }
    if {$count > 3} { fail "$label: [expr {$count - 3}] more warnings or errors" }
    if {$stopped} { fail "$label stopped: $message" }
    return $count
}

proc brief {names} {
    if {[llength $names] > 8} { return "[join [lrange $names 0 7] {, }] and [expr {[llength $names] - 8}] more" }
    join $names {, }
}

proc read_cell_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs { read_lef $lef }
}

# pin and obstruction shapes as {layer xmin ymin xmax ymax} in database units
proc shape {box {dx 0} {dy 0}} {
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
    list $name [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]
}

proc unloaded {port} {
    expr {[get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]]}
}

# a finite time from a property, or nothing for INF
proc number {text} {
    expr {[regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} $text] ? $text : ""}
}

# worst slack from an input to ends that have a capture clock, and to ends without one (a
# bypass mux's input that case analysis cuts off), since the model can hold only the first
proc clocked_slack {port} {
    set clocked ""
    set unclocked ""
    set unclocked_end ""
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                     -unique_paths_to_endpoint] {
        set slack [sta::time_sta_ui [$end slack]]
        if {[$end target_clk] eq "NULL"} {
            if {$unclocked eq "" || $slack < $unclocked} {
                set unclocked $slack
                set unclocked_end [get_full_name [$end pin]]
            }
        } elseif {$clocked eq "" || $slack < $clocked} {
            set clocked $slack
        }
    }
    list $clocked $unclocked $unclocked_end
}

# an endpoint that check_setup calls unconstrained, reached from the resets, whose 6.0 ns bound
# times it all the same; the worst such path must carry the bound and a slack
proc bounded_endpoint {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { return 0 }
    set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {![llength $ends]} { return 0 }
    set end [lindex $ends 0]
    expr {[$end is_path_delay] && [number [sta::time_sta_ui [$end slack]]] ne ""}
}

# abstract against the routed DEF
if {$step eq "abstract"} {
    set lef $handoff/$design.lef
    set def $final/$design.def
    require $lef $def
    read_cell_views
    quietly "abstract" { read_lef $lef }
    quietly "routed layout" { read_def $def }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        fail "$lef has no macro $design"
        finish
    }

    # size
    set die [$block getDieArea]
    set die_size [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    set macro_size [format "%.3f x %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    note "abstract: macro $macro_size um, die $die_size um"
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        fail "macro size $macro_size um differs from the die area $die_size um"
    }

    # pins, by name and by shape
    set layout_pins {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend shapes [shape $box [$die xMin] [$die yMin]] }
        }
        dict set layout_pins [$bterm getName] [lsort $shapes]
    }
    set abstract_pins {}
    set top_shapes {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend shapes [shape $box] }
        }
        dict set abstract_pins [$mterm getName] [lsort $shapes]
        foreach item $shapes {
            if {[lindex $item 0] in {TopVia2 TopMetal2}} { lappend top_shapes "pin [$mterm getName] $item" }
        }
    }
    set missing [lsort [lmap name [dict keys $layout_pins] { if {[dict exists $abstract_pins $name]} continue; set name }]]
    set extra [lsort [lmap name [dict keys $abstract_pins] { if {[dict exists $layout_pins $name]} continue; set name }]]
    if {[llength $missing]} { fail "[llength $missing] DEF pins missing from the abstract: [brief $missing]" }
    if {[llength $extra]} { fail "[llength $extra] abstract pins not in the DEF: [brief $extra]" }
    set equal 0
    dict for {name shapes} $layout_pins {
        if {![dict exists $abstract_pins $name]} continue
        set abstract_shapes [dict get $abstract_pins $name]
        if {$abstract_shapes eq $shapes} {
            incr equal
            continue
        }
        set only_abstract [lmap item $abstract_shapes { if {$item in $shapes} continue; set item }]
        set only_layout [lmap item $shapes { if {$item in $abstract_shapes} continue; set item }]
        fail "pin $name: abstract shapes [brief $only_abstract], DEF shapes [brief $only_layout] (database units)"
    }
    note "pins: [dict size $layout_pins] in the DEF, [dict size $abstract_pins] in the abstract, $equal with equal layers and rectangles"

    # supplies on TopMetal1, nothing on TopMetal2
    foreach supply [dict keys $supply_pins] {
        if {![dict exists $abstract_pins $supply]} {
            fail "supply pin $supply missing from the abstract"
            continue
        }
        set layers [lsort -unique [lmap item [dict get $abstract_pins $supply] { lindex $item 0 }]]
        note "supply $supply: [llength [dict get $abstract_pins $supply]] shapes on $layers"
        if {$layers ne "TopMetal1"} { fail "supply pin $supply lies on $layers, not on TopMetal1 alone" }
    }
    set obstructions [$master getObstructions]
    foreach box $obstructions {
        set item [shape $box]
        if {[lindex $item 0] in {TopVia2 TopMetal2}} { lappend top_shapes "obstruction $item" }
    }
    note "TopMetal2 and TopVia2: [llength $top_shapes] shapes in the abstract's pins and [llength $obstructions] obstructions"
    foreach item $top_shapes { fail "abstract reaches TopMetal2: $item" }
    finish
}

# constraints of one mode
if {[string match sdc_* $step]} {
    set mode [string range $step 4 end]
    set netlist $handoff/$design.v
    set sdc $handoff/$design.$mode.sdc
    require $netlist $sdc {*}$liberty(slow)
    read_cell_views
    foreach lib $liberty(slow) { read_liberty $lib }
    read_verilog $netlist
    link_design $design
    set problems [quietly "$mode constraints" { read_sdc $sdc }]
    note "$mode constraints: $problems warnings or errors in reading [file tail $sdc]"

    # check_setup prints a count for each kind of gap and then the names behind it
    with_output_to_variable report { check_setup -verbose }
    set counts {}
    set names {}
    foreach line [split $report \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: There (?:are|is) ([0-9]+) (.+)\.$} $line -> count kind]} {
            dict set counts $kind $count
            dict set names $kind {}
        } elseif {[info exists kind] && [regexp {^\s+(\S+)$} $line -> name]} {
            dict lappend names $kind $name
        } else {
            fail "$mode: unparsed line of check_setup: $line"
        }
    }
    set unconstrained {}
    set idle_inputs {}
    set bounded {}
    dict for {kind count} $counts {
        note "$mode check_setup: $count $kind: [brief [dict get $names $kind]]"
        if {![string match "unconstrained endpoint*" $kind]} continue
        foreach name [dict get $names $kind] {
            set port [get_ports -quiet $name]
            if {$port ne "" && [unloaded $port]} {
                lappend idle_inputs $name
            } elseif {$port eq "" && [bounded_endpoint $name]} {
                lappend bounded $name
            } else {
                lappend unconstrained $name
            }
        }
        if {[llength [dict get $names $kind]] != $count} { fail "$mode: check_setup names [llength [dict get $names $kind]] of $count unconstrained endpoints" }
    }
    if {![dict size $counts]} { note "$mode check_setup: no gaps" }
    note "$mode: [llength $unconstrained] unconstrained endpoints, besides [llength $idle_inputs] input ports that drive nothing"
    if {[llength $bounded]} { note "$mode: [llength $bounded] endpoints timed by a maximum delay alone: [brief $bounded]" }
    if {[llength $unconstrained]} { fail "$mode: [llength $unconstrained] unconstrained endpoints: [brief $unconstrained]" }
    finish
}

# routed block at one corner
if {[string match block_* $step]} {
    set corner [string range $step 6 end]
    set odb $final/$design.odb
    set spef $final/$design.$corner.spef
    set sdc $handoff/model.sdc
    require $odb $spef $sdc {*}$liberty($corner)
    read_cell_views
    define_corners $corner
    foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
    read_db $odb
    set ::clock_tree_built 1
    quietly "model constraints" { read_sdc $sdc }
    set_propagated_clock [all_clocks]
    quietly "$corner parasitics" { read_spef -corner $corner $spef }

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [$clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name ni [dict keys $supply_pins]} { dict set ports $name $port }
    }
    set credited {}
    dict for {name port} $ports {
        dict set credited $name [list [get_property $port slack_max] [get_property $port slack_min]]
    }

    # the model has no clock path in common with a reference pin, so the block is compared
    # without clock reconvergence pessimism removal and the credit is only reported
    set ::sta_crpr_enabled 0
    set bound_ports {}
    set data [open $work/${corner}_ports.txt w]
    dict for {name port} $ports {
        set direction [get_property $port direction]
        set row [list name $name direction $direction]
        set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
        if {$name in $clock_ports} {
            puts $data [list {*}$row kind clock]
            continue
        }
        if {$value in {0 1}} {
            puts $data [list {*}$row kind case value $value]
            continue
        }
        if {[unloaded $port]} {
            puts $data [list {*}$row kind unloaded]
            continue
        }
        lappend row slack_max [get_property $port slack_max] slack_min [get_property $port slack_min]
        lassign [dict get $credited $name] credited_max credited_min
        lappend row credited_max $credited_max credited_min $credited_min

        # figures for the wrapper: the arrival at each input and, at each output, the output
        # delay less the latency of its reference pin, since the model's clock pin has none
        set clocks {}
        set bounded 0
        foreach side {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
            } else {
                set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
            }
            foreach end $ends {
                if {[$end is_path_delay]} { set bounded 1 }
                if {$direction eq "input"} {
                    set clock [$end startpoint_clock]
                    if {$clock ne "NULL"} { lappend clocks [get_name $clock] }
                } elseif {[$end is_output_delay]} {
                    lappend clocks [get_name [$end target_clk]]
                    set margin [sta::time_sta_ui [$end margin]]
                    set latency [sta::time_sta_ui [$end target_clk_delay]]
                    # a min output delay enters the margin with its sign turned
                    lappend row offset_$side [expr {$side eq "max" ? $margin - $latency : -$margin - $latency}]
                }
            }
        }
        set clocks [lsort -unique $clocks]
        if {$direction eq "input"} {
            foreach side {max min} {
                foreach edge {rise fall} { lappend row arrival_${side}_$edge [get_property $port arrival_${side}_$edge] }
            }
        }
        set kind [expr {![llength $clocks] && $bounded ? "bound" : "timed"}]
        if {$kind eq "bound"} {
            lappend bound_ports $name
            lassign [clocked_slack $port] clocked unclocked unclocked_end
            if {$clocked eq ""} { fail "bound $name: no end with a capture clock" }
            dict set row slack_max $clocked
            if {$unclocked ne ""} {
                note [format "bound %s: worst end with a capture clock %.4f ns; %s, without one, %.4f ns, left out" \
                    $name $clocked $unclocked_end $unclocked]
            }
        }
        puts $data [list {*}$row kind $kind clocks $clocks]
    }
    close $data
    note "block $corner: [dict size $ports] ports timed under [file tail $sdc] with [file tail $spef]"

    # the inputs again behind the specification's driver, which model.sdc leaves out; the
    # clocks keep their ideal edge, so only the data transition at each input changes
    set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]
    set_driving_cell -lib_cell $port_driver -pin X $data_inputs
    set data [open $work/${corner}_driven.txt w]
    set driven 0
    foreach port $data_inputs {
        set name [get_full_name $port]
        if {$name in [dict keys $supply_pins]} continue
        set slack_max [get_property $port slack_max]
        if {$name in $bound_ports} { set slack_max [lindex [clocked_slack $port] 0] }
        puts $data [list name $name slack_max $slack_max slack_min [get_property $port slack_min]]
        incr driven
    }
    close $data
    note "block $corner: $driven inputs timed again behind $port_driver"
    finish
}

# timing model of one corner in a wrapper
if {[string match model_* $step]} {
    set corner [string range $step 6 end]
    set lib $handoff/${design}_$corner.lib
    set sdc $handoff/model.sdc
    set figures $work/${corner}_ports.txt
    set driven_figures $work/${corner}_driven.txt
    set cell_lib [lsearch -inline $liberty($corner) */sg13g2_stdcell_*]
    require $lib $sdc $figures $driven_figures $cell_lib
    define_corners $corner
    quietly "$corner model" { read_liberty -corner $corner $lib }
    # for the port driver only
    quietly "$corner cells" { read_liberty -corner $corner $cell_lib }
    set cell [get_lib_cells -quiet */$design]
    if {[llength $cell] != 1} {
        fail "[file tail $lib] holds no cell $design"
        finish
    }

    set buses {}
    set directions {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
            dict lappend buses $bus $bit
            set name $bus
        }
        dict set directions $name [get_property $pin direction]
    }
    set wrapper $work/${corner}_wrapper.v
    set out [open $wrapper w]
    puts $out "module ${design}_wrapper ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
        set range ""
        if {[dict exists $buses $name]} {
            set bits [dict get $buses $name]
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        }
        puts $out "    $direction $range$name;"
    }
    puts $out "    $design model ([join [lmap name [dict keys $directions] { string cat . $name ( $name ) }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ${design}_wrapper
    # the model's clock-to-output arcs are underated and take the derates of the constraints
    # like any cell, while its setup and hold arcs already hold derated times
    quietly "model constraints" { read_sdc $sdc }
    # propagated clocks keep the latency that the model's arcs hold; with ideal clocks the
    # timer would take the model's clock tree path out of every arc
    set_propagated_clock [all_clocks]

    set rows {}
    set handle [open $figures]
    foreach line [split [read $handle] \n] {
        if {$line eq ""} continue
        if {[catch {dict get $line kind} kind] || [catch {dict get $line name} name]} {
            fail "unparsed line in [file tail $figures]: [string range $line 0 80]"
            continue
        }
        dict set rows $name $line
    }
    close $handle
    if {![dict size $rows]} { fail "[file tail $figures] lists no port" }
    if {[llength $failures]} finish

    # block's port figures
    dict for {name row} $rows {
        set port [get_ports -quiet $name]
        if {$port eq "" || [dict get $row kind] ne "timed"} continue
        set clocks [dict get $row clocks]
        if {![llength $clocks]} continue
        if {[llength $clocks] > 1} {
            fail "port $name is timed against [llength $clocks] clocks ($clocks), so its figures can't be set"
            continue
        }
        foreach side {max min} {
            foreach edge {rise fall} {
                if {![dict exists $row arrival_${side}_$edge]} continue
                set arrival [number [dict get $row arrival_${side}_$edge]]
                if {$arrival ne ""} { set_input_delay -clock $clocks -$side -$edge $arrival $port }
            }
            if {[dict exists $row offset_$side]} {
                set_output_delay -clock $clocks -$side [dict get $row offset_$side] $port
            }
        }
    }

    # ports both ways
    foreach name [dict keys $rows] {
        if {[get_ports -quiet $name] eq ""} { fail "port $name of the block is missing from the model" }
    }
    foreach port [get_ports *] {
        if {![dict exists $rows [get_full_name $port]]} { fail "model port [get_full_name $port] is no port of the block" }
    }

    # port slacks against the block
    # the model's own error, mostly slew merging where inputs meet (scripts/README.rst)
    set tolerance 0.010
    set compared {}
    set exempt {}
    dict for {name row} $rows {
        set port [get_ports -quiet $name]
        if {$port eq ""} continue
        switch [dict get $row kind] {
            clock { dict lappend exempt "clock" $name }
            case { dict lappend exempt "held at [dict get $row value] by case analysis" $name }
            unloaded { dict lappend exempt "drives nothing in the block" $name }
        }
        # the resets carry only a max-delay bound, which the model holds as setup arcs
        if {[dict get $row kind] ni {timed bound}} continue
        set timed 0
        foreach check {setup hold} side {max min} {
            set block [number [dict get $row slack_$side]]
            set model [number [get_property $port slack_$side]]
            if {$block eq "" && $model eq ""} continue
            set timed 1
            if {$block eq ""} {
                fail "port $name: the model has a $check arc that the block does not time"
            } elseif {$model eq ""} {
                fail "port $name: no $check arc in the model"
            } else {
                set difference [expr {$model - $block}]
                set credited [number [dict get $row credited_$side]]
                set credit [expr {$credited eq "" ? 0.0 : $credited - $block}]
                lappend compared [list $name [dict get $row direction] $check $model $block $difference $credit]
                if {abs($difference) > $tolerance} {
                    fail [format "port %s %s: model slack %.4f ns, block %.4f ns, off by %+.4f ns" $name $check $model $block $difference]
                }
            }
        }
        if {!$timed} { fail "port $name is not timed in the block, though it drives a load and no case analysis holds it" }
    }

    # report and table
    set compared [lsort -real -decreasing -index 0 [lmap item $compared { list [expr {abs([lindex $item 5])}] {*}$item }]]
    set table [open $work/${corner}_compare.txt w]
    puts $table [format "%-16s %-6s %-5s %9s %9s %10s %8s" port side check model block difference crpr]
    foreach item $compared { puts $table [format "%-16s %-6s %-5s %9.4f %9.4f %+10.4f %8.4f" {*}[lrange $item 1 end]] }
    close $table
    note "model $corner: tolerance $tolerance ns on the slack of [llength $compared] port checks (model less block, ns)"
    foreach direction {input output} {
        foreach check {setup hold} {
            set group [lsearch -all -inline -index 2 [lsearch -all -inline -index 3 $compared $check] $direction]
            if {![llength $group]} continue
            set differences [lmap item $group { lindex $item 6 }]
            set credits [lmap item $group { expr {abs([lindex $item 7])} }]
            note [format "  %-6s %-5s %3d ports: %+.4f to %+.4f, worst at %s; crpr credit of the block up to %.4f" \
                $direction $check [llength $group] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
                [lindex $group 0 1] [tcl::mathfunc::max {*}$credits]]
        }
    }
    foreach item $compared {
        if {[dict get [dict get $rows [lindex $item 1]] kind] ne "bound"} continue
        note [format "  bound %-10s %-5s model %8.4f block %8.4f difference %+.4f" {*}[lrange $item 1 1] {*}[lrange $item 3 6]]
    }
    foreach item [lrange $compared 0 4] {
        note [format "  %-16s %-6s %-5s model %8.4f block %8.4f difference %+.4f" {*}[lrange $item 1 6]]
    }
    dict for {reason names} $exempt { note "  exempt, $reason: [join [lsort -dictionary $names] {, }]" }

    # the same inputs behind the specification's driver, against the block's figures so driven
    set driven_rows {}
    set handle [open $driven_figures]
    foreach line [split [read $handle] \n] {
        if {$line eq ""} continue
        if {[catch {dict get $line name} name] || [catch {dict get $line slack_max}] || [catch {dict get $line slack_min}]} {
            fail "unparsed line in [file tail $driven_figures]: [string range $line 0 80]"
            continue
        }
        dict set driven_rows $name $line
    }
    close $handle
    set clock_ports [lmap name [dict keys $rows] { if {[dict get $rows $name kind] ne "clock"} continue; set name }]
    set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]
    set_driving_cell -lib_cell $port_driver -pin X $data_inputs
    set driven_compared {}
    dict for {name row} $rows {
        if {[dict get $row kind] ni {timed bound} || [dict get $row direction] ne "input"} continue
        if {![dict exists $driven_rows $name]} {
            fail "port $name has no figures behind $port_driver in [file tail $driven_figures]"
            continue
        }
        set port [get_ports $name]
        foreach check {setup hold} side {max min} {
            set block [number [dict get $driven_rows $name slack_$side]]
            set model [number [get_property $port slack_$side]]
            if {$block eq "" && $model eq ""} continue
            if {$block eq "" || $model eq ""} {
                fail "port $name behind $port_driver: $check slack [expr {$model eq "" ? "missing in the model" : "missing in the block"}]"
                continue
            }
            set difference [expr {$model - $block}]
            lappend driven_compared [list [expr {abs($difference)}] $name $check $model $block $difference]
            if {abs($difference) > $tolerance} {
                fail [format "port %s %s behind %s: model slack %.4f ns, block %.4f ns, off by %+.4f ns" $name $check $port_driver $model $block $difference]
            }
        }
    }
    set driven_compared [lsort -real -decreasing -index 0 $driven_compared]
    set table [open $work/${corner}_driven_compare.txt w]
    puts $table [format "%-16s %-5s %9s %9s %10s" port check model block difference]
    foreach item $driven_compared { puts $table [format "%-16s %-5s %9.4f %9.4f %+10.4f" {*}[lrange $item 1 end]] }
    close $table
    if {![llength $driven_compared]} {
        fail "no input compared behind $port_driver"
    } else {
        set differences [lmap item $driven_compared { lindex $item 5 }]
        note [format "model %s behind %s: %d input checks, %+.4f to %+.4f, worst at %s %s" $corner $port_driver \
            [llength $driven_compared] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
            [lindex $driven_compared 0 1] [lindex $driven_compared 0 2]]
    }
    finish
}

fail "unknown step $step"
finish
