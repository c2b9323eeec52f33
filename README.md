# Nanton-ATU

Nanton-ATU is the address translation agent of one GPU link of the server CPU.
The device sends a translation request with a PASID and a virtual address, and
the agent answers from a 1,024-entry translation cache in five cycles, or walks
the host's four-level page tables with one of 24 walkers. Host invalidations are
ordered against the completions and forwarded to the device before the host is
told they are done. The block is one flat level, `atu`, on the ASAP7 kit at
1.1 GHz, with about 53,000 standard cells and ten SRAM macros.

<img src="runs/final_r15.png" width="300" alt="Layout of atu, run r15">

The picture is the final layout of run r15 (a clean checkout of commit
17fc267), after the timing ECO: the four translation cache ways in two columns beside the device pins on
the west edge, the invalidation queue and pending-table banks along the north,
the response capture in a band of rows under its pins at the north-east, and
the walk cache pair on the east.

## Status

Release 1.0 of both revisions is **signed off**, at commit 17fc267. Release
1.1, which recovers power and area (section "Release 1.1" below), is **open**
and not signed off: the flow at the head of `main` builds release 1.1's
layout, whose whole sign-off (run r21, commit d9d8290) gives `SIGNOFF OPEN`
for both revisions with the items listed in `signoff/pending`, and whose
hold cell count fails its own check. The table below gives release 1.0's
figures, from run r15.

Run r15 is `make FLOW_THREADS=8 signoff`
from a clean checkout of commit 17fc267 with an empty build folder: it
rebuilt every stage from synthesis to the GDS of both revisions and their
views, ran `signoff run` whole on `signoff/atu.toml` and
`signoff/atu_revb.toml`, and gave `SIGNOFF PASS` for both, with their
figures compared with `runs/signoff.csv` by the `record` check; the own
checks and the views acceptance of both revisions passed, each own check
failing on its bad copy. The clone stood where the locked limits were not
beside it, so `lock` had nothing to compare there; `signoff lock` and the
`lock` check of both configurations passed in the main checkout at the same
commit. Its layout equals that of run r14 (r13's routed layout with the
mended timing ECO) byte for byte in the final DEF of both revisions, so
r14's figures are r15's. The RTL is frozen
(see `doc/plan.rst`, section "RTL freeze"); its one change since, for review
case S1, names its test. The figures below come from run r15 unless the row
names another run; its record is `runs/r15_clean_checkout.rst`, and how the
layout was reached is in `runs/r14_clock_mending_eco.rst`. Release 1.0's
timing ECO, which mended the clock tree, is kept as
`eco/timing_eco_release_1_0.tcl`; it runs as `flow/eco.tcl` at commit
17fc267, and neither make nor CI calls it at the head.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit latency | at most 6 cycles | 5 cycles | r15 (sign-off bench) |
| Hit throughput | 100% | 100% | r15 (sign-off bench) |
| Core clock at SS, 0.63 V, 100 C | 909 ps | met, setup +1.1 ps in `func` | r15 |
| Hold at FF | met | met, worst +1.5 ps | r15 |
| Routing, DRC, LVS | clean | 0 router violations, 0 opens, 0 shorts; no judged DRC rule broken | r15 |
| Slew and load | 0.32 ns, 23.04 fF | worst 0.3075 ns and 16.36 fF, no miss | r15 |
| Outline | 1.25:1, die at most 34,042 um2 | core 161.568 x 201.960 um, die 165.024 x 206.280 um (34,041 um2) | r04, r15 |
| Utilization at the floorplan | 50% | 50.2% | r13 (same floorplan in r15) |
| SLVT share | at most 32% of cells | 13.5% | r15 (`make vt-share` in `make signoff`) |
| Static IR drop | at most 3% per rail | VDD 1.03%, VSS 1.09% | r15 (sign-off `ir`) |
| Signal layers | M1 to M7, one third of M7 free | 864 of 2,579 M7 tracks reserved (33.5%), no signal shape in them | r15 |
| Clock tree | sink slew 60 ps, port register skew 45.5 ps | sink slew 49.0 ps at TT, port register skew 38.5 ps at FF (38.3 ps at SS) | r15 (sign-off `clocks`) |
| Power | | 65.8 mW at TT on the workload, 41.9 mW in the macros, 9.6 mW in the clock network | r15 |
| Line and branch coverage | at least 90% | 99.8% and 99.5% | r15 |
| Mutants | 85% of all, 70% in control | 26 of 30 (86.7%), 17 of 20 (85%) | r15 |
| Gate-level runs | pass | 24 of 24 | r15 |
| Equivalence, final netlist against synthesis | proved | every compare point proved: 378 outputs, 10,374 register next states, 10,360 clocks and resets, 1,338 macro inputs (sign-off `equiv`) | r14 |
| Equivalence, final netlist against the RTL | proved | 32,608 of 32,667 compare points proved; 59 rest on 64 random runs of 20,000 cycles without a difference (sign-off `rtl`) | r14 |
| Hold cells | | 2,830 after global route (1,592 on scan hops, 1,238 on inputs), 149 more in the timing ECO | r13, r15 |
| Revision B | signs off by ECO | 521 cells added, 0 moved (0.79%), 488 resized, routed to 0 violations; `SIGNOFF PASS`, setup +1.0 ps, port register skew 38.1 ps, IR 1.46% | r15 |

