# Larimar-UMH

Larimar-UMH is the unexpected-message store and rendezvous completion block of a
400 Gb/s HPC network adapter. It keeps the messages that arrive from the
list-matching engine before their receive is posted (512 headers, 256 prefix
slots of 256 bytes), searches them eight keys a cycle when a receive is posted,
and completes each match into the user buffer: the stored prefix, and the
remainder fetched by tagged RDMA reads, aligned by a 64-byte rotator and written
to the host port one 64-byte line a cycle. It is one flat block, `larimar_umh`,
in ASAP7 at 1.06 GHz with 22 SRAM macros, built so that a metal-only revision B1
can follow A0.

![Placed layout of commit 485b087, macros on the M4 tracks](runs/place.png)

The specification is doc/plan.rst (units, pipeline, memories, clocking,
floorplan, budgets) and doc/interface.rst (ports, registers and every rule
visible at them). doc/design_review.rst lists the faults found in the plan and
what covers each.

## Status

The RTL, the testbench, the reference and protocol models, the constraints and
the whole flow from synthesis to GDS are in place at full size: the one level
`larimar_umh` with every unit, all 22 macros, both modes and the 1.06 GHz clock.
`CONTEXTS` is 6 (runs/contexts.rst). Every testbench run passes, and sign-off's
lock, design, bench, coverage and mutants checks pass. CI holds them, with the
flow through placement, the floorplan and scan check, the scan shift and
four-state reset simulations and the early sign-off run.

The RTL was frozen at commit `9b893dd`, and an RTL change since needs a reason
from a report, a review or a failing test. Each change since has one:

| Change | Commits | Reason |
| --- | --- | --- |
| The host port's ready no longer reaches a clock gate (design review P1) | `41a4b69` | setup on the global routes of the tree of `fe2232a` |
| The prefix bank select is kept in 16 copies (P3) | `0ba0bab` | the same routes, -277.3 ps |
| Every unit has its own last reset stage (P4) | `4a7197e`, `4fe3f5e` | `shift` setup from `rst_n` |
| The rotator wraps its source byte in six bits | `6dccd50` | gate-level simulation, bytes below the buffer offset read as 00 (runs/gatesim_rotator.rst) |
| The transport valid is kept in eight copies | `44028d8`, `1d8f9ff` | setup on the global routes of the tree of `b723e90`, -67.9 ps |

The testbench counts the opening reset from the first edge that samples
`rst_n` (`8fe083b`), and the align run now times prefixes behind a full
response stream (`ffd78a6`), which catches the last control mutant. Every
testbench run passes on the RTL of `1d8f9ff` with the figures below.
runs/outline.rst gives the outline that 50% starting utilization gives from
the measured cell area.

The block is **not signed off**. The first full pass is complete, however
dirty: the tree of `fe2232a` (RTL of `9b893dd`) was routed with the detailed
router capped at two passes, streamed to GDS and put through the whole
sign-off, which ended and recorded its figures in runs/signoff.csv
(runs/route_first_pass.rst). It passes 18 checks and leaves gatesim,
routing, ir, drc, lvs, slack, clocks and electrical open, each in
signoff/pending with its figure. The flow and RTL have moved on since, and
each open item has a fix that is not yet on a routed layout:

- The gate-level failures came from the rotator fault and the testbench's
  reset count; with both fixed, 11 of 11 runs pass on a synthesized netlist.
- The IR drop of 8.6% falls to 1.30% on VDD and 1.23% on VSS with the grid
  of `0cf6c89`, measured on the first layout with its grid rebuilt
  (runs/pdn_gap.rst, runs/pdn_staging.rst).
- The scan enable trunk is repaired with the case lifted before global
  routing (`3684d36`), and M2 keeps half its tracks for pin access, which cut
  the router's first-pass markers from 31,654 to 26,714 (runs/route_v3.rst).
