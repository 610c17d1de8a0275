# Case for make b1-connect-equiv: eco/b1_edits.tcl with ID bit 1 ORed with the
# inverted address-0 decode, so sign-off's equiv check must fail on it. Written by
#   sed 's/B1 identifier B2 identifier}/B1 identifier_n B2 identifier_n}/' eco/b1_edits.tcl
# with this header added.
# Larimar-UMH revision B1 edits
# Read by flow/b1_eco.tcl. A tap finds an A0 net by query and checks the
# cell that drives it. A gate or flop takes the nearest free spare of its
# kind, and its output net is named b1_<change>_<gate>. Symbols may be used
# before the gate or flop that drives them is listed.

# Read admission
change admission

tap lines_0      [named_net {u_read_engine.lines_after[0]}]
tap lines_1      [named_net {u_read_engine.lines_after[1]}]
tap lines_2      [named_net {u_read_engine.lines_after[2]}]
tap reset        [named_net {reset[4]}]
tap admit_d      [register_net {u_read_engine.admit} D]
tap admit_n      [register_net {u_read_engine.admit} QN]
tap burst_0_n    [register_net {burst_lines[0]} QN]
tap burst_1_n    [register_net {burst_lines[1]} QN]
tap burst_2_n    [register_net {burst_lines[2]} QN]
tap burst_3_n    [register_net {burst_lines[3]} QN]
tap flits_0      [register_net {reserve_flits[0]} D]
tap flits_1      [register_net {reserve_flits[1]} D]
tap flits_2      [register_net {reserve_flits[2]} D]
tap flits_3      [register_net {reserve_flits[3]} D]
foreach context {0 1 2 3 4 5} {
    tap pick_${context}_n [register_net u_read_engine.pick_select\[$context\] QN]
    tap idle_$context [named_net u_read_engine.reads_open_zero\[$context\]]
}

# Bit 2 of lines_after with the reset folded in
gate lines_2_n     INV   {A lines_2}
gate four_up       NOR2  {A lines_2_n B reset}

# Admit at 4 lines while burst_lines <= 4
gate burst_low     OA22  {A1 burst_2_n A2 burst_1_n B1 burst_2_n B2 burst_0_n}
gate burst_short   AO22  {A1 burst_3_n A2 burst_low B1 burst_3_n B2 burst_low}
gate admit_next    AO22  {A1 admit_d A2 admit_d B1 four_up B2 burst_short}
rewire [register_pin {u_read_engine.admit} D] admit_next

# Register lines_after, held at 3 from 4 lines up
gate lines_four    AO22  {A1 admit_d A2 admit_d B1 four_up B2 four_up}
gate fit_0_next    AO22  {A1 lines_0 A2 lines_0 B1 lines_four B2 lines_four}
gate fit_1_next    AO22  {A1 lines_1 A2 lines_1 B1 lines_four B2 lines_four}
flop fit_0_n       fit_0_next
flop fit_1_n       fit_1_next

# Compare the picked read with the registered lines
gate short_read    NOR2  {A flits_3 B flits_2}
gate under_0       NAND2 {A flits_0 B fit_0_n}
gate over_1        NOR2  {A fit_1_n B flits_1}
gate under_1       NAND2 {A fit_1_n B flits_1}
gate read_fits     AO22  {A1 over_1 A2 over_1 B1 under_0 B2 under_1}
gate short_fit_n   NAND2 {A short_read B read_fits}

# Receiving state of the pick, and the OR into the commit
gate idle_01       OA22  {A1 pick_0_n A2 idle_0 B1 pick_1_n B2 idle_1}
gate idle_23       OA22  {A1 pick_2_n A2 idle_2 B1 pick_3_n B2 idle_3}
gate idle_45       OA22  {A1 pick_4_n A2 idle_4 B1 pick_5_n B2 idle_5}
gate idle_0123     AO22  {A1 idle_01 A2 idle_23 B1 idle_01 B2 idle_23}
gate exempt_n      AO22  {A1 idle_0123 A2 idle_45 B1 short_fit_n B2 short_fit_n}
gate admit_or_exempt_n AO22 {A1 admit_n A2 exempt_n B1 admit_n B2 exempt_n}
rewire [load_pin [symbol admit_n] OR*] admit_or_exempt_n

# Header-only flag
change flag

tap config_write   [named_net {u_config.config_write}]
tap identifier     [named_net {u_config.address_identifier}]
tap status         [named_net {u_config.address_status}]
tap header_63      [named_net {u_ingress.context_word[99]}]
tap header_only_n  [register_net {count_header_only} QN]
tap reset          [named_net {reset[3]}]
tap value_31_keep  [named_net {u_config.value[31]}]
tap value_0_keep   [named_net {u_config.value[0]}]
tap value_1_keep   [named_net {u_config.value[1]}]

# Clear on a write of STATUS with bit 31 set
flop header_63_n   header_63
gate status_write_n NAND2 {A config_write B status}
gate clear_n       AO22  {A1 status_write_n A2 status_write_n B1 header_63_n B2 header_63_n}

# Flag, held inverted, with the set winning
gate keep_n        NAND2 {A seen B clear_n}
gate flag_next_n   AO22  {A1 reset A2 reset B1 header_only_n B2 keep_n}
flop seen          flag_next_n

# Reply bit 31 and the identifier's bits 1:0
# Each spare reads the bit itself and takes over its loads.
gate flag_next     INV   {A flag_next_n}
gate value_31      AO22  {A1 value_31_keep A2 value_31_keep B1 status B2 flag_next}
rewire_loads [named_net {u_config.value[31]}] value_31
gate identifier_n  INV   {A identifier}
gate value_0       OA22  {A1 value_0_keep A2 value_0_keep B1 identifier_n B2 identifier_n}
rewire_loads [named_net {u_config.value[0]}] value_0
gate value_1       AO22  {A1 value_1_keep A2 value_1_keep B1 identifier_n B2 identifier_n}
rewire_loads [named_net {u_config.value[1]}] value_1
