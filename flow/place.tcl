source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
read_stage floorplan
if {[info exists ::env(PLACE_HOOK)] && $::env(PLACE_HOOK) ne ""} { source $::env(PLACE_HOOK) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# regions: a square of the group's own area at the given density, around a point of the core
foreach {prefix where} $regions {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string first $prefix [inst_path $inst]] == 0} {
            lappend members $inst
            set area [expr {$area + [[$inst getMaster] getArea]}]
        }
    }
    if {![llength $members]} continue
    lassign [dict get $where center] share_x share_y
    set side [expr {sqrt($area / [dict get $where density])}]
    set x [expr {int([$core xMin] + $share_x * [$core dx] - $side / 2)}]
    set y [expr {int([$core yMin] + $share_y * [$core dy] - $side / 2)}]
    set name [string map {/ _} $prefix]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x $y [expr {$x + int($side)}] [expr {$y + int($side)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts [format "region %s: %d cells in %.0f x %.0f um" $prefix [llength $members] [expr {$side / $dbu}] [expr {$side / $dbu}]]
}

source $::env(FLOW_DIR)/sram_registers.tcl

# first placement, against the pins of the floorplan, for the spare islands and the chains
set_placement_padding -global -left $place_pad -right $place_pad
global_placement -density $place_density
source $::env(FLOW_DIR)/spare_cells.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
write_stage place stitched

# timing-driven placement of the stitched netlist
global_placement -timing_driven -density $place_density

# the regions have placed their groups; the buffers of the repairs and the tree need the room inside them
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# a tie cell for each constant pin before any repair; a constant net buffered as a tree has no
# slew in the flow's timing, and sign-off finds its far pins over the limit
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# a buffer at every port, and buffer trees on the nets of ports under case analysis, which
# would otherwise keep all their loads
buffer_ports -inputs -outputs

# buffer_ports passes over a port whose net already holds a buffer, wherever the placement left it,
# so such a pin gets one of its own; the nets between the pins and their buffers are then kept out
# of the repairs, which would otherwise take a port's buffer away or rebuild its net from a far cell
set port_buffer_cell sg13g2_buf_1
source $::env(FLOW_DIR)/port_buffers.tcl
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $clock_ports || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 1
}
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin
detailed_placement
write_stage place repaired

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# the cells at the pins stay as this step leaves them; the hold cells of the inputs that the later
# repairs add crowd the pins, and their legalization pushed port buffers up to 140 um away
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $clock_ports || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $inst setDoNotTouch 1
        $inst setPlacementStatus FIRM
    }
}

estimate_parasitics -placement
report_stage place $build/place/report.txt
write_stage place
