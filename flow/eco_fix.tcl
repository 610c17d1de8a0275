# Larimar-UMH fix ECO on the repaired layout
# Two faults that the earlier stages do not judge, both found by sign-off on
# the layout of 83275ed (runs/route_v18.rst):
# - A clock leaf net whose loads lie in clusters far apart. The routing
#   stage moves a leaf buffer to the centre of its loads, which for two
#   clusters 60 um apart leaves it between them, and the wire to the far
#   cluster meanders on M2 and M3: ten register clock pins read 83 ps of
#   slew at TT against 60. Each net with a register clock pin over the
#   target at TT (flow/eco_fix_clock.tcl) is split in two clusters; the
#   driver moves to the centre of the larger one, and a copy of the driver
#   on the same input net drives the smaller one from its centre. A net
#   whose clusters lie within cluster_apart um of each other only gets its
#   driver moved to the centre of all its loads.
# - Standard-cell rails with no via to the straps over a long stretch. The
#   M5 straps stop short of the rails at the top and bottom of the key
#   store's macro grid, so those rails are fed from one end only, and two
#   clock delay cells at the end of one read 2.02% of drop against 2%.
#   Every cell other than a spare, tap, filler or decap whose centre lies
#   more than rail_reach um from the nearest via on one of its two rails
#   moves to the nearest row, up or down, where both rails have a via within
#   rail_reach um; spare cells do not switch and stay.
# The moved and new cells are legalized with every other cell locked, and
# only their nets are routed again, as in flow/eco_repair.tcl.
source flow/corners.tcl
source flow/eco_procs.tcl

set cluster_apart 20.0
set rail_reach 8.0

read_checkpoint $build/8_repair.odb
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $build/reports/eco_fix.spef
read_spef -corner fast $build/reports/eco_fix.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
figure "cells before" [count_cells]
figure "WNS setup slow before (ps)" [format %.1f [worst_slack max slow]]
figure "WNS hold fast before (ps)" [format %.1f [worst_slack min fast]]
figure "WNS hold slow before (ps)" [format %.1f [worst_slack min slow]]

# Open the routing state of the routing stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
global_route -start_incremental
remove_fillers

set changed {}
proc centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc place_centred {inst point} {
    global dbu
    set master [$inst getMaster]
    $inst setLocation [expr {round([lindex $point 0] * $dbu - [$master getWidth] / 2.0)}] \
        [expr {round([lindex $point 1] * $dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Clock nets with a register clock pin over the target at TT
set channel [open $build/reports/eco_fix_clock_pins.txt]
set over_pins {}
foreach line [split [string trim [read $channel]] \n] {
    if {$line ne ""} {
        lappend over_pins [lindex $line 0]
    }
}
close $channel
figure "register clock pins over the target at TT" [llength $over_pins]
set slow_nets {}
foreach name $over_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        fail "clock pin $name is not in the layout"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[lsearch -exact $slow_nets $net] < 0} {
        lappend slow_nets $net
    }
}
set split 0
set index 0
foreach net $slow_nets {
    set driver ""
    set loads {}
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads $iterm
        lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {$driver eq "" || [llength $loads] < 2} {
        fail "clock net [$net getName] has no driver or fewer than two loads"
    }
    # Two clusters, seeded by the two loads farthest apart
    set seeds {}
    set far 0.0
    foreach a $points {
        foreach b $points {
            if {[distance $a $b] > $far} {
                set far [distance $a $b]
                set seeds [list $a $b]
            }
        }
    }
    for {set round 0} {$round < 5} {incr round} {
        set groups [list {} {}]
        set group_points [list {} {}]
        foreach iterm $loads point $points {
            set side [expr {[distance $point [lindex $seeds 0]] <= [distance $point [lindex $seeds 1]] ? 0 : 1}]
            lset groups $side [concat [lindex $groups $side] [list $iterm]]
            lset group_points $side [concat [lindex $group_points $side] [list $point]]
        }
        set seeds [list [centre [lindex $group_points 0]] [centre [lindex $group_points 1]]]
    }
    set apart [distance {*}$seeds]
    set net_name [$net getName]
    if {$apart < $cluster_apart} {
        place_centred $driver [centre $points]
        lappend changed [$driver getName]
        puts [format "ECO %s: loads within %.1f um, driver %s to the centre of its %d loads" \
            $net_name $apart [$driver getName] [llength $loads]]
        continue
    }
    set keep [expr {[llength [lindex $groups 0]] >= [llength [lindex $groups 1]] ? 0 : 1}]
    set move [expr {1 - $keep}]
    set input_net ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input_net [$iterm getNet]
            set input_pin [[$iterm getMTerm] getName]
        }
        if {[$iterm isOutputSignal]} {
            set output_pin [[$iterm getMTerm] getName]
        }
    }
    set copy [odb::dbInst_create $block [$driver getMaster] clkfix_$index]
    set copy_net [odb::dbNet_create $block clkfix_net_$index]
    incr index
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm $input_pin] connect $input_net
    [$copy findITerm $output_pin] connect $copy_net
    foreach iterm [lindex $groups $move] {
        $iterm disconnect
        $iterm connect $copy_net
    }
    place_centred $driver [lindex $seeds $keep]
    place_centred $copy [lindex $seeds $move]
    lappend changed [$driver getName] [$copy getName]
    incr split
    puts [format "ECO %s: clusters %.1f um apart, %s keeps %d loads at (%.1f, %.1f), %s takes %d loads at (%.1f, %.1f)" \
        $net_name $apart [$driver getName] [llength [lindex $groups $keep]] {*}[lindex $seeds $keep] \
        [$copy getName] [llength [lindex $groups $move]] {*}[lindex $seeds $move]]
}
figure "clock nets split" $split

