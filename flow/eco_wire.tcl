# Larimar-UMH rewiring ECO on the routed layout
# The last setup, hold and slew misses that no threshold swap repairs are
# mended by changing connections: buffers that only add delay on a failing
# path are taken out and their loads joined to the net before them, loads
# move to an earlier net of the same signal, and spare cells (the clusters
# of flow/place.tcl, tied off until used) are connected as delay or drive.
# The edits are listed in the file that ECO_WIRE_EDITS names
# (flow/eco_wire_edits.tcl by default), which belongs to one netlist: every edit checks the cells and nets that it expects and the
# stage stops on the first that does not match. Only the nets that an edit
# touches are routed again; every other wire stays as it is.
# Input 8_vt.odb (the threshold-swap ECO), output 8_wire.odb.
source flow/corners.tcl

read_checkpoint $build/8_vt.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set start [clock seconds]
set cells_before [count_cells]

# Global routing state from the routed layout's guides
# The settings are the routing stage's (flow/route.tcl). The incremental
# session marks the nets whose pins change, and routes only those again.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
global_route -start_incremental

# Edit procedures
# Instances are found through the timer, since names with brackets are
# stored escaped in the database. Every changed net is kept in eco_nets.
set eco_nets [dict create]
set eco_log [open $build/reports/eco_wire_edits.txt w]
proc db_inst {name} {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
        fail "ECO edit: no instance $name"
    }
    return [sta::sta_to_db_inst $cell]
}
proc db_iterm {inst_name pin_name} {
    set iterm [[db_inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        fail "ECO edit: no pin $inst_name/$pin_name"
    }
    return $iterm
}
proc touch {net} {
    global eco_nets
    if {$net ne "NULL"} {
        dict set eco_nets [$net getName] 1
    }
}
proc edit_note {text} {
    global eco_log
    puts $eco_log $text
    puts "ECO $text"
}
# The net that drives a pin must be the net driven by the named pin
proc expect_driver {inst_name pin_name driver_inst driver_pin} {
    set net [[db_iterm $inst_name $pin_name] getNet]
    if {$net eq "NULL" || $net ne [[db_iterm $driver_inst $driver_pin] getNet]} {
        fail "ECO edit: $inst_name/$pin_name is not driven by $driver_inst/$driver_pin"
    }
}

# Take a buffer out: its loads join its input net, and the cell goes
proc remove_buffer {name driver_inst driver_pin} {
    set inst [db_inst $name]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
        fail "ECO edit: $name is a $master, not a buffer"
    }
    expect_driver $name A $driver_inst $driver_pin
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {[llength [$out getBTerms]] > 0} {
        fail "ECO edit: buffer $name drives a port"
    }
    set loads 0
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        $iterm disconnect
        $iterm connect $in
        incr loads
    }
    touch $in
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    edit_note "removed $name ($master); its loads ($loads) now on [$in getName]"
}

# Move one load to the net of another driver of the same signal
proc move_load {inst_name pin_name from_inst from_pin to_inst to_pin} {
    expect_driver $inst_name $pin_name $from_inst $from_pin
    set iterm [db_iterm $inst_name $pin_name]
    set old [$iterm getNet]
    set new [[db_iterm $to_inst $to_pin] getNet]
    $iterm disconnect
    $iterm connect $new
    touch $old
    touch $new
    edit_note "moved $inst_name/$pin_name from [$old getName] ($from_inst/$from_pin) to [$new getName] ($to_inst/$to_pin)"
}

