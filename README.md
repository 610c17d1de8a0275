# Larimar-UMH

Larimar-UMH is the unexpected-message store and rendezvous completion block of
a 400 Gb/s HPC network adapter. It keeps the messages that arrive before their
receive is posted (512 headers and 256 prefix slots of 256 bytes), searches
them eight keys a cycle when a receive is posted, and completes each match into
the user buffer. The stored prefix and the remainder, fetched by tagged RDMA
reads, are aligned by a 64-byte rotator and written to the host port one line a
cycle. The block is one flat level, `larimar_umh`, in ASAP7 at 1.06 GHz with 22
SRAM macros, and is built so that the metal-only revision B1 can follow A0.

<img src="runs/route_v18.png" width="420" alt="Layout of route_v18: the L with the notch at the north-east corner, the prefix and header macros in the north leg, the key and staging macros in the south-east, and the port edges">

The specification is doc/plan.rst (units, pipeline, memories, clocking,
floorplan and flow) together with doc/interface.rst (ports, registers and every
rule that you can observe at them). doc/integration.rst describes the hand-off
views, and doc/design_review.rst lists the faults found in the plan and what
covers each. runs/ holds the run records, and runs/history.rst tells how the
layouts got here.

## Targets and results

The A0 column is route_v18, the layout of main's RTL (`1129fab`) built by
`make signoff` in a worktree (runs/route_v18.rst). Its sign-off after the fix
ECO, `signoff run signoff/larimar_umh.toml --record` at `b01b34e`, is in
runs/signoff_v23.txt and runs/signoff.csv: `SIGNOFF PASS`, 28 checks pass.
A0 is signed off. The B1 column is B1's metal-only ECO on route_v18
(runs/b1_route_v18.rst, runs/signoff_b1_v1.txt): `SIGNOFF FAIL`, 28 checks
pass, and B1's commit path misses setup at SS. The macros have typical views
only, so timing, power and IR figures are estimates.

