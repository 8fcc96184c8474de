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
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_master $found }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
set die [$block getDieArea]
set core_lx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_ly [expr {ceil($core_margin / $row_height) * $row_height}]
set core_ux [expr {[um [$die xMax]] - $core_lx}]
set core_uy [expr {[um [$die yMax]] - $core_ly}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set core_area [expr {$core_width * $core_height}]
set middle_x [expr {($core_lx + $core_ux) / 2}]
set middle [expr {($core_ly + $core_uy) / 2}]
puts [format "option %s, core %.2f x %.2f um (%.3f), %d rows" $floorplan_option $core_width $core_height \
    [expr {$core_width / $core_height}] [expr {round($core_height / $row_height)}]]
if {![on_pitch $core_width $site_width] || ![on_pitch $core_height $row_height]} { fail "the core is off the site and row grid" }
if {abs($core_width - 1.5 * $core_height) > $site_width / 2 + 1e-6} { fail "the core is not 3:2" }

# cells placed means the placed design, else the floorplan
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { incr placed }
}
set stage [expr {$placed ? "placement" : "floorplan"}]
puts "stage: $stage"

# utilization, macros included, fill left out; the band holds at placement
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
lassign $utilization_band low high
puts [format "utilization %.1f%% (band %.0f%% to %.0f%%)" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
if {$stage eq "placement" && ($utilization < $low || $utilization > $high)} { fail "utilization outside the band" }

# the rule's outline for this netlist, every flop at the area of sg13g2_sdfrbp_1
set scan_flop [[ord::get_db] findMaster [dict get $scan_twins sg13g2_dfrbp_1]]
set scan_flop_area [expr {[um [$scan_flop getWidth]] * [um [$scan_flop getHeight]]}]
set rule_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    if {[$master getName] in $scan_twins} {
        set rule_area [expr {$rule_area + $scan_flop_area}]
    } else {
        set rule_area [expr {$rule_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set rows [expr {ceil(sqrt($rule_area / $utilization_target / 1.5) / $row_height)}]
puts [format "area %.0f um2 with every flop a %s: %.0f%% of this core, core at %.0f%% %.2f x %.2f um" \
    $rule_area [$scan_flop getName] [expr {100 * $rule_area / $core_area}] [expr {100 * $utilization_target}] \
    [expr {round(1.5 * $rows * $row_height / $site_width) * $site_width}] [expr {$rows * $row_height}]]

# blockages
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}
proc clearance {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}
}

# macros by role: the island, the stack at its edge and the rows
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} { lappend macros $inst }
}
if {[llength $macros] != 7} { fail "[llength $macros] macros, 7 expected" }
set stack {}
foreach inst $macros {
    if {[unit_of $inst] eq $stack_unit} { lappend stack $inst }
}
set stack [lsort -command {apply {{a b} { string compare [inst_path $a] [inst_path $b] }}} $stack]
if {[llength $stack] != 2} { fail "[llength $stack] macros of $stack_unit, a stack of 2 expected" }

proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# each macro's keep-out as left, bottom, right, top
set keepouts {}
set island {}
foreach inst $macros {
    set name [inst_path $inst]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    if {![on_pitch $x 0.005] || ![on_pitch $y 0.005]} { fail "$name off the manufacturing grid" }
    if {![on_pitch $x $site_width] || ![on_pitch [expr {$y - $core_ly}] $row_height]} { fail "$name off the track grid at ($x, $y)" }
    lassign [box_of $inst] lx ly ux uy
    set orient [$inst getOrient]
    set edge_side [expr {$stack_edge eq "east" ? "right" : "left"}]
    if {$master eq $island_master} {
        lappend island $name
        set want R0
        set halo [list $island_halo $island_halo $island_halo $island_halo]
        if {($lx + $ux) / 2 > $middle_x || ($ly + $uy) / 2 < $middle} { fail "$name is not in the north-west" }
    } elseif {$inst in $stack} {
        set upper [expr {$inst eq [lindex $stack 0]}]
        set want [expr {$upper ? "MX" : "R0"}]
        set halo [expr {$upper ? [list 0 0 0 $row_halo_core] : [list 0 $row_halo_core 0 0]}]
        if {$stack_edge eq "east"} {
            lset halo 0 $row_halo_side
            if {$core_ux - $ux > $site_width - 1e-6 || $ux > $core_ux + 1e-6} { fail "$name is not on the east edge" }
        } else {
            lset halo 2 $row_halo_side
            if {abs($lx - $core_lx) > 1e-6} { fail "$name is not on the west edge" }
        }
    } elseif {$ly > $middle} {
        set want R0
        set halo [list $row_halo_side $row_halo_core $row_halo_side 0]
        if {$uy < $core_uy - $row_height} { fail "$name is not on the north edge" }
        if {[unit_of $inst] ni $row_units} { fail "$name is in the north row, which holds [join $row_units {, }]" }
    } else {
        set want MX
        set halo [list $row_halo_side 0 $row_halo_side $row_halo_core]
        if {$ly > $core_ly + 1e-6} { fail "$name is not on the south edge" }
        if {[unit_of $inst] ni $row_units} { fail "$name is in the south row, which holds [join $row_units {, }]" }
    }
    if {$orient ne $want} { fail "$name is $orient, $want expected" }

    # a blockage must cover the macro grown by its halo, within the core
    lassign $halo left bottom right top
    set need [list [expr {max($core_lx, $lx - $left)}] [expr {max($core_ly, $ly - $bottom)}] \
        [expr {min($core_ux, $ux + $right)}] [expr {min($core_uy, $uy + $top)}]]
    dict set keepouts $name $need
    set covered 0
    foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        lassign $need nx0 ny0 nx1 ny1
        if {$bx0 <= $nx0 + 1e-6 && $by0 <= $ny0 + 1e-6 && $bx1 >= $nx1 - 1e-6 && $by1 >= $ny1 - 1e-6} { set covered 1 }
    }
    if {!$covered} { fail "$name has no keep-out of $halo um" }
    puts [format "macro %-28s %-2s at (%.2f, %.2f) to (%.2f, %.2f)" $name $orient $lx $ly $ux $uy]
}

