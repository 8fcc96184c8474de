# islands of spare cells on a grid over the rows, placed after the first global placement and
# before the chains are stitched, so that the spare flops join the chains of their own clock
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set gap [expr {2 * $place_pad * $site_width}]

# keep-outs: macros with their halos, and the floorplan's blockages
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# units around each bin of the placed cells, and the registers' clock nets there
set bin [expr {int($spare_unit_reach * $dbu)}]
set gated_nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $clock_gate_master} {
        set net [[$inst findITerm $clock_gate_output] getNet]
        if {$net ne "NULL"} { dict set gated_nets [$net getName] 1 }
    }
}
set unit_count [dict create]
set flops_at [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    lassign [$inst getLocation] x y
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    set unit [unit_of $inst]
    dict incr unit_count [list {*}$key $unit]
    if {[$master getName] in [dict values $scan_twins]} {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} { dict lappend flops_at $key [list $unit $x $y [$net getName]] }
    }
}

proc around {key_x key_y} {
    set keys {}
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} { lappend keys [list [expr {$key_x + $dx}] [expr {$key_y + $dy}]] }
    }
    return $keys
}

proc majority_unit {key_x key_y} {
    set counts [dict create]
    dict for {key count} $::unit_count {
        lassign $key bx by unit
        if {abs($bx - $key_x) <= 1 && abs($by - $key_y) <= 1} { dict incr counts $unit $count }
    }
    set best ""
    set most 0
    dict for {unit count} $counts {
        if {$count > $most} { set best $unit; set most $count }
    }
    return $best
}

# the clock net of the nearest register of the unit, a gated one where the unit has any
proc spare_clock {unit x y} {
    set best ""
    set best_gated ""
    set near 1e30
    set near_gated 1e30
    dict for {key flops} $::flops_at {
        foreach flop $flops {
            lassign $flop flop_unit fx fy net
            if {$flop_unit ne $unit} continue
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $near} { set near $distance; set best $net }
            if {[dict exists $::gated_nets $net] && $distance < $near_gated} {
                set near_gated $distance
                set best_gated $net
            }
        }
    }
    if {$best_gated ne ""} { return $best_gated }
    return $best
}

proc overlaps {lx ly ux uy} {
    foreach box $::keep_outs {
        lassign $box bx by tx ty
        if {$lx < $tx && $ux > $bx && $ly < $ty && $uy > $by} { return 1 }
    }
    expr {$lx < [$::core xMin] || $ly < [$::core yMin] || $ux > [$::core xMax] || $uy > [$::core yMax]}
}

proc row_orient {y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} { return [$row getOrient] }
    }
    return R0
}

# cells of an island, in rows no wider than the island
proc island_rows {mix} {
    set rows {}
    set row {}
    set width 0
    foreach {function master count} $mix {
        set cell_width [expr {[[$::db findMaster $master] getWidth] + $::gap}]
        for {set k 0} {$k < $count} {incr k} {
            if {$width + $cell_width > $::spare_island_width * $::dbu && [llength $row]} {
                lappend rows $row
                set row {}
                set width 0
            }
            lappend row [list $function $master $k]
            incr width $cell_width
        }
    }
    if {[llength $row]} { lappend rows $row }
    return $rows
}

# an island's whole mix: its flop, and ties at most the fanout limit's loads each
proc island_mix {mix flop} {
    if {$flop} { set mix [concat [list flop $::spare_flop_master 1] $mix] }
    set inputs 0
    foreach {function master count} $mix {
        if {$function eq "diode"} continue
        if {$function eq "flop"} { incr inputs $count; continue }
        foreach mterm [[$::db findMaster $master] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs $count }
        }
    }
    lappend mix tielo $::spare_tie_low [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    if {$flop} { lappend mix tiehi $::spare_tie_high 1 }
    return $mix
}

proc island_height {mix flop} {
    expr {[llength [island_rows [island_mix $mix $flop]]] * $::row_height}
}

