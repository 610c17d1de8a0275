# Larimar-UMH routing
source flow/corners.tcl

read_checkpoint $build/6_cts.odb
set_wire_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set start [clock seconds]

# Give every tied input a tie cell of its own
# Synthesis ties 1,148 macro data inputs to one TIELO and one TIEHI cell,
# and the router stopped on the 635-pin tie net (DRT-0255). Each pin now
# gets its own tie cell beside it. The spares keep their own RVT ties.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
detailed_placement
check_placement -verbose
figure "cells after tie repair" [count_cells]

# Buffer the test control trunks
# The func constraints hold scan_enable and test_mode at 0, so repair_design
# in placement and after the tree passed over their nets: the scan_enable
# trunk to the 150 or so area buffers had a 6.1 ns slew at the slow corner
# in the first routed layout. Lift the case for this one repair only.
unset_case_analysis [get_ports {scan_enable test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_enable test_mode}]
detailed_placement
check_placement -verbose
figure "cells after the test trunk repair" [count_cells]

# Move far leaf clock buffers to their registers
# Leaf buffers of split clock gates can lie up to 80 um from their
# registers. In a trial on the tree of a01aefa, moving the 27 whose farthest
# register lay over 30 um away took the worst clock-pin slew at SS from
# 108.2 ps to 57.8 ps on placed estimates, and the pins over 85 ps from 15
# to none. This is done before global routing: moved within an incremental
# global routing session, the buffers stopped the hold repair that followed
# with EST-0104 (inconsistent parasitics state).
source flow/eco_procs.tcl
set eco_nets [dict create]
figure "leaf clock buffers moved to their registers" [centre_far_clock_buffers 30.0]
figure "registers moved from branch nets to leaves" [hang_far_registers 30.0]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Route signals on M2 to M7 and clocks on M4 to M7
# M1 carries only the cell pins and the rails.
set_routing_layers -signal M2-M7 -clock M4-M7

# Leave part of every layer to the detailed router
# M2 takes the pin access of every cell: the first routed layout had 2,787
# of its 4,845 router markers on M2, and pass 0 left M2 with 5,443 recheck
# and 2,642 short markers at a global usage of only 27%. M2 keeps half its
# tracks for pin access now; M3 to M7 keep a quarter as before.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25

# Route globally and stop on any overflow
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose} message]} {
    write_db $build/7_1_groute_failed.odb
    fail "global routing left overflow, see $build/reports/congestion.rpt: $message"
}
figure "global route overflow" 0
figure "global route time (min)" [format %.1f [expr {([clock seconds] - $start) / 60.0}]]

# Report timing on the global routes
estimate_parasitics -global_routing
figure "WNS setup slow at global route (ps)" [format %.1f [worst_slack max slow]]
figure "TNS setup slow at global route (ps)" [format %.0f [total_negative_slack max slow]]
figure "WNS hold fast at global route (ps)" [format %.1f [worst_slack min fast]]
figure "TNS hold fast at global route (ps)" [format %.0f [total_negative_slack min fast]]
# Count the macro input pins under a hold slack at FF
# Review finding B2 asks for macro clocks early enough that their inputs
# need no hold cell; the count is taken on the global routes before and
# after the repair.
proc macro_hold_misses {limit} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"]
    sta::redirect_string_begin
    report_checks -path_delay min -scenes fast -to $pins -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $limit -format end
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text \n] {
        if {[regexp {^\S+/\S+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+} $line]} {
            incr count
        }
    }
    return $count
}
figure "macro inputs under 0 ps hold at FF at global route" [macro_hold_misses 0]
figure "macro inputs under 10 ps hold at FF at global route" [macro_hold_misses 10]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/groute_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/groute_hold_paths.txt

