# Larimar-UMH procedures of the timing ECO

# Upsize the drivers of nets over their capacitance limit
# Setup repair leaves a driver over the limit where timing is met. Each is
# swapped for the next larger drive of the same function and threshold.
proc drive_of {name} {
    if {[regexp {x(\d*)(?:p(\d+))?f?_ASAP7} $name -> whole part]} {
        return [expr {($whole eq "" ? 0 : $whole) + ($part eq "" ? 0 : "0.$part")}]
    }
    return 0
}
proc upsize_overloaded_drivers {} {
    set upsized 0
    foreach scene {slow fast} {
        sta::redirect_string_begin
        report_check_types -max_capacitance -violators -scenes $scene -no_line_splits
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {![regexp {^(\S+)/(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
                continue
            }
            set inst [get_cells $inst_name]
            set cell [get_lib_cells -of_objects $inst]
            set name [get_name $cell]
            regexp {^([A-Za-z0-9]+?)x[\dp]+(f?)(_ASAP7_75t_\w+)$} $name -> base flavour suffix
            set best ""
            foreach other [get_lib_cells */${base}x*$suffix] {
                set other_name [get_name $other]
                # The barred drives of set_repair_cells stay out
                if {[string match *x1p* $other_name] || [string match *xp* $other_name] || [drive_of $other_name] <= [drive_of $name]} {
                    continue
                }
                if {$best eq "" || [drive_of $other_name] < [drive_of $best]} {
                    set best $other_name
                }
            }
            if {$best ne ""} {
                replace_cell $inst_name [lindex [get_lib_cells */$best] 0]
                puts "ECO upsized $inst_name from $name to $best for its load"
                incr upsized
            } else {
                puts "ECO found no larger drive for $inst_name ($name)"
            }
        }
    }
    return $upsized
}

# Upsize the drivers of nets whose loads see too slow a slew
# Routed wires that detour leave some loads over the slew limit where the
# placed estimate had none. The driver of each such load is swapped for the
# next larger drive of the same function and threshold; a port or a macro
# driver is reported and left.
proc larger_drive {name} {
    if {![regexp {^([A-Za-z0-9]+?)x[\dp]+(f?)(_ASAP7_75t_\w+)$} $name -> base flavour suffix]} {
        return ""
    }
    set best ""
    foreach other [get_lib_cells */${base}x*$suffix] {
        set other_name [get_name $other]
        # The barred drives of set_repair_cells stay out
        if {[string match *x1p* $other_name] || [string match *xp* $other_name] || [drive_of $other_name] <= [drive_of $name]} {
            continue
        }
        if {$best eq "" || [drive_of $other_name] < [drive_of $best]} {
            set best $other_name
        }
    }
    return $best
}
proc upsize_slow_drivers {} {
    set drivers [dict create]
    set left 0
    foreach scene {slow fast} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -scenes $scene -no_line_splits
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
                continue
            }
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                incr left
                continue
            }
            set inst_name [get_full_name [get_cells -of_objects $driver]]
            dict set drivers $inst_name 1
        }
    }
    set upsized 0
    foreach inst_name [dict keys $drivers] {
        set name [get_name [get_lib_cells -of_objects [get_cells $inst_name]]]
        set best [larger_drive $name]
        if {$best eq ""} {
            puts "ECO found no larger drive for $inst_name ($name), whose load is over the slew limit"
            incr left
            continue
        }
        replace_cell $inst_name [lindex [get_lib_cells */$best] 0]
        puts "ECO upsized $inst_name from $name to $best for its loads' slew"
        incr upsized
    }
    return [list $upsized $left]
}
