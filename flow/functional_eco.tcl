source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)

# the release's final database, as make rebuilds it, and the edits that eco_diff.py derived from
# the patched RTL's netlist
set base $::env(ECO_BASE)
set edits $::env(ECO_EDITS)
set out $::env(ECO_OUT)
set chains_in $::env(ECO_CHAINS)
file mkdir $out

read_views
read_db $base/$design.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# the release's wires as its sign-off extracted them; new nets stay unannotated until routed
foreach corner $corners { read_spef -corner $corner $::env(ECO_SPEF).$corner.spef }

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the fill goes first, since new cells need the room; the router's incremental state starts here
remove_fillers
set original {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set original [$inst getName] [list [[$inst getMaster] getName] $x $y]
}
global_route -start_incremental

# above this many new cells the placer spreads them; a few are only legalized
set eco_spread_cells 200

set new_cells {}
set touched {}
set deferred {}
set clock_source {}
set removed 0

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc net_named {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "eco_out_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

# a net of the patched netlist: an existing driver's net, a port's net or a new net
proc spec_net {kind args} {
    switch $kind {
        db { lassign $args name pin; return [output_net [find_inst $name] $pin] }
        port {
            set bterm [[ord::get_db_block] findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} { error "eco: no port [lindex $args 0]" }
            return [$bterm getNet]
        }
        new { return [net_named [lindex $args 0]] }
    }
    error "eco: net kind $kind"
}

proc eco_cell {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no cell $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    lappend ::new_cells $inst
}

proc eco_drive {name pin net} {
    set net [net_named $net]
    [[find_inst $name] findITerm $pin] connect $net
    lappend ::touched $net
}

proc eco_hook {name pin args} {
    set net [spec_net {*}$args]
    [[find_inst $name] findITerm $pin] connect $net
    lappend ::touched $net
}

proc eco_rehook {name pin args} {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { lappend ::touched $old }
    $iterm disconnect
    set net [spec_net {*}$args]
    $iterm connect $net
    lappend ::touched $net
}

# an output port keeps its port buffer, whose input takes the new function
proc eco_rehook_port {port args} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![string match sg13g2_buf* [[$driver getMaster] getName]]} { error "eco: $port has no port buffer" }
            eco_rehook [$driver getName] A {*}$args
            return
        }
    }
    error "eco: $port has no driver"
}

proc eco_hook_like {name pin candidates} {
    lappend ::deferred [list $name $pin $candidates]
}

# scan chains in shift order, traced from each scan_in through flops and the buffer and
# inverter trees that repair left between them
proc next_in_chain {net} {
    set queue [list $net 0]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net parity]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match "$::scan_out_port*" [$bterm getName]]} { return [list port [$bterm getName] $parity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $::scan_data_pin} { return [list flop $inst $parity] }
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_buf* $master] && ![string match sg13g2_dly* $master] && ![string match sg13g2_inv* $master]} continue
            foreach out_iterm [$inst getITerms] {
                if {[$out_iterm isOutputSignal] && [$out_iterm getNet] ne "NULL"} {
                    lappend queue [$out_iterm getNet] [expr {$parity ^ [string match sg13g2_inv* $master]}]
                }
            }
        }
    }
    return {}
}

# a removed register leaves its scan chain joined around it: the next flop of the chain, or the
# scan_out port, behind any buffers that repair put on the way, takes the removed flop's scan input
proc eco_remove_register {name} {
    set inst [find_inst $name]
    set scan_in [[$inst findITerm $::scan_data_pin] getNet]
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL"} {
        set step [next_in_chain $q]
        if {$step eq ""} { error "eco: $name has no successor in its scan chain" }
        lassign $step kind item parity
        if {$kind eq "port"} {
            set bterm [[ord::get_db_block] findBTerm $item]
            set old [$bterm getNet]
            $bterm disconnect
            $bterm connect $scan_in
        } else {
            set iterm [$item findITerm $::scan_data_pin]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $scan_in
        }
        lappend ::touched $q $old
    }
    lappend ::touched $scan_in
    odb::dbInst_destroy $inst
    incr ::removed
}

proc eco_remove_cell {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend ::touched [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    incr ::removed
}

source $edits

# cells without loads: the old cones, the buffers and hold cells inside them, and registers'
# cones that the patched netlist left; registers, macros, clock gates and physical cells stay
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { return 0 }
    set name [$master getName]
    foreach pattern {*dfr* *slgcp* sg13g2_antenna* sg13g2_fill* sg13g2_decap*} {
        if {[string match $pattern $name]} { return 0 }
    }
    return 1
}

proc has_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { return 1 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 1 }
        }
    }
    return 0
}

set swept 0
set work [$block getInsts]
while {[llength $work] > 0} {
    set next {}
    foreach inst $work {
        if {[catch {$inst getName}]} continue
        if {![sweepable $inst] || [has_loads $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal]} continue
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { lappend next [$other getInst] }
            }
            lappend touched $net
        }
        odb::dbInst_destroy $inst
        incr swept
    }
    set work [lsort -unique $next]
}
set kept {}
foreach inst $new_cells {
    if {![catch {$inst getName}]} { lappend kept $inst }
}
set new_cells $kept
puts "eco: [llength $new_cells] cells added, $swept swept, $removed registers removed"

