source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
read_stage floorplan outline

# supplies of cells and macros
foreach {net patterns} $supply_pins {
    foreach pattern $patterns {
        add_global_connection -net $net -pin_pattern $pattern {*}[expr {$net eq "VDD" ? "-power" : "-ground"}]
    }
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap offsets from the core: each pattern of alternating VDD and VSS straps is centred on
# the core, and the Metal5 straps lie midway between two rails
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

set half_rows [expr {round([dict get $strap_metal5 pitch] / $row_height / 2)}]
if {abs(2 * $half_rows * $row_height - [dict get $strap_metal5 pitch]) > 1e-6} {
    error "Metal5 strap pitch [dict get $strap_metal5 pitch] is no even number of rows"
}
set rows [expr {round($core_height / $row_height)}]
set count [expr {$rows / $half_rows}]
set first_row [expr {($rows - 1 - $half_rows * ($count - 1)) / 2}]
set centre [expr {($first_row + 0.5) * $row_height}]
dict set strap_metal5 offset [format %.3f $centre]

set half_pitch [expr {[dict get $strap_topmetal1 pitch] / 2}]
set count [expr {int($core_width / $half_pitch)}]
set centre [expr {($core_width - $half_pitch * ($count - 1)) / 2}]
dict set strap_topmetal1 offset [format %.2f [expr {round($centre / 0.01) * 0.01}]]
puts "straps: Metal5 $strap_metal5, TopMetal1 $strap_topmetal1"

# core grid: rails on Metal1 and vertical TopMetal1, the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers [dict get $ring layers] -widths [dict get $ring width] \
    -spacings [dict get $ring spacing] -core_offsets [dict get $ring offset]
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $strap_topmetal1 width] \
    -pitch [dict get $strap_topmetal1 pitch] -offset [dict get $strap_topmetal1 offset] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# horizontal Metal5 in a grid of its own: in the rails' grid they hide the rails below them
# from TopMetal1 (PDN-0178), and joined to the rails they wall off Metal2 to Metal4
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width [dict get $strap_metal5 width] \
    -pitch [dict get $strap_metal5 pitch] -offset [dict get $strap_metal5 offset] -extend_to_core_ring
add_pdn_stripe -grid straps -layer TopMetal1 -width [dict get $strap_topmetal1 width] \
    -pitch [dict get $strap_topmetal1 pitch] -offset [dict get $strap_topmetal1 offset] -extend_to_core_ring
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAMs: Metal5 across their Metal4 pins (VDD!, VDDARRAY!, VSS!), joined to TopMetal1
define_pdn_grid -name sram -macro -cells [join $macro_masters |] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width [dict get $macro_strap width] \
    -pitch [dict get $macro_strap pitch] -offset [dict get $macro_strap offset]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_stage floorplan
