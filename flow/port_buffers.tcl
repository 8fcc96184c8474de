# a buffer beside each signal pin whose own cell a repair took away, moved or replaced: an input
# with logic behind it or with its first cell out of reach, an output whose driver is out of reach
# or whose net also feeds logic inside; the timing models give the chip's driver one pin
# capacitance, so a long wire behind the pin would differ from the block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]

# a buffer, an inverter or a delay cell: one signal input and one signal output
proc is_single_stage {iterm} {
    set inputs 0
    set outputs 0
    foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } elseif {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc pin_distance {iterm x y} {
    set box [[$iterm getInst] getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    expr {(abs($cx - $x) + abs($cy - $y)) / $::dbu}
}

set port_buffers_added 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set direction [$bterm getIoType]

    set reason ""
    foreach iterm $iterms {
        set distance [pin_distance $iterm $x $y]
        if {$direction eq "INPUT" && ![is_single_stage $iterm]} { set reason "logic behind the pin" }
        if {$direction eq "OUTPUT" && [$iterm getIoType] ne "OUTPUT"} { set reason "logic on the port's net" }
        if {$distance > $port_cell_reach} {
            set reason [format "%s %s at %.0f um" [[[$iterm getInst] getMaster] getName] [inst_path [$iterm getInst]] $distance]
        }
    }
    if {$reason eq ""} continue

    # bus bits named without brackets, which escaped names would carry into the parasitics
    set name [string map {[ _ ] {}} $port]
    set inst [odb::dbInst_create $block $port_buffer_master "port_buffer_$name"]
    set inner [odb::dbNet_create $block [expr {$direction eq "INPUT" ? "${name}_buffered" : "${name}_unbuffered"}]]
    # the placement keeps the repairs off the port's net, and this step takes that over
    $net setDoNotTouch 0
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    if {$direction eq "INPUT"} {
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $inner
    } else {
        [$inst findITerm A] connect $inner
        [$inst findITerm X] connect $net
    }
    set core [$block getCoreArea]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $inst setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr port_buffers_added
    puts "port_buffers: $port buffered at its pin ($reason)"
}
puts "port_buffers: $port_buffers_added buffers added"
