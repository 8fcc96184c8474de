source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
read_stage place

set block [ord::get_db_block]

# clock gates at the centroid of their registers, so that each gated branch starts amid its sinks
proc centre_of_loads {net driver} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $driver} continue
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} { return "" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    set net [[$inst findITerm $clock_gate_output] getNet]
    if {$net eq "NULL"} continue
    set centre [centre_of_loads $net $inst]
    if {$centre eq ""} continue
    lassign $centre x y
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box dx] / 2}] [expr {$y - [$box dy] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
}
puts "clock gates moved to their registers: $moved"
detailed_placement

# tree from clk at the south-west corner; the trunk levels get a double-spaced rule
estimate_parasitics -placement
if {[info exists ::env(CLOCK_HOOK)] && $::env(CLOCK_HOOK) ne ""} {
    source $::env(CLOCK_HOOK)
} else {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer_list \
        -sink_clustering_size $clock_sink_cluster -apply_ndr half
}

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the tree reaches a lone SRAM clock pin early, which costs hold at the SRAM inputs and the
# read path's margin against its registers, so a delay buffer goes in front of each SRAM
# that is early by more than the tolerance
proc mean_clock_arrival {pins} {
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

foreach master $macro_masters {
    foreach macro [get_cells -quiet -filter "ref_name == $master"] {
        set name [get_full_name $macro]
        set wrapper [file dirname $name]
        set registers [get_cells -quiet [lmap pattern $sram_registers { string cat $wrapper / $pattern }]]
        set register_pins [get_pins -of_objects $registers -filter "is_register_clock"]
        set target [mean_clock_arrival $register_pins]
        for {set step 0} {$step < $sram_clock_delay_steps} {incr step} {
            set clock_pin [get_pins $name/$macro_clock_pin]
            set offset [expr {[get_property $clock_pin arrival_max_rise] - $target}]
            if {$offset > -$sram_clock_tolerance} break
            insert_buffer -buffer_cell $sram_clock_delay_cell -load_pins $clock_pin \
                -buffer_name [string map {/ _} $wrapper]_clock_delay$step \
                -net_name [string map {/ _} $wrapper]_clock_delay$step
            estimate_parasitics -placement
        }
        set offset [expr {[get_property [get_pins $name/$macro_clock_pin] arrival_max_rise] - $target}]
        puts [format "%s clocked %+.3f ns from its registers, %d delay buffers" $wrapper $offset $step]
    }
}
detailed_placement

file mkdir $build/cts
report_clock_latency > $build/cts/latency.txt
report_clock_skew >> $build/cts/latency.txt

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts $build/cts/report.txt
write_stage cts
