# Larimar-UMH detailed routing
# The routing stage sources this file after global routing. Run alone, it
# starts again from a global route checkpoint: DETAIL_STAGE=route (the
# default) from 7_1_groute.odb to 7_route.odb, or DETAIL_STAGE=eco from the
# timing ECO's 8_1_eco_groute.odb, whose rows are filled already, to
# 8_eco.odb.
set detail_stage route
if {![info exists block]} {
    source flow/corners.tcl
    if {[info exists ::env(DETAIL_STAGE)] && $::env(DETAIL_STAGE) ne ""} {
        set detail_stage $::env(DETAIL_STAGE)
    }
    if {$detail_stage ni {route eco}} {
        fail "DETAIL_STAGE is $detail_stage, not route or eco"
    }
    read_db $build/[dict get {route 7_1_groute eco 8_1_eco_groute} $detail_stage].odb
    set block [ord::get_db_block]
    set start [clock seconds]
    set report [open $build/reports/${detail_stage}_summary.txt]
    foreach line [split [string trim [read $report]] \n] {
        lappend figures [string trim [string range $line 0 39]] [string trim [string range $line 40 end]]
    }
    close $report
}

# Fill the rows before detailed routing
# Decap and filler cells placed after routing can break spacing to the
# wires above them, so the router sees them as ordinary cells instead. Every
# threshold flavour gets its own fillers, because the placer matches the
# implant of the neighbours.
set fillers {}
foreach flavour {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$flavour
    }
}
if {$detail_stage eq "route"} {
    filler_placement $fillers
    global_connect
}
check_placement -verbose

# Route in detail, signals on M2 to M7
# ROUTE_END_ITER caps the router's passes for a first look at a layout.
set detail_start [clock seconds]
set end_iteration 40
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
    set end_iteration $::env(ROUTE_END_ITER)
}
figure "detailed route passes allowed" $end_iteration
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/reports/${detail_stage}_drc.rpt -droute_end_iter $end_iteration -verbose 1
figure "detailed route time (min)" [format %.1f [expr {([clock seconds] - $detail_start) / 60.0}]]

# Count the router's violations and antennas
set violations 0
if {[file exists $build/reports/${detail_stage}_drc.rpt]} {
    set report [open $build/reports/${detail_stage}_drc.rpt]
    set violations [regexp -all {violation type} [read $report]]
    close $report
}
figure "router violations" $violations
figure "antenna violations" [check_antennas]
figure "stage time (min)" [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
write_figures $build/reports/${detail_stage}_summary.txt

write_db $build/[dict get {route 7_route eco 8_eco} $detail_stage].odb
