# Larimar-UMH scan chain order under the clock tree

# Read the chains as stitched at placement
set chains {}
set report [open $build/reports/scan_chains.txt]
while {[gets $report line] >= 0} {
    if {[regexp {^chain (\d+) (\d+)$} $line -> bit length]} {
        dict set chains $bit {}
        continue
    }
    dict lappend chains $bit $line
}
close $report
if {[dict size $chains] != 17} {
    fail "scan_chains.txt holds [dict size $chains] chains, not 17"
}

proc clock_net {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}
proc chain_length {flops} {
    global dbu
    set total 0
    set previous ""
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {$previous ne ""} {
            set total [expr {$total + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
    }
    return [expr {$total / double($dbu)}]
}

# Group each chain's inner flops by their leaf clock net
# Neighbours on one leaf net share their clock arrival, so their shift path
# needs no hold cell. Each chain keeps its ends, runs from the group nearest
# to where it stands to the next, and visits a group's flops nearest first.
proc location {inst} {
    return [$inst getLocation]
}
proc nearest_member {members point} {
    set best ""
    set best_distance 0
    foreach inst $members {
        lassign [$inst getLocation] x y
        set length [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $length < $best_distance} {
            set best $inst
            set best_distance $length
        }
    }
    return [list $best $best_distance]
}
set before_length 0.0
set after_length 0.0
set before_changes 0
set after_changes 0
set orders [dict create]
dict for {bit names} $chains {
    set flops {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "chain $bit names $name, which is not in the database"
        }
        lappend flops $inst
    }
    set groups [dict create]
    foreach inst [lrange $flops 1 end-1] {
        dict lappend groups [clock_net $inst] $inst
    }
    set ordered [list [lindex $flops 0]]
    set point [location [lindex $flops 0]]
    while {[dict size $groups] > 0} {
        set best_net ""
        set best_distance 0
        dict for {net members} $groups {
            set distance [lindex [nearest_member $members $point] 1]
            if {$best_net eq "" || $distance < $best_distance} {
                set best_net $net
                set best_distance $distance
            }
        }
        set members [dict get $groups $best_net]
        dict unset groups $best_net
        while {[llength $members] > 0} {
            set inst [lindex [nearest_member $members $point] 0]
            lappend ordered $inst
            set point [location $inst]
            set members [lsearch -all -inline -not -exact $members $inst]
        }
    }
    lappend ordered [lindex $flops end]

    foreach list [list $flops $ordered] name {before after} {
        set changes 0
        for {set step 1} {$step < [llength $list]} {incr step} {
            if {[clock_net [lindex $list $step]] ne [clock_net [lindex $list [expr {$step - 1}]]]} {
                incr changes
            }
        }
        incr ${name}_changes $changes
        set ${name}_length [expr {[set ${name}_length] + [chain_length $list]}]
    }
    dict set orders $bit $ordered
}

# Connect each scan input straight to its new neighbour's output
proc q_net {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName] is in a chain but its QN drives nothing"
    }
    return $net
}
set old_nets {}
foreach bit [lsort -integer [dict keys $orders]] {
    set ordered [dict get $orders $bit]
    for {set step 1} {$step < [llength $ordered]} {incr step} {
        set iterm [[lindex $ordered $step] findITerm SI]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend old_nets [$net getName]
        }
        $iterm disconnect
        $iterm connect [q_net [lindex $ordered [expr {$step - 1}]]]
    }
}

# Remove the buffers that drove only the old scan inputs
# A buffer whose output now drives nothing goes, and then its input net is
# looked at in the same way.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}
set removed 0
set pending [lsort -unique $old_nets]
while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [net_loads $net] > 0} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend pending [$input getName]
    }
}

# Write the new order for the scan shift simulation
set report [open $build/reports/scan_chains_tree.txt w]
foreach bit [lsort -integer [dict keys $orders]] {
    set ordered [dict get $orders $bit]
    puts $report "chain $bit [llength $ordered]"
    foreach inst $ordered {
        puts $report [$inst getName]
    }
}
close $report
figure "scan leaf changes before reorder" $before_changes
figure "scan leaf changes after reorder" $after_changes
figure "scan wire before reorder (um)" [format %.0f $before_length]
figure "scan wire after reorder (um)" [format %.0f $after_length]
figure "scan buffers removed" $removed
