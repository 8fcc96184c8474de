# a buffer between each input port and its loads, where the timing repair took the port's
# own buffer away to speed a path; sign-off wants one between every port and its logic
set block [ord::get_db_block]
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

foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq $clock_port} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    set logic 0
    foreach iterm $loads { if {![is_single_stage $iterm]} { incr logic } }
    if {!$logic} continue

    # bus bits named without brackets, which escaped names would carry into the parasitics
    set name [string map {[ _ ] {}} [$bterm getName]]
    set inst [odb::dbInst_create $block $port_buffer_master "port_buffer_$name"]
    set buffered [odb::dbNet_create $block "${name}_buffered"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $buffered
    set box [$bterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    puts "port_buffers: [$bterm getName] buffered, [llength $loads] loads moved behind port_buffer_$name"
}
