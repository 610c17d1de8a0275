# Larimar-UMH repair ECO on the routed layout
# Endpoints that still miss hold after the threshold swaps get a delay cell
# in front of their pin. The endpoints come from this session's own timing
# on the extracted wires, so the stage applies to any routed netlist. Every
# cell is an ordinary cell, placed beside its pin and legalized with every
# other cell locked; the spares stay free for the metal-only revision. Only
# the nets that change are routed again, under the same rules as the
# routing stage, clock non-default rules included.
source flow/corners.tcl
source flow/eco_procs.tcl

# Read the layout with the typical views as a third corner
# Sign-off judges the clock slew at the registers at TT and the
# capacitance limits at every corner, while the earlier stages load SS and
# FF only.
read_db $build/8_vt.odb
define_corners slow fast typical
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach {corner libs} [list slow $::env(SS_LIBS) fast $::env(FF_LIBS) typical $::env(TT_LIBS)] {
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
foreach corner {slow fast typical} {
    read_spef -corner $corner $build/reports/eco_repair.spef
}
figure "cells before" [count_cells]

# Margins, in ps
# Hold is repaired to 5 ps at both corners, for the difference to sign-off's
# extraction. A delay cell is kept only where the endpoint keeps 15 ps of
# setup at SS.
set hold_target 5.0
set setup_keep 15.0
set delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# Path searches, as in flow/eco_vt.tcl
proc searched_slack {side scene} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        fail "no $side path found at $scene"
    }
    return $worst
}
proc failing_endpoints {side scene limit} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
        lappend found [get_full_name [get_property $path_end endpoint]]
    }
    return $found
}
proc pin_slack {name side} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return ""
    }
    return [get_property $pin slack_$side]
}
proc hold_slack {name} {
    return [pin_slack $name min]
}
figure "WNS setup slow before (ps)" [format %.1f [searched_slack max slow]]
figure "WNS hold fast before (ps)" [format %.1f [searched_slack min fast]]
figure "WNS hold slow before (ps)" [format %.1f [searched_slack min slow]]

# Pins over a slew or capacitance limit at one corner
proc rule_violators {check scene} {
    sta::redirect_string_begin
    report_check_types -$check -violators -scenes $scene -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
            lappend pins $pin_name
        }
    }
    return $pins
}
proc count_rule_violators {when} {
    foreach scene {slow typical fast} {
        figure "pins over the slew limit at $scene $when" [llength [rule_violators max_slew $scene]]
        figure "pins over the capacitance limit at $scene $when" [llength [rule_violators max_capacitance $scene]]
    }
}

