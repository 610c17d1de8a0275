# Larimar-UMH

Larimar-UMH is the unexpected-message store and rendezvous completion block of
a 400 Gb/s HPC network adapter. It keeps the messages that arrive before their
receive is posted (512 headers and 256 prefix slots of 256 bytes), searches
them eight keys a cycle when a receive is posted, and completes each match into
the user buffer. The stored prefix and the remainder, fetched by tagged RDMA
reads, are aligned by a 64-byte rotator and written to the host port one line a
cycle. The block is one flat level, `larimar_umh`, in ASAP7 at 1.06 GHz with 22
SRAM macros, and is built so that the metal-only revision B1 can follow A0.

<img src="runs/route_v17.png" width="420" alt="Layout of route_v17: the L with the notch at the north-east corner, the prefix and header macros in the north leg, the key and staging macros in the south-east, and the port edges">

The specification is doc/plan.rst (units, pipeline, memories, clocking,
floorplan and flow) together with doc/interface.rst (ports, registers and every
rule that you can observe at them). doc/integration.rst describes the hand-off
views, and doc/design_review.rst lists the faults found in the plan and what
covers each. runs/ holds the run records, and runs/history.rst tells how the
layouts got here.

## Targets and results

The A0 column is route_v17, the layout of the RTL of `5113bb1`, built by
`make signoff` in a worktree of `5113bb1` from an empty build folder
(runs/route_v17.rst). Its sign-off, `signoff run signoff/larimar_umh.toml
--record`, is in runs/signoff_v21.txt and runs/signoff.csv: `SIGNOFF FAIL`,
25 checks pass, and slack, electrical and routing fail by one point each.
A0 is not signed off. The macros have typical views only, so timing, power
and IR figures are estimates. B1 has not been laid out, so its column gives only figures of the
patched RTL and of its connections on A0's placement.

The RTL on main is newer than route_v17: `1129fab` makes A0 keep the nets
that B1's edit list taps (design review E6), and `4fd7ac8` adds a testbench
phase. B1's edit list fits only that RTL, so A0 has to be laid out once more
from main before B1's ECO can run.