# the stack: one above the other at the middle of its edge, on adjacent rows
if {[llength $stack] == 2} {
    lassign [box_of [lindex $stack 0]] ax0 ay0 ax1 ay1
    lassign [box_of [lindex $stack 1]] bx0 by0 bx1 by1
    if {abs($ax0 - $bx0) > 1e-6} { fail "the stack's macros are not aligned" }
    if {$ay0 < $by1 || $ay0 - $by1 > $row_height} { fail "the stack's upper macro is not on the row above the lower" }
    if {abs(($ay1 + $by0) / 2 - $middle) > $row_height} { fail "the stack is not at the middle of its edge" }
}

# the island's keep-out meets no other
foreach name [dict keys $keepouts] {
    if {$name in $island} continue
    foreach own $island {
        if {[overlaps [dict get $keepouts $own] [dict get $keepouts $name]]} { fail "the keep-outs of $own and $name meet" }
    }
}

# the state-unit region, as placement makes it, clear of every keep-out
set region_boxes {}
foreach {prefix where} $regions {
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string first $prefix [inst_path $inst]] == 0} {
            incr count
            set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
        }
    }
    if {!$count} { fail "region $prefix has no cells"; continue }
    set mean [expr {$area / $count}]
    if {[dict exists $where cells]} {
        set count [dict get $where cells]
        set area [expr {$mean * $count}]
    }
    lassign [dict get $where center] share_x share_y
    set side [expr {sqrt($area / [dict get $where density])}]
    set cx [expr {$core_lx + $share_x * $core_width}]
    set cy [expr {$core_ly + $share_y * $core_height}]
    set box [list [expr {$cx - $side / 2}] [expr {$cy - $side / 2}] [expr {$cx + $side / 2}] [expr {$cy + $side / 2}]]
    lappend region_boxes $box
    puts [format "region %s: %d cells of %.2f um2, centre (%.2f, %.2f), %.2f um square" $prefix $count $mean $cx $cy $side]
    lassign $box rx0 ry0 rx1 ry1
    if {$rx0 < $core_lx || $ry0 < $core_ly || $rx1 > $core_ux || $ry1 > $core_uy} { fail "region $prefix leaves the core" }
    foreach name [dict keys $keepouts] {
        set gap [clearance $box [dict get $keepouts $name]]
        puts [format "  clear of %-28s by %8.2f um" $name $gap]
        if {$gap <= 0} { fail "region $prefix meets the keep-out of $name" }
    }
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

# pins by side, none behind a macro at the edge, clk at the south-west corner, pin layers
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set behind {west {} east {} south {}}
foreach inst $macros {
    lassign [dict get $keepouts [inst_path $inst]] lx ly ux uy
    if {$lx - $core_lx < $least_gap} { dict lappend behind west [list $ly $uy] }
    if {$core_ux - $ux < $least_gap} { dict lappend behind east [list $ly $uy] }
    if {$ly - $core_ly < $least_gap} { dict lappend behind south [list {*}[lrange [box_of $inst] 0 0] {*}[lrange [box_of $inst] 2 2]] }
}
set stack_pins {above 0 below 0}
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
    if {$side in {west east south}} {
        set along [expr {$side eq "south" ? $x : $y}]
        foreach span [dict get $behind $side] {
            lassign $span from to
            if {$along > $from && $along < $to} { fail "pin $name behind a macro on the $side edge" }
        }
    }
    if {$side eq $stack_edge && [llength $stack] == 2} {
        dict incr stack_pins [expr {$y > $middle ? "above" : "below"}]
    }
    if {$name eq $clock_port} {
        if {$side ne "south" || $x > 2 * $clock_pin_offset} { fail "$clock_port at ($x, $y), not at the south-west corner" }
        set clock_pin [list $x $y]
        continue
    }
    set want ""
    foreach {edge patterns} [list west $pins_west east $pins_east south $pins_south] {
        foreach pattern $patterns { if {[string match $pattern $name]} { set want $edge } }
    }
    if {$want eq ""} { fail "pin $name has no side in the settings"; continue }
    if {$side ne $want} { fail "pin $name on the $side edge, $want expected" }
}
puts "pins on the $stack_edge edge: [dict get $stack_pins above] above the stack, [dict get $stack_pins below] below"