# Clock pins over the specification's slew limit at TT
# The limit is 60 ps at the register clock pins; 3 ps are kept for the
# difference to sign-off's extraction. The limit is set only while the
# clock pins are searched, and lifted again so that the Liberty limits
# alone bind the design rule repair and its counts.
set clock_slew_limit 57
proc slow_clock_pins {} {
    set_max_transition $::clock_slew_limit -clock_path [all_clocks]
    set pins {}
    foreach pin_name [rule_violators max_slew typical] {
        set pin [get_pins -quiet $pin_name]
        if {$pin ne "" && [[sta::sta_to_db_pin $pin] getNet] ne "NULL"
            && [[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} {
            lappend pins $pin_name
        }
    }
    set_max_transition 10000 -clock_path [all_clocks]
    return $pins
}
proc clock_pin_driver {pin_name} {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
count_rule_violators before
set slow_clock [slow_clock_pins]
figure "clock pins over $clock_slew_limit ps at TT before" [llength $slow_clock]

# Take the drivers of those clock pins to SLVT
# The flavours share footprint and pins, so no wire changes.
set clock_swaps 0
foreach pin_name $slow_clock {
    set driver [clock_pin_driver $pin_name]
    if {$driver eq ""} {
        continue
    }
    set master_name [[$driver getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base]} {
        continue
    }
    set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$faster ne "NULL"} {
        $driver swapMaster $faster
        puts "ECO clock driver [$driver getName]: $master_name to [$faster getName]"
        incr clock_swaps
    }
}
figure "clock drivers taken to SLVT" $clock_swaps

# Open the routing state of the routing stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
global_route -start_incremental

# Upsize the drivers of clock pins still over the limit
set resized {}
foreach pin_name [slow_clock_pins] {
    set driver [clock_pin_driver $pin_name]
    if {$driver eq "" || [$driver getName] in $resized} {
        continue
    }
    set larger [larger_drive [[$driver getMaster] getName]]
    if {$larger ne ""} {
        $driver swapMaster [[ord::get_db] findMaster $larger]
        puts "ECO clock driver [$driver getName] upsized to $larger"
        lappend resized [$driver getName]
    }
}
set slow_clock [slow_clock_pins]
figure "clock pins over $clock_slew_limit ps at TT after" [llength $slow_clock]
foreach pin_name $slow_clock {
    puts "ECO clock pin left over the limit: $pin_name"
}

# Repair slew and capacitance at every corner on the extracted wires
# A margin of 5% leaves room for sign-off's own extraction: with 3%, one pin
# of route_v17 that this stage kept under 320 ps read 322.5 ps in sign-off.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}
set_repair_cells
repair_design -slew_margin 5 -cap_margin 5
set rule_added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend rule_added $name
    } elseif {[dict get $masters $name] ne [$inst getMaster]
              && [[dict get $masters $name] getWidth] != [[$inst getMaster] getWidth]
              && $name ni $resized} {
        lappend resized $name
    }
}
figure "cells added by the design rule repair" [llength $rule_added]
figure "cells resized" [llength $resized]
count_rule_violators after

# Find the nets of markers that the routing stage left
# Its passes repair a marker where it lies and can keep failing there, so
# such a net is routed again from its pins with the ECO's nets.
proc marker_nets {path} {
    set names {}
    if {![file exists $path]} {
        fail "no marker report $path from the routing stage"
    }
    set channel [open $path]
    foreach {-> name} [regexp -all -inline {net:(\S+)} [read $channel]] {
        lappend names [string map {\\ ""} $name]
    }
    close $channel
    return [lsort -unique $names]
}
set marker_nets [marker_nets $build/reports/route_drc.rpt]
figure "nets at the routing stage's markers" [llength $marker_nets]

# Boxes of the routing stage's markers against an obstruction
# The router brings a line end back beside the notch's obstruction in every
# pass. While the ECO's router runs, each such box is an obstruction of its
# own on the marker's layer, so the marker net is routed away from it; the
# guards are taken out before the layout is written. A guard reaches
# guard_depth um from the obstruction's edge and guard_length um along it
# on either side, because a guard grown by 0.1 um all round only moved the
# line end one track along the edge (route_v16 at 5434af5).
set guard_depth 0.1
set guard_length 1.0
proc obstruction_markers {path} {
    set boxes {}
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        if {![string match "*obstruction:*" $entry]} {
            continue
        }
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $entry -> x1 y1 x2 y2 layer]} {
            fail "unparsed marker against an obstruction in $path: $entry"
        }
        lappend boxes [list $layer $x1 $y1 $x2 $y2]
    }
    return $boxes
}
set guard_boxes [obstruction_markers $build/reports/route_drc.rpt]
figure "routing stage's markers against an obstruction" [llength $guard_boxes]