What is closed: the specification and its review, the protocol models, the
RTL of every unit, review cases S1, S2, S5 and S8 in the bench, coverage and
the mutant bars, the constraints for `func` and `shift`, the floorplan,
placement with the response capture under its pins, scan chains grouped by
clock gate, the clock tree, global and detailed routing to zero violations,
the timing ECO stage through its own detailed route to zero violations, fill
and GDS, revision B by ECO, the hand-off views of both revisions with their
acceptance at a small top at SS, TT and FF, sign-off of both revisions, and
`make signoff` from a clean checkout (run r15).

Weaknesses of release 1.0, each written down with its cause (release 1.1's
are listed in its section):

- Setup and hold are met with little to spare: +1.1 ps of setup at SS on
  the path family from `u_shootdown/walk_pasid_q` to the fill registers of
  `u_walk_ctl`, and +1.5 ps of hold at FF on scan hops in `u_lookup`. The
  setup family took 25 ps between global route and the routed wires in r13
  and is met by the ECO's later clock on 73 fill registers.
- The clock tree as built by the route stage broke both clock limits in
  r13 (port register skew 52.8 ps, clock pin slew 88.0 ps); the timing ECO
  mends them (12 tree buffers given BUFx24, five walker leaf nets split).
  The tree stage itself does not yet avoid them.
- 1,238 hold cells sit on inputs after global route, 961 of them on the
  response inputs, because the port budgets' reference register and the
  capture registers share no clock path and the derates take about 28 ps at
  FF. The tree's delays at FF are about half of those at SS, so clocking the
  capture band 25 ps early at FF would put it about 47 ps early at SS, past
  the 45.5 ps bar of the port registers.
- The full-reset detector counts 64 core cycles, so a 100 ns overlap is a
  full reset only at clocks up to about 1.5 ns; the bench's `reset_min` run
  fails at slower clocks, which lie outside the specification.
- The SRAM views are typical only, so paths through the macros are estimates.
- Equivalence with the RTL is not a full proof in either revision. In both,
  sign-off's `rtl` check proves 32,608 of its 32,667 compare points and leaves 59
  undecided: the next states of 55 registers (11 in `u_lookup`, 44 in
  `u_walk_cache`, among them `result_table`) and four SRAM write-data pins
  (`wd_in[89]` of both walk cache ways, `wdata_in[45]` of both invalidation
  queue banks). Those 59 rest on 64 random runs of 20,000 cycles each, which
  showed no difference. The final netlist against the synthesized netlist
  (`equiv`) is proved at every point. Both checks compare only with
  `scan_en` and `test_mode` at 0 and leave out the 16 `scan_out` outputs, so
  the scan paths rest on the scan shift check (`make scan-shift`).
- The flow's own clock report extracts with OpenRCX and read the port
  registers and sink slews well inside their bars where sign-off did not
  (18.9 ps against 52.6 ps on r13), so it does not stand in for sign-off's
  `clocks` check.
- The locked limits count 100,000 cells where the plan has about 50,000
  (the design has 49,540 logic cells); nothing fails on it. The SLVT share
  limit of 32% is not in the locked limits, so `make vt-share` holds it.

The design is flat, so flat timing across a hierarchy does not apply.

## Revision B

