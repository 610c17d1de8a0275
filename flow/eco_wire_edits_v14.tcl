# Larimar-UMH rewiring ECO: the edits for the routed layout route_v14
# (RTL 4d288e4, placement of c3909d2, the clock tree of 80e5f4a with
# MACRO_HOLD_MARGIN=5; runs/route_v14.rst), sourced by flow/eco_wire.tcl
# when ECO_WIRE_EDITS names this file. Each edit names the driver that it
# expects, and the stage stops if the netlist differs. The slacks quoted are
# from a timing session on the threshold-swap ECO's database (8_vt.odb)
# with the wires that the stage extracted (reports/eco_before.spef), read
# before the edits; the stage's own extraction and sign-off judge the
# result. The layout keeps route_v13's placement, and most repair cells
# have the names that they had there (flow/eco_wire_edits.tcl).

# Setup at SS: event_ready to the event register and the queue count
# The same row of buffers as on route_v13: after the NAND2 _69590_ that
# forms the load enable, load_slew336, wire335, load_slew334, wire333 and
# load_slew331 to the worst endpoint, event_data[36] (-24.2 ps), the gate's
# other input through rebuffer4229 and rebuffer4228 side by side, and
# single-load buffers beside their drivers: rebuffer4375 and rebuffer4359
# before rebuffer4207 (event_data[38], -0.5 ps), rebuffer4371 before
# clone4361 (event_data[2], -20.7 ps), rebuffer4372 (event_data[10],
# -21.3 ps) and rebuffer4374 before _69600_ (queue_count[2], -14.5 ps).
# 24 event endpoints and the queue count missed; on route_v13 these edits
# gained 40 to 50 ps on every such path.
remove_buffer load_slew336 _69590_ Y
remove_buffer load_slew334 wire335 Y
move_load load_slew331 A wire333 Y wire335 Y
remove_buffer rebuffer4375 _69587_ Y
remove_buffer rebuffer4359 _69587_ Y
remove_buffer rebuffer4371 wire333 Y
remove_buffer rebuffer4372 wire333 Y
remove_buffer rebuffer4374 wire335 Y
remove_buffer rebuffer4229 _69587_ Y
# Setup at SS: the staging select to head_next
# Six head_next[*][3] endpoints missed (worst head_next[2][3], -9.6 ps),
# all through _81732_, load_slew54 and load_slew53 in series (33.1 ps in
# load_slew53) to the AO21 _81838_. As on route_v13, _81838_ and the next
# AO21 of the same select, _81842_, move to load_slew54's net.
move_load _81838_ A2 load_slew53 Y load_slew54 Y
move_load _81842_ A2 load_slew53 Y load_slew54 Y
# Setup at SS: u_merge.job_address[4] to job_address_next[41] (-3.0 ps)
# Fifteen SLVT OR gates from a register behind a clock gate, clocked 98 ps
# after the capture register, which hangs on clkbuf_leaf_8_clk_regs. Two
# OR5x1 upsized to OR5x2 gained only 1.5 ps and 1.2 ps in a trial with
# replace_cell, so the capture register moves to clkbuf_leaf_13_clk_regs,
# 18.7 um away, whose clock comes 13.5 ps later at SS and 13.2 ps later at
# FF on these wires. The register's hold slack at FF was +21.3 ps at D and
# +15.3 ps at the scan input (from job_address_next[32]), and its own
# paths keep 662 ps of setup.
move_load {u_merge.job_address_next[41]$_DFF_P_} CLK clkbuf_leaf_8_clk_regs Y clkbuf_leaf_13_clk_regs Y
# In the first run of this stage with the move alone, setup at D came to
# +13.5 ps, but the scan input's hold at FF fell to -17.3 ps (its driver
# job_address_next[32] stays on clkbuf_leaf_8_clk_regs), so cluster 91's
# BUFx2 and AO22x1, 7 um away, go in that scan wire; the same pair added
# 27 ps of hold at FF on context_word[92] below.
use_spare spare_91_buf A {u_merge.job_address_next[32]$_DFF_P_} QN {u_merge.job_address_next[41]$_DFF_P_ SI} eco_hold_4
use_spare spare_91_ao22 {A1 A2} spare_91_buf Y {u_merge.job_address_next[41]$_DFF_P_ SI} eco_hold_5
# Hold at FF: spare_180_sdfh to the scan input of u_ingress.context_word[92]
# -5.7 ps, as on route_v13 (-5.3 ps there): the cluster's own BUFx2 and
# AO22x1 go in the scan wire.
use_spare spare_180_buf A spare_180_sdfh QN {u_ingress.context_word[92]$_DFF_P_ SI} eco_hold_0
use_spare spare_180_ao22 {A1 A2} spare_180_buf Y {u_ingress.context_word[92]$_DFF_P_ SI} eco_hold_1
# Hold at FF: spare_216_sdfh to the scan input of spare_215_sdfh (-4.5 ps)
# The two spare flops stand 14 um apart in one column; cluster 216's BUFx2
# and AO22x1 go in the scan wire.
use_spare spare_216_buf A spare_216_sdfh QN {spare_215_sdfh SI} eco_hold_2
use_spare spare_216_ao22 {A1 A2} spare_216_buf Y {spare_215_sdfh SI} eco_hold_3
# Scan enables that the router could not reach on route_v13
# The first run of the stage on route_v13 stopped with DRT-1231 on these
# pins; the placement is the same, so their nets are routed again from the
# start. (The stage also retries any such pin by itself.)
reroute_net_of {u_merge.eager_data[0][8]$_DFF_P_} SE "DRT-1231 on route_v13"
reroute_net_of {u_search.queue_entry[48][1]$_DFF_P_} SE "DRT-1231 on route_v13"