# Keep the routed layout as it is when nothing needs a new wire
set endpoints [lsort -unique [concat [failing_endpoints min fast $hold_target] [failing_endpoints min slow $hold_target]]]
figure "endpoints under the hold target" [llength $endpoints]
if {![llength $endpoints] && ![llength $rule_added] && ![llength $resized] && ![llength $marker_nets]} {
    figure "stage time (min)" [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
    write_figures $build/reports/eco_repair_summary.txt
    write_db $build/8_repair.odb
    exit
}

remove_fillers

# Insert a delay cell in front of each endpoint that misses hold
# The smallest cell that brings the endpoint to the target is kept; a cell
# that would take setup under setup_keep is taken out again and the
# endpoint is left and reported.
proc take_out {buffer net} {
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}
set added {}
set left {}
set index 0
foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend left "$name (a port)"
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        lappend left "$name (not on a signal net)"
        continue
    }
    # At the pin itself, not the cell's origin: a macro's pin can lie tens
    # of um from its origin, and the wire from there is the new cell's load
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    set buffer_name eco_hold_$index
    set net_name eco_hold_net_$index
    insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $delay_cells 0]_ASAP7_75t_R] 0] \
        -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer_name -net_name $net_name
    set buffer ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set buffer [$other getInst]
        }
    }
    if {$buffer eq "" || [$buffer getMaster] ne [[ord::get_db] findMaster [lindex $delay_cells 0]_ASAP7_75t_R]} {
        fail "insert_buffer put no delay cell in front of $name"
    }
    set buffer_name [$buffer getName]
    incr index
    set kept 0
    foreach cell $delay_cells {
        $buffer swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
        set setup [pin_slack $name max]
        if {$setup ne "" && $setup < $setup_keep} {
            break
        }
        set kept $cell
        if {[hold_slack $name] >= $hold_target} {
            break
        }
    }
    if {$kept eq "0"} {
        take_out $buffer $net
        lappend left "$name (setup)"
        continue
    }
    $buffer swapMaster [[ord::get_db] findMaster ${kept}_ASAP7_75t_R]
    lappend added $buffer_name
    puts [format "ECO %s: %s, hold %.1f ps, setup %.1f ps" $name $kept [hold_slack $name] [pin_slack $name max]]
}
figure "delay cells added" [llength $added]
figure "endpoints left" [llength $left]
foreach entry $left {
    puts "ECO left $entry"
}

