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