# Vias from each rail up to the straps, by supply and rail height
set rail_vias [dict create]
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set bottom [[[$box getBlockVia] getBottomLayer] getName]
            } else {
                set bottom [[$via getBottomLayer] getName]
            }
            if {$bottom eq "M2"} {
                dict lappend rail_vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
if {[dict size $rail_vias] < 500} {
    fail "only [dict size $rail_vias] rails have a via to the straps"
}
proc via_reach {y x} {
    global rail_vias
    if {![dict exists $rail_vias $y]} {
        return 1e12
    }
    set best 1e12
    foreach via_x [dict get $rail_vias $y] {
        set gap [expr {abs($via_x - $x)}]
        if {$gap < $best} {
            set best $gap
        }
    }
    return $best
}
proc cell_reach {inst x y} {
    set height [[$inst getMaster] getHeight]
    return [expr {max([via_reach $y $x], [via_reach [expr {$y + $height}] $x])}]
}
proc starved_cell {inst} {
    global rail_reach dbu
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"
        || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]] || [string match spare_* [$inst getName]]
        || ![$inst isPlaced]} {
        return 0
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    return [expr {[cell_reach $inst $x [$box yMin]] > $rail_reach * $dbu}]
}
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set starved {}
foreach inst [$block getInsts] {
    if {[starved_cell $inst]} {
        lappend starved $inst
    }
}
figure "cells over $rail_reach um from a rail via" [llength $starved]
set rail_moved 0
foreach inst $starved {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row_height [[$inst getMaster] getHeight]
    set target ""
    for {set step 1} {$step <= 12 && $target eq ""} {incr step} {
        foreach sign {1 -1} {
            set y [expr {[$box yMin] + $sign * $step * $row_height}]
            if {![dict exists $rows $y] || [cell_reach $inst $x $y] > $rail_reach * $dbu} {
                continue
            }
            foreach row [dict get $rows $y] {
                lassign $row x1 x2 orient
                if {$x1 <= [$box xMin] && [$box xMax] <= $x2} {
                    set target [list $y $orient]
                    break
                }
            }
            if {$target ne ""} {
                break
            }
        }
    }
    if {$target eq ""} {
        puts "ECO [$inst getName] has no fed row within 12 rows"
        continue
    }
    lassign $target y orient
    puts [format "ECO %s (%s) from y %.3f to %.3f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box yMin] / double($dbu)}] [expr {$y / double($dbu)}]]
    $inst setOrient $orient
    $inst setLocation [$box xMin] $y
    $inst setPlacementStatus PLACED
    lappend changed [$inst getName]
    incr rail_moved
}
figure "cells moved toward a rail via" $rail_moved

# Legalize the moved and new cells with every other cell locked
set fixed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
        $inst setPlacementStatus LOCKED
        dict set fixed [$inst getName] [$inst getLocation]
    }
}
detailed_placement
foreach name [dict keys $fixed] {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne [dict get $fixed $name]} {
        fail "legalization moved the locked cell $name"
    }
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set still 0
foreach name $changed {
    if {[starved_cell [$block findInst $name]]} {
        puts "ECO $name is still over $rail_reach um from a rail via"
        incr still
    }
}
figure "changed cells over $rail_reach um from a rail via after legalization" $still
set fillers {}
foreach flavour {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Route the nets of the changed cells again
set eco_nets [dict create]
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set eco_nets [$net getName] 1
        }
    }
}
set destroyed 0
foreach name [dict keys $eco_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
figure "cells changed" [llength $changed]
figure "nets changed" [dict size $eco_nets]
figure "wires taken out" $destroyed
file delete -force $build/reports/eco_fix_congestion.rpt
if {[catch {global_route -end_incremental -congestion_report_file $build/reports/eco_fix_congestion.rpt} message]} {
    fail "incremental global routing failed: $message"
}
set overflow_lines 0
if {[file exists $build/reports/eco_fix_congestion.rpt]} {
    set report [open $build/reports/eco_fix_congestion.rpt]
    set overflow_lines [llength [lsearch -all -inline -not [split [string trim [read $report]] \n] ""]]
    close $report
}
figure "incremental global route overflow report lines" $overflow_lines
figure "global route time (min)" [format %.1f [expr {([clock seconds] - $start) / 60.0}]]

# Judge the change on the global routes before the detailed route
# The estimate replaces the extraction of every net and is worst over SS
# and FF, so it only shows the direction of the change.
estimate_parasitics -global_routing
set worst_over 0.0
foreach name $over_pins {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst_over} {
        set worst_over $slew
    }
}
figure "worst slew of those pins, global route estimate (ps)" [format %.1f $worst_over]
figure "WNS setup slow, global route estimate (ps)" [format %.1f [worst_slack max slow]]
figure "WNS hold fast, global route estimate (ps)" [format %.1f [worst_slack min fast]]

