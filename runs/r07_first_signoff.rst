r07: first GDS and whole sign-off run, on a route stopped after pass 1
======================================================================

Commit 03e277d ran ``make signoff FLOW_THREADS=8 FLOW_ROUTE_END_ITER=1
SIGNOFF_CORES=12`` on the r05 clock tree and global route. Detailed routing
stopped after its second pass (pass 1) with its violations left in, and the
finish stage filled the rows and wrote the GDS. ``signoff run`` then ran every
check in both modes at every corner, and the own checks ran after it. The
verdict was SIGNOFF FAIL.

.. image:: final_r07.png
   :width: 360

Detailed routing
----------------

Pass 0 took 21 minutes and pass 1 30 minutes (peak 25.3 GB), and left 9,444
violations. ``scripts/drc_map.py`` on the router's report::

  violations: 9444
  bins of 10 um with the most violations (x, y of the lower left corner in um):
      100.0   190.0   2999  Lef58EolKeepOut 1393, Short 760, Lef58SpacingEndOfLine 299
      110.0   190.0   1566  Lef58EolKeepOut 728, Short 374, Metal Spacing 157
       90.0   190.0    749  Lef58EolKeepOut 355, Short 157, Lef58SpacingEndOfLine 82
      100.0   200.0    630  Lef58EolKeepOut 290, Short 158, Lef58SpacingEndOfLine 73
      110.0   200.0    620  Lef58EolKeepOut 300, Short 113, Lef58SpacingEndOfLine 74
  share of the 10 worst bins: 75.8% of 212 bins with violations

The worst bins are the west end of the response fence (x 95.3 to 163.3 um,
y 191.2 to 204.1 um). A map of the cell area in 5 um columns above y = 180 um
shows the fence's cells at 59 to 65 um2 in each column from x 95 to 115 um,
where a column of the fence holds 64.8 um2, so legalization had filled every
site there, while the columns from x 125 to 150 um held almost nothing. The
fence holds 2,990 cells of 427 um2: 596 capture flops, 940 HB4 hold cells
and 533 port buffers among them, 1.41 times the 302.7 um2 of capture cells
that sized it.

Sign-off
--------

========================  =======  ==============================================================
Check                     Verdict  Figure
========================  =======  ==============================================================
lock, rebuilt, size       PASS     49,500 of 100,000 cells planned
placement, structure      PASS     97 constant outputs and 127 unread inputs, all listed
design, bench, coverage   PASS
equiv, rtl                PASS     scan_en and test_mode at 0; 59 of 32,664 points on random cycles
crossings, grid, macros   PASS
mutants                   PASS     7 survivors, within the bars
power                     PASS     66.5 mW at TT on the workload, 41.9 mW of it in the macros
ir                        PASS     VDD 2.14% (15.0 mV), VSS 1.18% (8.3 mV), limit 3%
clocks, sdc, corners      PASS
constrained, exceptions   PASS
gatesim                   FAIL     0 of 24: every run failed in cycle 2 on a host read sent before
                                   the reset had acted (see below)
routing                   FAIL     the router's violations as listed above
drc                       FAIL     1,110 markers in 16 rules on 72 of 357 windows, all at the
                                   fence's west end and in the unfinished route
lvs                       FAIL     218 shorts
slack                     FAIL     setup -59.4 ps at SS (78 endpoints, host_rsp_data[18] to
                                   u_rsp_in/line_data[18]); hold -7.9 ps at FF (9 endpoints,
                                   host_inv_data[28] to u_shootdown/stage_data_q[28])
electrical                FAIL     28 slew pins at SS (worst 0.556 ns at input7589/A), one
                                   capacitance pin (hold11131/Y, 28.2 fF of 23.04)
record                    ERROR    runs/signoff.csv had no row
========================  =======  ==============================================================

The static IR drop per rail, from sign-off's ``ir`` check with the supplies
at the 108 VDD and 96 VSS feed points of the bump model: VDD 2.14% (15.0 mV)
at clkbuf_leaf_279_core_clk_regs (162.4, 190.9 um), VSS 1.18% (8.3 mV) at
clkbuf_leaf_276_core_clk_regs (162.8, 190.6 um), both in the north-east
corner over the response fence. The macros' power is what their Liberty
gives, so both are estimates.

The gate simulations start the netlists from random and all-ones states.
The bench judged the host read port from the first cycle of the run's first
reset, before the reset had passed its synchronizers, and took a read with
a random tag for a real one. The bench now leaves the ports unjudged and
unanswered until eight cycles into that reset, from which the specification
requires them idle; ``signoff run --only gatesim`` then passed all 24 runs on
the same netlists (commit 68266d2).

Own checks
----------

===========================  =======  ================================================================
Check                        Verdict  Figure
===========================  =======  ================================================================
Scan shift, final netlist    PASS     16 chains, 681 or 682 flops on core_clk, 126 on ring_clk; the
                                      bypassed copy fails on chain 7
Four-state run after reset   PASS     no control output unknown; the broken clock gate copy fails
SLVT share                   PASS     13.3% of the cells (at most 32%); the swapped copy fails at 56.7%
Clock report, 6 sessions     PASS     see below; the copy with one buffer weakened fails
Final floorplan check        FAIL     the script stopped on a method that the wire object lacks; with
                                      the wire decoder it passes all 20 items on this layout, and the
                                      bypassed copy fails on chain 7
===========================  =======  ================================================================

Clock report on the final layout in ``func`` (extracted wires):

==========================================  ========  ========  ========
Figure                                      SS        TT        FF
==========================================  ========  ========  ========
core_clk insertion delay, mean              269.4 ps  197.5 ps  156.8 ps
core_clk register skew                      37.5 ps   27.6 ps   21.9 ps
Port registers, worst from the mean         16.5 ps   11.9 ps   9.4 ps
Worst slew on a tree pin (limit 100 ps)     64.9 ps   42.6 ps   31.0 ps
Worst slew on a register or SRAM clock pin  48.6 ps   31.9 ps   23.3 ps
SRAM clock lead over the register mean      55-86 ps  \-        41-51 ps
ring_clk insertion delay, mean              112.0 ps  80.6 ps   62.7 ps
ring_clk register skew                      0.2 ps    0.2 ps    0.1 ps
==========================================  ========  ========  ========

What it decided: the route is held up by one place, the west end of the
response fence, and the next placement gives the fence the whole host strip
and keeps the clock buffers of its flops inside it.