# Legalize the new and resized cells with every other cell locked
set added [concat $added $rule_added $resized]
set moved [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
        $inst setPlacementStatus LOCKED
        dict set moved [$inst getName] [$inst getLocation]
    }
}
detailed_placement
foreach name [dict keys $moved] {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne [dict get $moved $name]} {
        fail "legalization moved the locked cell $name"
    }
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Fill the rows again
set fillers {}
foreach flavour {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Route the changed nets again
set eco_nets [dict create]
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set eco_nets [$net getName] 1
        }
    }
}
foreach name $marker_nets {
    if {[$block findNet $name] eq "NULL"} {
        fail "marker net $name is not in the layout"
    }
    dict set eco_nets $name 1
}
set destroyed 0
foreach name [dict keys $eco_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
figure "nets changed" [dict size $eco_nets]
figure "wires taken out" $destroyed
file delete -force $build/reports/eco_repair_congestion.rpt
if {[catch {global_route -end_incremental -congestion_report_file $build/reports/eco_repair_congestion.rpt} message]} {
    fail "incremental global routing failed: $message"
}
set overflow_lines 0
if {[file exists $build/reports/eco_repair_congestion.rpt]} {
    set report [open $build/reports/eco_repair_congestion.rpt]
    set overflow_lines [llength [lsearch -all -inline -not [split [string trim [read $report]] \n] ""]]
    close $report
}
figure "incremental global route overflow report lines" $overflow_lines
figure "global route time (min)" [format %.1f [expr {([clock seconds] - $start) / 60.0}]]

# Route in detail, as the routing stage does
# An ECO's detailed route can stop on DRT-1231 (a pin without access point)
# at a pin of a net that no edit touched. Such a net's wire is taken out as
# well and the router runs again, four times at most. The pins are read
# from the router's own output, taken as it prints, because the error
# names no pin and the log file is not yet flushed when it is caught.
proc access_point_pins {text} {
    set pins {}
    foreach {-> pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}
# Every clock net keeps the tree's rule while the router runs
set clock_nets 0
set clock_rule_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
        if {[$net getNonDefaultRule] ne "NULL"} {
            incr clock_rule_nets
        }
    }
}
figure "clock nets with the tree's rule" "$clock_rule_nets of $clock_nets"
set guards {}
foreach box $guard_boxes {
    lassign $box layer_name x1 y1 x2 y2
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        fail "marker layer $layer_name is not in the technology"
    }
    # Find the side of the marker that an obstruction on its layer touches
    set edge ""
    foreach obstruction [$block getObstructions] {
        set other [$obstruction getBBox]
        if {[$other getTechLayer] ne $layer} {
            continue
        }
        set ox1 [expr {[$other xMin] / double($dbu)}]
        set oy1 [expr {[$other yMin] / double($dbu)}]
        set ox2 [expr {[$other xMax] / double($dbu)}]
        set oy2 [expr {[$other yMax] / double($dbu)}]
        if {($x2 >= $ox1 - 0.001 && $x1 <= $ox1 + 0.001) || ($x1 <= $ox2 + 0.001 && $x2 >= $ox2 - 0.001)} {
            if {$y2 >= $oy1 && $y1 <= $oy2} {
                set edge vertical
            }
        }
        if {($y2 >= $oy1 - 0.001 && $y1 <= $oy1 + 0.001) || ($y1 <= $oy2 + 0.001 && $y2 >= $oy2 - 0.001)} {
            if {$x2 >= $ox1 && $x1 <= $ox2 && $edge eq ""} {
                set edge horizontal
            }
        }
    }
    if {$edge eq "vertical"} {
        set grow_x $guard_depth
        set grow_y $guard_length
    } elseif {$edge eq "horizontal"} {
        set grow_x $guard_length
        set grow_y $guard_depth
    } else {
        fail "no obstruction on $layer_name touches the marker at $x1 $y1 $x2 $y2"
    }
    set coordinates [lmap value [list [expr {$x1 - $grow_x}] [expr {$y1 - $grow_y}] [expr {$x2 + $grow_x}] [expr {$y2 + $grow_y}]] {expr {round($value * $dbu)}}]
    lappend guards [odb::dbObstruction_create $block $layer {*}$coordinates]
    puts "ECO guard on $layer_name at $coordinates (dbu), along a $edge edge, while the router runs"
}
figure "guards at markers against an obstruction" [llength $guards]
set detail_start [clock seconds]
set retried {}
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/eco_repair_drc.rpt -droute_end_iter 10 -verbose 1} message]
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
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    if {$count == 0} {
        foreach pin [access_point_pins $route_text] {
            regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
            set box [[$block findInst $inst_name] getBBox]
            foreach name $added {
                set other [[$block findInst $name] getBBox]
                if {[$other xMax] >= [$box xMin] - $dbu && [$other xMin] <= [$box xMax] + $dbu
                    && [$other yMax] >= [$box yMin] && [$other yMin] <= [$box yMax]} {
                    puts "ECO new cell $name lies beside $inst_name"
                }
            }
        }
        fail "detailed routing stopped on DRT-1231 with no pin left to route again: $message"
    }
    puts "ECO detailed route attempt $attempt stopped on DRT-1231; $count more nets taken out"
}
foreach guard $guards {
    odb::dbObstruction_destroy $guard
}
figure "obstructions after the guards are taken out" [llength [$block getObstructions]]
figure "nets rerouted for DRT-1231" [llength $retried]
figure "detailed route time (min)" [format %.1f [expr {([clock seconds] - $detail_start) / 60.0}]]
set violations 0
if {[file exists $build/reports/eco_repair_drc.rpt]} {
    set report [open $build/reports/eco_repair_drc.rpt]
    set violations [regexp -all {violation type} [read $report]]
    close $report
}
figure "router violations" $violations
figure "antenna violations" [check_antennas]
figure "cells after" [count_cells]
figure "stage time (min)" [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
write_figures $build/reports/eco_repair_summary.txt
write_db $build/8_repair.odb
