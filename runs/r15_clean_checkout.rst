r15: ``make signoff`` from a clean checkout
==========================================

Run r15 rebuilds every result from the committed files: a fresh clone of
commit 17fc267 with an empty build folder, then ``make FLOW_THREADS=8
signoff`` (``SIGNOFF_FLAGS`` empty). It started at 13:46 and ended at 18:02
with exit status 0.

What ran
--------

===================================  ========  ==========================================
Stage                                Start     Note
===================================  ========  ==========================================
synthesis to the clock tree          13:46     netlist byte for byte that of r13
global route                         14:03
detailed route                       14:08     violations by pass 17,532, 2,547, 1,633,
                                               32, 1, 1, 0; 68 min, peak 25.2 GB
timing ECO                           15:21     23 min with its own detailed route
fill and GDS                         15:44
revision B ECO and route             15:45
views of both revisions              16:09     one session a corner
sign-off of ``atu``, ``atu_revb``    16:17
own checks, views acceptance         17:20     ended 18:02
===================================  ========  ==========================================

The log of every layout stage from the floorplan to the timing ECO equals
r13's and r14's line for line once the lines that give run time and memory
are left out, and the final DEF of both revisions equals r14's byte for
byte. The GDS files differ only in the date in their header. The layout
picture ``final_r15.png``, drawn from r15's final database with
``scripts/layout_image.tcl``, equals ``final_r14.png`` byte for byte.

Sign-off
--------

* ``signoff run signoff/atu.toml -j 8``: ``SIGNOFF PASS atu: 29 passed;
  not applicable: lock, frozen, antenna, levels, faults``. The ``record``
  check compared the run with ``runs/signoff.csv`` (18 of 18 items pass).
* ``signoff run signoff/atu_revb.toml -j 8``: ``SIGNOFF PASS atu_revb: 30
  passed; not applicable: lock, antenna, levels, faults``, ``record`` 18 of
  18 items.
* The own checks passed and each failed on its bad copy: scan shift of the
  16 chains (89 s), the four-state run after reset, the SLVT share (13.5%),
  the clock report, the final floorplan check, the views acceptance of the
  base at SS, TT and FF, revision B's count and its floorplan check, then
  the views acceptance of revision B at SS, TT and FF.

The clone stood where the locked limits' source is not beside it, so
``lock`` had nothing to compare there. ``signoff lock`` and ``signoff run
signoff/atu.toml --only lock`` and ``signoff run signoff/atu_revb.toml
--only lock`` in the main checkout at the same commit, with no file changed,
passed (``LOCK PASS``; 2 of 2 and 1 of 1 items).

Every figure in both reports equals the one of r14 in ``runs/signoff.csv``
within its rounding:

==============================  ==============  ==============
Figure                          Base            Revision B
==============================  ==============  ==============
Setup at SS, ``func``           +1.1 ps         +1.0 ps
Hold at FF                      +1.5 ps         +1.5 ps
Port register skew              38.5 ps         38.1 ps
Clock pin slew at TT            49.0 ps         49.0 ps
Worst static IR drop            1.09%           1.46%
Power at TT on the workload     65.8 mW         67.6 mW
Clock network power             9.6 mW          9.6 mW
Cell area                       8,805.6 um2     8,858.8 um2
Wire length                     520,130 um      571,897 um
==============================  ==============  ==============

What it shows: the stages repeat exactly at 8 threads from the committed
files, and r14's sign-off did not rest on anything left in its build
folder. It does not widen the margins: setup and hold are still met by
+1.1 ps and +1.5 ps.