- The own clock figures had timed no wires; they now equal sign-off's.
- The ECO script repairs timing on the routed layout; on the first layout it
  took setup from -331.7 ps to -97.4 ps and cleared hold before rerouting, and
  it has not yet run through detailed routing (runs/eco_first.rst).

The current RTL and grid are now routed in detail (runs/route_v6.rst): the
router's passes 0 to 3 left 166 markers, and the layout, finished without
the ECO, went through the whole sign-off (`dfc28cc`, recorded in
runs/signoff.csv): 20 checks pass, ir and gatesim among them (IR drop
1.31% on VDD, every gate-level run passing); routing, drc, lvs, slack,
clocks and electrical stay open in signoff/pending with their figures. The
worst func setup is -30.7 ps at SS on the `event_ready` input budget, hold
-45.1 ps at FF, and shift setup -660 ps from `rst_n` through the test-mode
reset bypass under a 943 ps bound that the shift SDC has not changed. The
ECO's repair ran on this layout but its detailed routing did not fit in
memory beside the sign-off run, so it is not on the layout. The M6 markers
at the notch-edge ports, the port registers' clock skew (57.3 ps against
47.15 ps) and the clock-pin slew still need work of their own.

## Targets and measured results

Figures name the run that made them and its commit. The newest routed
figures are those of runs/route_v6.rst (RTL `1d8f9ff`, flow `dfc28cc`,
routed without the ECO) and its whole sign-off run; the table below still
gives the first routed layout's figures beside them where noted. Routed figures come from
the whole sign-off run of the first routed layout (runs/route_first_pass.rst:
tree `fe2232a`, RTL `9b893dd`, detailed routing capped at two passes by
`5af6dec`), recorded in runs/signoff.csv. Figures marked "fixed RTL" come
from the tree of `b723e90` on the RTL of `4fe3f5e` (runs/cts_rtl_fixes.rst,
runs/route_v3.rst), on estimated or global-route wires. The macros have only
typical views, so every timing, power and IR figure is an estimate.

