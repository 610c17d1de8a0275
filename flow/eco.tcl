# Larimar-UMH timing ECO on the routed layout
source flow/corners.tcl

read_checkpoint $build/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start [clock seconds]
set_routing_layers -signal M2-M7 -clock M4-M7

# Extract the routed wires and give both corners the same parasitics
# The kit has one set of extraction rules. Each corner reads the SPEF on
# its own, so that the fast corner's hold sees the extracted wires too.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/reports/eco_before.spef
read_spef -corner slow $build/reports/eco_before.spef
read_spef -corner fast $build/reports/eco_before.spef
figure "WNS setup slow before ECO (ps)" [format %.1f [worst_slack max slow]]
figure "TNS setup slow before ECO (ps)" [format %.0f [total_negative_slack max slow]]
figure "WNS hold fast before ECO (ps)" [format %.1f [worst_slack min fast]]
figure "TNS hold fast before ECO (ps)" [format %.0f [total_negative_slack min fast]]
figure "WNS hold slow before ECO (ps)" [format %.1f [worst_slack min slow]]

# Take out the fill, and lock every cell in place
# Decap and filler cells are placed again after the ECO. Locked cells keep
# their place through legalization, so only new and resized cells move.
set fill 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts "ECO removed $fill fill and decap cells"
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Repair hold, then setup, on the extracted wires
set_repair_cells
free_hold_cells
repair_timing -hold -hold_margin 5
set_repair_cells
repair_timing -setup -repair_tns 10 -phases LEGACY

# Legalize the new and resized cells
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Unroute every net whose pins changed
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
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
figure "ECO cells added" $added
figure "ECO cells resized" $resized
figure "ECO nets rerouted" [dict size $changed]

# Route the changed nets again
global_route -congestion_iterations 50
set fillers {}
foreach flavour {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 40 -verbose 1
set violations 0
if {[file exists $build/reports/eco_drc.rpt]} {
    set report [open $build/reports/eco_drc.rpt]
    set violations [regexp -all {violation type} [read $report]]
    close $report
}
figure "router violations after ECO" $violations

# Time the result on freshly extracted wires
write_db $build/8_eco.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/reports/eco_after.spef
read_spef -corner slow $build/reports/eco_after.spef
read_spef -corner fast $build/reports/eco_after.spef
figure "WNS setup slow after ECO (ps)" [format %.1f [worst_slack max slow]]
figure "TNS setup slow after ECO (ps)" [format %.0f [total_negative_slack max slow]]
figure "WNS hold fast after ECO (ps)" [format %.1f [worst_slack min fast]]
figure "TNS hold fast after ECO (ps)" [format %.0f [total_negative_slack min fast]]
figure "WNS hold slow after ECO (ps)" [format %.1f [worst_slack min slow]]
figure "cells" [count_cells]
figure "stage time (min)" [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
write_figures $build/reports/eco_summary.txt
