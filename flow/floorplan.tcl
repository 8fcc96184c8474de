source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_master $found }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
lassign $core_size core_width core_height
set core_lx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_ly [expr {ceil($core_margin / $row_height) * $row_height}]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_ux + $core_lx}] [expr {$core_uy + $core_ly}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# tracks
lassign $track_pitch track_x track_y
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros by role: the island, the stack, and the rows north (index 0) and south (index 1)
set row(north) {}
set row(south) {}
set stack {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} continue
    set name [inst_path $inst]
    if {$master eq $island_master} {
        set island $inst
    } elseif {[unit_of $inst] eq $stack_unit} {
        lappend stack $inst
    } elseif {[regexp {0/[^/]+$} $name]} {
        lappend row(north) $inst
    } else {
        lappend row(south) $inst
    }
}
foreach side {north south} {
    set row($side) [lsort -command {apply {{a b} {
        expr {[lsearch $::row_units [unit_of $a]] - [lsearch $::row_units [unit_of $b]]}
    }}} $row($side)]
}
set stack [lsort -command {apply {{a b} { string compare [inst_path $a] [inst_path $b] }}} $stack]

proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }
proc snap_down {value pitch} { expr {floor($value / $pitch + 1e-9) * $pitch} }
proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }
proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# rows: the free width shared out between the macros, pins facing the core
set halos {}
foreach side {north south} {
    set used 0.0
    foreach inst $row($side) { set used [expr {$used + [lindex [size_of $inst] 0]}] }
    set free [expr {$core_width - $used}]
    set x $core_lx
    foreach inst $row($side) share [lrange $gap_shares 0 end-1] {
        set x [snap_down [expr {$x + $share * $free}] $track_x]
        lassign [size_of $inst] width height
        if {$side eq "north"} {
            set y [expr {$core_ly + [snap_down [expr {$core_height - $height}] $row_height]}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
            set halo [list [expr {$x - $row_halo_side}] [expr {$y - $row_halo_core}] \
                [expr {$x + $width + $row_halo_side}] $core_uy]
        } else {
            set y $core_ly
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
            set halo [list [expr {$x - $row_halo_side}] $core_ly \
                [expr {$x + $width + $row_halo_side}] [expr {$y + $height + $row_halo_core}]]
        }
        lappend halos $halo
        set x [expr {$x + $width}]
    }
}

# stack at mid-height against its edge, back to back: the upper macro in MX with its pins
# to the north, the lower in R0 with its pins to the south, so that each wrapper's registers
# get open rows on its own side and no channel between the two carries the macro nets
lassign [size_of [lindex $stack 0]] width height
set rise [snap_up $height $row_height]
set stack_height [expr {$rise + $height}]
set y_low [expr {$core_ly + [snap [expr {($core_height - $stack_height) / 2}] $row_height]}]
if {$stack_edge eq "east"} {
    set x [snap_down [expr {$core_ux - $width}] $track_x]
    set halo_x [list [expr {$x - $row_halo_side}] $core_ux]
} else {
    set x $core_lx
    set halo_x [list $core_lx [expr {$x + $width + $row_halo_side}]]
}
place_macro -macro_name [[lindex $stack 0] getName] -location [list $x [expr {$y_low + $rise}]] -orientation MX -exact
place_macro -macro_name [[lindex $stack 1] getName] -location [list $x $y_low] -orientation R0 -exact
set stack_ly [expr {$y_low - $row_halo_core}]
set stack_uy [expr {$y_low + $stack_height + $row_halo_core}]
lappend halos [list [lindex $halo_x 0] $stack_ly [lindex $halo_x 1] $stack_uy]

# island below the north keep-out, pins to the south
set north_line [expr {$core_uy - $row_halo_core}]
foreach inst $row(north) {
    set north_line [expr {min($north_line, [[$inst getBBox] yMin] / double($dbu) - $row_halo_core)}]
}
lassign [size_of $island] width height
set x [snap [expr {$core_lx + $island_share_x * $core_width - $width / 2}] $track_x]
set y [expr {$core_ly + [snap_down [expr {$north_line - $island_halo - $height - $core_ly}] $row_height] \
    - $island_rows_below * $row_height}]
place_macro -macro_name [$island getName] -location [list $x $y] -orientation R0 -exact
lappend halos [list [expr {$x - $island_halo}] [expr {$y - $island_halo}] \
    [expr {$x + $width + $island_halo}] [expr {$y + $height + $island_halo}]]

# keep-outs, snapped outwards to sites and rows
foreach halo $halos {
    lassign $halo lx ly ux uy
    set lx [expr {max($core_lx, $core_lx + [snap_down [expr {$lx - $core_lx}] $site_width])}]
    set ux [expr {min($core_ux, $core_lx + [snap_up [expr {$ux - $core_lx}] $site_width])}]
    set ly [expr {max($core_ly, $core_ly + [snap_down [expr {$ly - $core_ly}] $row_height])}]
    set uy [expr {min($core_uy, $core_ly + [snap_up [expr {$uy - $core_ly}] $row_height])}]
    create_blockage -region [list $lx $ly $ux $uy]
}
foreach inst [concat $row(north) $row(south) $stack [list $island]] { $inst setPlacementStatus FIRM }

# rows under macros go, and so do the short pieces left in the gaps, which carry only pins
cut_rows -row_min_width $least_row_width

# pins at release 4.1's places from the committed list, so that the chip keeps its connections
# to the block; the list was placed with none behind a macro and clk at the south-west corner
set listed {}
set handle [open $pin_list_file]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "pin,*" $line]} continue
    set fields [split $line ,]
    if {[llength $fields] != 6} { error "floorplan: unparsed line of $pin_list_file: $line" }
    lassign $fields name layer x y width height
    if {[get_ports -quiet $name] eq ""} { error "floorplan: $pin_list_file names $name, which is no port" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    dict set listed $name 1
}
close $handle
foreach port [get_ports *] {
    set name [get_name $port]
    if {[[[[ord::get_db_block] findBTerm $name] getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed $name]} { error "floorplan: port $name is not in $pin_list_file" }
}

source $::env(FLOW_DIR)/scan_swap.tcl

write_stage floorplan outline
