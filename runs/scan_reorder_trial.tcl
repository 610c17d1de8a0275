# Scan chain reorder on a built tree, before repair
source flow/corners.tcl
read_checkpoint $::env(TREE_ODB)
set build $::env(TRIAL_DIR)
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
estimate_parasitics -placement
set_repair_cells
proc scan_hold_misses {} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
    sta::redirect_string_begin
    report_checks -path_delay min -scenes fast -to $pins -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0 -format end
    return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}
figure "scan inputs missing hold before reorder" [scan_hold_misses]
figure "WNS hold fast before reorder (ps)" [format %.1f [worst_slack min fast]]
figure "TNS hold fast before reorder (ps)" [format %.0f [total_negative_slack min fast]]
set t [clock seconds]
source flow/scan_order.tcl
figure "reorder time (s)" [expr {[clock seconds] - $t}]
estimate_parasitics -placement
figure "scan inputs missing hold after reorder, before repair" [scan_hold_misses]
repair_design
detailed_placement
estimate_parasitics -placement
figure "scan inputs missing hold after reorder" [scan_hold_misses]
figure "WNS hold fast after reorder (ps)" [format %.1f [worst_slack min fast]]
figure "TNS hold fast after reorder (ps)" [format %.0f [total_negative_slack min fast]]
figure "WNS setup slow after reorder (ps)" [format %.1f [worst_slack max slow]]
write_figures $build/reports/summary.txt
write_db $build/reordered.odb
