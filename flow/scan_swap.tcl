# every flop becomes its scan twin before the grid is built, with data, clock,
# reset and output kept; SCD and SCE stay open until the chains are stitched
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue
    set twin [$db findMaster [dict get $scan_twins $name]]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    set placed [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets { [$new findITerm $pin] connect $net }
    if {$placed ne "NONE"} { $new setLocation $x $y; $new setPlacementStatus $placed }
    incr swapped
}
puts "scan_swap: $swapped flops swapped"
