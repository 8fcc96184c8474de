set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# libraries, slow corner, cells before macros
foreach lib $::env(SYNTH_LIBERTY) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] { read_lef $lef }

# scan flops are swapped in after the floorplan
set_dont_use $::env(SYNTH_DONT_USE)

read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
set_flatten_separator /

# units stay whole so that every cell carries its unit's path, for the regions
set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)

# keep every register of the source, so that the rtl check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)
# high effort met the clock on the estimate where the default missed it by 0.45 ns, for 0.7% more cells;
# a choices file of an earlier run, given as the script's word, has the operators built as that run
# built them, so that a changed RTL keeps the release's arithmetic and stays provable against its layout
set like {}
if {[llength $argv] > 0} { set like [list -like [lindex $argv 0]] }
synthesize -effort high -stages $out/stages {*}$like
write_netlist -flat -paths $out/$::env(DESIGN).v
report_choices > $out/choices.txt

# reports
report_results > $out/report.txt
report_design_area >> $out/report.txt
report_checks -path_count 5 >> $out/report.txt

# cells by top-level unit
set count [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
    dict incr count $unit
}
set file [open $out/cells_by_unit.txt w]
foreach unit [lsort [dict keys $count]] { puts $file [format "%-14s %7d" $unit [dict get $count $unit]] }
set total 0
foreach value [dict values $count] { incr total $value }
puts $file [format "%-14s %7d" total $total]
close $file
