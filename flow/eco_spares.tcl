source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)

set out $::env(ECO_OUT)
set step $::env(ECO_STEP)
file mkdir $out
read_views

# report step
if {$step eq "report"} {
    read_db $out/$design.odb
    set ::clock_tree_built 1
    read_timing
    set_propagated_clock [all_clocks]
    foreach corner $corners { read_spef -corner $corner $out/$design.$corner.spef }

    set edit_file [open $out/edit.txt]
    set edit_lines [split [string trimright [read $edit_file]] \n]
    close $edit_file
    set changed {}
    foreach line $edit_lines {
        if {[lindex $line 0] eq "net"} { lappend changed [lindex $line 1] }
    }

    set report [open $out/report.txt w]
    foreach line $edit_lines {
        if {[lindex $line 0] ni {net before}} { puts $report $line }
    }
    puts $report ""
    puts $report [format "%-8s %-6s %10s %10s" corner check before after]
    set misses 0
    foreach corner $corners {
        foreach {check kind} {setup max hold min} {
            set after [sta::worst_slack -corner $corner -$kind]
            set before ""
            foreach line $edit_lines {
                if {[lindex $line 0] eq "before" && [lindex $line 1] eq $corner && [lindex $line 2] eq $check} {
                    set before [lindex $line 3]
                }
            }
            puts $report [format "%-8s %-6s %10.3f %10.3f" $corner $check $before $after]
            if {$after < 0} { incr misses }
        }
    }
    close $report

    # worst paths through the changed nets
    set nets [get_nets -quiet $changed]
    foreach corner $corners {
        foreach kind {max min} {
            report_checks -through $nets -corner $corner -path_delay $kind -fields {slew cap fanout} \
                -format full_clock_expanded >> $out/report.txt
        }
    }
    if {$misses > 0} { error "eco: $misses slack figures below zero after the change" }
    exit
}

# final database, sign-off wires
read_db $::env(ECO_BASE)/$design.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $::env(ECO_BASE)/$design.$corner.spef }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $out/edit.txt w]
foreach corner $corners {
    puts $summary [format "before %s setup %.3f" $corner [sta::worst_slack -corner $corner -max]]
    puts $summary [format "before %s hold %.3f" $corner [sta::worst_slack -corner $corner -min]]
}

# spare list
set spares {}
set spare_file [open $::env(ECO_SPARES)]
set columns {}
while {[gets $spare_file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set fields [split $line ,]
    if {$columns eq ""} {
        set columns $fields
        continue
    }
    set row {}
    foreach column $columns value $fields { dict set row $column $value }
    dict set spares [dict get $row instance] $row
}
close $spare_file
puts "eco: [dict size $spares] spare cells listed"

# cells and wires before the edits
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc wire_mark {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set box [$wire getBBox]
    list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set wires_before {}
foreach net [$block getNets] { dict set wires_before [$net getName] [wire_mark $net] }

global_route -start_incremental

# names with or without escapes
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {/ \\/ [ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {/ \\/ [ \\[ ] \\]} $name]] }
    return $net
}

# netlist pins and gate pins
proc find_pin {spec} {
    set cut [string last / $spec]
    if {$cut < 0} { error "eco: $spec is no pin" }
    set owner [string range $spec 0 $cut-1]
    set pin [string range $spec $cut+1 end]
    if {[dict exists $::gates $owner]} {
        if {![dict exists $::gates $owner $pin]} { error "eco: gate $owner has no pin $pin" }
        lassign [dict get $::gates $owner $pin] inst pin
    } else {
        set inst [find_inst $owner]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    return $iterm
}

proc is_pin {spec} {
    expr {![catch {find_pin $spec}]}
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc touch {net} {
    if {$net ne "NULL"} { lappend ::touched $net }
}

# tie nets are dont_touch, so the mark is lifted for each change and set again
proc detach {iterm} {
    set net [$iterm getNet]
    touch $net
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
}

proc attach {iterm net} {
    if {[$iterm getNet] eq $net} return
    if {[$iterm getNet] ne "NULL"} { detach $iterm }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    touch $net
}

proc tie_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# the clock that a net carries, traced up through buffers and inverters; a copied clock gate
# counts as its enable, so that copies of one gate compare equal
proc clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return "port [[lindex [$net getBTerms] 0] getName]" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::clock_gate_master} { return "gate [[[$inst findITerm GATE] getNet] getName]" }
        if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} { return "cell [$inst getName]" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# free spares
proc spare_free {name} {
    if {[dict exists $::taken $name]} { return 0 }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { return 0 }
    set function [dict get $::spares $name function]
    if {$function eq "flop"} {
        set net [[$inst findITerm D] getNet]
        return [expr {$net ne "NULL" && [tie_driven $net]}]
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
        } elseif {$function eq "diode" ? ($net ne "NULL") : ($net eq "NULL" || ![tie_driven $net])} {
            return 0
        }
    }
    return 1
}

