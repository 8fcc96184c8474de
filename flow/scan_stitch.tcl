# chains by location after the first global placement: the clk flops are cut into
# strips by x, each chain climbs the west half of its strip and comes down the east
# half, so both ends lie near the south pins
set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

set config_flops {}
foreach inst [all_registers -clock $scan_config_clock -edge_triggered] {
    lappend config_flops [sta::sta_to_db_inst $inst]
}
set main_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {$inst ni $config_flops} { lappend main_flops $inst }
}

proc location {inst} { lassign [$inst getLocation] x y; list $x $y $inst }

# climb one half, come down the other
proc loop_order {insts} {
    set placed [lsort -integer -index 0 [lmap inst $insts { location $inst }]]
    set half [expr {[llength $placed] / 2}]
    set up [lsort -integer -index 1 [lrange $placed 0 $half-1]]
    set down [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
    lmap item [concat $up $down] { lindex $item 2 }
}

# the last flop of a chain is never a synchronizer's first stage
proc safe_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i > 0} {incr i -1} {
        if {![is_sync_first [lindex $chain $i]]} break
    }
    if {$i == $last} { return $chain }
    set keep [lindex $chain $i]
    concat [lreplace $chain $i $i] [list $keep]
}

set main_count [expr {$scan_chain_count - 1}]
set sorted [lmap item [lsort -integer -index 0 [lmap inst $main_flops { location $inst }]] { lindex $item 2 }]
set total [llength $sorted]
set chains {}
for {set k 0} {$k < $main_count} {incr k} {
    set first [expr {$k * $total / $main_count}]
    set next [expr {($k + 1) * $total / $main_count}]
    lappend chains [safe_end [loop_order [lrange $sorted $first $next-1]]]
}
lappend chains [safe_end [loop_order $config_flops]]

# nets
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

set enable [port_net $scan_enable_port]
file mkdir $build/place
set report [open $build/place/scan_chains.txt w]
set dropped {}
set k 0
foreach chain $chains {
    set previous [port_net "$scan_in_port\[$k\]"]
    puts $report "chain $k [llength $chain] flops"
    puts $report "  $scan_in_port\[$k\]"
    foreach inst $chain {
        [$inst findITerm $scan_enable_pin] connect $enable
        [$inst findITerm $scan_data_pin] connect $previous
        set previous [output_net $inst Q]
        puts $report "  [inst_path $inst]"
    }

    # scan_out is tied low in the RTL
    set bterm [$block findBTerm "$scan_out_port\[$k\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        lappend dropped $old
    }
    $bterm connect $previous
    puts $report "  $scan_out_port\[$k\]"
    incr k
}
close $report

# ties left without loads
foreach net [lsort -unique $dropped] {
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads > 0} continue
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}
puts "scan_stitch: [llength $chains] chains, [llength $main_flops] clk flops, [llength $config_flops] $scan_config_clock flops"
