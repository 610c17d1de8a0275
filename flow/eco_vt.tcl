# Larimar-UMH threshold-swap ECO on the routed layout
# The last setup, hold and slew misses of the routed layout are repaired by
# swapping cells between the L, R and SL threshold flavours of ASAP7. The
# three flavours of a cell share one footprint and the same pin shapes, so
# no wire moves and the layout needs only a new GDS: the stage writes the
# swaps to reports/eco_vt_masters.txt, flow/eco_vt_apply.tcl applies them
# to 7_route.odb as 8_vt.odb, and the repair ECO (flow/eco_repair.tcl)
# reads that. Cells are not added, moved or resized; a miss that no swap
# repairs is left to the repair ECO and reported. The routed wires are
# extracted here with the kit's rules.
source flow/corners.tcl
source /opt/signoff/sdc.tcl
source flow/clock_balance.tcl
source flow/eco_procs.tcl

read_checkpoint $build/7_route.odb
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set start [clock seconds]
set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] [[$inst getMaster] getName]
}
set_propagated_clock [all_clocks]
read_routed_parasitics before

# Margins, in ps
# Setup is repaired up to +8 ps at SS: on route_v17 this stage's extraction
# gave +3.5 ps after the swaps and sign-off -0.2 ps on a port path that ends
# in two hold cells and a long wire. A swap towards a faster flavour is
# kept only where every path through the cell still holds 5 ps at FF, and a
# swap towards a slower one only where every path through it still has
# 10 ps of setup at SS. Hold is repaired up to +5 ps at FF, which leaves
# room for the typical corner, not timed here (sign-off's TT hold was
# within 10 ps of FF's on runs/route_v11.rst).
set setup_target 8.0
set hold_keep 5.0
set hold_target 5.0
set setup_keep 10.0

# Flavour of a cell and its twin of another flavour
proc flavour_of {name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        return $flavour
    }
    return ""
}
proc twin {name flavour} {
    regsub {_ASAP7_75t_(SL|L|R)$} $name _ASAP7_75t_$flavour other
    if {[[ord::get_db] findMaster $other] eq "NULL" || [get_lib_cells -quiet */$other] eq ""} {
        return ""
    }
    return $other
}
set faster_of [dict create R L L SL SL ""]
set slower_of [dict create SL L L R R ""]

# Cells that may be swapped: standard logic and flops off the clock tree
proc db_inst {inst_name} {
    set cell [get_cells -quiet $inst_name]
    if {[llength $cell] != 1} {
        return NULL
    }
    return [sta::sta_to_db_inst $cell]
}
proc swappable {inst_name} {
    set inst [db_inst $inst_name]
    if {$inst eq "NULL" || $inst eq ""} {
        return 0
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(ICG|TIE|FILLER|DECAP|TAPCELL)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                return 0
            }
        }
    }
    return [expr {[flavour_of [$master getName]] ne ""}]
}

# Worst slack of the paths through a cell's output pins, over both corners
proc output_slack {inst_name side} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Endpoint pin and cells of the data part of each path, launch flop first
# Path objects go stale once a cell is swapped, so they are read out first.
proc path_list {args} {
    set found {}
    foreach path_end [find_timing_paths {*}$args] {
        set cells {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set inst_name [get_full_name [get_cells -quiet -of_objects $pin]]
            if {$inst_name ne "" && $inst_name ni $cells} {
                lappend cells $inst_name
            }
        }
        lappend found [list [get_full_name [get_property $path_end endpoint]] $cells]
    }
    return $found
}

# Swaps go through the database, which keeps the extracted wires: the
# resizer's replace_cell dropped them, and the block's worst slack then
# read -1380 ps after four swaps on a layout whose worst path had -24.6 ps.
set swaps [open $build/reports/eco_vt_swaps.txt w]
proc swap {inst_name to why} {
    global swaps
    set inst [db_inst $inst_name]
    set from [[$inst getMaster] getName]
    if {![$inst swapMaster [[ord::get_db] findMaster $to]]} {
        fail "could not swap $inst_name from $from to $to"
    }
    puts $swaps "$why $inst_name $from $to"
    return $from
}
proc unswap {inst_name from} {
    global swaps
    set inst [db_inst $inst_name]
    if {![$inst swapMaster [[ord::get_db] findMaster $from]]} {
        fail "could not swap $inst_name back to $from"
    }
    puts $swaps "undo $inst_name $from"
}

# A path's endpoint, found again by name after every swap, since a swap
# of the endpoint's own cell renews its pins
proc endpoint_slack {name side} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports $name]
    }
    return [get_property $object slack_$side]
}

proc slew_violators {scene} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $scene -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
            lappend pins $pin_name
        }
    }
    return $pins
}