# Route in detail, retrying on DRT-1231 as flow/eco_repair.tcl does
proc access_point_pins {text} {
    set pins {}
    foreach {-> pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}
set detail_start [clock seconds]
set retried {}
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/eco_fix_drc.rpt -droute_end_iter 10 -verbose 1} message]
    set route_text [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {![string match *DRT-1231* $message] || $attempt >= 5} {
        fail "detailed routing stopped: $message"
    }
    set count 0
    foreach pin [access_point_pins $route_text] {
        if {$pin in $retried} {
            continue
        }
        lappend retried $pin
        regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
        set wire [[[[$block findInst $inst_name] findITerm $pin_name] getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    if {$count == 0} {
        fail "detailed routing stopped on DRT-1231 with no pin left to route again: $message"
    }
    puts "ECO detailed route attempt $attempt stopped on DRT-1231; $count more nets taken out"
}
figure "nets rerouted for DRT-1231" [llength $retried]
figure "detailed route time (min)" [format %.1f [expr {([clock seconds] - $detail_start) / 60.0}]]
set violations 0
if {[file exists $build/reports/eco_fix_drc.rpt]} {
    set report [open $build/reports/eco_fix_drc.rpt]
    set violations [regexp -all {violation type} [read $report]]
    close $report
}
figure "router violations" $violations
figure "antenna violations" [check_antennas]
figure "cells after" [count_cells]
figure "stage time (min)" [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
write_figures $build/reports/eco_fix_summary.txt
write_db $build/8_fix.odb
