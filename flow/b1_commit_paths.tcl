# B1 commit path on A0

# Read A0's finished layout with sign-off's SS extraction
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/signoff/v17/parasitics/SS.spef"}]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach required [list $build/larimar_umh/final.odb $spef] {
    if {![file exists $required]} {
        puts "ERROR: $required is missing"
        exit 1
    }
}

puts "b1_commit_paths: reading the SS views"
suppress_message STA 1212
foreach lib [concat [glob $build/larimar_umh/lib/*_SS_*.lib] [glob $nldm/asap7sc7p5t_SEQ_*VT_SS_*.lib] \
                 [lmap macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeregfile_64x64} { set _ $nldm/$macro.lib }]] {
    read_liberty $lib
}
read_db $build/larimar_umh/final.odb

puts "b1_commit_paths: reading $spef"
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc constraints/larimar_umh_func.sdc

# Find the commit OR gate input that takes the QN of admit, as eco/b1_edits.tcl does
set admit_qn [get_pins {u_read_engine.admit$_SDFF_PP0_/QN}]
set commit_pin ""
foreach pin [get_pins -of_objects [get_nets -of_objects $admit_qn]] {
    if {[get_property $pin direction] eq "input" && [string match OR* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend commit_pin $pin
    }
}
if {[llength $commit_pin] != 1} {
    puts "ERROR: [llength $commit_pin] OR gate inputs take the QN of admit"
    exit 1
}

# Report the path that the exemption joins and the arrival of its latest input
# The exemption's latest input is the picked read's size at the D pins of
# reserve_flits, which A0 drives from its pick_flits register.
puts "b1_commit_paths: worst path through [get_full_name $commit_pin], the input that the exemption takes over"
report_checks -path_delay max -through $commit_pin -fields {slew cap fanout} -digits 1
foreach bit {0 1 2 3} {
    report_checks -path_delay max -to [get_pins "reserve_flits\\\[$bit\\\]\$_DFF_P_/D"] -format end -digits 1
}
report_checks -path_delay max -to [get_pins "reserve_flits\\\[1\\\]\$_DFF_P_/D"] -digits 1