# grid over the core, at most the pitch apart in each direction
set columns [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
set lines [expr {int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($lines)}]
set island_width [expr {int($spare_island_width * $dbu)}]
set step [expr {int($spare_search_step * $dbu)}]
set search [expr {int(0.5 * min($pitch_x, $pitch_y) / $step)}]

# the nearest free place of an island, on the site and row grid, within half a pitch
set offsets {}
for {set i -$search} {$i <= $search} {incr i} {
    for {set j -$search} {$j <= $search} {incr j} { lappend offsets [list [expr {abs($i) + abs($j)}] $i $j] }
}
set offsets [lsort -integer -index 0 $offsets]

proc free_place {center_x center_y height} {
    foreach offset $::offsets {
        lassign $offset -> i j
        set lx [expr {[$::core xMin] + int(($center_x + $i * $::step - $::island_width / 2 - [$::core xMin]) / $::site_width) * $::site_width}]
        set ly [expr {[$::core yMin] + int(($center_y + $j * $::step - $height / 2 - [$::core yMin]) / $::row_height) * $::row_height}]
        if {![overlaps $lx $ly [expr {$lx + $::island_width}] [expr {$ly + $height}]]} { return [list $lx $ly] }
    }
    return ""
}

# the register block is too small to win an island by the count of cells around it, so the grid
# points nearest its cfg_clk registers are its own and give the spare flops on that clock
set config_x 0.0
set config_y 0.0
set config_count 0
dict for {key flops} $flops_at {
    foreach flop $flops {
        lassign $flop flop_unit fx fy net
        if {$flop_unit ne $spare_config_unit || $net ne $scan_config_clock} continue
        set config_x [expr {$config_x + $fx}]
        set config_y [expr {$config_y + $fy}]
        incr config_count
    }
}
if {$config_count == 0} { error "spare_cells: no $scan_config_clock register in $spare_config_unit" }
set config_x [expr {$config_x / $config_count}]
set config_y [expr {$config_y / $config_count}]
set grid_points {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set center_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set center_y [expr {[$core yMin] + ($line + 0.5) * $pitch_y}]
        lappend grid_points [list [expr {hypot($center_x - $config_x, $center_y - $config_y)}] $column $line]
    }
}
set config_points {}
foreach point [lsort -real -index 0 $grid_points] {
    if {[llength $config_points] == $spare_config_islands} break
    lassign $point -> column line
    set center_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set center_y [expr {[$core yMin] + ($line + 0.5) * $pitch_y}]
    if {[free_place $center_x $center_y [island_height $spare_mix_control 1]] ne ""} {
        lappend config_points [list $column $line]
    }
}

set spare_islands {}
set index 0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set center_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set center_y [expr {[$core yMin] + ($line + 0.5) * $pitch_y}]
        set key_x [expr {int($center_x) / $bin}]
        set key_y [expr {int($center_y) / $bin}]
        set unit [majority_unit $key_x $key_y]
        if {[list $column $line] in $config_points} { set unit $spare_config_unit }
        set control [expr {$unit in $spare_control_units}]
        set mix [expr {$control ? $spare_mix_control : $spare_mix_datapath}]
        set flop [expr {$control || ($line + $column) % 2 == 0}]
        set mix [island_mix $mix $flop]
        set rows [island_rows $mix]
        set height [expr {[llength $rows] * $row_height}]

        set place [free_place $center_x $center_y $height]
        if {$place eq ""} {
            puts "spare island at grid $column,$line: no free place within half a pitch"
            continue
        }
        lassign $place lx ly

        set y $ly
        set cells {}
        foreach row $rows {
            set x $lx
            set orient [row_orient $y]
            foreach cell $row {
                lassign $cell function master k
                set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${index}_${function}_$k"]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lappend cells $inst
                incr x [expr {[[$inst getMaster] getWidth] + $gap}]
            }
            incr y $row_height
        }

        # inputs on the island's ties, the flop's clock from the unit around it
        set lows {}
        set high ""
        foreach inst $cells {
            set name [[$inst getMaster] getName]
            if {$name eq $spare_tie_low} { lappend lows $inst }
            if {$name eq $spare_tie_high} { set high $inst }
        }
        set pins {}
        set clock_net ""
        foreach inst $cells {
            set name [[$inst getMaster] getName]
            if {$name in [list $spare_tie_low $spare_tie_high]} continue
            if {$name eq $spare_diode} continue
            if {$name eq $spare_flop_master} {
                if {$unit eq $spare_config_unit} {
                    set clock_net $scan_config_clock
                } else {
                    set clock_net [spare_clock $unit [expr {int($center_x)}] [expr {int($center_y)}]]
                }
                if {$clock_net eq ""} { error "spare island $index: no register of $unit for the flop's clock" }
                [$inst findITerm CLK] connect [$block findNet $clock_net]
                lappend pins [$inst findITerm D]
                set net [odb::dbNet_create $block "spare_${index}_high"]
                [$high findITerm L_HI] connect $net
                [$inst findITerm RESET_B] connect $net
                $net setDoNotTouch 1
                continue
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { lappend pins $iterm }
            }
        }
        set k 0
        foreach low $lows {
            set net [odb::dbNet_create $block "spare_${index}_low_$k"]
            [$low findITerm L_LO] connect $net
            foreach iterm [lrange $pins [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            incr k
        }
        foreach inst $cells {
            if {[[$inst getMaster] getName] ne $spare_flop_master} { $inst setDoNotTouch 1 }
        }
        lappend spare_islands [list $index $unit $control $lx $ly $cells]
        incr index
    }
}
set config_islands [llength [lsearch -all -index 1 -exact $spare_islands $spare_config_unit]]
if {$config_islands < $spare_config_islands} {
    error "spare_cells: $config_islands islands of $spare_config_unit placed, $spare_config_islands asked for"
}
puts "spare_cells: [llength $spare_islands] islands on a $columns by $lines grid, $config_islands of $spare_config_unit"
