# Nanton-ATU

Nanton-ATU is the address translation agent of one GPU link of the server CPU.
The device sends a translation request with a PASID and a virtual address, and
the agent answers from a 1,024-entry translation cache in five cycles, or walks
the host's four-level page tables with one of 24 walkers. Host invalidations are
ordered against the completions and forwarded to the device before the host is
told they are done. The block is one flat level, `atu`, on the ASAP7 kit at
1.1 GHz, with about 53,000 standard cells and ten SRAM macros.

<img src="runs/final_r07.png" width="300" alt="Layout of atu, run r07">

The picture is the first routed layout, run r07 (commit 03e277d): the four
translation cache ways in two columns beside the device pins on the west edge,
the invalidation queue and pending-table banks along the north, the response
capture under its pins in the north-east corner, and the walk cache pair on
the east. Detailed routing was stopped after its second pass in that run.

## Status

The design is **not signed off**. `make signoff` has taken the full design to
a filled GDS and run every sign-off check on it in both modes at every corner
(run r07), with detailed routing stopped after its second pass, so routing,
DRC, LVS, slack and electrical checks fail there. The RTL is frozen (see
`doc/plan.rst`, section "RTL freeze"). The figures below come from run r07 at
commit 03e277d unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit latency | at most 6 cycles | 5 cycles | r07 (sign-off bench) |
| Hit throughput | 100% | 100% | r07 (sign-off bench) |
| Core clock at SS, 0.63 V, 100 C | 909 ps | setup -59.4 ps in `func`, 78 endpoints, on the unfinished route | r07 |
| Hold at FF | met | -7.9 ps, 9 endpoints on host invalidation inputs | r07 |
| Outline | 1.25:1, taller than wide | core 161.568 x 201.960 um (1.2500), die 165.024 x 206.280 um | r04, r07 |
| Utilization at the floorplan | 50% | 50.2% | r04 |
| SLVT share | at most 32% of cells | 13.3% | r07 (`make vt-share`) |
| Static IR drop | at most 3% per rail | VDD 2.14%, VSS 1.18% | r07 (sign-off `ir`) |
| Signal layers | M1 to M7, one third of M7 free | 864 of 2,579 M7 tracks reserved (33.5%), no signal shape in them | r07 |
| Clock tree | tree slew 100 ps, sink slew 60 ps | worst 64.9 and 48.6 ps at SS, register skew 37.5 ps | r07 (`make clock-report`) |
| Power | | 66.5 mW at TT on the workload, 41.9 mW of it in the macros | r07 |
| Line and branch coverage | at least 90% | 99.6% and 99.2% | r07 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | r07 |
| Revision B | signs off by ECO | not started | |

What is closed: the specification and its review, the protocol models, the
RTL of every unit, the bench with twelve runs, coverage and the mutant bars,
the constraints for `func` and `shift`, the floorplan, placement, scan, the
clock tree and global routing at full size, the GDS, the RTL freeze with its
outline, and the own checks on the final layout: scan shift through all 16
chains, the four-state run after reset, the SLVT share, the clock report at
every corner and mode, and the floorplan, pin-side and M7 checks. Each own
check is seen to fail on a bad copy in `make signoff`.

What is open (each sign-off miss stands in `signoff/pending` with its figure):

- Detailed routing does not finish in a session on the r05 placement: three
  quarters of its violations lie at the west end of the response fence,
  where legalization packed the capture flops, hold cells and port buffers
  into every site (r07, 9,444 violations after pass 1). Two attempts have
  missed, each judged at global route and kept as a patch in `runs/`: a
  fence over the whole host strip (r08) clocked the capture flops up to
  120 ps late and stalled hold repair, and repairing input hold at global
  route only (r09) left the same packing and worse timing. Cell padding in
  the fence crashes the detailed placer. Run r10 found the cause: global
  placement spreads the capture flops under their pins, and the legalizer's
  group placement then packs every fenced cell against the fence's two side
  edges. The next attempt legalizes the fence's cells without the group
  placement; a first try at that failed the placement check.
- Routing, DRC and LVS follow from the unfinished route (r07).
- Setup (-59.4 ps) and hold (-7.9 ps) at sign-off, and 28 slew pins and one
  capacitance pin at SS, all on the unfinished route (r07). The timing ECO
  stage on the routed database is not yet written.
- runs/signoff.csv holds no recorded figures yet.
- The full-reset detector counts 64 core cycles, so a 100 ns overlap is a
  full reset only at clocks up to about 1.5 ns; the bench's `reset_min` run
  fails at slower clocks, which lie outside the specification.
- Four mutants survive over all modules and three in control logic, within
  the bars; `doc/verification.rst` gives each one's reason.
- Revision B.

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
| `make cts`, `make route`, `make final` | the clock tree, routing and GDS stages |
| `make model` | the Murphi models of the shootdown ordering (outside CI) |
| `make signoff` | rebuilds every stage from a clean checkout to the GDS, runs `signoff run signoff/atu.toml`, then the own checks with their bad copies; fails if either fails |
| `make signoff FLOW_THREADS=8 FLOW_ROUTE_END_ITER=1` | the same at a pinned thread count (the stages repeat exactly at a fixed count), with detailed routing stopped after pass 1, as in run r07 |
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

