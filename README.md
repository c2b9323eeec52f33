# Nanton-ATU

Nanton-ATU is the address translation agent of one GPU link of the server CPU.
The device sends a translation request with a PASID and a virtual address, and
the agent answers from a 1,024-entry translation cache in five cycles, or walks
the host's four-level page tables with one of 24 walkers. Host invalidations are
ordered against the completions and forwarded to the device before the host is
told they are done. The block is one flat level, `atu`, on the ASAP7 kit at
1.1 GHz, with about 53,000 standard cells and ten SRAM macros.

<img src="runs/final_r13.png" width="300" alt="Layout of atu, run r13">

The picture is the final layout of run r13 (commit a248c9b), after the timing
ECO: the four translation cache ways in two columns beside the device pins on
the west edge, the invalidation queue and pending-table banks along the north,
the response capture in a band of rows under its pins at the north-east, and
the walk cache pair on the east.

## Status

The design is **not signed off**. Run r13 rebuilt the full design from the
RTL with the S1 change, routed it to zero violations, repaired it with the
timing ECO stage, and ran `signoff run signoff/atu.toml` whole on the final
layout in both modes at every corner, from commit a248c9b with the lock
compared. The verdict is `SIGNOFF FAIL`: 27 checks pass, `clocks` fails, and
`slack` and `record` are open. Revision B was made by its ECO on r13's final
layout (see below). The RTL is frozen (see `doc/plan.rst`, section "RTL
freeze"); its one change since, for review case S1, names its test. The
figures below come from run r13 unless the row names another run, and the
run's record is `runs/r13_rebuild_and_eco.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit latency | at most 6 cycles | 5 cycles | r13 (sign-off bench) |
| Hit throughput | 100% | 100% | r13 (sign-off bench) |
| Core clock at SS, 0.63 V, 100 C | 909 ps | setup -23.4 ps in `func`, 67 endpoints, -754 ps in all | r13 |
| Hold at FF | met | met, worst +3.9 ps | r13 |
| Routing, DRC, LVS | clean | 0 router violations, 0 opens, 0 shorts; no judged DRC rule broken | r13 |
| Slew and load | 0.32 ns, 23.04 fF | worst 0.3075 ns and 16.36 fF, no miss | r13 |
| Outline | 1.25:1, die at most 34,042 um2 | core 161.568 x 201.960 um, die 165.024 x 206.280 um (34,041 um2) | r04, r13 |
| Utilization at the floorplan | 50% | 50.2% | r13 |
| SLVT share | at most 32% of cells | 13.5% | r13 (`make vt-share`) |
| Static IR drop | at most 3% per rail | VDD 1.03%, VSS 1.09% | r13 (sign-off `ir`) |
| Signal layers | M1 to M7, one third of M7 free | 864 of 2,579 M7 tracks reserved (33.5%), no signal shape in them | r13 |
| Clock tree | sink slew 60 ps, port register skew 45.5 ps | sink slew 87.4 ps at TT on 14 pins, port register skew 52.6 ps at SS on 13 registers | r13 (sign-off `clocks`) |
| Power | | 65.7 mW at TT on the workload, 41.9 mW in the macros, 9.5 mW in the clock network | r13 |
| Line and branch coverage | at least 90% | 99.8% and 99.5% | r13 |
| Mutants | 85% of all, 70% in control | 26 of 30 (86.7%), 17 of 20 (85%) | r13 |
| Gate-level runs | pass | 24 of 24 | r13 |
| Hold cells | | 2,830 after global route (1,592 on scan hops, 1,238 on inputs) | r13 (`scripts/hold_classes.tcl`) |
| Revision B | signs off by ECO | 521 cells added, 0 moved (0.79%), 485 resized, routed to 0 violations; `SIGNOFF FAIL` on the base's setup and clock misses and one stale frozen entry | r13 |

What is closed: the specification and its review, the protocol models, the
RTL of every unit, review cases S1, S2, S5 and S8 in the bench, coverage and
the mutant bars, the constraints for `func` and `shift`, the floorplan,
placement with the response capture under its pins, scan chains grouped by
clock gate, the clock tree, global and detailed routing to zero violations,
the timing ECO stage through its own detailed route to zero violations, fill
and GDS. On r13, sign-off's routing, DRC, LVS, electrical, IR, power,
equivalence, gate-level, coverage, mutant, crossing and constraint checks
pass. The hand-off views of the base are copied from r13 into `views/base`
and pass their acceptance at a small top at SS, TT and FF
(`make views-accept`). The own checks passed on r13 and each failed on its
bad copy: scan shift through all 16 chains, the four-state run after reset,
the SLVT share, the clock report, and the final floorplan check.
Revision B's own count and floorplan checks pass on its final layout, and
the count fails on its bad copy.

What is open (each sign-off miss stands in `signoff/pending` with its figure):

- Setup -23.4 ps at SS on 67 endpoints, all from `u_shootdown/walk_pasid_q`
  to the fill registers of `u_walk_ctl`. The launch clock arrives 69 ps
  after the capture clock there (37 ps after pessimism removal), and the
  path family lost 25 ps between global route and the routed wires, 15.6 ps
  in r12. The ECO's sizing took it only from -27.6 ps to -23.4 ps.
- Clocks: port register skew 52.6 ps and clock pin slew 87.4 ps, both over
  their bars, where r12 passed with 28.1 ps and 54.8 ps. The timing ECO of
  r13 routed the 202 clock nets with non-default rules again, because the
  router reads back their routes with 819 spacing violations to the rails
  that it cannot mend, and also the clock nets of the cells beside its
  changes. That is the likely cause, and it is not yet confirmed.
- runs/signoff.csv holds no recorded figures yet, since no run has passed.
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
- The flow's own clock report extracts with OpenRCX and reads the port
  registers and sink slews well inside their bars where sign-off does not
  (18.9 ps against 52.6 ps on r13), so it does not stand in for sign-off's
  `clocks` check.

The design is flat, so flat timing across a hierarchy does not apply.

## Revision B

Revision B moves `host_rsp_data[511:0]` and `host_rsp_tag[8:0]` to the upper
half of the east edge, with their input budget at 52% and the completion's
output budget at 48%, by an ECO on the base's final layout (`make revb`,
`eco/revb.tcl` and `eco/revb_route.tcl`). Its constraints are
`constraints/atu_revb_func.sdc` and `constraints/atu_revb_shift.sdc`, and its
sign-off configuration is `signoff/atu_revb.toml`. On r13's final layout the
first ECO added 521 cells and moved none (0.79% of 66,297 instances), turned
485 hold cells of the bus into buffers in place, met the bus at global route
(setup +73.8 ps at SS, hold +57.9 ps at FF) and routed to 0 violations.
`make revb-count` passes (no clock cell, macro, grid shape or other pin
changed) and fails on its bad copy, and the revision B floorplan check
passes with 521 pins on the east edge.

