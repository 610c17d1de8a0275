# Larimar-UMH clock balancing after the tree

# Latency of each register clock pin of a clock at one corner, in ps
proc register_latencies {clock corner} {
    set found [dict create]
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all $clock]} {
        return $found
    }
    dict for {pin corners} [dict get $all $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        dict set found $name [expr {[dict get $corners $corner] * 1e12}]
    }
    return $found
}

# Instance that drives a clock pin's net
proc clock_driver {pin_name} {
    set block [ord::get_db_block]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# Registers below a driver, found by walking the clock nets down
proc registers_below {inst_name latencies} {
    set found {}
    set block [ord::get_db_block]
    set pending [list [$block findInst $inst_name]]
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach sink [[$iterm getNet] getITerms] {
                if {[$sink isOutputSignal]} {
                    continue
                }
                set name [[$sink getInst] getName]/[[$sink getMTerm] getName]
                if {[dict exists $latencies $name]} {
                    lappend found $name
                } elseif {[regexp {^(BUF|ICG)} [[[$sink getInst] getMaster] getName]]} {
                    lappend pending [$sink getInst]
                }
            }
        }
    }
    return $found
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Put a chain of buffers in front of one clock input pin
proc delay_pin {inst_name pin_name count master_name} {
    global balance_buffers
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set source [$iterm getNet]
    set master [[ord::get_db] findMaster $master_name]
    lassign [$inst getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block $master clkdelay_$balance_buffers]
        set net [odb::dbNet_create $block clkdelay_net_$balance_buffers]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set source $net
        incr balance_buffers
    }
    $iterm disconnect
    $iterm connect $source
}

# Delay each group of registers that is early against the target
# Each group is the set of registers below one driver (a clock gate or a
# leaf buffer). Only whole buffer steps are added, so a group ends within
# half a step of the target, and late groups are left as they are.
#
# A group that holds port registers (the instance names in the dict ports)
# is delayed by no more steps than keep its latest port register at most
# port_margin ps after the target, since the port budgets count from the
# mean and the clocks check bounds those registers' distance from it.
proc balance_groups {clock corner drivers step target_fraction master_name label {ports {}} {port_margin 0.0}} {
    set latencies [register_latencies $clock $corner]
    set groups {}
    foreach driver $drivers {
        set members [registers_below $driver $latencies]
        if {[llength $members]} {
            set latest ""
            foreach pin $members {
                set inst_name [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
                if {[dict exists $ports $inst_name]} {
                    set latency [dict get $latencies $pin]
                    if {$latest eq "" || $latency > $latest} {
                        set latest $latency
                    }
                }
            }
            lappend groups [list $driver [mean_of [lmap pin $members {dict get $latencies $pin}]] [llength $members] $latest]
        }
    }
    set times [lsort -real [dict values $latencies]]
    set target [lindex $times [expr {int($target_fraction * ([llength $times] - 1))}]]
    set added 0
    set moved 0
    set held 0
    foreach group $groups {
        lassign $group driver mean size latest
        set count [expr {int(floor(($target - $mean) / $step + 0.5))}]
        if {$latest ne "" && $count > 0} {
            set allowed [expr {max(0, int(floor(($target + $port_margin - $latest) / $step)))}]
            if {$allowed < $count} {
                set count $allowed
                incr held
            }
        }
        if {$count > 0} {
            set master [[[[ord::get_db_block] findInst $driver] getMaster] getName]
            set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
            delay_pin $driver $pin $count $master_name
            incr added $count
            incr moved
        }
    }
    puts [format "CTS %s: target %.1f ps, %d of %d groups delayed by %d buffers, %d held back for port registers" $label $target $moved [llength $groups] $added $held]
    return $added
}

# Spread of register latencies at one corner, in ps
proc latency_spread {clock corner} {
    set times [lsort -real [dict values [register_latencies $clock $corner]]]
    set count [llength $times]
    return [list [lindex $times 0] [lindex $times [expr {$count / 10}]] [mean_of $times] \
        [lindex $times [expr {9 * $count / 10}]] [lindex $times end]]
}

# Clock arrival at any pin of a tree at one corner, in ps
# Midway between early and late, as for the registers.
proc pin_arrival {pin_name clock corner} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $corner]} {
        return ""
    }
    return [expr {[dict get $times $clock $corner] * 1e12}]
}