Revision B moves `host_rsp_data[511:0]` and `host_rsp_tag[8:0]` to the upper
half of the east edge, with their input budget at 52% and the completion's
output budget at 48%, by an ECO on the base's final layout (`make revb`,
`eco/revb.tcl` and `eco/revb_route.tcl`). Its constraints are
`constraints/atu_revb_func.sdc` and `constraints/atu_revb_shift.sdc`, and its
sign-off configuration is `signoff/atu_revb.toml`. On r15's final layout the
ECO added 521 cells and moved none (0.79% of 66,341 instances), turned 488
hold cells of the bus into buffers in place, met the bus at global route
(setup +73.6 ps at SS, hold +57.5 ps at FF), kept the wires of every clock
net, and routed to 0 violations in four passes. `make revb-count` passes (no
clock cell, macro, grid shape or other pin changed) and fails on its bad
copy, and the revision B floorplan check passes with 521 pins on the east
edge. Its sign-off passes with `frozen` (ports, logic, clock tree,
placement, pins, pin order, outline and the M8 and M9 grid unchanged), and
the `sdc` check's input and output delay items hold at every corner against
revision B's budgets of 52% and 48%. The views of revision B are copied
from r14 into `views/revb`, byte for byte those that r15 rebuilt, and pass their acceptance at SS, TT and FF
(`make views-accept VIEWS_REVISION=revb`).

Revision B's figures, from the same `make signoff` run (r15, commit 17fc267):

| Target | Specification | Measured |
|---|---|---|
| Verdict | `SIGNOFF PASS` | `SIGNOFF PASS atu_revb`, 30 checks pass |
| Changed instances | at most 5% added or moved | 521 added, 0 moved (0.79% of 66,341), 488 hold cells resized |
| Frozen parts | unchanged | ports, logic, clock tree, placement, other pins, pin order, outline, M8 and M9 grid unchanged |
| Response bus, input budget 52% | met at SS, hold at FF | setup +75.3 ps at SS (`host_rsp_data[300]`), hold +32.6 ps at FF |
| Completion, output budget 48% | met | setup +238.6 ps at SS (`dev_cpl_valid`) |
| Core clock at SS | 909 ps | met, setup +1.0 ps |
| Hold at FF | met | met, worst +1.5 ps |
| Clock tree | sink slew 60 ps, port register skew 45.5 ps | 49.0 ps, 38.1 ps |
| Routing, DRC, LVS | clean | 0 router violations, 0 opens, 0 shorts; no judged DRC rule broken |
| Static IR drop | at most 3% per rail | 1.46% worst rail |
| Power | | 67.6 mW at TT on the workload, 9.6 mW in the clock network |
| Equivalence, final netlist against the base synthesis | proved | every compare point proved: 378 outputs, 10,374 register next states, 10,360 clocks and resets, 1,338 macro inputs (sign-off `equiv`, r14) |
| Equivalence, final netlist against the RTL | proved | 32,608 of 32,667 compare points proved; 59 rest on 64 random runs of 20,000 cycles without a difference (sign-off `rtl`, r14) |

## Release 1.0

Release 1.0 is the base revision and revision B of run r14 at commit
7a9d5ba. Both sign off (`SIGNOFF PASS` for `signoff/atu.toml` and
`signoff/atu_revb.toml` in `make signoff`), nothing is pending, and their
figures are in `runs/signoff.csv` at that commit. `signoff run signoff/atu.toml
--release` then passed with its release bars met and the record compared
(30 checks pass), and `signoff run signoff/atu_revb.toml --release`
passed the same way (31 checks pass). Both release runs were made from the
same commit and build folder, each with its own `--out`.

What the release holds: the RTL under `rtl/`, the constraints under
`constraints/` for both revisions and both modes, the LEF abstract and the
Liberty timing models at SS, TT and FF of each revision under `views/` at
its commit, committed with their generator (`flow/views.tcl` and
`flow/views_timing.tcl`, one session a corner) and held to the rebuilt views
by sign-off's `rebuilt` check, and `doc/integration.rst` for the top. The
GDS, netlists and SPEF of each revision are built by `make views`, not
committed.

| Figure | Base | Revision B |
|---|---|---|
| Setup at SS, `func` | +1.1 ps | +1.0 ps |
| Hold at FF | +1.5 ps | +1.5 ps |
| Port register skew, clock pin slew | 38.5 ps, 49.0 ps | 38.1 ps, 49.0 ps |
| Cell area | 8,805.6 um2 | 8,858.8 um2 |
| Die | 34,041 um2 | 34,041 um2 |
| Power at TT on the workload | 65.8 mW | 67.6 mW |
| Worst static IR drop | 1.09% | 1.46% |
| Wire length | 520,130 um | 571,897 um |