Its first sign-off run failed `parasitics` and eight checks whose tools
read the layout netlist: each added buffer and its output net had the same
name, which a netlist cannot hold. The ECO now names the nets apart, and
revision B was made again from it (commit 7203a26) with the same figures. Its second sign-off
(`signoff run signoff/atu_revb.toml -j 13 -v`) passes routing, DRC, LVS,
equivalence, gate-level, parasitics, electrical, IR and power, and misses
setup by 20.8 ps on the base's 67 endpoints. `frozen` failed only on an
`except` entry, `revb_*`, that matched no change; the entry is removed and
`signoff run --only frozen` then passed. Its clock check misses as the
base's does (port register skew 52.2 ps, sink slew 87.4 ps), since revision
B keeps the base's clock tree. The `sdc` check's input and output delay
items pass at every corner against revision B's budgets of 52% and 48%. The views of revision B are copied from the
second ECO into `views/revb` and pass their acceptance at SS, TT and FF
(`make views-accept VIEWS_REVISION=revb`).

Release 1.0 is not made: neither revision signs off, so `signoff run
--release` has not been run.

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
| `make own-checks` | the scan shift, four-state and SLVT share checks, each with its bad input |
| `make cts`, `make route`, `make timing-eco`, `make final` | the clock tree, routing, timing ECO and GDS stages |
| `make views`, `make views-accept` | the hand-off views, and their acceptance at a small top |
| `make revb`, `make revb-count` | revision B by ECO on the base's final database, and its count of added and moved cells against the base |
| `make views-copy` | copies the built abstract and timing models into `views/base` (or `views/revb` with `VIEWS_REVISION=revb`) for committing |
| `make model` | the Murphi models of the shootdown ordering (outside CI) |
| `make signoff` | rebuilds every stage from a clean checkout to the GDS of both revisions and their views, runs `signoff run` on `signoff/atu.toml` and `signoff/atu_revb.toml`, then the own checks with their bad copies and the views acceptance; fails if any fails |
| `make signoff FLOW_THREADS=8` | the same at a pinned thread count, as in runs r12 and r13; the stages repeat exactly at a fixed count |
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

