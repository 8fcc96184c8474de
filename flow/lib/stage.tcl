# the database escapes separators and brackets in flat names (u_ingest\/u_mem_i0\/macro)
proc inst_path {inst} { string map {\\/ / \\[ [ \\] ]} [$inst getName] }
proc unit_of {inst} { lindex [split [inst_path $inst] /] 0 }

proc is_sync_first {inst} {
    foreach pattern $::sync_first_stage {
        if {[string match $pattern [inst_path $inst]]} { return 1 }
    }
    return 0
}

proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs { read_lef $lef }
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib $::liberty($corner) { read_liberty -corner $corner $lib }
    }
}

# the functional constraints, with the flow's own relaxations of the test ports
proc read_constraints {} {
    read_sdc $::flow_sdc
    foreach port $::flow_free_ports {
        unset_case_analysis [get_ports $port]
    }
    set_false_path -from [get_ports $::flow_untimed_ports]
    set_false_path -setup -from [get_ports $::flow_setup_free_ports]
}

proc read_timing {} {
    read_constraints
    source $::platform/setRC.tcl
    set_timing_derate -early $::derate_early
    set_timing_derate -late $::derate_late
    set_dont_use $::dont_use
}

# behind the tree, port budgets count from the built tree and clocks are propagated
proc read_stage {stage {name ""}} {
    if {$name eq ""} { set name $::design }
    read_views
    read_db $::build/$stage/$name.odb
    if {$stage in {cts route eco final}} { set ::clock_tree_built 1 }
    read_timing
    if {$stage in {cts route eco final}} { set_propagated_clock [all_clocks] }
}

# OpenROAD can't read the router's database, so every stage leaves a DEF too
proc write_stage {stage {name ""}} {
    if {$name eq ""} { set name $::design }
    file mkdir $::build/$stage
    write_db $::build/$stage/$name.odb
    write_def $::build/$stage/$name.def
    write_verilog $::build/$stage/$name.v
}

proc report_stage {stage file} {
    set out [open $file w]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set cell_area [expr {$cell_area + double([$master getArea]) / $dbu / $dbu}]
        incr cells
    }
    puts $out "stage        $stage"
    puts $out [format "cells        %d" $cells]
    puts $out [format "cell_area    %.0f um2" $cell_area]
    puts $out [format "core         %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
    puts $out [format "utilization  %.2f %%" [expr {100.0 * $cell_area / $core_area}]]
    foreach corner $::corners {
        puts $out [format "wns_%s     %.3f ns" $corner [sta::worst_slack -corner $corner -max]]
        puts $out [format "tns_%s     %.3f ns" $corner [sta::total_negative_slack -corner $corner -max]]
        puts $out [format "hold_%s    %.3f ns" $corner [sta::worst_slack -corner $corner -min]]
    }
    close $out
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $file
    foreach corner $::corners { report_checks -path_delay min -corner $corner >> $file }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