# Worst slack by a path search, as a cross-check of the block's figure
proc searched_slack {side scene} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
proc searched_tns {side scene} {
    set total 0.0
    set count 0
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path_end slack]}]
        incr count
    }
    return [list $total $count]
}
# The block's worst slack (sta::worst_slack) read -1380 ps after the swaps
# on a layout whose worst path, searched, had -21.6 ps, so the figures come
# from path searches.
proc record {tag} {
    figure "WNS setup slow $tag (ps)" [format %.1f [searched_slack max slow]]
    lassign [searched_tns max slow] total count
    figure "TNS setup slow $tag (ps)" [format "%.0f (%d endpoints)" $total $count]
    figure "WNS hold fast $tag (ps)" [format %.1f [searched_slack min fast]]
    lassign [searched_tns min fast] total count
    figure "TNS hold fast $tag (ps)" [format "%.0f (%d endpoints)" $total $count]
    figure "WNS hold slow $tag (ps)" [format %.1f [searched_slack min slow]]
    figure "slew pins over the limit at SS $tag" [llength [slew_violators slow]]
}
record "before"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/eco_vt_setup_before.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/eco_vt_hold_before.txt

# Setup: speed up the cells of each failing path, one at a time
# A path's cells are tried from the endpoint back, each one step faster
# (R to L, L to SL) and again while it pays; a swap is undone when it costs
# the path slack or takes a path through the cell under the hold margin.
set kept_setup 0
set tried 0
for {set round 1} {$round <= 3} {incr round} {
    set path_ends [path_list -path_delay max -scenes slow -slack_max $setup_target \
        -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
        break
    }
    set kept_round 0
    foreach item $path_ends {
        lassign $item endpoint_name cells

        foreach inst_name [lreverse $cells] {
            if {[endpoint_slack $endpoint_name max] >= $setup_target} {
                break
            }
            if {![swappable $inst_name]} {
                continue
            }
            while 1 {
                set name [get_name [get_lib_cells -of_objects [get_cells $inst_name]]]
                set to [dict get $faster_of [flavour_of $name]]
                if {$to eq ""} {
                    break
                }
                set other [twin $name $to]
                if {$other eq ""} {
                    break
                }
                set before [endpoint_slack $endpoint_name max]
                incr tried
                set from [swap $inst_name $other setup]
                if {[endpoint_slack $endpoint_name max] <= $before || [output_slack $inst_name min] < $hold_keep} {
                    unswap $inst_name $from
                    break
                }
                incr kept_setup
                incr kept_round
                if {[endpoint_slack $endpoint_name max] >= $setup_target} {
                    break
                }
            }
        }
    }
    puts [format "ECO setup round %d: %d paths, %d swaps kept, WNS %.1f ps" $round \
        [llength $path_ends] $kept_round [searched_slack max slow]]
    if {!$kept_round} {
        break
    }
}
figure "setup swaps tried" $tried
figure "setup swaps kept" $kept_setup

# Hold: slow down the cells of each failing path at FF
# A cell of the path, launch flop included, goes one step slower (SL to L,
# L to R) where every path through it keeps the setup margin at SS.
set kept_hold 0
set tried 0
for {set round 1} {$round <= 3} {incr round} {
    set path_ends [path_list -path_delay min -scenes fast -slack_max $hold_target \
        -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
        break
    }
    set kept_round 0
    foreach item $path_ends {
        lassign $item endpoint_name cells

        foreach inst_name $cells {
            if {[endpoint_slack $endpoint_name min] >= $hold_target} {
                break
            }
            if {![swappable $inst_name]} {
                continue
            }
            while 1 {
                set name [get_name [get_lib_cells -of_objects [get_cells $inst_name]]]
                set to [dict get $slower_of [flavour_of $name]]
                if {$to eq ""} {
                    break
                }
                set other [twin $name $to]
                if {$other eq ""} {
                    break
                }
                set before [endpoint_slack $endpoint_name min]
                incr tried
                set from [swap $inst_name $other hold]
                if {[endpoint_slack $endpoint_name min] <= $before || [output_slack $inst_name max] < $setup_keep} {
                    unswap $inst_name $from
                    break
                }
                incr kept_hold
                incr kept_round
                if {[endpoint_slack $endpoint_name min] >= $hold_target} {
                    break
                }
            }
        }
    }
    puts [format "ECO hold round %d: %d paths, %d swaps kept, WNS %.1f ps at FF" $round \
        [llength $path_ends] $kept_round [searched_slack min fast]]
    if {!$kept_round} {
        break
    }
}
figure "hold swaps tried" $tried
figure "hold swaps kept" $kept_hold

