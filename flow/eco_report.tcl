# Larimar-UMH timing of the ECO's routed layout
# Reads 8_eco.odb after its detailed routing, extracts the routed wires
# with the kit's rules and reports slack at both corners, as the ECO did
# before its repair. Sign-off's figures stand over these.
source flow/corners.tcl
source /opt/signoff/sdc.tcl
source flow/clock_balance.tcl
source flow/eco_procs.tcl

read_checkpoint $build/8_eco.odb
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set report [open $build/reports/eco_summary.txt]
foreach line [split [string trim [read $report]] \n] {
    lappend figures [string trim [string range $line 0 39]] [string trim [string range $line 40 end]]
}
close $report

read_routed_parasitics after
figure "WNS setup slow after ECO (ps)" [format %.1f [worst_slack max slow]]
figure "TNS setup slow after ECO (ps)" [format %.0f [total_negative_slack max slow]]
figure "WNS hold fast after ECO (ps)" [format %.1f [worst_slack min fast]]
figure "TNS hold fast after ECO (ps)" [format %.0f [total_negative_slack min fast]]
figure "WNS hold slow after ECO (ps)" [format %.1f [worst_slack min slow]]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/eco_setup_after.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/eco_hold_after.txt
set port_band [expr {0.05 * 943.0}]
lassign [port_register_spread clk slow $port_band] count over worst worst_pin
figure "port registers over after ECO" $over
figure "port register worst after ECO (ps)" [format "%.1f (%s)" $worst $worst_pin]
write_figures $build/reports/eco_summary.txt
