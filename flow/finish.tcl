# Larimar-UMH finishing
source flow/corners.tcl

read_db $build/8_fix.odb
set block [ord::get_db_block]
set start [clock seconds]

# Check that every row is filled and every supply pin connected
# The rows were filled before detailed routing, so that the router could
# see the decap and filler cells.
set before [llength [$block getInsts]]
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
if {[llength [$block getInsts]] != $before} {
    fail "[expr {[llength [$block getInsts]] - $before}] sites were left empty after routing"
}
global_connect
check_placement -verbose

# Write the final views
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v
puts "FINISH wrote final.odb, final.def and final.v"

# Point KLayout at the LEFs from the DEF's folder
# The technology file names its LEFs relative to the DEF that it streams,
# and a DEF read from another folder loses its vias with only a warning.
set flow_home $::env(FLOW_HOME)
exec python3 $flow_home/util/generate_klayout_tech.py --template $::env(KLAYOUT_TECH) \
    --output $build/klayout.lyt --reference-dir $build \
    --lef-files $::env(TECH_LEF) {*}$::env(STD_LEFS) {*}$::env(MACRO_LEFS)

# Stream the GDS with the cell layouts in place
# The fakeram and fakeregfile macros have no layout, so their cells stay
# empty in the GDS and are black boxes to the decks.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
if {[catch {exec klayout -zz -rd design_name=$design -rd in_def=$build/final.def \
        -rd in_files=$::env(GDS_FILES) -rd config_file= -rd seal_file= -rd layer_map= \
        -rd out_file=$build/final.gds -rd tech_file=$build/klayout.lyt \
        -rm $flow_home/util/def2stream.py >@ stdout 2>@ stderr} message]} {
    fail "streaming the GDS failed: $message"
}
figure "stage time (min)" [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
write_figures $build/reports/finish_summary.txt