The figures come from `make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`
at commit 7a9d5ba (run r14). Run r15, `make FLOW_THREADS=8 signoff` from a
clean checkout of commit 17fc267, rebuilt the same layout, GDS aside from
its date, and views byte for byte, and its sign-off reports give the same
figures.

## Release 1.1

Release 1.1 recovers power and area. Its targets, for both revisions, are in
`doc/plan.rst`, section "Release 1.1 targets": power at most 63.0 mW, clock
power at most 7.7 mW, at most 1,500 hold cells and at most 8,500 um2 of
cells, with setup, hold and the clock limits met, the clock limits by the
tree as the tree stage builds it, and no clock cell touched by the timing
ECO. The three sign-off figures are goals in `signoff/atu.toml` and
`signoff/atu_revb.toml`. The hold cell count is the own check
`make hold-cells` (scripts/hold_classes.tcl against 1,500), which fails on a
copy with hold buffers added (`make hold-cells-bad`); `make own-checks-revb`
counts revision B's the same way, with the SLVT share and the scan shift.

Where release 1.0 spends its power and area is measured in
`runs/r16_base_split.rst`. The tree stage now moves each clock gate among
its registers, builds the trees from BUFx4f to BUFx12 with leaves of up to
30 registers on a BUFx8 and no dummy loads, reorders the scan chains by
clock leaf, mends its own slow clock pins with larger buffers and sibling
leaves, and gives the tight setup registers a later clock. The timing ECO no
longer touches the tree and checks that it does not.

<img src="runs/final_r17.png" width="300" alt="Layout of atu, run r17">

The picture is run r17's final layout, the first of release 1.1
(record `runs/r17_tree_to_its_loads.rst`). Run r21 rebuilt that layout from
an empty build folder, with the same figures to the last digit, and signed
it off whole: `make FLOW_THREADS=8 SIGNOFF_FLAGS=--record signoff` at commit
d9d8290, with every stage built from the same inputs earlier in the same
build folder (record `runs/r21_signoff_by_item.rst`). Its verdicts are
`SIGNOFF OPEN atu` (25 checks pass) and `SIGNOFF OPEN atu_revb` (26 pass),
and `make signoff` fails on the hold cell count of both revisions.
`runs/signoff.csv` holds r21's figures. Against release 1.0:

