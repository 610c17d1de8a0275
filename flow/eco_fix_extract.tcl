# Larimar-UMH extraction for the fix ECO
# As flow/eco_extract.tcl, on the repaired layout: the extraction rewrites
# the wires it reads, so only its SPEF is kept.
source flow/corners.tcl
source flow/eco_procs.tcl

read_checkpoint $build/8_repair.odb
read_routed_parasitics fix
puts "ECO extracted 8_repair.odb into $build/reports/eco_fix.spef"