| Target | Goal | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup at SS, `func`, 0.943 ns | 0 at sign-off | current RTL routed: -30.7 ps (113 endpoints, TNS -1.10 ns), no ECO; first layout: -331.7 ps routed (878 endpoints, TNS -61.1 ns), -134.1 ps at TT, -21.1 ps at FF; -97.4 ps after the ECO's repair before rerouting; fixed RTL: -67.9 ps on the global routes of `b723e90`; current RTL: -18.4 ps after the tree, -73.7 ps on the global routes | sign-off, route_v6, `dfc28cc`; sign-off, route_first_pass; eco_first, `518102e`; route_v3, `3684d36`; cts_v6, `57801c4` |
| Hold, `func` | 0 | current RTL routed: -16.6 / -35.9 / -45.1 ps at SS / TT / FF (16 endpoints at FF), no ECO; first layout: -19.1 ps at SS, -35.0 ps at TT, -53.1 ps at FF (128 endpoints) routed; +4.6 ps at FF after the ECO's 63 hold buffers before rerouting; fixed RTL: -45.1 ps at FF on the global routes | sign-off, route_v6, `dfc28cc`; sign-off, route_first_pass; eco_first; route_v3 |
| Setup and hold in `shift` | 0 | current RTL routed: setup -660 ps at SS from `rst_n` through the test-mode reset bypass (3,722 endpoints), hold as in `func`; first layout: -612.7 ps (3,344 endpoints) | sign-off, route_v6, `dfc28cc`; sign-off, route_first_pass |
| Hold cells after the tree | no buffer on each macro input | 8,632; fixed RTL with the scan reorder: 4,394, 282 macro inputs needing one before repair; current RTL: 4,748, 419 before repair | place_tracks, `fe2232a`; cts_rtl_fixes, `b723e90`; cts_v6, `57801c4` |
| Clock skew and insertion, `clk` | port registers within 5% of the period of the mean (sign-off) | routed: skew 135.3 / 97.5 ps, mean insertion 488.3 / 301.9 ps at SS / FF by the own script on sign-off's SPEF, equal to sign-off's; port registers up to 83.5 ps from the mean against 47.15 ps (128 of 2,157); clock-pin slew 81.0 ps at TT against 60 ps | `make clock-figures`, sign-off, route_first_pass |
| Macro clock ahead of the mean register at FF | 15 to 25 ps | 24.6 ps after the tree; 25.6 ps routed | place_tracks, `fe2232a`; `make clock-figures`, route_first_pass |
| Logic cells at synthesis | about 50,000 | 55,093 at `CONTEXTS` = 6 (+10.2%), 55,230 cells in sign-off's count of the first layout; 56,527 cells with the rotator fix and transport copies | runs/contexts.rst, `11274cf`; sign-off, route_first_pass; synthesis of `1d8f9ff` |
| Cells after placement and the tree | | 64,687 placed, 76,348 after the tree; fixed RTL: 64,846 and 72,419 | place_tracks, `485b087`, `fe2232a`; cts_rtl_fixes |
| Cells after routing | | 77,492 (with the tie cells; 173,372 fill and decap cells apart) | route_first_pass |
| SRAM macros | 22 | 22 | every run |
| Macro pins on the M4 tracks | all | all 22 macros | `make final-checks`, route_first_pass |
| Utilization on the L | 50% at the start | 51.5% placed, 53.4% routed | place_tracks, `485b087`; `make final-checks`, route_first_pass |
| Outline at 50% | | 345.81 x 304.70 um, L of 90,615 um2 | runs/outline.rst, `deff5ea` |
| SLVT share of cells | at most 28% | 2.1% routed | `make final-checks`, route_first_pass |
| Spare share and reach | 2 to 3% of cell area, every kind within 25 um | 2.50% routed, worst 18.4 um | `make final-checks`, route_first_pass |
| Global route overflow | 0 | 0 in every run; setup on the global routes -277.3 ps, fixed RTL -73.8 ps, then -67.9 ps with the M2 reserve | route_first_pass; cts_rtl_fixes; route_v3 |
| Router violations | 0 | current RTL: 166 after the router's pass 3, 137 in sign-off's check with 13 shorts; first layout: 3,942 by sign-off's check after two passes (capped), with 336 shorts; fixed RTL with the M2 reserve: 26,714 after pass 0, against 31,654 before | sign-off, route_v6, `dfc28cc`; sign-off, route_first_pass; route_v3 |
| DRC, LVS, antennas | clean | current RTL: DRC 20 markers in 3 rules (M6 at the notch-edge ports, M4 once), LVS 10 shorts; first layout: DRC 148 markers in 10 rules that stock blocks do not break, on 217 of 1,085 windows; LVS 189 shorts, opens, ports and wells pass; antennas none (the kit has no rules) | sign-off, route_v6, `dfc28cc`; sign-off, route_first_pass |
| Static IR drop per rail | at most 2% | current RTL routed: 1.306% VDD, 1.265% VSS (passes); first layout: 8.605% VDD, 8.562% VSS routed; 1.301% and 1.233% with the grid of `0cf6c89` on the first layout with its grid rebuilt | sign-off, route_v6, `dfc28cc`; sign-off, route_first_pass; pdn_staging, `0cf6c89` |
| Power | | 201.2 mW on the workload at TT, 165.5 mW of it in the macros | sign-off, route_first_pass |
| Scan chains | 16 in `clk`, 1 in `ref_clk`, each shifts | 17 of 17 pass the shift simulation on the final netlist | `make final-checks`, route_first_pass |
| Control outputs after reset | never unknown | 6 of 6 known on the RTL and the final netlist | `make final-checks`, route_first_pass |
| Search result after acceptance | at most 72 cycles | 70 | test=workload, `ffd78a6` |
| Response flit to host port | at most 8 cycles | 7 | test=workload, `ffd78a6` |
| Ingress flits per 1000 cycles | at least 980 | 999 | test=workload, `ffd78a6` |
| Host lines per 1000 cycles | at least 980 | 991 | test=workload, `ffd78a6` |
| Coverage, lines and branches | at least 90% each | 99.57%, 99.49% | sign-off coverage, `ffd78a6` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants, `ffd78a6` |