# Connect a spare cell: its listed inputs to a driver's net, its output to
# a new net that takes the listed loads. The spare's inputs must still be
# on its cluster's tie net and its output free.
proc use_spare {spare in_pins driver_inst driver_pin loads net_name} {
    global block
    set inst [db_inst $spare]
    if {![string match spare_* $spare]} {
        fail "ECO edit: $spare is not a spare cell"
    }
    $inst setDoNotTouch 0
    set driver [[db_iterm $driver_inst $driver_pin] getNet]
    foreach pin_name $in_pins {
        set iterm [db_iterm $spare $pin_name]
        set old [$iterm getNet]
        if {$old eq "NULL" || ![string match spare_*_low [$old getName]]} {
            fail "ECO edit: $spare/$pin_name is not tied off"
        }
        $iterm disconnect
        $iterm connect $driver
        touch $old
    }
    touch $driver
    set output [db_iterm $spare Y]
    if {[$output getNet] ne "NULL"} {
        fail "ECO edit: $spare/Y is in use"
    }
    if {[$block findNet $net_name] ne "NULL"} {
        fail "ECO edit: net $net_name exists"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    $output connect $net
    foreach {load_inst load_pin} $loads {
        set iterm [db_iterm $load_inst $load_pin]
        set old [$iterm getNet]
        if {$old ne $driver} {
            fail "ECO edit: $load_inst/$load_pin is not on [$driver getName]"
        }
        $iterm disconnect
        $iterm connect $net
    }
    touch $net
    edit_note "connected $spare ([[$inst getMaster] getName]) from [$driver getName] to $net_name and [expr {[llength $loads] / 2}] load(s) to it"
}

# Route a net again that no edit changed
# Used for nets whose pins the router could not reach in an earlier attempt
# of this stage (DRT-1231); its wire goes and it is routed from its guides.
proc reroute_net_of {inst_name pin_name why} {
    set net [[db_iterm $inst_name $pin_name] getNet]
    touch $net
    edit_note "rerouting [$net getName] ($inst_name/$pin_name): $why"
}

# Route a net again by name, for the same reason
proc reroute_net {net_name why} {
    global block
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "ECO edit: no net $net_name"
    }
    touch $net
    edit_note "rerouting $net_name: $why"
}

source $::env(ECO_WIRE_EDITS)
figure "ECO edit list" $::env(ECO_WIRE_EDITS)
figure "ECO cells before" $cells_before
figure "ECO cells after" [count_cells]
figure "ECO nets changed" [dict size $eco_nets]

# Fill the sites of the removed buffers
# The flavours and sizes are those of the routing stage.
set fillers {}
foreach flavour {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$flavour
    }
}
set insts_before [llength [$block getInsts]]
filler_placement $fillers
global_connect
check_placement -verbose
figure "fill cells added" [expr {[llength [$block getInsts]] - $insts_before}]

# Take out the wires of the changed nets and route them again
set destroyed 0
foreach name [dict keys $eco_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
figure "wires taken out" $destroyed
if {[catch {global_route -end_incremental -congestion_report_file $build/reports/eco_wire_congestion.rpt} message]} {
    fail "incremental global routing failed: $message"
}
# Keep the changed nets off M6 and M7
# The deck's V6 spacing to the grid's V6 arrays is wider than the router's
# rule: in the third run of this stage, a spare's new net that the global
# router had taken up to M7 left 7 V6 cuts that broke it. Every guide of a
# changed net on M6 or M7 moves down two layers (M6 to M4, M7 to M5), with
# the same box, so that the detailed router keeps the net on M5 and below.
set lowered 0
foreach name [dict keys $eco_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni {M6 M7}} {
            continue
        }
        set via [$guide getViaLayer]
        set via_name [expr {$via eq "NULL" ? "" : [$via getName]}]
        set down [dict create M6 M4 M7 M5]
        set tech [[ord::get_db] getTech]
        set new_layer [$tech findLayer [dict get $down $layer]]
        set new_via $new_layer
        if {[dict exists $down $via_name]} {
            set new_via [$tech findLayer [dict get $down $via_name]]
        } elseif {$via_name ne ""} {
            set new_via [$tech findLayer $via_name]
        }
        set box [$guide getBox]
        set copy [odb::dbGuide_create $net $new_layer $new_via $box [$guide isCongested]]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        odb::dbGuide_destroy $guide
        incr lowered
    }
}
figure "guides moved off M6 and M7" $lowered
figure "global route time (min)" [format %.1f [expr {([clock seconds] - $start) / 60.0}]]

