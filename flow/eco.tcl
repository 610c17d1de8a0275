# Larimar-UMH timing ECO on the routed layout
source flow/corners.tcl
source /opt/signoff/sdc.tcl
source flow/clock_balance.tcl
source flow/eco_procs.tcl

read_checkpoint $build/7_route.odb
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start [clock seconds]
set_routing_layers -signal M2-M7 -clock M4-M7

# Take out the fill
# Decap and filler cells are placed again after the ECO. They go before the
# wires are estimated, since the estimate goes stale on any later change
# outside the repair commands (EST-0104).
set fill 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts "ECO removed $fill fill and decap cells"

# Read the routed wires for each corner
# SPEF_DIR may name sign-off's parasitics folder (SS.spef and FF.spef).
# Without it the wires are extracted here with the kit's rules, and the cuts
# get the platform's resistances, which the technology LEF leaves out. Each
# corner reads its SPEF on its own, so that fast hold sees the wires too.
proc read_routed_parasitics {tag} {
    global build
    if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne "" && $tag eq "before"} {
        read_spef -corner slow $::env(SPEF_DIR)/SS.spef
        read_spef -corner fast $::env(SPEF_DIR)/FF.spef
        return
    }
    if {![info exists ::extraction_corner]} {
        foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner X
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/reports/eco_$tag.spef
    read_spef -corner slow $build/reports/eco_$tag.spef
    read_spef -corner fast $build/reports/eco_$tag.spef
}
# Estimate the nets that repair changes from placement
# The SPEF then overrides the estimate on every net.
estimate_parasitics -placement
read_routed_parasitics before
figure "WNS setup slow before ECO (ps)" [format %.1f [worst_slack max slow]]
figure "TNS setup slow before ECO (ps)" [format %.0f [total_negative_slack max slow]]
figure "WNS hold fast before ECO (ps)" [format %.1f [worst_slack min fast]]
figure "TNS hold fast before ECO (ps)" [format %.0f [total_negative_slack min fast]]
figure "WNS hold slow before ECO (ps)" [format %.1f [worst_slack min slow]]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/eco_setup_before.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/eco_hold_before.txt

# Port register figures
# The port budgets count from the mean register latency, and every register
# on a port path must be clocked within 5% of the period of it (47.15 ps).
# bring_port_registers_forward (flow/clock_balance.tcl) is not called here:
# on the first layout it moved 128 clock pins, but 84 of the late registers
# sit behind clock gates that it cannot pass, and its effect on the other
# registers was not measured on extracted wires. Nets that an edit changes
# go into eco_nets for the router.
set eco_nets [dict create]
set port_band [expr {0.05 * 943.0}]
lassign [port_register_spread clk slow $port_band] count over worst worst_pin
figure "port registers" $count
figure "port registers over before ECO" $over
figure "port register worst before ECO (ps)" [format "%.1f (%s)" $worst $worst_pin]

# Lock every cell in place
# Locked cells keep their place through legalization, so only new and
# resized cells move.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Move far leaf clock buffers to their registers
# Leaf buffers of split clock gates can lie up to 80 um from their
# registers. In a trial on the tree of a01aefa, moving the 27 whose
# farthest register lay over 30 um away took the worst clock-pin slew at SS
# from 108.2 ps to 57.8 ps on placed estimates, and the pins over 85 ps from
# 15 to none. The moved buffers are legalized with the repair's cells.
figure "leaf clock buffers moved to their registers" [centre_far_clock_buffers 30.0]

# Repair hold, then setup, on the routed wires
set_repair_cells
free_hold_cells
repair_timing -hold -hold_margin 5
# Setup is repaired by sizing, threshold and pin swaps alone. Removing or
# adding buffers builds trees from global routes, and on the routed layout
# that stopped on RSZ-0074 (a 79-load net whose route reached one pin).
set_repair_cells
repair_timing -setup -repair_tns 10 -phases LEGACY -skip_buffer_removal -skip_buffering -skip_gate_cloning

# Upsize the drivers of nets over their capacitance limit
# Setup repair leaves a driver over the limit where timing is met. Each is
# swapped for the next larger drive of the same function and threshold.
figure "drivers upsized for their load" [upsize_overloaded_drivers]
# Upsize the drivers whose loads are over the slew limit, twice, since a
# larger driver loads the net before it.
for {set round 1} {$round <= 2} {incr round} {
    lassign [upsize_slow_drivers] upsized left
    figure "drivers upsized for slew, round $round" $upsized
    figure "slew drivers left, round $round" $left
}

# Legalize the new and resized cells
# A resized cell keeps its lock, and a locked cell that grew overlaps its
# neighbours: free it first.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Unroute every net whose pins changed
# The detailed router keeps the wires of every other net.
set changed [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        continue
    }
    if {[dict exists $masters $name]} {
        incr resized
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed [$net getName] $net
        }
    }
}
foreach name [dict keys $eco_nets] {
    dict set changed $name [$block findNet $name]
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
figure "ECO cells added" $added
figure "ECO cells resized" $resized
figure "ECO nets rerouted" [dict size $changed]

# Route the unrouted nets globally
# The global router takes the remaining wires as blockages and routes only
# the nets that have none.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $build/reports/eco_congestion.rpt -verbose} message]} {
    fail "global routing after the ECO left overflow: $message"
}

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

# Keep the guides of the rerouted nets alone
# Every net keeps the guides of the first global route in the database. With
# them the detailed router assigns tracks to all of them again over the
# existing wires, which took over 27 GB in a trial on the first layout; with
# the guides of the wired nets cleared it assigned the rerouted nets alone in
# 38 s and 3 GB. The router's first pass after that still works over the
# whole die: on three threads it grew past 7 GB and was stopped, so the ECO
# needs the machine as a routing stage does.
set cleared 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
        $net clearGuides
        incr cleared
    }
}
figure "nets kept as routed" $cleared

# Route in detail
# ROUTE_END_ITER caps the router's passes, as in the routing stage.
set end_iteration 40
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
    set end_iteration $::env(ROUTE_END_ITER)
}
figure "detailed route passes allowed" $end_iteration
set detail_start [clock seconds]
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $end_iteration -verbose 1
figure "detailed route time (min)" [format %.1f [expr {([clock seconds] - $detail_start) / 60.0}]]
set violations 0
if {[file exists $build/reports/eco_drc.rpt]} {
    set report [open $build/reports/eco_drc.rpt]
    set violations [regexp -all {violation type} [read $report]]
    close $report
}
figure "router violations after ECO" $violations
write_db $build/8_eco.odb

# Time the result on freshly extracted wires
read_routed_parasitics after
figure "WNS setup slow after ECO (ps)" [format %.1f [worst_slack max slow]]
figure "TNS setup slow after ECO (ps)" [format %.0f [total_negative_slack max slow]]
figure "WNS hold fast after ECO (ps)" [format %.1f [worst_slack min fast]]
figure "TNS hold fast after ECO (ps)" [format %.0f [total_negative_slack min fast]]
figure "WNS hold slow after ECO (ps)" [format %.1f [worst_slack min slow]]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/eco_setup_after.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/eco_hold_after.txt
lassign [port_register_spread clk slow $port_band] count over worst worst_pin
figure "port registers over after ECO" $over
figure "port register worst after ECO (ps)" [format "%.1f (%s)" $worst $worst_pin]
figure "cells" [count_cells]
figure "stage time (min)" [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
write_figures $build/reports/eco_summary.txt
