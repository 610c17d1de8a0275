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
proc balance_groups {clock corner drivers step target_fraction master_name label} {
    set latencies [register_latencies $clock $corner]
    set groups {}
    foreach driver $drivers {
        set members [registers_below $driver $latencies]
        if {[llength $members]} {
            lappend groups [list $driver [mean_of [lmap pin $members {dict get $latencies $pin}]] [llength $members]]
        }
    }
    set times [lsort -real [dict values $latencies]]
    set target [lindex $times [expr {int($target_fraction * ([llength $times] - 1))}]]
    set added 0
    set moved 0
    foreach group $groups {
        lassign $group driver mean size
        set count [expr {int(floor(($target - $mean) / $step + 0.5))}]
        if {$count > 0} {
            set master [[[[ord::get_db_block] findInst $driver] getMaster] getName]
            set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
            delay_pin $driver $pin $count $master_name
            incr added $count
            incr moved
        }
    }
    puts [format "CTS %s: target %.1f ps, %d of %d groups delayed by %d buffers" $label $target $moved [llength $groups] $added]
    return $added
}

# Spread of register latencies at one corner, in ps
proc latency_spread {clock corner} {
    set times [lsort -real [dict values [register_latencies $clock $corner]]]
    set count [llength $times]
    return [list [lindex $times 0] [lindex $times [expr {$count / 10}]] [mean_of $times] \
        [lindex $times [expr {9 * $count / 10}]] [lindex $times end]]
}
