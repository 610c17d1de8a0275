# Larimar-UMH register clock pins over the slew target at TT
# A session with the typical views alone, because a pin's slew property is
# the worst over the loaded corners. It reads the fix ECO's extraction of
# the repaired layout and writes every register clock pin whose slew is over
# the target, with its slew in ps, to reports/eco_fix_clock_pins.txt.
source flow/corners.tcl

# The limit is 60 ps at the register clock pins; 3 ps are kept for the
# difference to sign-off's extraction, as in the repair ECO.
set clock_slew_target 57.0

read_db $build/8_repair.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(TT_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $build/reports/eco_fix.spef
set pins [all_registers -clock_pins]
if {[llength $pins] < 10000} {
    fail "only [llength $pins] register clock pins found"
}
set over {}
set worst 0.0
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
    }
    if {$slew > $clock_slew_target} {
        lappend over [list [get_full_name $pin] $slew]
    }
}
set channel [open $build/reports/eco_fix_clock_pins.txt w]
foreach entry [lsort -real -decreasing -index 1 $over] {
    puts $channel [format "%s %.1f" {*}$entry]
}
close $channel
puts [format "ECO %d register clock pins, worst slew %.1f ps at TT, %d over %.0f ps" \
    [llength $pins] $worst [llength $over] $clock_slew_target]
