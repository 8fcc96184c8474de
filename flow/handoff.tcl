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
write_timing_model -corner $corner -library_name ${design}_$corner $out/${design}_$corner.lib