| Target | Goal | A0, route_v17 (`5113bb1`) | B1 |
| --- | --- | --- | --- |
| Setup in `func` at SS, OCV, 30 ps uncertainty | 0 | -0.2 ps at SS on one port path (fails); +92.9 at TT, +130.9 at FF; `shift` +841.2 ps | not built |
| Hold in `func` at SS and FF, 8 ps uncertainty | 0 | +10.5 ps at SS, +5.0 ps at FF (+8.6 at TT) | not built |
| Port budgets: matching engine, network, host and events | 375, 470, 515 ps | in sign-off's slack check; its one miss is a network input | not built |
| Port registers from the mean clock arrival | within 47.15 ps | worst 34.5 ps (flow's own figure at SS); sign-off's clocks check passes | not built |
| Clock slew at the registers | at most 60 ps | met (sign-off's clocks check passes) | not built |
| Slew and capacitance | Liberty limits | one pin 322.5 ps at SS against 320 (fails); capacitance met | not built |
| Utilization at the start of placement, spares included | 49.5% to 50.5% | 49.92% | not built |
| Die area (bounding box of the L) | 104,400 to 106,700 um2 | 104,434 um2, 342.90 x 304.56 um | not built |
| SLVT share of cells | at most 28% | 3.1% of 77,436 cells | not built |
| Static IR drop per rail at TT | at most 2% | 1.407% | not built |
| Spare cells | 2% to 3% of cell area, every kind within 25 um | 2.54% free, worst 18.0 um | 2.81% free, worst 24.4 um, on a placement of `1129fab`, connected only |
| Spare cells of each B1 change, flops included | at most 30 | does not apply | 22 and 11 connected on a placement of `1129fab`, not routed |
| Scan chains that shift | 17 of 17 | 17 of 17 | not built |
| Control outputs after reset | never unknown | known on the RTL and `final.v` | not built |
| Routing, DRC, LVS, equivalence | clean | DRC, LVS, equiv and rtl pass; routing 1 marker (M4 spacing at the notch, fails) | equiv of the connected netlist to B1's synthesis passes (`1129fab`) |
| GDS XOR of A0 and B1 through the contact layer | empty | does not apply | not built |
| Search result after acceptance | at most 72 cycles | 70 | 70 on the patched RTL |
| Response flit to host port, unstalled | at most 8 cycles | 7 | 7 on the patched RTL |
| Ingress flits, host lines per 1,000 cycles | at least 980 each | 999, 991 | 999, 991 on the patched RTL |
| Coverage of lines and branches | at least 90% each | 99.588%, 99.5% | not run |
| Mutants caught, all and control | at least 85% and 70% | 29 of 30, 19 of 20 (on `9bbe16e`: 29 of 30, 20 of 20) | not run |
| Logic cells at synthesis, buffers and ties aside | about 50,000 | 58,262 (`CONTEXTS` = 6) | not built |
| Power on the sustained workload at TT | | 198.1 mW | not built |

## Status

A0 is not signed off. route_v17's sign-off (runs/signoff_v21.txt) fails on:

- slack: setup -0.2 ps at SS on one of 32,567 endpoints, from the input
  `net_response_data[146]` through two hold cells of the routing stage to
  a staging register (runs/route_v17_paths.txt). The flow's own extraction
  gave +3.5 ps.
- electrical: `_77688_/B` at 322.5 ps of slew at SS, against 320 ps. The
  repair ECO, with a 3% margin on its own extraction, saw no pin over.
- routing: one metal spacing marker between an M4 wire of
  `match_message_header_9_port` and the notch's obstruction (marker box
  x = 222.851 to 222.912 um). The routing stage left it beside the port's
  pin on the notch's west edge; the repair ECO's guard moved it 2.3 um
  along the edge.

Everything else passes, the rtl check among it. `make final-checks`
passes. What changed since route_v16:

- The rtl check. route_v16's two sign-off runs failed it with 3 outputs and
  1,836 registers reported different. Judged alone on synthesis netlists
  (runs/rtl_check_trials.rst), the check passes on route_v15's RTL and fails
  on route_v16's, and it passes once the read engine's mask of reads waiting
  for the network is formed from the context numbers that the pending and
  request registers already hold, in place of two unreset one-hot registers
  (`7d68679`). It passes on the synthesis of `5113bb1` and of `1129fab`, and
  on B1's patched RTL. Why it failed on the one-hot registers is not known.
- Design review E4. A0 registers the picked read's size beside the pick
  (`pick_flits`, `5113bb1`), so B1's exemption taps a register, not the
  multiplexer that left it no time. B1's commit path has not been timed.
- Design review E6. B1's edit list found its taps by the kind of gate that
  synthesis had built; on `5113bb1` it found none of its `reads_open == 0`
  nets. `1129fab` keeps the tapped nets in A0 by name, the edit list takes
  22 and 11 spare cells (was 27 and 10), and on a placement of `1129fab`
  every tap is found, sign-off's equiv check proves the connected netlist
  equal to B1's synthesis, and the spare checks pass
  (runs/b1_connect_1129fab.rst).
- Sign-off's mutant check on `5113bb1` left a control mutant
  (`net_read_valid` stuck at 0 in `waiting`). Phase 4 of `read_races`
  (`4fd7ac8`) catches it.

Open:

- route_v17's three misses: setup -0.2 ps, one slew 2.5 ps over, and the
  notch marker, which came back on M4 next to a port pin on the notch's
  edge. `a77abde` raises the threshold-swap ECO's setup target to +8 ps and
  the repair ECO's design rule margins to 5% for the first two; it has not
  been run on a layout. The notch marker has no fix yet: the guards of the
  repair ECO only move it along the edge. The repair ECO's router also ended with 104 markers of its own
  (shorts on M4 among them) that sign-off's routing check did not report.
- A0's layout of main's RTL (`1129fab`), then B1's ECO, sign-off and GDS
  XOR, and the hand-off views.
- B1's commit path through the exemption has not been timed.
- The clock reaches the tree's root through four repair buffers, and the
  gated subtrees through delay buffers (design review C4).
- The mutant `u_search.reference_quarter[1]` stuck at 0 survives the
  mutant check. Only the long `wrap` run catches it.
- The repair ECO's detailed route stops on DRT-1231 at a pin that no edit
  touched and retries; on route_v17 it stopped twice, and the stage took
  95.5 minutes.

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
| `make signoff` | Every stage to the finished layout (clock tree, routing, the `eco-vt` and `eco-repair` ECOs, `finish`), the whole sign-off recorded in runs/signoff.csv, then `make final-checks` |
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
larger disk. Give detailed routing the machine, because on route_v17 it took
103.6 minutes and up to 39.9 GB.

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
