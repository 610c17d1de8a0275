# Larimar-UMH

Larimar-UMH is the unexpected-message store and rendezvous completion block of
a 400 Gb/s HPC network adapter. It keeps the messages that arrive before their
receive is posted (512 headers and 256 prefix slots of 256 bytes), searches
them eight keys a cycle when a receive is posted, and completes each match into
the user buffer. The stored prefix and the remainder, fetched by tagged RDMA
reads, are aligned by a 64-byte rotator and written to the host port one line a
cycle. The block is one flat level, `larimar_umh`, in ASAP7 at 1.06 GHz with 22
SRAM macros, and is built so that the metal-only revision B1 can follow A0.

<img src="runs/route_v16.png" width="420" alt="Layout of route_v16: the L with the notch at the north-east corner, the prefix and header macros in the north leg, the key and staging macros in the south-east, and the port edges">

The specification is doc/plan.rst (units, pipeline, memories, clocking,
floorplan and flow) together with doc/interface.rst (ports, registers and every
rule that you can observe at them). doc/integration.rst describes the hand-off
views, and doc/design_review.rst lists the faults found in the plan and what
covers each. runs/ holds the run records, and runs/history.rst tells how the
layouts got here.

## Targets and results

The A0 column is route_v16, the layout of the repaired RTL (`1e7552e`). It
was built by `make signoff` in a worktree of `e7acce1` from an empty build
folder, and its repair ECO, finish and sign-off were then run again at
`5434af5` (runs/route_v16.rst). The sign-off run of that layout, `signoff
run signoff/larimar_umh.toml --record`, is in runs/signoff_v20.txt and
runs/signoff.csv, and the run before the ECO change is in
runs/signoff_v19.txt. Both give `SIGNOFF FAIL`, so A0 is not signed off.
`9a6fa9d` changes the repair ECO again and has not been run. The macros
have typical views only, so timing, power and IR figures are estimates. B1
has not been laid out, so its column gives only figures of the patched RTL
and of its connections on A0's placement.

| Target | Goal | A0, route_v16 (sign-off at `5434af5`) | B1 |
| --- | --- | --- | --- |
| Setup in `func` at SS, OCV, 30 ps uncertainty | 0 | +7.1 ps (+91.9 at TT, +130.7 at FF); `shift` +832.1 ps | not built |
| Hold in `func` at SS and FF, 8 ps uncertainty | 0 | +11.0 ps at SS, +4.5 ps at FF (+8.5 at TT) | not built |
| Port budgets: matching engine, network, host and events | 375, 470, 515 ps | met, in sign-off's slack check | not built |
| Port registers from the mean clock arrival | within 47.15 ps | worst 34.4 ps (SS) | not built |
| Clock slew at the registers | at most 60 ps | 37.8 ps at TT | not built |
| Slew and capacitance | Liberty limits | met at every corner (worst slew 310.1 ps at SS, against 320) | not built |
| Utilization at the start of placement, spares included | 49.5% to 50.5% | 49.95% | not built |
| Die area (bounding box of the L) | 104,400 to 106,700 um2 | 104,434 um2, 342.90 x 304.56 um | not built |
| SLVT share of cells | at most 28% | 3.1% of 77,086 cells | not built |
| Static IR drop per rail at TT | at most 2% | 1.428% | not built |
| Spare cells | 2% to 3% of cell area, every kind within 25 um | 2.54% free, worst 18.1 um | not built |
| Spare cells of each B1 change, flops included | at most 30 | does not apply | 27 and 10 connected on the placement of `1e7552e`, not routed |
| Scan chains that shift | 17 of 17 | 17 of 17 | not built |
| Control outputs after reset | never unknown | known on the RTL and `final.v` | not built |
| Routing, DRC, LVS, equivalence | clean | DRC, LVS and equiv pass; routing 1 marker (M2 line end at the notch); the rtl check reports 3 outputs and 1,836 registers different (fails) | not built |
| GDS XOR of A0 and B1 through the contact layer | empty | does not apply | not built |
| Search result after acceptance | at most 72 cycles | 70 | 70 on the patched RTL |
| Response flit to host port, unstalled | at most 8 cycles | 7 | 7 on the patched RTL |
| Ingress flits, host lines per 1,000 cycles | at least 980 each | 999, 991 | 999, 991 on the patched RTL |
| Coverage of lines and branches | at least 90% each | 99.587%, 99.5% | not run |
| Mutants caught, all and control | at least 85% and 70% | 29 of 30, 20 of 20 | not run |
| Logic cells at synthesis, buffers and ties aside | about 50,000 | 58,245 (`CONTEXTS` = 6) | not built |
| Power on the sustained workload at TT | | 199.3 mW | not built |

