source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
read_stage final
foreach corner $::corners { read_spef -corner $corner $::env(GATE_SPEF).$corner.spef }

set failures {}
set out [open $::env(GATE_REPORT) w]

# placement and macros
if {[catch {check_placement} message]} {
    lappend failures "illegal placement: $message"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected > 0} {
    lappend failures "$unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply net $net: $message"
    }
}

# routing
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted > 0} {
    lappend failures "$unrouted signal nets unrouted"
}
set markers 0
set drc_file $::env(GATE_DRC)
if {![file exists $drc_file]} {
    lappend failures "router violation report $drc_file missing"
} else {
    set handle [open $drc_file]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $handle
}
if {$markers > 0} {
    lappend failures "$markers router violations"
}

# slack, unless the open list names it
set handle [open $::env(GATE_PENDING)]
set pending [read $handle]
close $handle
foreach corner $::corners {
    foreach {kind path} {setup max hold min} {
        set slack [sta::worst_slack -corner $corner -$path]
        puts $out [format "%-6s %-5s %8.3f ns" $corner $kind $slack]
        if {$slack < 0 && ![regexp -line "^mignonette_eq:slack(:${kind}\[^ \]*)? " $pending]} {
            lappend failures [format "%s slack %.3f ns at %s, not on the open list" $kind $slack $corner]
        }
    }
}

puts $out "router violations $markers, unrouted nets $unrouted, unconnected supply pins $unconnected"
foreach failure $failures { puts $out "FAIL $failure" }
puts $out [expr {[llength $failures] ? "flow gate: fail" : "flow gate: pass"}]
close $out
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    exit 1
}
puts "flow gate: pass"