# Repair setup and hold and upsize slow drivers on the global routes
# The tree stage repairs hold on placed estimates. On the global routes of
# the tree of a01aefa the macros' write data missed hold by up to 40.5 ps at
# FF (TNS -14.6 ns), because the routes of the macros' clock nets are longer
# than their estimates.
# Upsizing the drivers of loads over the slew limit was an ECO step on the
# routed layout; in a trial on the global routes of a01aefa it took the pins
# over the limit at SS from 584 to 92 (46 drivers). Done here, it is in the
# layout that the detailed router routes.
# Setup is repaired first, in up to three rounds with the stopping rule of
# placement and without buffer removal; on the global routes of the tree of
# ef5b893 one round took setup at SS from -138.1 ps to -73.6 ps. Hold
# follows with a 10 ps margin: with 15 ps, the same routes took 2,229 more
# cells and setup fell to -193.9 ps; with 5 ps, hold at FF read +2.1 ps on
# the global routes of runs/groute_v10.rst and -16.7 ps on the macros'
# write data and -10.5 ps between registers in sign-off once routed
# (runs/route_v10.rst). A last round of sizing alone takes back what the hold
# buffers and the upsizing cost. The new and resized cells are legalized and
# their nets routed again before detailed routing.
global_route -start_incremental
set cells_before [count_cells]
proc setup_rounds {limit args} {
    set worst [worst_slack max slow]
    set total [total_negative_slack max slow]
    for {set round 1} {$round <= $limit && $worst < 0} {incr round} {
        repair_timing -setup -repair_tns 10 -phases LEGACY -skip_buffer_removal {*}$args
        set gained_worst [expr {[worst_slack max slow] - $worst}]
        set gained_total [expr {$total < 0 ? 1.0 - [total_negative_slack max slow] / $total : 0.0}]
        set worst [worst_slack max slow]
        set total [total_negative_slack max slow]
        puts [format "ROUTE setup round %d: WNS %.1f ps, TNS %.0f ps" $round $worst $total]
        if {$gained_worst < 5.0 && $gained_total < 0.05} {
            break
        }
    }
}
setup_rounds 3
figure "cells added by setup repair at global route" [expr {[count_cells] - $cells_before}]
figure "WNS setup slow after setup repair at global route (ps)" [format %.1f [worst_slack max slow]]
for {set round 1} {$round <= 2} {incr round} {
    lassign [upsize_slow_drivers] upsized left
    figure "drivers upsized for slew, round $round" $upsized
    figure "slew drivers left, round $round" $left
}
# Repair slew and load before and after the hold repair
# The hold repair puts its delay cell at the driver, and at the macros' read
# data the cell then drives the whole wire: on the routed layout of
# runs/route_v11.rst 70 of the 146 drivers over the slew limit at SS were
# HB4xp67 hold cells beside the prefix macros driving loads 75 um away (up to
# 671.1 ps against 320 ps), and two of them were over their capacitance
# limit. With the delay cells barred again after the hold repair,
# repair_design splits such nets with buffers; the margins leave room for
# the routed wires, which load a net more than its global route estimates.
# Sizing moves hold too: on the global routes of the tree of 63d1a46, hold
# at FF was +10.0 ps after the hold repair and -22.5 ps after the upsizing
# and slew repair that followed it. So the drivers are upsized and the slew
# repaired before the hold repair, and a second hold repair follows the
# slew repair of the hold cells' nets.
# ROUTE_HOLD_MARGIN sets another margin for a trial run.
set hold_margin [expr {[info exists ::env(ROUTE_HOLD_MARGIN)] ? $::env(ROUTE_HOLD_MARGIN) : 10}]
figure "hold margin at global route (ps)" $hold_margin
set design_added 0
set hold_added 0
foreach pass {1 2} {
    set cells_before_design [count_cells]
    repair_design -slew_margin 15 -cap_margin 15
    incr design_added [expr {[count_cells] - $cells_before_design}]
    figure "WNS hold fast after slew repair $pass (ps)" [format %.1f [worst_slack min fast]]
    set cells_before_hold [count_cells]
    free_hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_repair_cells
    incr hold_added [expr {[count_cells] - $cells_before_hold}]
}
figure "cells added by slew repair at global route" $design_added
setup_rounds 1 -skip_buffering -skip_gate_cloning -skip_pin_swap
figure "WNS setup slow after sizing at global route (ps)" [format %.1f [worst_slack max slow]]
# The hold buffers at the macros' pin edges and in the strip beside the
# notch find no free site within the default 27 um: with a 15 ps margin on
# the tree of ef5b893, 22 of 1,096 failed to legalize (DPL-0036). They may
# move as far as at placement.
detailed_placement -max_displacement {100 50}
check_placement -verbose
if {[catch {global_route -end_incremental -congestion_report_file $build/reports/congestion_hold.rpt} message]} {
    write_db $build/7_1_groute_failed.odb
    fail "incremental global routing after hold repair left overflow: $message"
}
figure "hold buffers at global route" $hold_added
estimate_parasitics -global_routing
figure "WNS setup slow after hold repair (ps)" [format %.1f [worst_slack max slow]]
figure "TNS setup slow after hold repair (ps)" [format %.0f [total_negative_slack max slow]]
figure "WNS hold fast after hold repair (ps)" [format %.1f [worst_slack min fast]]
figure "TNS hold fast after hold repair (ps)" [format %.0f [total_negative_slack min fast]]
figure "WNS hold slow after hold repair (ps)" [format %.1f [worst_slack min slow]]
figure "macro inputs under 0 ps hold at FF after repair" [macro_hold_misses 0]
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/groute_hold_repaired_paths.txt

# Repair antennas
# The ASAP7 technology LEF states no antenna rules, so this finds nothing
# today. It stays in place for a kit that does.
repair_antennas
figure "antenna violations at global route" [check_antennas]
write_guides $build/route.guide
write_db $build/7_1_groute.odb
write_figures $build/reports/route_summary.txt

# Stop here when only the global route is wanted
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY) eq "1"} {
    exit
}

# Fill the rows and route in detail
source flow/detail_route.tcl
