# Trial of the ECO's load upsizing on the global route checkpoint
# Run from the checkout with the flow's variables, for instance:
#   make --eval 'trial: ; $(OPENROAD) -log build/eco_upsize_trial.log runs/eco_upsize_trial.tcl' trial FLOW_THREADS=2
# Against the real limits the global route estimate has no driver over its
# capacitance limit, so the procedure is also run against a 12 fF limit on
# every pin, which must make it upsize. The checkpoint is not written.
source flow/corners.tcl
source /opt/signoff/sdc.tcl
source flow/clock_balance.tcl
source flow/eco_procs.tcl
read_checkpoint $build/7_1_groute.odb
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_repair_cells
puts "TRIAL upsized at the real limits: [upsize_overloaded_drivers]"
lassign [port_register_spread clk slow [expr {0.05 * 943.0}]] count over worst worst_pin
puts [format "TRIAL port registers %d, %d over 47.15 ps, worst %.1f ps at %s" $count $over $worst $worst_pin]
set_max_capacitance 12 [current_design]
set upsized [upsize_overloaded_drivers]
puts "TRIAL upsized against 12 fF: $upsized"
if {$upsized == 0} {
    puts "TRIAL FAIL: no driver upsized against a 12 fF limit"
    exit 1
}