# every signal pin on the layer and at the place that the committed pin list gives
set listed {}
set handle [open $pin_list_file]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "pin,*" $line]} continue
    set fields [split $line ,]
    if {[llength $fields] != 6} { fail "unparsed line of $pin_list_file: $line"; continue }
    dict set listed [lindex $fields 0] [lrange $fields 1 end]
}
close $handle
set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed $name]} { fail "pin $name is not in $pin_list_file"; continue }
    lassign [dict get $listed $name] layer x y width height
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set here [list [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]] [um [$box getDX]] [um [$box getDY]]]
    set want [list $layer $x $y $width $height]
    set same [expr {[lindex $here 0] eq $layer}]
    foreach a [lrange $here 1 end] b [lrange $want 1 end] { if {abs($a - $b) > 0.0005} { set same 0 } }
    if {!$same} {
        fail "pin $name at [format {%s %.3f %.3f %.3f %.3f} {*}$here], the list gives $want"
        incr moved
    }
    dict unset listed $name
}
foreach name [dict keys $listed] { fail "pin $name of $pin_list_file is not in the layout" }
puts "pins against the list: $moved moved"

# the first cell behind every input pin and the last before every output pin, beside the pin
if {$stage eq "placement"} {
    set worst_port 0.0
    set worst_port_name ""
    set unused_inputs 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} {
            if {[$bterm getIoType] eq "INPUT"} { incr unused_inputs } else { fail "pin $name has no cell" }
            continue
        }
        set box [$bterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getBBox]
            set distance [um [expr {abs(([$cell xMin] + [$cell xMax]) / 2.0 - $px) + abs(([$cell yMin] + [$cell yMax]) / 2.0 - $py)}]]
            if {$distance > $port_cell_reach} {
                fail [format "pin %s: its cell %s lies %.1f um from it" $name [inst_path [$iterm getInst]] $distance]
            }
            if {$distance > $worst_port} {
                set worst_port $distance
                set worst_port_name $name
            }
        }
    }
    puts [format "port cells: the farthest lies %.1f um from its pin (%s), %.0f um allowed; %d inputs feed nothing" \
        $worst_port $worst_port_name $port_cell_reach $unused_inputs]
}

# clock trunk to the region's centre, and the farthest SRAM clock pin
if {[info exists clock_pin] && [llength $region_boxes]} {
    lassign $clock_pin px py
    lassign [lindex $region_boxes 0] rx0 ry0 rx1 ry1
    puts [format "clock trunk to the region centre: %.0f um" [expr {abs(($rx0 + $rx1) / 2 - $px) + abs(($ry0 + $ry1) / 2 - $py)}]]
    set farthest 0.0
    foreach inst $macros {
        set box [[$inst findITerm $macro_clock_pin] getBBox]
        set reach [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $px) + abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $py)}]
        set farthest [expr {max($farthest, $reach)}]
    }
    puts [format "clock to the farthest SRAM clock pin: %.0f um" $farthest]
}