proc nearest_spare {function x y {clock ""}} {
    set best ""
    set best_distance 0
    dict for {name row} $::spares {
        if {[dict get $row function] ne $function || ![spare_free $name]} continue
        set inst [[ord::get_db_block] findInst $name]
        if {$clock ne "" && [clock_root [[$inst findITerm CLK] getNet]] ne $clock} continue
        lassign [pin_location [lindex [$inst getITerms] 0]] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no free spare $function left" }
    return $best
}

# a taken flop keeps clock, reset and scan until the list moves them
proc take_spare {gate inst} {
    set name [$inst getName]
    dict set ::taken $name $gate
    $inst setDoNotTouch 0
    set function [dict get $::spares $name function]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {$function eq "flop" && [[$iterm getMTerm] getName] ne "D"} continue
        detach $iterm
    }
    set box [$inst getBBox]
    puts $::summary [format "spare %s %s %s %.2f %.2f" $gate $name [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

proc centroid {specs} {
    set xs {}
    set ys {}
    foreach spec $specs {
        lassign [pin_location [find_pin $spec]] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# composed functions
set composed {
    and2 {nand2 inv}
    or2 {nor2 inv}
}

proc add_gate {gate function words} {
    if {[dict exists $::gates $gate]} { error "eco: gate $gate is added twice" }
    set near {}
    set clock ""
    set key ""
    foreach word $words {
        if {$word in {near clock}} {
            set key $word
        } elseif {$key eq "near"} {
            lappend near $word
        } elseif {$key eq "clock"} {
            set clock [clock_root [[find_pin $word] getNet]]
        } else {
            error "eco: add $gate: $word is no option"
        }
    }
    if {[llength $near] == 0} { error "eco: add $gate names no pin to be near" }
    lassign [centroid $near] x y
    if {[dict exists $::composed $function]} {
        lassign [dict get $::composed $function] first second
        set inst [nearest_spare $first $x $y]
        take_spare $gate $inst
        lassign [pin_location [lindex [$inst getITerms] 0]] x y
        set inverter [nearest_spare $second $x $y]
        take_spare $gate $inverter
        set inner [odb::dbNet_create [ord::get_db_block] "${gate}_inner"]
        attach [$inst findITerm Y] $inner
        attach [$inverter findITerm A] $inner
        dict set ::gates $gate A [list $inst A]
        dict set ::gates $gate B [list $inst B]
        dict set ::gates $gate X [list $inverter Y]
        return
    }
    set inst [nearest_spare $function $x $y $clock]
    take_spare $gate $inst
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        dict set ::gates $gate $pin [list $inst $pin]
    }
}

# a net is a name, or a pin whose net it is; a new name given with a driven output stands for
# that output's net, so that a spare flop's Q keeps its scan chain
proc join_pins {target pins} {
    set iterms [lmap spec $pins { find_pin $spec }]
    if {[is_pin $target]} {
        set net [[find_pin $target] getNet]
        if {$net eq "NULL"} { error "eco: $target has no net to join" }
    } else {
        set net [find_net $target]
    }
    if {$net eq "NULL"} {
        foreach iterm $iterms {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
    }
    if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $target] }
    foreach iterm $iterms { attach $iterm $net }
}

# nearest tie with a load to spare
set tie_fanout 8
proc tie_pin {spec level} {
    set iterm [find_pin $spec]
    lassign [pin_location $iterm] x y
    set function [dict get {low tielo high tiehi} $level]
    set best ""
    set best_distance 0
    dict for {name row} $::spares {
        if {[dict get $row function] ne $function} continue
        set tie [[ord::get_db_block] findInst $name]
        set net NULL
        foreach item [$tie getITerms] {
            if {[$item isOutputSignal]} { set net [$item getNet] }
        }
        if {$net eq "NULL" || [llength [$net getITerms]] > $::tie_fanout} continue
        lassign [pin_location [lindex [$tie getITerms] 0]] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no $function with a load to spare" }
    attach $iterm $best
}

proc add_diode {target words} {
    set net [expr {[is_pin $target] ? [[find_pin $target] getNet] : [find_net $target]}]
    if {$net eq "NULL"} { error "eco: no net $target for a diode" }
    if {[lindex $words 0] eq "near"} {
        lassign [centroid [lrange $words 1 end]] x y
    } else {
        set xs {}
        set ys {}
        foreach item [$net getITerms] {
            if {![$item isInputSignal]} continue
            lassign [pin_location $item] px py
            lappend xs $px
            lappend ys $py
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
    set diode [nearest_spare diode $x $y]
    take_spare "diode:[$net getName]" $diode
    attach [$diode findITerm A] $net
}

# edit list
set gates {}
set taken {}
set touched {}
set layer_ranges {}
set edit_file [open $::env(ECO_EDITS)]
set number 0
while {[gets $edit_file line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    if {[catch {
        switch [lindex $words 0] {
            add { add_gate [lindex $words 1] [lindex $words 2] [lrange $words 3 end] }
            cut { detach [find_pin [lindex $words 1]] }
            join { join_pins [lindex $words 1] [lrange $words 2 end] }
            tie { tie_pin [lindex $words 1] [lindex $words 2] }
            diode { add_diode [lindex $words 1] [lrange $words 2 end] }
            layers { lappend layer_ranges [lindex $words 1] [lindex $words 2] }
            default { error "eco: [lindex $words 0] is no edit" }
        }
    } message]} {
        error "$::env(ECO_EDITS):$number: $message"
    }
}
close $edit_file

# taken spares fully joined
dict for {name gate} $taken {
    set inst [$block findInst $name]
    if {[dict get $spares $name function] ne "flop"} { $inst setDoNotTouch 1 }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net eq "NULL"} {
            error "eco: input [[$iterm getMTerm] getName] of $gate ($name) is joined to nothing"
        }
        if {[$iterm isOutputSignal] && [string match sg13g2_antenna* [[$inst getMaster] getName]] == 0} {
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                error "eco: output of $gate ($name) drives nothing"
            }
        }
    }
}

# layer ranges
foreach {name range} $layer_ranges {
    set net [find_net $name]
    if {$net eq "NULL"} { error "eco: no net $name to give layers" }
    set_net_routing -layers $range [get_nets [$net getName]]
}

# changed nets lose their wires
set changed [lsort -unique [lmap net $touched { $net getName }]]
set changed_names [dict create {*}[concat {*}[lmap name $changed { list $name 1 }]]]
foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $summary "net $name"
}
puts "eco: [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# the router moves other nets' wires to make way, dont_touch ones too, so every routed net that
# the edits left alone is held as a special, dont_touch net for the route and released after it.
# Antennas are cured by metal bridges alone, since a cured net may take no new cell, and a net
# that still breaks the rule takes the nearest free diode.
proc route_changed {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $::changed_names [$net getName]] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] eq "NULL"} continue
        $net setDoNotTouch 1
        $net setSpecial
        lappend held $net
    }
    detailed_route -output_drc $::out/drc.rpt -bottom_routing_layer $::bottom_route_layer \
        -top_routing_layer $::top_signal_layer -bridge_antennas
    foreach net $held {
        $net setDoNotTouch 0
        $net clearSpecial
    }
}
route_changed
for {set round 0} {$round < 2} {incr round} {
    set breaking {}
    foreach name $changed {
        if {[check_antennas -net $name] > 0} { lappend breaking $name }
    }
    if {[llength $breaking] == 0} break
    global_route -start_incremental
    foreach name $breaking {
        add_diode $name {}
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    route_changed
}
set antenna_violations [check_antennas]
set drc_file [open $out/drc.rpt]
set router_violations [llength [regexp -all -inline -line {^\S.*$} [read $drc_file]]]
close $drc_file

# no cell changed, wires counted
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    lassign [dict get $cells_before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} { incr moved }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
set rerouted 0
set held_moved {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq [wire_mark $net]} continue
    incr rerouted
    if {$name ni $changed} { lappend held_moved $name }
}
puts $summary "cells added $added moved $moved resized $resized removed $removed"
puts $summary "nets changed [llength $changed] rerouted $rerouted others_moved [llength $held_moved]"
foreach name [lrange $held_moved 0 19] { puts $summary "other_moved $name" }
puts $summary "router violations $router_violations antenna violations $antenna_violations"
close $summary
puts "eco: $added cells added, $moved moved, $resized resized, $removed removed, $rerouted nets rerouted\
    ([llength $held_moved] of them not changed by the edits)"

if {$added + $moved + $resized + $removed > 0} { error "eco: the metal-only form changed cells" }
if {$router_violations > 0 || $antenna_violations > 0} {
    error "eco: $router_violations router and $antenna_violations antenna violations left"
}
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