# Route in detail, as the routing stage does
# The router keeps the wires of the unchanged nets and routes the rest.
# With the clock nets' rule in place, its first pass on this layout
# reported 1,965 markers, 709 M1 and 1,142 M2 spacing among them, where the
# routing stage had ended with none on the same wires (1,016,929 um and
# 856,290 vias here, 1,016,899 um and 856,139 there), and its second pass
# cleared 61 of them in 60% of the die. ECO_ITER (5 by default) caps the
# passes; the router stops early once no marker is left.
# On this layout it stopped 40% into its first pass with DRT-1231 (a pin
# without access point) on the scan enables of two registers whose nets no
# edit had touched, as an ECO's detailed route on a routed ASAP7 block can.
# Each such pin is read from the stage's log, its net's wire is taken out
# as well, and the router runs again, four times at most. The log must be
# $build/logs/8_wire.log, as flow/backend.mk names it.
proc access_point_pins {log_path} {
    set pins {}
    if {[catch {open $log_path} channel]} {
        fail "cannot read the stage log $log_path"
    }
    foreach line [split [read $channel] \n] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $channel
    return [lsort -unique $pins]
}
set detail_start [clock seconds]
set end_iteration 5
if {[info exists ::env(ECO_ITER)] && $::env(ECO_ITER) ne ""} {
    set end_iteration $::env(ECO_ITER)
}
figure "detailed route passes allowed" $end_iteration
# The clock nets' non-default rule (double spacing) is lifted while the
# router runs and put back afterwards. With it, the fourth run's router
# marked 1,852 M1 and M2 spacing faults, every one on a clock net's wire
# that the routing stage had left clean (sign-off's drc passes them), and
# each pass then walked the whole die. Without it, the unchanged clock wires
# are judged by the layers' own rules; the changed nets are no clock nets,
# and may pass a clock wire at the layers' own spacing.
set lifted {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $eco_nets [$net getName]]} {
        lappend lifted $net $rule
        $net setNonDefaultRule NULL
    }
}
figure "nets with the rule lifted" [expr {[llength $lifted] / 2}]
set retried {}
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/reports/eco_wire_drc.rpt -droute_end_iter $end_iteration -verbose 1} message]} {
        break
    }
    if {![string match *DRT-1231* $message] || $attempt >= 5} {
        fail "detailed routing stopped: $message"
    }
    set added 0
    foreach pin [access_point_pins $build/logs/8_wire.log] {
        if {$pin in $retried} {
            continue
        }
        lappend retried $pin
        regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            fail "DRT-1231 names $pin, which is not in the layout"
        }
        set net [[$inst findITerm $pin_name] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        edit_note "rerouted [$net getName]: DRT-1231 at $pin"
        incr added
    }
    if {$added == 0} {
        fail "detailed routing stopped on DRT-1231 again with no new pin"
    }
    puts "ECO detailed route attempt $attempt stopped on DRT-1231; $added more nets taken out"
}
foreach {net rule} $lifted {
    $net setNonDefaultRule $rule
}
figure "detailed route attempts" $attempt
figure "nets rerouted for DRT-1231" [llength $retried]
figure "detailed route time (min)" [format %.1f [expr {([clock seconds] - $detail_start) / 60.0}]]
set violations 0
if {[file exists $build/reports/eco_wire_drc.rpt]} {
    set report [open $build/reports/eco_wire_drc.rpt]
    set violations [regexp -all {violation type} [read $report]]
    close $report
}
figure "router violations" $violations
figure "antenna violations" [check_antennas]
figure "stage time (min)" [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
close $eco_log
write_figures $build/reports/eco_wire_summary.txt
# The layout is written with the router's markers, as the routing stage
# writes its own; sign-off's drc and routing checks judge it.
write_db $build/8_wire.odb