# Port registers: move the late and early ones towards the mean
# Sign-off holds every register on a port path within 5% of the period
# (47.15 ps) of the mean register latency; on runs/route_v12.rst six were
# up to 54.4 ps late at SS. A port register more than 40 ps from the mean
# at SS has the buffers that drive its clock, from its leaf up to the first
# clock gate, swapped one step faster (a late register) or slower (an
# early one), leaf first, while its distance falls and the worst setup at
# SS and hold at FF of the whole block stay at their level or above the
# targets. Every register on a swapped buffer moves with it.
proc clock_buffers_above {pin_name} {
    set buffers {}
    set block [ord::get_db_block]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        lappend buffers [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
    return $buffers
}
set port_band 47.15
set port_aim 40.0
set latencies [register_latencies clk slow]
set port_mean [mean_of [dict values $latencies]]
set ports [dict create]
foreach name [port_registers] {
    dict set ports $name 1
}
set port_swaps 0
set port_over_before 0
set port_worst_before 0.0
dict for {pin latency} $latencies {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {![dict exists $ports [string map {\\ {}} $inst_name]]} {
        continue
    }
    set distance [expr {$latency - $port_mean}]
    if {abs($distance) > $port_band} {
        incr port_over_before
    }
    if {abs($distance) > abs($port_worst_before)} {
        set port_worst_before $distance
    }
    if {abs($distance) <= $port_aim} {
        continue
    }
    set step [expr {$distance > 0 ? $faster_of : $slower_of}]
    foreach buffer [clock_buffers_above $pin] {
        while {abs($distance) > $port_aim} {
            set name [get_name [get_lib_cells -of_objects [get_cells $buffer]]]
            set to [dict get $step [flavour_of $name]]
            set other [expr {$to eq "" ? "" : [twin $name $to]}]
            if {$other eq ""} {
                break
            }
            set setup_before [searched_slack max slow]
            set hold_before [searched_slack min fast]
            set from [swap $buffer $other "port $pin"]
            set now [expr {[pin_arrival $pin clk slow] - $port_mean}]
            set setup_now [searched_slack max slow]
            set hold_now [searched_slack min fast]
            if {abs($now) >= abs($distance)
                || ($setup_now < $setup_before && $setup_now < $setup_target)
                || ($hold_now < $hold_before && $hold_now < $hold_target)} {
                unswap $buffer $from
                break
            }
            set distance $now
            incr port_swaps
        }
    }
    puts [format "ECO port register %s: %.1f ps from the mean, now %.1f ps" $pin \
        [expr {$latency - $port_mean}] $distance]
}
figure "port registers over $port_band ps before" $port_over_before
figure "port register worst before (ps)" [format %.1f $port_worst_before]
figure "port clock buffer swaps kept" $port_swaps
lassign [port_register_spread clk slow $port_band] count over worst worst_pin
figure "port registers over $port_band ps after" $over
figure "port register worst after (ps)" [format "%.1f (%s)" $worst $worst_pin]

# Slew: speed up the drivers of loads over the limit at SS
# A faster flavour drives harder; the swap is kept where the load's slew
# falls and every path through the driver keeps the hold margin.
set kept_slew 0
set left_slew 0
foreach pin_name [slew_violators slow] {
    set pin [get_pins -quiet $pin_name]
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$pin eq "" || [llength $driver] != 1} {
        incr left_slew
        continue
    }
    set inst_name [get_full_name [get_cells -of_objects $driver]]
    while {[swappable $inst_name]} {
        set name [get_name [get_lib_cells -of_objects [get_cells $inst_name]]]
        set to [dict get $faster_of [flavour_of $name]]
        set other [expr {$to eq "" ? "" : [twin $name $to]}]
        if {$other eq ""} {
            break
        }
        set before [get_property $pin slew_max]
        set from [swap $inst_name $other slew]
        if {[get_property $pin slew_max] >= $before || [output_slack $inst_name min] < $hold_keep} {
            unswap $inst_name $from
            break
        }
        incr kept_slew
    }
}
figure "slew swaps kept" $kept_slew
figure "slew pins without a single driver" $left_slew
close $swaps

record "after"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/eco_vt_setup_after.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/eco_vt_hold_after.txt

# Share of SLVT cells, against the 28% limit
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || [[$inst getMaster] isBlock]} {
        continue
    }
    incr cells
    if {[flavour_of $name] eq "SL"} {
        incr slvt
    }
}
figure "SLVT share after ECO (%)" [format %.2f [expr {100.0 * $slvt / $cells}]]
figure "stage time (min)" [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
# Write the swaps that stand, for flow/eco_vt_apply.tcl
# The database of this session is not written: the extraction rewrote its
# wires, and the GDS of a database written here lacked 14 M2 shapes of it
# (sign-off's lvs, gds/wires). The swaps are applied to the routed
# database in a session of their own.
set masters [open $build/reports/eco_vt_masters.txt w]
set changed 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict get $original [$inst getName]] ne $name} {
        puts $masters [list [$inst getName] $name]
        incr changed
    }
}
close $masters
figure "cells with a new flavour" $changed
write_figures $build/reports/eco_vt_summary.txt