| Figure | 1.0 base (r15, commit 17fc267) | 1.1 base (r21, commit d9d8290) | 1.0 revision B (r15) | 1.1 revision B (r21) | Target |
|---|---|---|---|---|---|
| Power at TT on the workload | 65.80 mW | 63.03 mW | 67.6 mW | 64.88 mW | at most 63.0 mW, missed |
| Clock power | 9.59 mW | 6.79 mW | 9.6 mW | 6.82 mW | at most 7.7 mW, met |
| Cell area | 8,805.6 um2 | 8,600.4 um2 | 8,858.8 um2 | 8,653.6 um2 | at most 8,500 um2, missed |
| Hold cells in the final layout | 2,977 | 1,988 (1,317 inputs, 671 scan hops) | not counted | 1,988 | at most 1,500, missed |
| Setup at SS, `func` | +1.1 ps | -2.1 ps on one endpoint | +1.0 ps | -2.1 ps, the same endpoint | met; missed |
| Hold at FF | +1.5 ps | +3.6 ps | +1.5 ps | +3.6 ps | met |
| Clock pin slew at TT | 49.0 ps (after the ECO's mending) | 46.0 ps (as the tree stage built it) | 49.0 ps | 46.0 ps | 60 ps, met |
| Port register skew | 38.3 ps at SS (after the ECO's mending) | 46.3 ps at SS, 12 registers over; met at TT and FF | 38.1 ps | 51.3 ps at SS, 48.4 at TT, 47.3 at FF | 45.5 ps, missed |
| Slew at SS | 0.3075 ns | 0.3306 ns on one scan input | met | 0.3306 ns, the same pin | 0.32 ns, missed |
| SLVT share | 13.5% | 13.3% | not measured | 13.2% | at most 32%, met |
| Worst static IR drop | 1.09% | 0.95% | 1.46% | 1.32% | at most 3%, met |

DRC, LVS, the bench, coverage, mutants, gate-level runs, both equivalence
checks, the constraints checks and, for revision B, `frozen` (521 cells
added, none moved) and `make revb-count` pass on r21. Each miss is a row of
`signoff/pending`, keyed by the item that fails, with its figure and cause:

- Setup misses by 2.1 ps at SS on one endpoint of the PASID compare family
  (`u_shootdown/walk_pasid_q[2]` to `u_walk_ctl/fill_vpn[29]`). The tree
  stage picks the registers that get a later clock on placement estimates,
  and this one was not among them.
- Twelve response capture registers stand 46.3 ps after the mean at SS,
  against 45.5 ps. In revision B, whose response bus makes more of those
  registers port registers, the skew is over the bar at every corner (51.3 ps
  at SS, 179 registers over); the cause of its extra 5 ps is not traced.
  Trial r18 (`runs/r18_trial_input_lead.rst`, not in the flow) hangs the
  input capture leaves ahead of the mean: at 20 ps it keeps the port
  registers within -29 to +25 ps at SS on the global route estimates and
  takes the input hold class from 1,311 to 1,054, and at 35 ps to 829 but
  past the bar at SS.
- One scan input has a 330.6 ps edge at SS, in both modes, on a hop that the
  leaf order made long.
- Power is 0.03 mW over its goal in the base and 1.88 mW in revision B, and
  cell area 100 um2 and 154 um2 over. Power recovery in the timing ECO gained
  14 um2 and left the router stuck at 207 violations (r17's first ECO try),
  so it was taken out of the stage.
- 1,988 hold cells against 1,500 in each revision, so `make hold-cells` and
  `make own-checks-revb`, and with them `make own-checks` and
  `make signoff`, fail. The scan hop class fell from 1,683 to 671 with the
  leaf order; ordering the leaves by clock arrival (trial r19,
  `runs/r19_trial_scan_arrival.rst`) needed more cells, not fewer. The input
  class is the larger half.

Release 1.0 stays buildable from commit 17fc267.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its `SIGNOFF PASS` verdict signs the block off. It also needs
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys, Verilator,
Icarus Verilog and GNU make. The protocol models need Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: function checks with mutants, the flow through global placement with the floorplan check, and sign-off's early run on the placed database |
| `make check` | sign-off's lock, design and bench checks |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone only when its inputs change |
| `make early` | sign-off's constraint and tap checks on the placed database |
| `make own-checks` | the four-state check, and the scan shift, SLVT share and hold cell count checks on the final layout of each revision (`make own-checks-revb` alone for revision B), each with its bad input made from that layout |
| `make hold-cells` | counts the hold cells of the final layout by class and fails above `HOLD_TARGET` (1,500, the release 1.1 target); `make hold-cells-bad` must see it fail on a copy with hold buffers added |
| `make cts`, `make route`, `make timing-eco`, `make final` | the clock tree, routing, timing ECO and GDS stages |
| `make views`, `make views-accept` | the hand-off views, and their acceptance at a small top |
| `make revb`, `make revb-count` | revision B by ECO on the base's final database, and its count of added and moved cells against the base |
| `make views-copy` | copies the built abstract and timing models into `views/base` (or `views/revb` with `VIEWS_REVISION=revb`) for committing |
| `make model` | the Murphi models of the shootdown ordering (outside CI) |
| `make signoff` | rebuilds every stage from a clean checkout to the GDS of both revisions and their views, runs `signoff run` on `signoff/atu.toml` and `signoff/atu_revb.toml`, then the own checks with their bad copies and the views acceptance; fails if any fails |
| `make signoff FLOW_THREADS=8` | the same at a pinned thread count, as in runs r12 to r15 and r21; the stages repeat exactly at a fixed count |
| `scripts/drc_map.py REPORT` | sums a detailed-routing violation report by type, layer, 10 um bin and net |

`build/` is a work area that a clean checkout does not have. Link it to a
folder outside the checkout to keep long results between checkouts.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan, clocking, resets and budgets
- `doc/interface.rst`: ports, packets, registers and resets, enough to verify from
- `doc/design_review.rst`: the review of the specification and the test that covers each case
- `doc/verification.rst`: the test plan
- `doc/models.rst`: the protocol models
- `doc/flow.rst`: the flow and its stages
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the runs and what each decided

