r06: first full detailed route, stopped after four passes
==========================================================

The r05 stages were run again from the clock tree at commit 0a926eb, with the
branch nets renamed, and gave the same clock tree and global route figures as
r05 (8 threads; the stages repeat exactly at a fixed thread count). Detailed
routing then ran with no pass limit, 8 threads and the 36 GB cap, and was
stopped by hand during its fifth pass, since it was not converging in the
time that a session allows. No routed database or violation report was
written.

=====  ==========  ==================  ================  =============
Pass   Time (min)  Violations at end   Wire length (um)  Peak RSS (GB)
=====  ==========  ==================  ================  =============
0      21.1        24,159              540,843           22.8
1      30.5        9,444               539,234           25.3
2      18.9        8,791               539,115           25.3
3      about 19    6,404 (at 100%)     \-                25.3
=====  ==========  ==================  ================  =============

The router's own table after pass 2, by layer (the cut layers V2 to V6 are
between the metal layers that they name)::

  Viol/Layer      M1    M2   V2    M3   V3    M4   V4   M5   V5   M6   V6   M7
  CutSpcTbl        0     0    0     0  334     0  303    0   68    0   11    0
  EOL              0   273    0   218    0   219    0  113    0   27    0    4
  Metal Spacing   19   162    0   523    0   143    0   93    0   26    0    4
  Recheck          4   112    0    78    0     7    0    0    0    0    0    0
  Short            0   494   49   499   21   533   17  175   10   75    1    4
  eolKeepOut       0  1305    0   711    0  1420    0  594    0  129    0   12

Wire length by layer after pass 0: M2 98 mm, M3 215 mm, M4 89 mm, M5 77 mm,
M6 54 mm, M7 7.5 mm; 697,000 vias. M3 carries 40% of the wire, and the
violations are spread over M2 to M5 rather than held to the pin layer.

A cell-density map of the global route database (10 um bins) has two bins at
89% and 99% of their area in cells, at x 90 to 110 um along the north edge
under the host pins, where the port registers and their buffers gather. Every
other bin is below 70%, and the standard cells fill 39% of the area that the
macros leave free.

What it decided: a full detailed route of this placement takes longer than a
session, so the first pass of sign-off (r07) routes with a pass limit and
records the violations that remain, and the violation report of that run
gives the locations from which the next placement is planned.
