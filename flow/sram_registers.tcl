# the SRAM's late read data leaves no time for wire or buffers, so each wrapper's
# registers are placed against the macro's pin edge, just outside its keep-out, and
# held FIRM through global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_blocked {box} {
    foreach blockage $::blockages { if {[overlaps $box $blockage]} { return 1 } }
    return 0
}

proc is_covered {box} {
    lassign $box x0 y0 x1 y1
    foreach blockage $::blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 < $y1 && $y0 < $by1} { return 1 }
    }
    return 0
}

# the macro pin that a register's D or Q net reaches
proc macro_pin_x {inst macro} {
    foreach pin {D Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] eq $macro} {
                set box [$other getBBox]
                return [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    return ""
}

set placed_count 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni $macro_masters} continue
    set wrapper [file dirname [inst_path $macro]]
    set macro_box [$macro getBBox]

    # pin edge: the side of the macro that its signal pins sit on
    set pin_ys {}
    set pin_xs {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend pin_ys [$box yMin]
        lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set pin_y [tcl::mathfunc::min {*}$pin_ys]
    set facing_down [expr {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y}]
    set mean_x [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]

    set registers {}
    foreach inst [$block getInsts] {
        set name [inst_path $inst]
        if {[string first $wrapper/ $name] != 0 || [$inst getMaster] eq [$macro getMaster]} continue
        set leaf [string range $name [string length $wrapper/] end]
        set wanted 0
        foreach pattern $sram_registers { if {[string match $pattern $leaf]} { set wanted 1 } }
        if {!$wanted} continue
        set x [macro_pin_x $inst $macro]
        if {$x eq ""} { set x $mean_x }
        lappend registers [list $x $inst]
    }
    set registers [lsort -integer -index 0 $registers]

    # rows beyond the keep-out on the pin side, nearest first, within the macro's span
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [$macro_box xMin] || [$box xMin] >= [$macro_box xMax]} continue
        # rows inside the island's wide keep-out would push every register past its end
        if {[is_covered [list [$macro_box xMin] [$box yMin] [$macro_box xMax] [$box yMax]]]} continue
        if {$facing_down} {
            if {[$box yMax] > $pin_y} continue
            set distance [expr {$pin_y - [$box yMax]}]
        } else {
            if {[$box yMin] < $pin_y} continue
            set distance [expr {[$box yMin] - $pin_y}]
        }
        lappend rows [list $distance $row]
    }
    set rows [lmap item [lsort -integer -index 0 $rows] { lindex $item 1 }]

    # pack row by row: a register stays in a row while it lands within a few widths of its pin
    set left $registers
    set row_index 0
    foreach row $rows {
        if {![llength $left]} break
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [$box xMin]
        set cursor [expr {$origin + $::place_pad * $site}]
        set tolerance [expr {$row_index >= $sram_register_rows ? 1e12 : $sram_register_reach * $dbu}]
        set deferred {}
        foreach item $left {
            lassign $item target inst
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set x [expr {max($cursor, min($target - $width / 2, [$box xMax] - $width - $::place_pad * $site))}]
            set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
            while {$x + $width <= [$box xMax] - $::place_pad * $site &&
                   [is_blocked [list $x [$box yMin] [expr {$x + $width}] [expr {[$box yMin] + $height}]]]} {
                incr x $site
            }
            if {$x + $width > [$box xMax] - $::place_pad * $site || $x - $target > $tolerance} {
                lappend deferred $item
                continue
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus FIRM
            set cursor [expr {$x + $width + 2 * $::place_pad * $site}]
            incr placed_count
        }
        set left $deferred
        incr row_index
    }
    if {[llength $left]} { puts "sram_registers: [llength $left] registers of $wrapper found no room" }
    puts [format "sram_registers: %s, %d registers in %d rows %s the pins" $wrapper \
        [expr {[llength $registers] - [llength $left]}] $row_index [expr {$facing_down ? "below" : "above"}]]
}
puts "sram_registers: $placed_count registers fixed"