The protocol models (`make model`) pass with all nine seeded faults caught, and
the long stamp-wrap run passes (`scripts/run_bench.sh --long`).

## Running it

| Command | What it does |
| --- | --- |
| `make ci` | The test command that CI runs (`.ci/run`): model tests, sign-off's function checks (lock, design, bench, coverage, mutants), the flow through placement, the floorplan and scan check, the scan shift and four-state reset simulations, each with its failing case, and the early sign-off run on the placed database |
| `make bench` | The eleven testbench runs on the RTL (`scripts/run_bench.sh`; `--long` adds the stamp-wrap run) |
| `make model` | The two Murphi protocol models and their seeded faults (outside CI) |
| `make place` | Synthesis, scan, floorplan, power grid and placement into build/larimar_umh/ (`CONTEXTS=N` and `FLOW_THREADS=N` may be given) |
| `make cts`, `make route`, `make finish` | Clock tree, routing, and the finished layout with its GDS after the ECO, or from the routed layout with `FINISH_FROM=7_route` (runs/cts_balance.rst, runs/route_full.rst, runs/route_v6.rst) |
| `make global-route` | The routing stage up to its global route checkpoint, to judge a change before detailed routing |
| `make detail-route` | Detailed routing alone from the global route checkpoint; `ROUTE_END_ITER=N` caps the router's passes |
| `make eco` | Timing ECO on the routed layout on extracted wires, which `make finish` now follows (tried up to its global route, runs/eco_first.rst) |
| `make signoff` | Builds to the finished layout, runs the whole sign-off, recording its figures in runs/signoff.csv, and then `make final-checks` |
| `make final-checks` | The own checks of the finished layout: floorplan rules with utilization, SLVT and spares, the scan shift and four-state simulations on `final.v`, and clock insertion and skew per corner |
| `make scan-sim`, `make scan-sim-case` | Scan shift simulation through all 17 chains of the latest netlist, and its broken and reordered chains that must fail |
| `make xsim`, `make xsim-case` | Four-state reset simulation in Icarus of the RTL and the latest netlist, and its unreset valid that must fail |
| `make synth-units` | Cells of each unit from a synthesis that keeps the hierarchy |
| `make check-floorplan` | Utilization on the L, keep-outs, pin sides, macro orientation, chains and routing layers of the placed design |
| `make lint` | Verilator lint of the RTL |

The build folder `build/` may be a link to a larger disk. Every result rebuilds
from the committed files. Detailed routing of the whole block holds up to
38 GB with twelve threads and needs about an hour a pass, so give it the
machine, or put other jobs in a memory group of their own. A whole sign-off
run takes about 80 minutes on ten cores, most of it the deck and the timing
audits.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. It also uses Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read in place.
`make model` needs Debian's `rumur`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; rtl/macros/ holds the behavioural models of the four macros |
| tb/ | The self-checking top-level testbench, and the benches of the scan shift and four-state simulations |
| model/ | The Python reference model with its tests, and the Murphi protocol models |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD scripts, one for each stage, and their make rules |
| scripts/ | Bench runner, CI script, floorplan and scan check, scan shift and four-state simulations, clock figures, layout pictures, case generator |
| signoff/ | Sign-off configuration, the locked limits and the pending list |
| runs/ | Run table, run records, layout picture and report excerpts |
| tests/cases/ | Inputs that the project's own checks read |
| doc/ | Plan, interface and design review |