## Status

A0 is not signed off. route_v16's sign-off at `5434af5`
(runs/signoff_v20.txt) fails on:

- rtl. 3 of 890 outputs (`event_data[1]`, `[6]` and `[7]`, constant in
  both) and 1,836 of 14,341 registers are reported different from the RTL.
  Of the registers, 1,509 have no partner, among them names such as
  `u_search.queue_tail[0]` that the check lists as only in the RTL and as
  only in the final netlist. In the same run, equiv proves the final netlist
  equal to the synthesised one and gatesim passes the bench on both. The
  result is the same on both runs of route_v16. The cause is not found.
  route_v15, of the RTL before the repair, passed this check.
- routing. One M2 line end of `_09111_` lies 13 nm from the notch's
  obstruction. The routing stage left it. Routing the net again in the
  repair ECO put it back, and so did a 0.1 um guard around it, which only
  moved it one track lower.
- clocks and electrical, only on route_v15's two pending rows for clock
  slew at TT and capacitance at FF, which that worktree still held. Nothing
  fails under them now, so `62aba40` removes them and signoff/pending is
  empty.

The repair ECO changes of `5434af5` removed the other misses of the first
run (runs/signoff_v19.txt). The delay cells of two key macro pins had been
placed at the macro's origin, with 438.9 and 417.8 ps of slew at SS; they
now stand beside their pins. `9a6fa9d` lengthens the guard at the notch
marker to 1 um along the obstruction's edge. It has not been run.

`make final-checks` passes on the layout of `5434af5`: the floorplan rules
(49.95% at the start of placement, spares 2.54% free with a worst reach of
18.1 um, SLVT 3.1% of 77,086 cells), 17 of 17 scan chains shift, and the
four-state reset simulation passes on the RTL and `final.v`. `clk`
insertion is 459.7 to 596.2 ps at SS (skew 136.5 ps) and 297.2 to 367.5 ps
at FF (skew 70.3 ps). The macros are clocked 80.6 ps ahead of the mean
register at SS and 45.7 ps at FF.

The read-path repair of `1e7552e` is in the RTL. The testbench run
`read_races` fails each of its three phases on the RTL before it and passes
them after it, and sign-off's bench (16 items), coverage, mutants and
gatesim pass on it.

B1:

