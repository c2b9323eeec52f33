r21: whole sign-off of release 1.1's layout, pending rows by item
=================================================================

Run r21 is the first whole ``make signoff`` of release 1.1's layout. It
started from an empty build folder. ``make FLOW_THREADS=8 final
build/flow/atu_power.toml revb`` built every stage from synthesis to the GDS
of both revisions at commit b9383f0 (126 minutes for the base, 26 for
revision B), and ``make FLOW_THREADS=8 views`` built the views of both
revisions. ``make FLOW_THREADS=8 SIGNOFF_FLAGS=--record signoff`` then ran
at commit d9d8290 with nothing uncommitted in the checkout. The commits
between b9383f0 and d9d8290 change documents, the own checks, the pending
list and the committed views, and no input of a layout stage, so make found
every stage and view current by the content of its inputs. ``make signoff``
took 108 minutes.

The layout is r17's. Every sign-off figure that r17's partial sign-off gave
is the same to the last digit in r21, for both revisions, and the stage logs
give the same cell counts (1,534 clock cells, 268 hold cells at global
route, 0 router violations).

What changed
------------

* Each row of ``signoff/pending`` names the item that fails, as sign-off
  prints it, so that every other item of ``slack``, ``clocks`` and
  ``electrical`` is judged. The rows ``atu:slack``, ``atu:clocks`` and
  ``atu:electrical`` had waived whole checks.
* ``make own-checks`` runs the scan shift, the SLVT share and the hold cell
  count on revision B's final database as well (``make own-checks-revb``),
  each with its bad copy made from revision B. ``make signoff`` also runs
  the clock report and its bad copy on revision B (``make clock-report-revb``).
* The clock report's bad copy took BUFx2 for the busiest clock buffer. On
  release 1.1's tree that buffer drives a leaf of 30 registers, and with
  BUFx2 the worst clock pin reached 57.8 ps at TT, under the 60 ps limit, so
  the report passed the copy (seen on revision B before r21). The copy now
  takes HB1xp67, and the report fails it in all six sessions.
* ``runs/signoff.csv`` holds r21's figures of both revisions.

Verdicts
--------

::

   SIGNOFF OPEN atu (not signed off): 25 passed; open: slack, clocks, electrical, goals; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN atu_revb (not signed off): 26 passed; open: slack, clocks, electrical, goals; not applicable: antenna, levels, faults, record

``record`` is not applicable in a run with ``--record``: it wrote 16 figures
of each revision to ``runs/signoff.csv`` and compared none.

Every item that failed is a row of ``signoff/pending``:

===========================================  ============================  ==========================
Item                                         Base                          Revision B
===========================================  ============================  ==========================
``slack`` ``setup/func/SS``                  -2.1 ps, 1 endpoint           -2.1 ps, the same endpoint
``clocks`` ``port_skew/func/SS/core_clk``    46.3 ps, 12 registers over    51.3 ps, 179 over
``clocks`` ``port_skew/func/TT/core_clk``    44.1 ps, met                  48.4 ps, 123 over
``clocks`` ``port_skew/func/FF/core_clk``    43.4 ps, met                  47.3 ps, 37 over
``electrical`` ``slew/func/SS``              0.3306 ns on one scan input   the same pin
``electrical`` ``slew/shift/SS``             0.3306 ns, the same pin       the same pin
``goals`` ``power_mw``                       63.03 mW                      64.88 mW
``goals`` ``cell_area_um2``                  8,600.4 um2                   8,653.6 um2
===========================================  ============================  ==========================

The endpoint is ``u_shootdown/walk_pasid_q[2]`` to ``u_walk_ctl/fill_vpn[29]``,
the latest port register ``u_rsp_in/line_data[464]``, and the scan input
``u_walk_ctl/u_walker[2].u_walker/pasid[16]/SI``.

Everything else passed in both: ``drc`` (258 rules, 0 judged violations),
``lvs``, ``ir`` (base 0.95%, revision B 1.32%), ``bench``, ``coverage``
(99.8% of lines, 99.5% of branches), ``mutants`` (26 of 30, 17 of 20 in
control), ``gatesim`` (24 of 24), ``equiv``, ``rtl`` (59 of 32,667 points
on 64 random runs of 20,000 cycles), ``sdc``, ``constrained``,
``exceptions``, ``rebuilt`` and, for revision B, ``frozen`` (521 cells
added, 534 resized, none moved). Hold is met at +3.6 ps at FF, clock pin
slew at 46.0 ps at TT, and clock power at 6.79 mW (revision B 6.82 mW).

Own checks
----------

========================================  ===========================  ===========================
Check                                     Base                         Revision B
========================================  ===========================  ===========================
Four-state run (``make xcheck``)          pass, its bad copy fails     the same RTL, run once
Scan shift, 16 chains                     pass, its bad copy fails     pass, its bad copy fails
SLVT share                                13.3%, its bad copy fails    13.2%, its bad copy fails
Hold cells                                1,988, fails (target 1,500)  1,988, fails (target 1,500)
Hold cells, bad copy (2,088)              fails                        fails
Clock report                              pass, its bad copy fails     pass, its bad copy fails
Floorplan check                           pass, its bad copy fails     pass
Views acceptance                          pass, its bad copy fails     pass
``make revb-count``                                                    pass, 521 added (0.81%),
                                                                       its bad copy fails
========================================  ===========================  ===========================

Each bad copy fails for the reason that its target expects. The clock
report fails its copy in all six sessions of both revisions.

``make signoff`` fails, because the hold cell count fails on both
revisions. Both counts are rows of ``signoff/pending``
(``hold-cells`` and ``hold-cells-revb``).

Not checked
-----------

The targets of release 1.1 that r17 missed are missed here in the same way.
No change to the layout was tried in this run. The cause of revision B's
wider port register skew is not traced.