# new cells start at the centre of the placed cells that they connect to, in passes, so that a
# cone of new gates grows out from its existing ends
set waiting $new_cells
for {set pass 0} {$pass < 50 && [llength $waiting] > 0} {incr pass} {
    set still {}
    foreach inst $waiting {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
            if {[$net getSigType] in {POWER GROUND CLOCK}} continue
            set count 0
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
                if {[incr count] >= 8} break
            }
        }
        if {[llength $xs] == 0} {
            lappend still $inst
            continue
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set waiting $still
}
if {[llength $waiting] > 0} { error "eco: [llength $waiting] new cells reach no placed cell" }

# only new cells move: the rest is locked while the placer spreads the new cells from those
# starting points at the flow's density, and while they are legalized
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $new_cells] > $eco_spread_cells} {
    global_placement -incremental -density $place_density -pad_left $place_pad -pad_right $place_pad
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# clock and reset pins of new registers take the net of the nearest register with the same
# function there, a leaf of the built tree
foreach item $deferred {
    lassign $item name pin candidates
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        set other [$block findInst $candidate]
        if {$other eq "NULL"} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no register left for the $pin of $name" }
    set net [[$best findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    lappend touched $net
    if {$pin eq "CLK"} { dict set clock_source $name [$best getName] }
}

# new flops join the scan chain of the nearest existing flop of their clock domain, just ahead
# of it; the domain is that of the register whose clock net they took
set chain_of {}
set chain -1
set in_file [open $chains_in]
while {[gets $in_file line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} continue
    dict set chain_of [string trim $line] $chain
}
close $in_file
proc domain {name} {
    set path [string map {\\/ / \\[ [ \\] ]} $name]
    if {![dict exists $::chain_of $path]} { error "eco: $path is in no scan chain" }
    expr {[dict get $::chain_of $path] == $::scan_config_chain}
}

set scan_masters [dict values $scan_twins]
set flops {0 {} 1 {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || $inst in $new_cells} continue
    dict lappend flops [domain [$inst getName]] $inst
}
set stitched 0
foreach inst $new_cells {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set name [$inst getName]
    if {![dict exists $clock_source $name]} { error "eco: $name took no existing clock net" }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach other [dict get $flops [domain [dict get $clock_source $name]]] {
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set ahead [[$best findITerm $scan_data_pin] getNet]
    [$best findITerm $scan_data_pin] disconnect
    [$inst findITerm $scan_data_pin] connect $ahead
    [$best findITerm $scan_data_pin] connect [output_net $inst Q]
    [$inst findITerm $scan_enable_pin] connect [[$best findITerm $scan_enable_pin] getNet]
    lappend touched $ahead [output_net $inst Q]
    incr stitched
}
puts "eco: $stitched new flops stitched into the scan chains"
write_db $out/edited.odb

# repair of the new nets and of the paths through them; only new and resized cells are
# legalized, everything else stays where the release placed it
set before {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}
# the release met hold at sign-off with its own margin, so the ECO repairs hold misses without
# a margin, which leaves the endpoints that the ECO did not touch as they are
set eco_hold_margin 0.0
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $final_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# the nets of every new, resized or moved cell are routed again; counts are against the
# release's database
set added 0
set moved 0
set resized 0
set changes [open $out/changes.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[dict exists $original $name]} {
        lassign [dict get $original $name] master old_x old_y
        set changed 0
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
            puts $changes "resized $name $master [[$inst getMaster] getName]"
            set changed 1
        }
        if {$x != $old_x || $y != $old_y} {
            incr moved
            puts $changes "moved $name"
            set changed 1
        }
        if {!$changed} continue
    } else {
        incr added
        puts $changes "added $name [[$inst getMaster] getName]"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
    }
}
set rerouted 0
foreach net [lsort -unique $touched] {
    if {[catch {$net getName}]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
foreach name [dict keys $original] {
    if {[$block findInst $name] eq "NULL"} { puts $changes "removed $name [lindex [dict get $original $name] 0]" }
}
close $changes
puts "eco: $added cells new in the layout, $resized resized, $moved moved, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $out/congestion.rpt
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_route_layer \
    -top_routing_layer $top_signal_layer
check_antennas

filler_placement $fill_cells
global_connect
check_placement

set report [open $out/scan_chains.txt w]
set total 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set net [[$block findBTerm "$scan_in_port\[$k\]"] getNet]
    set order {}
    while {1} {
        set step [next_in_chain $net]
        if {$step eq ""} { error "eco: scan chain $k ends at net [$net getName]" }
        lassign $step kind item parity
        if {$parity} { error "eco: scan chain $k inverts before $item" }
        if {$kind eq "port"} break
        lappend order [inst_path $item]
        set net [[$item findITerm Q] getNet]
        if {[llength $order] > 20000} { error "eco: scan chain $k does not end" }
    }
    if {$item ne "$scan_out_port\[$k\]"} { error "eco: scan chain $k ends at $item" }
    puts $report "chain $k [llength $order] flops"
    puts $report "  $scan_in_port\[$k\]"
    foreach name $order { puts $report "  $name" }
    puts $report "  $scan_out_port\[$k\]"
    incr total [llength $order]
}
close $report
puts "eco: $total flops in the scan chains"
write_stage final
