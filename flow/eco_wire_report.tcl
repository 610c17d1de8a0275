# Larimar-UMH timing of the rewiring ECO's layout
# Reads 8_wire.odb, extracts the routed wires with the kit's rules
# (read_routed_parasitics in flow/eco_procs.tcl) and reports slack at both
# corners and the pins over the slew limit at SS. Sign-off's figures stand
# over these.
source flow/corners.tcl
source flow/eco_procs.tcl

read_checkpoint $build/8_wire.odb
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set report [open $build/reports/eco_wire_summary.txt]
foreach line [split [string trim [read $report]] \n] {
    lappend figures [string trim [string range $line 0 39]] [string trim [string range $line 40 end]]
}
close $report
read_routed_parasitics wire

# Figures come from path searches, as in flow/eco_vt.tcl
proc searched_slack {side scene} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        fail "no $side path found at $scene"
    }
    return $worst
}
proc searched_tns {side scene} {
    set total 0.0
    set count 0
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path_end slack]}]
        incr count
    }
    return [list $total $count]
}
proc slew_violators {scene} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $scene -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
            lappend pins $pin_name
        }
    }
    return $pins
}

figure "WNS setup slow after wire ECO (ps)" [format %.1f [searched_slack max slow]]
lassign [searched_tns max slow] total count
figure "TNS setup slow after wire ECO (ps)" [format "%.0f (%d endpoints)" $total $count]
figure "WNS hold fast after wire ECO (ps)" [format %.1f [searched_slack min fast]]
lassign [searched_tns min fast] total count
figure "TNS hold fast after wire ECO (ps)" [format "%.0f (%d endpoints)" $total $count]
figure "WNS hold slow after wire ECO (ps)" [format %.1f [searched_slack min slow]]
figure "slew pins over the limit at SS" [llength [slew_violators slow]]
foreach pin_name {{event_data[36]$_SDFFE_PP0P_/D} {u_event.queue_count[2]$_SDFFE_PP0P_/D} {u_staging.head_next[2][3]$_DFFE_PP_/D}} {
    figure "setup slow at $pin_name (ps)" [format %.1f [get_property [get_pins $pin_name] slack_max]]
}
figure "setup slow at job_address_next[41]/D (ps)" [format %.1f [get_property [get_pins {u_merge.job_address_next[41]$_DFF_P_/D}] slack_max]]
figure "hold fast at job_address_next[41]/SI (ps)" [format %.1f [get_property [get_pins {u_merge.job_address_next[41]$_DFF_P_/SI}] slack_min]]
figure "hold fast at spare_215_sdfh/SI (ps)" [format %.1f [get_property [get_pins spare_215_sdfh/SI] slack_min]]
figure "hold fast at context_word[92]/SI (ps)" [format %.1f [get_property [get_pins {u_ingress.context_word[92]$_DFF_P_/SI}] slack_min]]
figure "slew slow at _73054_/B (ps)" [format %.1f [get_property [get_pins _73054_/B] slew_max]]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/eco_wire_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/reports/eco_wire_hold.txt
write_figures $build/reports/eco_wire_summary.txt
