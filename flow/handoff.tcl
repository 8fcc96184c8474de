source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
set out $build/handoff
set view $::env(HANDOFF_VIEW)
file mkdir $out

# abstract and netlist of the final layout
if {$view eq "layout"} {
    read_stage final
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog $out/$design.v
    exit
}

# constraints of one mode, with the helper's clock arrivals written out as figures
if {[string match sdc_* $view]} {
    read_views
    read_db $build/final/$design.odb
    set ::clock_tree_built 1
    set mode [string range $view 4 end]
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $out/$design.$mode.sdc
    exit
}

# timing model of one corner, alone in its session, since with two corners loaded the fast
# model takes the slow clock-to-output and would hide hold misses at the chip level;
# its constraints have no driving cell, which would be counted into every arc
set corner [string range $view 4 end]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
define_corners $corner
foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $out/${design}_$corner.spef
write_timing_model -corner $corner -library_name ${design}_$corner $out/${design}_$corner.model.lib

# the reset pins' setup arcs count from the model's clock pin and so take off the capture latency,
# which the 6.0 ns bound on the resets leaves out; the latency of the worst register of each port
# and clock, at each clock transition of the tables, is written here and added back to those arcs
# by flow/reset_arcs.py, which makes the arc at least as tight as that register's own path
proc early_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 5 $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):" $text -> early]} {
        error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    return $early
}

set transitions {0 0.0186 0.0391 0.0966 0.174 0.3294 0.6408 1.263 2.5}
set handle [open $out/${design}_$corner.reset_latency.txt w]
foreach port {rst_n cfg_rst_n} {
    set worst {}
    foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        # an end without a capture clock has no clock pin to hang an arc on
        if {[$end target_clk] eq "NULL"} continue
        set clock [get_name [$end target_clk]]
        if {[dict exists $worst $clock] && [lindex [dict get $worst $clock] 0] <= [$end slack]} continue
        set register [get_cells -of_objects [$end pin]]
        dict set worst $clock [list [$end slack] [get_pins -of_objects $register -filter "is_register_clock"]]
    }
    if {![dict size $worst]} { error "no register reached from $port" }
    dict for {clock end} $worst {
        set pin [lindex $end 1]
        set source [lindex [[get_clocks $clock] sources] 0]
        foreach transition $transitions {
            set_input_transition $transition $source
            puts $handle [list $port $clock $transition [early_arrival $pin $clock] [get_full_name $pin]]
        }
        set_input_transition 0 $source
    }
}
close $handle