# Registers on port paths
# A register is on a port path when a timed path starts at an input and ends
# at it, or starts at it and ends at an output. Names are given without the
# backslashes that the database keeps before brackets.
proc port_registers {} {
    set found [dict create]
    foreach path_end [find_timing_paths -from [all_inputs] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set name [string map {\\ {}} [get_full_name [get_property $path_end endpoint]]]
        set slash [string last / $name]
        if {$slash > 0} {
            dict set found [string range $name 0 [expr {$slash - 1}]] 1
        }
    }
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set name [string map {\\ {}} [get_full_name [get_property $path_end startpoint]]]
        set slash [string last / $name]
        if {$slash > 0} {
            dict set found [string range $name 0 [expr {$slash - 1}]] 1
        }
    }
    return [dict keys $found]
}

# Spread of the port registers around the mean register latency
# Returns the number of port registers, the number farther than band ps
# from the mean, the worst distance and its pin.
proc port_register_spread {clock corner band} {
    set latencies [register_latencies $clock $corner]
    set mean [mean_of [dict values $latencies]]
    set ports [dict create]
    foreach name [port_registers] {
        dict set ports $name 1
    }
    set count 0
    set over 0
    set worst 0.0
    set worst_pin ""
    dict for {pin latency} $latencies {
        if {![dict exists $ports [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]} {
            continue
        }
        incr count
        set distance [expr {$latency - $mean}]
        if {abs($distance) > $band} {
            incr over
        }
        if {abs($distance) > abs($worst)} {
            set worst $distance
            set worst_pin $pin
        }
    }
    return [list $count $over $worst $worst_pin]
}

# Move late port registers up the clock tree
# A port register more than band ps after the mean register latency takes
# its clock from the input net of the buffer that drives it, and so on up,
# until its clock pin would arrive at most target ps after the mean. The walk
# stops at a clock gate or the root. The nets that change are added to the
# global dict eco_nets, for the router. Early port registers are reported,
# not moved.
proc bring_port_registers_forward {clock corner band target} {
    global eco_nets
    set block [ord::get_db_block]
    set latencies [register_latencies $clock $corner]
    set mean [mean_of [dict values $latencies]]
    set ports [dict create]
    foreach name [port_registers] {
        dict set ports $name 1
    }
    set moved 0
    set short 0
    set early 0
    dict for {pin latency} $latencies {
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        if {![dict exists $ports [string map {\\ {}} $inst_name]]} {
            continue
        }
        if {$latency - $mean < -$band} {
            incr early
            continue
        }
        if {$latency - $mean <= $band} {
            continue
        }
        set iterm [[$block findInst $inst_name] findITerm [string range $pin [expr {$slash + 1}] end]]
        set start [$iterm getNet]
        set net $start
        set arrival $latency
        while {$arrival - $mean > $target} {
            set driver ""
            foreach sink [$net getITerms] {
                if {[$sink isOutputSignal]} {
                    set driver [$sink getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set above [pin_arrival [$driver getName]/A $clock $corner]
            if {$above eq ""} {
                break
            }
            set net [[$driver findITerm A] getNet]
            set arrival $above
        }
        if {$net ne $start} {
            $iterm disconnect
            $iterm connect $net
            dict set eco_nets [$start getName] 1
            dict set eco_nets [$net getName] 1
            incr moved
        }
        if {$arrival - $mean > $band} {
            incr short
        }
    }
    puts [format "ECO port registers: mean %.1f ps, %d moved up the tree, %d still over %.1f ps, %d early" \
        $mean $moved $short $band $early]
    return [list $moved $short $early]
}
