# Larimar-UMH: apply the threshold swaps of flow/eco_vt.tcl to the routed layout
# Each line of reports/eco_vt_masters.txt names a cell and its new master,
# a flavour of the same footprint; the wires are those of 7_route.odb.
source flow/corners.tcl
read_db $build/7_route.odb
set block [ord::get_db_block]
set list [open $build/reports/eco_vt_masters.txt]
set count 0
while {[gets $list line] >= 0} {
    lassign $line inst_name master_name
    set inst [$block findInst $inst_name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        fail "cannot apply '$line'"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        fail "$inst_name: $master_name is not of the footprint of [$old getName]"
    }
    if {![$inst swapMaster $master]} {
        fail "could not swap $inst_name to $master_name"
    }
    incr count
}
close $list
puts "ECO applied $count threshold swaps to 7_route.odb"
write_db $build/8_vt.odb