| Target | Goal | A0, route_v18 (`b01b34e`) | B1 |
| --- | --- | --- | --- |
| Setup in `func` at SS, OCV, 30 ps uncertainty | 0 | +5.2 ps at SS, +145.7 at TT, +203.2 at FF; `shift` +819.6 ps | -332.9 ps at SS on 180 endpoints, the commit path through the admission's spares (fails, pending); +66.9 at TT, +203.0 at FF |
| Hold in `func` at SS and FF, 8 ps uncertainty | 0 | +5.6 ps at SS, +2.7 ps at FF (+8.2 at TT) | +5.6 ps at SS, +2.3 ps at FF |
| Port budgets: matching engine, network, host and events | 375, 470, 515 ps | met (in sign-off's slack check) | in sign-off's slack check, which fails on the commit path |
| Port registers from the mean clock arrival | within 47.15 ps | 35.3 ps at SS | 35.3 ps at SS |
| Clock slew at the registers | at most 60 ps | 41.0 ps at TT | 41.0 ps at TT |
| Slew and capacitance | Liberty limits | met; worst 307.3 of 320 ps, 21.7 of 23.04 fF | met |
| Utilization at the start of placement, spares included | 49.5% to 50.5% | 49.92% | as A0 (no cell placed) |
| Die area (bounding box of the L) | 104,400 to 106,700 um2 | 104,434 um2, 342.90 x 304.56 um | 104,434 um2 |
| SLVT share of cells | at most 28% | 2.8% of 77,187 cells | as A0 (no cell changed) |
| Static IR drop per rail at TT | at most 2% | VDD 1.342%, VSS 1.408% | VDD 1.342%, VSS 1.408% |
| Spare cells | 2% to 3% of cell area, every kind within 25 um | 2.53% free, worst 18.2 um | 2.49% free, worst 24.4 um |
| Spare cells of each B1 change, flops included | at most 30 | does not apply | 22 and 11; the own spare check fails on one rerouted untouched net |
| Scan chains that shift | 17 of 17 | 17 of 17 | scan chain check of the floorplan rules passes (17 chains); shift simulation not run |
| Control outputs after reset | never unknown | known on the RTL and `final.v` | not run |
| Routing, DRC, LVS, equivalence | clean | clean; rtl, equiv and gatesim pass | clean; rtl, equiv, gatesim and frozen pass (no cell added, moved or resized) |
| GDS XOR of A0 and B1 through the contact layer | empty | does not apply | empty: 15 layer datatypes through V0 identical |
| Search result after acceptance | at most 72 cycles | 70 | 70 on the patched RTL |
| Response flit to host port, unstalled | at most 8 cycles | 7 | 7 on the patched RTL |
| Ingress flits, host lines per 1,000 cycles | at least 980 each | 999, 991 | 999, 991 on the patched RTL |
| Coverage of lines and branches | at least 90% each | 99.588%, 99.5% | passes in B1's sign-off |
| Mutants caught, all and control | at least 85% and 70% | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Logic cells at synthesis, buffers and ties aside | about 50,000 | 58,155 (`CONTEXTS` = 6) | B1's synthesis not counted here |
| Power on the sustained workload at TT | | 199.3 mW | 199.3 mW |

## Status

A0 is signed off: route_v18 gives `SIGNOFF PASS` (runs/signoff_v23.txt).
What changed since route_v17:

- The notch marker. route_v16 and route_v17 each kept one metal spacing
  marker between a wire and the notch's obstruction, which no repair stage
  mended. The power grid stage now draws fence lines of minimum width 0.1 um
  inside the notch's inner edges on each signal layer that carries no port
  there (`83275ed`), and route_v18's router left no marker.
- The margins of `a77abde`: the threshold-swap ECO's setup target of +8 ps
  and the repair ECO's 5% design rule margins. Setup at SS is +5.2 ps and no
  slew or capacitance pin is over its limit.
- The fix ECO (`b01b34e`). The first sign-off of route_v18 (signoff_v22)
  failed on IR (VDD 2.0186% at two clock delay cells on a rail that the
  grid feeds from one end, beside the key store's macro grid) and on ten
  register clock pins at 83.4 ps of slew at TT (one leaf net with two
  clusters of loads 85 um apart). The repair ECO's clock pin search had
  listed none of them: `report_check_types` does not report a
  `set_max_transition -clock_path` limit in this OpenSTA. A new stage
  between the repair ECO and finishing judges the register clock pins by
  their slew in a session with the typical views alone, splits such a leaf
  net with a copy of its driver, and moves switching cells that lie more
  than 8 um from every via on a rail to a fed row. After it, the clock slew
  is 41.0 ps and the drop 1.342%.

Open:

- B1 is not signed off (runs/b1_route_v18.rst). Its commit path misses
  setup by 332.9 ps at SS on 180 endpoints: the read size reaches the
  admission's five spare gates (409 ps) behind a hold cell of A0's routing
  stage, and the commit OR5 goes on to clock gate enables. B1's sign-off
  ran without `--record`, so runs/signoff.csv has no B1 row. Both stand in
  signoff/pending. The own spare check fails on one untouched net that the
  ECO's router moved (`net3416`). Routing, DRC, LVS, rtl, frozen and the
  GDS XOR through V0 pass.
- The hand-off views (`make handoff`) and doc/integration.rst still give
  route_v14's figures.
- The grid's gap at the key store's macro grid is still in `flow/pdn.tcl`;
  the fix ECO moves the switching cells off it, and 11 long-wire buffers
  still lie more than 8 um from a via there.
- The repair ECO's clock pin search lists nothing in this OpenSTA; the fix
  ECO's search stands in for it.
- The repair ECO's router reported 216 markers on route_v18 that the
  router's own check on the written database and sign-off's routing check
  did not find.
- The clock reaches the tree's root through four repair buffers, and the
  gated subtrees through delay buffers (design review C4).
- The mutant `u_search.reference_quarter[1]` stuck at 0 survives the
  mutant check. Only the long `wrap` run catches it.
- The repair ECO's detailed route stops on DRT-1231 at a pin that no edit
  touched and retries; on route_v18 it stopped once, and the stage took
  70.8 minutes.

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
| The mask of reads waiting for the network formed from the context numbers in the pending and request registers, in place of two one-hot registers | `7d68679` | sign-off's rtl check of route_v16 (runs/rtl_check_trials.rst) | 12 of 12 runs; the rtl check passes on its synthesis |
| The picked read's size registered beside the pick (review E4) | `5113bb1` | B1's exemption behind a multiplexer that left it no time | 12 of 12 runs; 999 / 991 / 70 / 7; 99.588%, 99.5%; 29 of 30, 19 of 20 (CI's checks in a clean clone of `d65aa9e`; 20 of 20 with the testbench of `9bbe16e`) |
| Nets that B1 taps kept by name: `reads_open_zero`, `lines_after`, `config_write`, the ID and STATUS decodes, the reply value, each unit's reset (review E6) | `1129fab` | B1's edit list found no `reads_open == 0` net on `5113bb1` | 12 of 12 runs; B1's equiv on the connected netlist passes |

The bench figures are ingress flits and host lines per 1,000 cycles, and the
search and response latencies in cycles. Coverage gives lines and branches.

## Building and testing

| Command | What it does |
| --- | --- |
| `make ci` (or `make test`) | The test command that CI runs: model tests, sign-off's lock, design, bench, coverage and mutants checks, the flow through placement, the floorplan and scan check, the scan shift and four-state reset simulations with their failing cases, and the early sign-off run on the placed database |
| `make bench` | The twelve testbench runs on the RTL (`scripts/run_bench.sh`, and `--long` adds the stamp-wrap run) |
| `make place` | Synthesis, scan, floorplan, power grid and placement into build/larimar_umh/ |
| `make check-floorplan` | Floorplan and scan rules on the placed design |
| `make signoff` | Every stage to the finished layout (clock tree, routing, the `eco-vt`, `eco-repair` and `eco-fix` ECOs, `finish`), the whole sign-off recorded in runs/signoff.csv, then `make final-checks` |
| `make final-checks` | Own checks of the finished layout: floorplan rules, utilization, SLVT and spares, scan shift and four-state simulations on `final.v`, clock insertion and skew |
| `make handoff` | GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC and pin order of the finished layout (doc/integration.rst) |
| `make b1-rtl`, `make b1-synth`, `make b1-eco` | Revision B1: the patched copy of the RTL, its synthesis, and the metal-only ECO on A0's finished layout |
| `make b1-connect`, `make b1-connect-equiv` | B1's spares connected on A0's finished layout without routing, and sign-off's equiv check of that netlist against B1's synthesis |
| `make model` | The two Murphi protocol models and their seeded faults (outside CI) |
| `make lint` | Verilator lint of the RTL |

Each stage runs at a fixed thread count set in flow/flow.mk and
flow/backend.mk and recorded with its inputs, so a stage repeats exactly from
the same inputs. Two placements from two empty build folders gave the same
netlist and DEF (`scripts/compare_builds.py`). `build/` may be a link to a
larger disk. Give detailed routing the machine, because on route_v18 it took
83.3 minutes and up to 40.6 GB.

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
