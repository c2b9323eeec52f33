# Nanton-ATU

Nanton-ATU is the address translation agent of one GPU link of the server CPU.
The device sends a translation request with a PASID and a virtual address, and
the agent answers from a 1,024-entry translation cache in five cycles, or walks
the host's four-level page tables with one of 24 walkers. Host invalidations are
ordered against the completions and forwarded to the device before the host is
told they are done. The block is one flat level, `atu`, on the ASAP7 kit at
1.1 GHz, with about 53,000 standard cells and ten SRAM macros.

<img src="runs/final_r12.png" width="300" alt="Layout of atu, run r12">

The picture is the first cleanly routed layout, run r12 (commit ddd13fe): the
four translation cache ways in two columns beside the device pins on the west
edge, the invalidation queue and pending-table banks along the north, the
response capture in a band of rows under its pins at the north-east, and the
walk cache pair on the east.

## Status

The design is **not signed off**. `make signoff` has taken the full design to
a cleanly routed, filled GDS and run every sign-off check on it in both modes
at every corner (run r12, commit ddd13fe, before the timing ECO stage was
added). Routing, DRC, LVS, electrical, clock, IR and power checks pass there;
setup misses by 15.6 ps at SS on 5 endpoints and hold by 3.4 ps at FF on 2.
The timing ECO stage repairs both on sign-off's SPEF, but its detailed route
has not yet finished, so no sign-off run has read its result. Since r12, the
bench runs review case S1, and the RTL has a one-flop change for it (see
below). The RTL is
frozen (see `doc/plan.rst`, section "RTL freeze"). The figures below come
from run r12 at commit ddd13fe unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit latency | at most 6 cycles | 5 cycles | r12 (sign-off bench) |
| Hit throughput | 100% | 100% | r12 (sign-off bench) |
| Core clock at SS, 0.63 V, 100 C | 909 ps | setup -15.6 ps in `func`, 5 endpoints, -41.9 ps in all | r12 |
| Hold at FF | met | -3.4 ps, 2 endpoints on host invalidation inputs | r12 |
| Routing, DRC, LVS | clean | 0 router violations, 0 opens, 0 shorts; DRC only in the 17 rules that stock blocks break | r12 |
| Slew and load | 0.32 ns, 23.04 fF | worst 0.3116 ns and 16.67 fF, no miss | r12 |
| Outline | 1.25:1, die at most 34,042 um2 | core 161.568 x 201.960 um, die 165.024 x 206.280 um (34,041 um2) | r04, r12 |
| Utilization at the floorplan | 50% | 50.2% | r12 |
| SLVT share | at most 32% of cells | 13.7% | r12 (`make vt-share`) |
| Static IR drop | at most 3% per rail | VDD 1.25%, VSS 1.39% | r12 (sign-off `ir`) |
| Signal layers | M1 to M7, one third of M7 free | 864 of 2,579 M7 tracks reserved (33.5%), no signal shape in them | r12 |
| Clock tree | sink slew 60 ps, port register skew 45.5 ps | worst sink slew 54.8 ps at TT, port register skew 28.1 ps at SS | r12 (sign-off `clocks`) |
| Power | | 65.8 mW at TT on the workload, 41.9 mW in the macros, 9.6 mW in the clock network | r12 |
| Line and branch coverage | at least 90% | 99.6% and 99.2% | r12 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | r12 |
| Hold cells | | 2,729 after global route (1,567 on scan hops, 1,162 on inputs), from 4,820 in r11 | r12 (`scripts/hold_classes.tcl`) |
| Revision B | signs off by ECO | ECO script, constraints, configuration and count check written; tried to global route on r07 only | |

What is closed: the specification and its review, the protocol models, the
RTL of every unit, the bench, coverage and the mutant bars, the constraints
for `func` and `shift`, the floorplan, placement with the response capture
under its pins, scan chains grouped by clock gate, the clock tree, global and
detailed routing to zero violations, fill and GDS, and, on r12, sign-off's
routing, DRC, LVS, electrical, clock, IR, power, equivalence and gate-level
checks. The hand-off views of the base (`make views`, LEF and Liberty in
`views/base`) pass their acceptance at a small top (`make views-accept`) on
the r07 layout. The own checks passed on r12 and each failed on its bad copy:
scan shift through all 16 chains, the four-state run after reset, the SLVT
share, the clock report in every session (port registers within 15.8 ps of
the mean, tree slew 64.9 ps and sink slew 48.6 ps at SS), and the final
floorplan, capture band, pin-side, M7 and scan chain checks.

What is open (each sign-off miss stands in `signoff/pending` with its figure):

- Setup -15.6 ps and hold -3.4 ps at sign-off on r12. The timing ECO stage
  (`flow/eco.tcl`) repairs both, but its detailed route after a pin-access
  error reprocessed the whole block (1,384 violations after pass 1) and was
  stopped. Why a change of 226 nets reopens the route is not yet known.
- Review case S1 failed in `test=core_reset` on the RTL of run r12: an
  acknowledgment taken on the first edge after `core_rst_n` falls freed its
  index but was not counted in `ACK_DROPPED`. One flop in
  `rtl/atu_shootdown.v` (`ack_before_reset_q`) now counts it; with it every
  bench run passes, coverage is 99.8% and 99.5% and mutants 26 of 30 and
  16 of 20 (`signoff run --only`). The layout of r12 is from the RTL before
  that change and is rebuilt from it.
- A control mutant (`purge_global_q` toggling) that `test=limits` caught
  before now survives with the new bench; it needs a better test.
- The committed views in `views/base` are of r07 and must be copied again
  from the final layout.
- Revision B has not run on a routed base. On r07 its ECO added 522 cells
  and moved 1 (0.77%), and the moved bus still missed setup by 87.7 ps at
  global route through r07's packed fence; its detailed route needs more
  memory than the trial had.
- 908 hold cells sit on the 523 response inputs, because the port budgets'
  reference register and the capture registers share no clock path and the
  derates alone take about 28 ps. Clocking the capture band about 25 ps
  early would remove most of them.
- runs/signoff.csv holds no recorded figures yet.
- The full-reset detector counts 64 core cycles, so a 100 ns overlap is a
  full reset only at clocks up to about 1.5 ns; the bench's `reset_min` run
  fails at slower clocks, which lie outside the specification.
- The SRAM views are typical only, so paths through the macros are estimates.

The design is flat, so flat timing across a hierarchy does not apply.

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