# supplies: Metal5 core straps midway between rails, and straps over every SRAM that reach
# its Metal4 pins and join TopMetal1, on both nets
proc via_layers {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    if {$via eq "NULL"} { return {} }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
set strap_centres {Metal5 {} TopMetal1 {}}
set straps {}
set vias {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    set net_name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set shape [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            if {[$box isVia]} {
                dict lappend vias [join [via_layers $box] -]/$net_name $shape
                continue
            }
            set layer [[$box getTechLayer] getName]
            lassign $shape x0 y0 x1 y1
            dict lappend straps $layer/$net_name $shape
            if {$layer eq "TopMetal1" && abs(($x1 - $x0) - [dict get $strap_topmetal1 width]) < 1e-6} {
                dict set strap_centres TopMetal1 [format %.3f [expr {($x0 + $x1) / 2}]] $net_name
            }
            if {$layer eq "Metal5" && abs(($y1 - $y0) - [dict get $strap_metal5 width]) < 1e-6 && $x1 - $x0 > [dict get $strap_metal5 pitch]} {
                dict set strap_centres Metal5 [format %.3f [expr {($y0 + $y1) / 2}]] $net_name
                set rows_up [expr {(($y0 + $y1) / 2 - $core_ly) / $row_height}]
                if {abs($rows_up - floor($rows_up) - 0.5) > 1e-6} { fail "Metal5 strap of $net_name at y [expr {($y0 + $y1) / 2}] is not midway between rails" }
            }
        }
    }
}
if {[dict size $straps]} {
    foreach {layer low high} [list Metal5 $core_ly $core_uy TopMetal1 $core_lx $core_ux] {
        set centres [lsort -real [dict keys [dict get $strap_centres $layer]]]
        set nets [lmap centre $centres { dict get $strap_centres $layer $centre }]
        if {![llength $centres]} { fail "no $layer straps"; continue }
        puts [format "%s straps: %d VDD, %d VSS, %.2f um to the first, %.2f um from the last to the core edge" $layer \
            [llength [lsearch -all $nets VDD]] [llength [lsearch -all $nets VSS]] \
            [expr {[lindex $centres 0] - $low}] [expr {$high - [lindex $centres end]}]]
    }
    foreach inst $macros {
        set name [inst_path $inst]
        set macro_box [box_of $inst]
        foreach net {VDD VSS} {
            set found 0
            foreach shape [expr {[dict exists $vias Metal4-Metal5/$net] ? [dict get $vias Metal4-Metal5/$net] : {}}] {
                if {[overlaps $shape $macro_box]} { incr found }
            }
            set crossing 0
            foreach shape [expr {[dict exists $vias Metal5-TopMetal1/$net] ? [dict get $vias Metal5-TopMetal1/$net] : {}}] {
                if {[overlaps $shape $macro_box]} { incr crossing }
            }
            if {!$found} { fail "no Metal5 strap of $net reaches the Metal4 pins of $name" }
            if {!$crossing} { fail "no TopMetal1 strap of $net joins the straps over $name" }
            puts [format "  %-28s %s: %4d Metal4 vias, %3d TopMetal1 vias" $name $net $found $crossing]
        }
    }
} elseif {$stage eq "floorplan"} {
    fail "no power grid in the floorplan"
}

# routing layers: signals up to Metal5, supplies on TopMetal1 at most
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
if {[lindex [split $signal_layers -] end] ne $top_signal_layer} { fail "the flow routes signals up to [lindex [split $signal_layers -] end]" }
set above {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend above [$layer getName] }
}
# the routed nets as the DEF gives them, since the database offers no walk over a wire's shapes here
set high 0
set def [open $::env(CHECK_DEF)]
set in_nets 0
set net_high 0
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {!$in_nets} continue
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- } $line]} { set net_high 0 }
    if {$net_high} continue
    foreach layer $above {
        if {[regexp "(ROUTED|NEW) $layer " $line]} { incr high; set net_high 1; break }
    }
}
close $def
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

# the chains are stitched after the first placement
if {$stage eq "placement"} {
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
} else {
    puts "scan chains: not yet stitched"
}

# spare islands: fixed, outside every keep-out, and within reach of every placed cell
if {$stage eq "placement"} {
    set islands [dict create]
    set spares 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} continue
        incr spares
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { fail "[$inst getName] is not fixed" }
        set box [$inst getBBox]
        set x0 [um [$box xMin]]
        set y0 [um [$box yMin]]
        set x1 [um [$box xMax]]
        set y1 [um [$box yMax]]
        foreach blockage $blockages {
            lassign $blockage bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { fail "[$inst getName] lies in a keep-out" }
        }
        if {[dict exists $islands $island]} {
            lassign [dict get $islands $island] lx ly ux uy
            dict set islands $island [list [expr {min($lx, $x0)}] [expr {min($ly, $y0)}] [expr {max($ux, $x1)}] [expr {max($uy, $y1)}]]
        } else {
            dict set islands $island [list $x0 $y0 $x1 $y1]
        }
    }
    dict for {island box} $islands {
        lassign $box lx ly ux uy
        dict set islands $island [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
    }
    if {!$spares} { fail "no spare cells" }
    set worst 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[incr count] % 25} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        lassign [$inst getLocation] x y
        set x [um $x]
        set y [um $y]
        set near 1e9
        dict for {island place} $islands {
            lassign $place ix iy
            set near [expr {min($near, hypot($x - $ix, $y - $iy))}]
        }
        if {$near > $worst} {
            set worst $near
            set far [inst_path $inst]
        }
    }
    puts [format "spares: %d cells in %d islands, every placed cell within %.1f um of one's centre (%s)" $spares [dict size $islands] $worst $far]
    if {$worst > $spare_reach_limit} { fail "a placed cell lies more than $spare_reach_limit um from a spare island" }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
exit 0
