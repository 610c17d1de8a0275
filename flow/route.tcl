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

# Route signals on M2 to M7 and clocks on M4 to M7
# M1 carries only the cell pins and the rails.
set_routing_layers -signal M2-M7 -clock M4-M7

# Leave a quarter of every layer to the detailed router
set_global_routing_layer_adjustment M2-M7 0.25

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
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/groute_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/groute_hold_paths.txt

# Repair antennas
# The ASAP7 technology LEF states no antenna rules, so this finds nothing
# today. It stays in place for a kit that does.
repair_antennas
figure "antenna violations at global route" [check_antennas]
write_guides $build/route.guide
write_db $build/7_1_groute.odb
write_figures $build/reports/route_summary.txt

# Fill the rows and route in detail
source flow/detail_route.tcl
