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

# Repair slew and load on the routed wires
# Loads over the slew limit whose driver is already the largest of its kind
# need the net split: u_merge.read_pointer[0] drives 158 loads through one
# BUFx24, and its net held 58 of the 170 slew misses at SS in sign-off of
# the layout of 5cce18f. repair_design buffers such nets; the new nets are
# estimated from placement until they are routed.
set cells_before [count_cells]
set_repair_cells
repair_design
figure "cells added by slew repair" [expr {[count_cells] - $cells_before}]

# Repair hold, then setup, on the routed wires
set_repair_cells
free_hold_cells
# The margin of 10 ps covers the change of the wires in the new detailed
# route (a new detailed route from the same guides moved slack by up to
# 7 ps on a routed ASAP7 block, 'signoff help closing') and the hold at TT,
# which this session does not time (-1.4 ps on one scan input in sign-off
# of the layout of 5cce18f).
repair_timing -hold -hold_margin 10
# Setup is repaired by sizing, threshold and pin swaps alone. Removing or
# adding buffers builds trees from global routes, and on the routed layout
# that stopped on RSZ-0074 (a 79-load net whose route reached one pin).
set_repair_cells
repair_timing -setup -repair_tns 100 -phases LEGACY -skip_buffer_removal -skip_buffering -skip_gate_cloning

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

# Count the cells and nets that the ECO changed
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
figure "ECO cells added" $added
figure "ECO cells resized" $resized
figure "ECO nets changed" [dict size $changed]

# Take out every signal and clock wire and every guide
# Detailed routing over the kept wires of the other nets failed on the
# layout of 5cce18f in two forms: with the guides of the wired nets cleared
# it crashed (guide errors on 10,695 pins, "checkConnectivity break" on
# 7,274 nets, a segmentation fault), and with all guides kept in an
# incremental global route its first pass reported 1,224,363 markers at 30%
# of the die and was stopped at 40 GB. A third form, every wire taken out
# and the guides of an incremental global route kept, was stopped after 30
# minutes at 34 GB, its log still in track assignment; the router writes
# its log in blocks, so how far it had got is not known. The ECO's layout
# is routed as the routing stage routes it, globally and then in detail,
# from no wire at all, and so takes as long as that stage.
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    $net clearGuides
}
figure "wires taken out for routing" $destroyed

# Route globally and stop on any overflow
# The settings are the routing stage's (flow/route.tcl).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $build/reports/eco_congestion.rpt -verbose} message]} {
    fail "global routing after the ECO left overflow: $message"
}
figure "global route overflow after ECO" 0

figure "cells" [count_cells]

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
figure "repair and global route time (min)" [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
write_figures $build/reports/eco_summary.txt
write_db $build/8_1_eco_groute.odb
