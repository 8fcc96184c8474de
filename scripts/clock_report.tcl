# sinks and limits; the limits are the slow corner's, and the fast corner is reported for
# balancing with the blocks around it
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set macro_clock_pin A_CLK
set read_registers {read_data*}
set input_registers {enable_q* write_q* read_q* address_q* write_data_q*}
set insertion_limit 2.7
set skew_limit 0.6
set macro_offset_limit 0.2

source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
set def_file $::env(CLOCK_DEF)
set spef_files [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set report_file $::env(CLOCK_REPORT)

read_views
read_def $def_file
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl

# the tree's own delays, without the on-chip variation derates
unset_timing_derate
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set clock_loads [llength [[[[ord::get_db_block] findBTerm $clock_port] getNet] getITerms]]
if {$clock_loads > 100} { error "$def_file has no clock tree: $clock_loads pins on the $clock_port port net" }
set_propagated_clock [all_clocks]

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

# rising-edge arrival of each clock at a pin, in ns
proc arrivals {pin} {
    with_output_to_variable text [list report_arrival -scene $::corner -digits 4 $pin]
    set found {}
    foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
        dict set found $clock [expr {($early + $late) / 2.0}]
    }
    if {![dict size $found]} { error "no rising clock arrival at [get_full_name $pin]: $text" }
    return $found
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# every register and SRAM clock pin
set macros {}
foreach master $macro_masters {
    lappend macros {*}[get_cells -quiet -filter "ref_name == $master"]
}
if {![llength $macros]} { error "no SRAM of $macro_masters in $def_file" }
set sinks [all_registers -edge_triggered -clock_pins]
foreach macro $macros { lappend sinks [get_pins -of_objects $macro -filter "name == $macro_clock_pin"] }

set by_clock [dict create]
foreach pin $sinks {
    dict for {clock time} [arrivals $pin] {
        dict lappend by_clock $clock [list $time [get_full_name $pin]]
    }
}

set out [open $report_file w]
puts $out "clock tree of $def_file"
puts $out "$corner corner, $parasitics, no derates"
puts $out ""
puts $out [format "%-8s %6s %9s %9s %9s %9s" clock sinks earliest latest mean skew]

set failures {}
dict for {clock entries} $by_clock {
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] earliest early_pin
    lassign [lindex $sorted end] latest late_pin
    set skew [expr {$latest - $earliest}]
    puts $out [format "%-8s %6d %9.3f %9.3f %9.3f %9.3f" $clock [llength $entries] $earliest $latest \
        [mean [lmap entry $entries { lindex $entry 0 }]] $skew]
    if {$latest > $insertion_limit} {
        lappend failures [format "%s insertion %.3f ns at %s, over %.2f ns" $clock $latest $late_pin $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.3f ns (%s to %s), over %.2f ns" $clock $skew $early_pin $late_pin $skew_limit]
    }
}
puts $out ""

# by unit, and by state unit inside the trellis
puts $out [format "%-28s %6s %9s %9s %9s" unit sinks earliest latest mean]
set by_unit [dict create]
foreach entry [dict get $by_clock $clock_port] {
    lassign $entry time pin
    set parts [split $pin /]
    set unit [lindex $parts 0]
    if {$unit eq "u_trellis" && [string match "u_state*" [lindex $parts 1]]} {
        set unit u_trellis/[lindex $parts 1]
    }
    dict lappend by_unit $unit $time
}
foreach unit [lsort [dict keys $by_unit]] {
    set times [dict get $by_unit $unit]
    puts $out [format "%-28s %6d %9.3f %9.3f %9.3f" $unit [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}
puts $out ""

# each SRAM against the registers beside it
proc wrapper_registers {wrapper patterns} {
    set cells [get_cells -quiet [lmap pattern $patterns { string cat $wrapper / $pattern }]]
    if {![llength $cells]} { error "no register $patterns in $wrapper" }
    get_pins -of_objects $cells -filter "is_register_clock"
}

proc mean_arrival {pins clock} {
    mean [lmap pin $pins { dict get [arrivals $pin] $clock }]
}

puts $out [format "%-28s %9s %9s %9s %9s %9s" SRAM clock "read regs" offset "input regs" offset]
foreach macro [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $macros] {
    set name [get_full_name $macro]
    set wrapper [file dirname $name]
    set clock_pin [get_pins -of_objects $macro -filter "name == $macro_clock_pin"]
    set macro_arrivals [arrivals $clock_pin]
    set clock [lindex [dict keys $macro_arrivals] 0]
    set at [dict get $macro_arrivals $clock]
    set read_mean [mean_arrival [wrapper_registers $wrapper $read_registers] $clock]
    set input_mean [mean_arrival [wrapper_registers $wrapper $input_registers] $clock]
    set read_offset [expr {$at - $read_mean}]
    set input_offset [expr {$at - $input_mean}]
    puts $out [format "%-28s %9.3f %9.3f %9.3f %9.3f %9.3f" $wrapper $at $read_mean $read_offset $input_mean $input_offset]
    foreach kind {read input} offset [list $read_offset $input_offset] {
        if {abs($offset) > $macro_offset_limit} {
            lappend failures [format "%s clocked %.3f ns from its %s registers, over %.2f ns" $wrapper $offset $kind $macro_offset_limit]
        }
    }
}
puts $out ""

if {[llength $failures]} {
    puts $out "clock report: FAIL"
    foreach line $failures { puts $out "  $line" }
} else {
    puts $out "clock report: pass"
}
close $out

set text [open $report_file]
puts [read $text]
close $text
if {[llength $failures]} { exit 1 }