- The RTL and testbench patches apply to the repaired RTL. Sign-off's
  design and bench checks pass on B1's design description (`make
  b1-signoff-quick`), whose 12 runs include `reorder` and `read_races`.
- Its edit list connects 27 and 10 spare cells on the placement of
  `1e7552e` (connect-only, not routed). B1 has not been routed, so its
  gate-level runs, timing and sign-off are not done.

Open:

- The rtl check's failure on route_v16.
- The notch marker: a run of the repair ECO of `9a6fa9d` and its sign-off.
- B1's exemption for receiving contexts taps the picked read's size. That
  net arrives at the commit register with no slack, so A0 needs a
  registered tap before it is final (design review E4). route_v16 does
  not have it.
- B1's layout, sign-off and GDS XOR, and the hand-off views.
- The clock reaches the tree's root through four repair buffers, and the
  gated subtrees through delay buffers (design review C4).
- The mutant `u_search.reference_quarter[1]` stuck at 0 survives the
  mutant check. Only the long `wrap` run catches it.

## RTL changes since freeze

The RTL was frozen at `9b893dd`, and each change since has a reason from a
report, a review or a failing test. The last column gives the testbench,
coverage and mutant results on the RTL after the change.

| Change | Commits | Reason | After it |
| --- | --- | --- | --- |
| Host ready no longer reaches a clock gate (review P1) | `41a4b69` | setup on the global routes of the tree of `fe2232a` | every run passes |
| Prefix bank select in 16 copies (review P3) | `0ba0bab` | the same routes, -277.3 ps | every run passes |
| A last reset stage for each unit (review P4) | `4a7197e`, `4fe3f5e` | setup from `rst_n` | every run passes |
| Rotator source byte wraps in six bits | `6dccd50` | gate-level simulation (runs/gatesim_rotator.rst) | 999 / 991 / 70 / 7; 99.571%, 99.488% |
| Transport valid in eight copies | `44028d8`, `1d8f9ff` | setup on the global routes of the tree of `b723e90`, -67.9 ps | 999 / 991 / 70 / 7; 99.57%, 99.49%; 29 of 30, 20 of 20 (testbench `ffd78a6`) |
| Host queue read pointer in twenty copies (review P1) | `4d288e4` | sign-off of route_v8, outputs -33.6 ps from one copy on 158 loads | the same bench figures; 99.574%, 99.491%; 29 of 30, 20 of 20 (sign-off of route_v14) |
| Ready inputs on at most five flops: four read pointer copies of the host queue and of a new two-entry event buffer | `bb9b09a` | sign-off of route_v13, 26 of 33 failing endpoints from `event_ready`; `host_write_ready` through six buffers on eco_wire_v13 | the same bench figures; 99.585%, 99.498%; 29 of 30, 20 of 20 (testbench `5b7468f`) |
| Staging reads keep registered live and ending flags, each context a third line, and the bypass selects last | `bb9b09a` | worst setup path of route_v14, +1.5 ps through about 25 cells | as the row above |
| Read numbers held until their read's last flit, the timeout counted only from reads that the network has taken, and a flit taken on the timeout's edge counted before it (review R2, M5, M6) | `1e7552e` | testbench run `read_races`, whose three phases fail on the RTL before it | 12 of 12 runs; 999 / 991 / 70 / 7; 99.587%, 99.5%; 29 of 30, 20 of 20 (CI's checks in a clean clone of `979b299`) |

The bench figures are ingress flits and host lines per 1,000 cycles, and the
search and response latencies in cycles. Coverage gives lines and branches.

## Building and testing

| Command | What it does |
| --- | --- |
| `make ci` (or `make test`) | The test command that CI runs: model tests, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement, the floorplan and scan check, the scan shift and four-state reset simulations with their failing cases, and the early sign-off run on the placed database |
| `make bench` | The twelve testbench runs on the RTL (`scripts/run_bench.sh`, and `--long` adds the stamp-wrap run) |
| `make place` | Synthesis, scan, floorplan, power grid and placement into build/larimar_umh/ |
| `make check-floorplan` | Floorplan and scan rules on the placed design |
| `make signoff` | Every stage to the finished layout (clock tree, routing, the `eco-vt` and `eco-repair` ECOs, `finish`), the whole sign-off recorded in runs/signoff.csv, then `make final-checks` |
| `make final-checks` | Own checks of the finished layout: floorplan rules, utilization, SLVT and spares, scan shift and four-state simulations on `final.v`, clock insertion and skew |
| `make handoff` | GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC and pin order of the finished layout (doc/integration.rst) |
| `make b1-rtl`, `make b1-synth`, `make b1-eco` | Revision B1: the patched copy of the RTL, its synthesis, and the metal-only ECO on A0's finished layout |
| `make model` | The two Murphi protocol models and their seeded faults (outside CI) |
| `make lint` | Verilator lint of the RTL |

Each stage runs at a fixed thread count set in flow/flow.mk and
flow/backend.mk and recorded with its inputs, so a stage repeats exactly from
the same inputs. Two placements from two empty build folders gave the same
netlist and DEF (`scripts/compare_builds.py`). `build/` may be a link to a
larger disk. Give detailed routing the machine, because on route_v16 it took
93.2 minutes and up to 39.9 GB.

## Tools

The `signoff` command installed on the machine is the sign-off, and only
`SIGNOFF PASS` from it signs a layout off. The flow also needs OpenROAD with
OpenSTA, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog,
KLayout and its Python module, Python 3 with pytest, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, which is read in place. `make model` needs
rumur.

## Repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file, with the behavioural macro models in rtl/macros/ |
| tb/ | The self-checking top-level testbench and the benches of the scan shift and four-state simulations |
| model/ | The Python reference model with its tests, and the Murphi protocol models |
| constraints/ | SDC of the `func` and `shift` modes and of the ports |
| flow/ | Yosys and OpenROAD scripts, one for each stage, and their make rules |
| scripts/ | Bench runners, CI script, floorplan and scan check, simulations, clock figures, build comparison, GDS XOR, B1 spare check |
| eco/ | Revision B1's RTL and testbench patches and its edit list |
| signoff/ | Sign-off configurations of A0 and B1, the locked limits and the pending list |
| runs/ | Run table, run records, layout pictures and report excerpts |
| tests/cases/ | Inputs that the project's own checks read |
| doc/ | Plan, interface, integration notes and design review |
