# Larimar-UMH power grid
source flow/common.tcl

read_db $build/3_floorplan.odb
set block [ord::get_db_block]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, straps over the logic and the supply mesh
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 21.6 -offset 2.0
# M8 runs at half the pitch of M9, so that no M7 strap climbs more than 5.4 um
# to reach it.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the deck's cut spacing above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: M5 straps across the macros' M4 supply pins
set macro_halo 2.0
set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeram_256x128}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -orient {R0 MY} -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Staging macros: M5 straps at half the pitch
# A staging register file draws about 7 mW in 8.4 x 28 um, six to ten times
# the current density of the other macros, so its M4 pins get twice the M5
# straps and vias.
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -orient {R0 MY} -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

# Centre one more M6 pair in the gap between the prefix rows
# The macro halos leave the core grid only the middle 0.56 um of this gap, and
# no regular M6 pair falls there. Without the pair, pdngen repairs the channel
# with 0.032 um M6 straps that no M5 via fits, and the row in the gap is fed
# along its rails alone. The pair may reach over the halos, which hold no M6.
set gap_bottom ""
set gap_top ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
        continue
    }
    set box [$inst getBBox]
    if {$gap_bottom eq "" || [$box yMax] < $gap_bottom} {
        set gap_bottom [$box yMax]
    }
    if {$gap_top eq "" || [$box yMin] > $gap_top} {
        set gap_top [$box yMin]
    }
}
set dbu [$block getDbUnitsPerMicron]
set gap_free [expr {($gap_top - $gap_bottom) / double($dbu) - 2 * $macro_halo}]
if {$gap_free < 0.288 + 0.096} {
    fail "the prefix rows leave [format %.3f $gap_free] um for the core grid, too little for an M6 pair"
}
set gap_centre [expr {($gap_bottom + $gap_top) / 2.0 / $dbu}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set gap_offset [format %.3f [expr {$gap_centre - (0.288 + 0.096) / 2 - $core_bottom}]]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $gap_offset -number_of_straps 1
puts "PDN M6 pair centred at $gap_centre um between the prefix rows"

# Find the staging macros from west to east
set staging_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set box [$inst getBBox]
        lappend staging_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
set staging_boxes [lsort -real -index 0 $staging_boxes]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Centre an M7 pair over every staging macro
# The regular pairs, 21.6 um apart, can lie 10 um beside a staging macro, and
# its current then crosses that far on the 0.288 um M6 straps. A macro whose
# middle already lies within 2 um of a regular pair is left as it is.
foreach box $staging_boxes {
    set middle [expr {([lindex $box 0] + [lindex $box 1]) / 2}]
    set phase [expr {fmod($middle - $core_left - 2.0 - (0.544 + 0.4) / 2, 21.6)}]
    if {min($phase, 21.6 - $phase) < 2.0} {
        continue
    }
    set offset [format %.3f [expr {$middle - (0.544 + 0.4) / 2 - $core_left}]]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 21.6 -offset $offset -number_of_straps 1
    puts "PDN M7 pair centred at [format %.3f $middle] um over a staging macro"
}

# Add an M5 pair to the rows between two staging macros
# These rows are 6 um wide and hold one regular M5 pair. The macro clock
# buffers at their far end lost over 5 mV along the 18 nm rails, so a second
# pair goes half way between the regular one and that end.
for {set index 1} {$index < [llength $staging_boxes]} {incr index} {
    set row_left [expr {[lindex $staging_boxes $index-1 1] + $macro_halo}]
    set row_right [expr {[lindex $staging_boxes $index 0] - $macro_halo}]
    if {$row_right - $row_left < 2.0} {
        continue
    }
    set first_pair [expr {$core_left + 0.3 + (0.12 + 0.072) / 2}]
    set regular [expr {$first_pair + 5.4 * round((($row_left + $row_right) / 2 - $first_pair) / 5.4)}]
    if {$regular - $row_left > $row_right - $regular} {
        set added [expr {($regular + $row_left) / 2}]
    } else {
        set added [expr {($regular + $row_right) / 2}]
    }
    set offset [format %.3f [expr {$added - (0.12 + 0.072) / 2 - $core_left}]]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
    puts "PDN M5 pair centred at [format %.3f $added] um between two staging macros"
}

pdngen

# Move ports off the grid's shapes
# The straps stop where the notch's obstruction starts, which is where the
# ports on the notch's inner edges lie. A port on a strap's layer within
# pin_clearance of a strap is shorted to it or too close for the router to
# reach, so it moves along its edge, one track at a time and alternately to
# either side, to the nearest track that keeps that clearance from the grid
# and one track's pitch from the other ports on its layer.
set pin_clearance 0.15
proc overlaps {a b gap} {
    expr {[lindex $a 0] - $gap < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] + $gap &&
          [lindex $a 1] - $gap < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] + $gap}
}
set grid_shapes [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            dict lappend grid_shapes [[$sbox getTechLayer] getName] \
                [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
}
set port_shapes [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend port_shapes [[$box getTechLayer] getName] \
                [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set clearance_dbu [expr {round($pin_clearance * $dbu)}]
set moved_ports 0
dict for {layer_name ports} $port_shapes {
    if {![dict exists $grid_shapes $layer_name]} {
        continue
    }
    set straps [dict get $grid_shapes $layer_name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set tracks [$block findTrackGrid $layer]
    set taken [lmap port $ports {lrange $port 1 4}]
    foreach port $ports {
        lassign $port name x0 y0 x1 y1
        set box [list $x0 $y0 $x1 $y1]
        set blocked 0
        foreach strap $straps {
            if {[overlaps $box $strap $clearance_dbu]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            continue
        }
        # A port wider than tall lies on a west or east edge and moves in y
        if {$x1 - $x0 > $y1 - $y0} {
            set pitch [expr {[lindex [$tracks getGridY] 1] - [lindex [$tracks getGridY] 0]}]
            set shift {0 1}
        } else {
            set pitch [expr {[lindex [$tracks getGridX] 1] - [lindex [$tracks getGridX] 0]}]
            set shift {1 0}
        }
        set found ""
        for {set step 1} {$step <= 60 && $found eq ""} {incr step} {
            foreach sign {1 -1} {
                set dx [expr {$sign * $step * $pitch * [lindex $shift 0]}]
                set dy [expr {$sign * $step * $pitch * [lindex $shift 1]}]
                set trial [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
                set free 1
                foreach strap $straps {
                    if {[overlaps $trial $strap $clearance_dbu]} {
                        set free 0
                        break
                    }
                }
                foreach other $taken {
                    if {$free && $other ne $box && [overlaps $trial $other $pitch]} {
                        set free 0
                    }
                }
                if {$free} {
                    set found $trial
                    break
                }
            }
        }
        if {$found eq ""} {
            fail "port $name on $layer_name has no free track within 60 tracks of the grid"
        }
        set index [lsearch -exact $taken $box]
        set taken [lreplace $taken $index $index $found]
        lassign $found nx0 ny0 nx1 ny1
        place_pin -pin_name $name -layer $layer_name \
            -location [list [expr {($nx0 + $nx1) / 2.0 / $dbu}] [expr {($ny0 + $ny1) / 2.0 / $dbu}]] \
            -pin_size [list [expr {($nx1 - $nx0) / double($dbu)}] [expr {($ny1 - $ny0) / double($dbu)}]]
        incr moved_ports
    }
}
# Every port must now keep its clearance
set crowded 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer_name [[$box getTechLayer] getName]
            if {![dict exists $grid_shapes $layer_name]} {
                continue
            }
            foreach strap [dict get $grid_shapes $layer_name] {
                if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $strap $clearance_dbu]} {
                    puts "  [$bterm getName] on $layer_name lies within $pin_clearance um of the grid"
                    incr crowded
                    break
                }
            }
        }
    }
}
if {$crowded} {
    fail "$crowded ports lie within $pin_clearance um of the grid"
}
puts "PDN moved $moved_ports ports off the grid's shapes, none left within $pin_clearance um"

# Fence lines inside the notch's inner edges
# Every layer's obstruction over the notch is wider than 0.025 um, so a wire
# must keep the wide-metal spacing (0.072 um on M4) from it. The router
# breaks that rule at a few line ends beside the notch in every pass, and
# no repair stage mended it (route_v16 and route_v17: one M4 marker each,
# a via's landing 0.061 um from the notch next to a wire that ran 100 um
# along the edge). A fence line of the layer's minimum width, fence_gap um
# inside each inner edge, is narrow, so wires only keep the minimum spacing
# from it, and no wire can reach the gap behind it: no shape of a signal
# comes nearer the notch than fence_gap plus the minimum spacing. A fence
# is drawn on each signal layer that carries no port on its edge (M2, M3,
# M5 and M7 on the east-facing edge, M2, M3, M4 and M6 on the north-facing
# one), so the ports are reached as before. The fence is cut fence_clearance
# um around the grid's shapes and ports on its layer.
set fence_gap 0.1
set fence_clearance 0.1
set fence_shortest 0.2
set die [$block getDieArea]
set notch_box ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch_box [list [$box xMin] [$box yMin]]
    }
}
if {$notch_box eq ""} {
    fail "no obstruction reaches the die's northeast corner"
}
lassign $notch_box fence_notch_x fence_notch_y
set gap_dbu [expr {round($fence_gap * $dbu)}]
set fence_clearance_dbu [expr {round($fence_clearance * $dbu)}]
set shortest_dbu [expr {round($fence_shortest * $dbu)}]
set port_boxes [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend port_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
proc fence {layer_name box axis} {
    global block fence_clearance_dbu shortest_dbu grid_shapes port_boxes
    set layer [[ord::get_db_tech] findLayer $layer_name]
    # Intervals along the fence's length that are free of other shapes
    if {$axis eq "y"} {
        set free [list [list [lindex $box 1] [lindex $box 3]]]
    } else {
        set free [list [list [lindex $box 0] [lindex $box 2]]]
    }
    set others {}
    foreach kind [list $grid_shapes $port_boxes] {
        if {[dict exists $kind $layer_name]} {
            set others [concat $others [dict get $kind $layer_name]]
        }
    }
    set cuts 0
    foreach other $others {
        if {![overlaps $box $other $fence_clearance_dbu]} {
            continue
        }
        incr cuts
        if {$axis eq "y"} {
            set lo [expr {[lindex $other 1] - $fence_clearance_dbu}]
            set hi [expr {[lindex $other 3] + $fence_clearance_dbu}]
        } else {
            set lo [expr {[lindex $other 0] - $fence_clearance_dbu}]
            set hi [expr {[lindex $other 2] + $fence_clearance_dbu}]
        }
        set next {}
        foreach piece $free {
            lassign $piece a b
            if {$hi <= $a || $lo >= $b} {
                lappend next $piece
                continue
            }
            if {$lo > $a} {
                lappend next [list $a $lo]
            }
            if {$hi < $b} {
                lappend next [list $hi $b]
            }
        }
        set free $next
    }
    set drawn 0
    set length 0
    foreach piece $free {
        lassign $piece a b
        if {$b - $a < $shortest_dbu} {
            continue
        }
        if {$axis eq "y"} {
            odb::dbObstruction_create $block $layer [lindex $box 0] $a [lindex $box 2] $b
        } else {
            odb::dbObstruction_create $block $layer $a [lindex $box 1] $b [lindex $box 3]
        }
        incr drawn
        incr length [expr {$b - $a}]
    }
    return [list $drawn $length $cuts]
}
foreach {edge layers} {east {M2 M3 M5 M7} north {M2 M3 M4 M6}} {
    foreach layer_name $layers {
        set width [[[ord::get_db_tech] findLayer $layer_name] getWidth]
        if {$edge eq "east"} {
            set x1 [expr {$fence_notch_x - $gap_dbu}]
            set box [list [expr {$x1 - $width}] [expr {$fence_notch_y - $gap_dbu - $width}] $x1 [$die yMax]]
            set axis y
        } else {
            set y1 [expr {$fence_notch_y - $gap_dbu}]
            set box [list [expr {$fence_notch_x - $gap_dbu - $width}] [expr {$y1 - $width}] [$die xMax] $y1]
            set axis x
        }
        foreach inst [$block getInsts] {
            if {![$inst isPlaced]} {
                continue
            }
            set ibox [$inst getBBox]
            if {[overlaps $box [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]] 0]} {
                fail "the fence on $layer_name along the notch's $edge-facing edge crosses [$inst getName]"
            }
        }
        lassign [fence $layer_name $box $axis] drawn length cuts
        if {!$drawn} {
            fail "no fence line on $layer_name along the notch's $edge-facing edge"
        }
        puts [format "PDN fence on %s along the notch's %s-facing edge: %d lines, %.3f um, %d cuts" \
            $layer_name $edge $drawn [expr {$length / double($dbu)}] $cuts]
    }
}

# Check that every supply pin is connected and every net reaches its pins
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr loose
        }
    }
}
if {$loose} {
    fail "$loose supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/reports/grid_$net.rpt} message]} {
        fail "$net grid: $message"
    }
}
puts "PDN every supply pin connected, VDD and VSS grids checked"

write_db $build/4_pdn.odb
