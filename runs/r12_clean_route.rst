r12: first clean detailed route
===============================

Run r11's response capture band, with two more fixes from reading r11's
paths: scan hops grouped by clock gate, and the port budgets timed on
estimated wires (commit ddd13fe). ``make route FLOW_THREADS=8`` redid the
flow from the floorplan, whose only change was a comment, and from scan
stitching on. The timing ECO stage, fill and sign-off followed with
``make signoff FLOW_THREADS=8 SIGNOFF_CORES=12``; their results are in
``r12_signoff.rst``.

Hold cells by class
-------------------

``scripts/hold_classes.tcl`` follows each hold cell up to its source and down
to its sinks. Counts on the tree stage's database, and after global route:

=========================  ==========  ==========  ==================
Class                      r11 tree    r12 tree    r12 global route
=========================  ==========  ==========  ==================
Scan shift hops            3,464       1,412       1,567
Input ports                1,120       1,119       1,162
Register to register       0           0           0
SRAM inputs and outputs    0           0           0
Total                      4,584       2,531       2,729
=========================  ==========  ==========  ==================

Scan chains are still cut into 15 strips by x, but inside 15 um windows of
each strip's loop the flops of one clock gate now follow each other
(``flow/scan_stitch.tcl``). Hops between gates fell from about 5,000 to one
or two a window, and the scan class to 41% of r11's, for 3.3% more global
route wire (630,291 um against 610,157 um).

Of the input class, 908 cells sit on the 523 response inputs. Read at FF in a
session of that corner alone, ``host_rsp_data[100]`` needs 45.5 ps from the
port to its register (the register's late clock at 297.6 ps, 8 ps of
uncertainty and 4.9 ps of hold time, against the reference register's early
clock at 265.0 ps) and has 19.4 ps in the port and its buffer. The derates
alone take about 28 ps of that, because the reference and the capture
register share no clock path. The class is left as it is in this run. Clocking
the capture band about 25 ps early, inside the 45 ps bar of the port
registers, would remove most of it, since the response inputs keep over
240 ps of setup slack at SS.

Global and detailed route
-------------------------

=========================================  ==========  ==========
Figure                                     r07         r12
=========================================  ==========  ==========
Global route overflow                      0           0
Setup WNS at SS before repair at GR        n/a         -34.6 ps
Hold WNS at FF before repair at GR         n/a         -8.2 ps
Setup and hold after repair at GR (flow)   0.0 ps      0.0 ps
Router violations after pass 0             24,159      17,657
Router violations after pass 1             9,444       2,310
Router violations, final                   stopped     0 (pass 7)
Antenna violations                         n/a         0
Detailed routing time, 8 threads           51 min (2)  1 h 41 min
Peak memory of the router                  25 GB       24.2 GB
=========================================  ==========  ==========

Passes 2 to 7 ended at 1,564, 40, 1, 1, 0 violations. The north band after
routing, by ``scripts/north_density.tcl``, holds 65% to 80% in the columns
under the response pins and under 48% below the band, with no column at
90%. The picture ``ne_density_r12.png`` shows the placement density heat map
of the north-east after detailed placement.
