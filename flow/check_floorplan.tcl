source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc um {value} { expr {$value / double($::dbu)} }
proc on_pitch {value pitch} {
    set steps [expr {$value / $pitch}]
    expr {abs($steps - round($steps)) < 1e-6}
}

# core as the floorplan drew it
set die [$block getDieArea]
set core_lx [expr {ceil($core_margin / 0.48) * 0.48}]
set core_ly [expr {ceil($core_margin / 3.78) * 3.78}]
set core_ux [expr {[um [$die xMax]] - $core_lx}]
set core_uy [expr {[um [$die yMax]] - $core_ly}]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

# utilization at placement, macros included, fill left out
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
lassign $utilization_band low high
puts [format "utilization %.1f%% (band %.0f%% to %.0f%%)" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
if {$utilization < $low || $utilization > $high} { fail "utilization outside the band" }

# macros: placed, on the grid and tracks, oriented to face the core, with their keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} { lappend macros $inst }
}
if {[llength $macros] != 7} { fail "[llength $macros] macros, 7 expected" }
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set middle [expr {($core_ly + $core_uy) / 2}]
foreach inst $macros {
    set name [inst_path $inst]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    if {![on_pitch $x 0.005] || ![on_pitch $y 0.005]} { fail "$name off the manufacturing grid" }
    if {![on_pitch $x 0.48] || ![on_pitch [expr {$y - $core_ly}] 3.78]} { fail "$name off the track grid at ($x, $y)" }
    set box [$inst getBBox]
    set lx [um [$box xMin]]
    set ly [um [$box yMin]]
    set ux [um [$box xMax]]
    set uy [um [$box yMax]]
    set orient [$inst getOrient]
    if {$master eq $island_master} {
        set want R0
        set halo [list $island_halo $island_halo $island_halo $island_halo]
    } elseif {$ly > $middle} {
        set want R0
        set halo [list $row_halo_side $row_halo_core $row_halo_side 0]
        if {$uy < $core_uy - 3.78} { fail "$name is not on the north edge" }
    } else {
        set want MX
        set halo [list $row_halo_side 0 $row_halo_side $row_halo_core]
        if {$ly > $core_ly + 1e-6} { fail "$name is not on the south edge" }
    }
    if {$orient ne $want} { fail "$name is $orient, $want expected" }

    # a blockage must cover the macro grown by its halo (left bottom right top), within the core
    lassign $halo left bottom right top
    set need [list [expr {max($core_lx, $lx - $left)}] [expr {max($core_ly, $ly - $bottom)}] \
        [expr {min($core_ux, $ux + $right)}] [expr {min($core_uy, $uy + $top)}]]
    set covered 0
    foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        lassign $need nx0 ny0 nx1 ny1
        if {$bx0 <= $nx0 + 1e-6 && $by0 <= $ny0 + 1e-6 && $bx1 >= $nx1 - 1e-6 && $by1 >= $ny1 - 1e-6} { set covered 1 }
    }
    if {!$covered} { fail "$name has no keep-out of $halo um" }
}

# no standard cell inside a keep-out
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1} { incr intruders; break }
    }
}
if {$intruders} { fail "$intruders cells inside macro keep-outs" }

# pins by side, clk at the south-west corner, pin layers
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni [list $pin_layer_vertical $pin_layer_horizontal]} { fail "pin $name on $layer" }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side ""
    if {[um [$box xMin]] < 1} { set side west }
    if {[um [$box xMax]] > $die_ux - 1} { set side east }
    if {[um [$box yMin]] < 1} { set side south }
    if {[um [$box yMax]] > $die_uy - 1} { set side north }
    if {$name eq $clock_port} {
        if {$side ne "south" || $x > 2 * $clock_pin_offset} { fail "$clock_port at ($x, $y), not at the south-west corner" }
        continue
    }
    set want ""
    foreach {edge patterns} [list west $pins_west east $pins_east south $pins_south] {
        foreach pattern $patterns { if {[string match $pattern $name]} { set want $edge } }
    }
    if {$want eq ""} { fail "pin $name has no side in the settings"; continue }
    if {$side ne $want} { fail "pin $name on the $side edge, $want expected" }
}

# routing layers: signals up to Metal5, supplies on TopMetal1 at most
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
if {[lindex [split $signal_layers -] end] ne $top_signal_layer} { fail "the flow routes signals up to [lindex [split $signal_layers -] end]" }
set high 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high; break }
    }
}
if {$high} { fail "$high signal nets above $top_signal_layer" }
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { fail "[$net getName] on TopMetal2"; break }
        }
    }
}

# scan chains: scan_in[k] through SCD pins, across buffers and inverter pairs, to scan_out[k]
proc next_links {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq $::scan_data_pin} {
            lappend found [list flop $inst $inverted]
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master kind]} {
            set flip [expr {$inverted ^ ($kind eq "sg13g2_inv")}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found [list buffer [$out getNet] $flip] }
            }
        }
    }
    # a functional output on the way is no chain end: the flop's Q feeds it beside the chain
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        if {[string first "$::scan_out_port\[" [$bterm getName]] == 0} { lappend found [list port [$bterm getName] $inverted] }
    }
    return $found
}

# the next flop or the scan_out port, with the number of inversions on the way
proc follow {net} {
    set todo [list [list $net 0]]
    set seen {}
    while {[llength $todo]} {
        lassign [lindex $todo 0] net inverted
        set todo [lrange $todo 1 end]
        if {$net in $seen} continue
        lappend seen $net
        foreach link [next_links $net $inverted] {
            lassign $link kind what flip
            if {$kind eq "buffer"} { lappend todo [list $what $flip] } else { return $link }
        }
    }
    return {}
}

set scan_masters [dict values $scan_twins]
set flops 0
foreach inst [$block getInsts] { if {[[$inst getMaster] getName] in $scan_masters} { incr flops } }
set listed {}
set file [open $::env(CHECK_CHAINS)]
foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) (\d+) flops} $line -> k count]} { dict set listed $k $count }
}
close $file
set in_chains 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set bterm [$block findBTerm "$scan_in_port\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "$scan_in_port\[$k\] is not connected"; continue }
    set net [$bterm getNet]
    set length 0
    set last ""
    while 1 {
        set link [follow $net]
        if {![llength $link]} { fail "chain $k breaks after $length flops"; break }
        lassign $link kind what inverted
        if {$inverted} { fail "chain $k is inverted after $length flops" }
        if {$kind eq "port"} {
            if {$what ne "$scan_out_port\[$k\]"} { fail "chain $k ends at $what" }
            break
        }
        incr length
        set last $what
        if {$length > $flops} { fail "chain $k loops"; break }
        set net [[$what findITerm Q] getNet]
    }
    if {$last ne "" && [is_sync_first $last]} { fail "chain $k ends on [inst_path $last]" }
    if {$length == 0} { fail "chain $k is empty" }
    puts "chain $k: $length flops"
    if {![dict exists $listed $k] || [dict get $listed $k] != $length} { fail "chain $k differs from the chain list" }
    incr in_chains $length
}
if {$in_chains != $flops} { fail "$in_chains of $flops scan flops in chains" }

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
exit 0
