r11: response capture placed under its pins
============================================

The exclusive fence ``response_capture`` is gone. The 524 response registers
(``u_rsp_in/line_*`` and ``ready``) are placed by ``flow/capture.tcl`` in a
band of 17 rows under the north pins before global placement, and their port
buffers beside them after ``buffer_ports``, all FIRM. A soft blockage keeps
the global placer's other cells out of the band. The run was made with
``make route FLOW_THREADS=8`` at commit ce217f4 and stopped in the second
pass of detailed routing, once run r12 had started with the fixes below.

Density of the north band
-------------------------

Cell area over free area in 5 um columns from ``make``'s
``scripts/north_density.tcl``, fillers left out, from x 62 um (the west end
of the response pins) to the east edge::

  x (um)                  62  67  72  77  82  87  92  97 102 107 112 117 122 127 132 137 142 147 152 157 162
  r07 final, band          6   2   3   2   2   2  51  99 100 100  99  94  16   1   0   0   8  41  99 100  99
  r11 detail place, band  40  51  51  52  51  51  50  53  50  51  51  51  50  52  50  51  50  51  51  50  20

The r07 row is of its final layout, since its placed database was not kept,
so it holds the tree and repair cells too. There the band's rows held the
west and east ends of the fence, packed full.
In r11 every column of the band is at about half, which leaves room for the
hold and repair cells of its bits. The 13.5 um below the band stays under 47%
everywhere. The picture ``ne_density_r12.png`` shows the placement density
heat map of the north-east after detailed placement in run r12, whose placement differs from r11's only in the scan order.

Global route and the first pass
-------------------------------

=========================================  ==========  ==========
Figure                                     r07         r11
=========================================  ==========  ==========
Global route overflow                      0           0
Setup WNS at SS after repair (flow)        0.0 ps      0.0 ps
Hold WNS at FF after repair (flow)         0.0 ps      0.0 ps
Hold cells, tree stage                     4,615       4,588
Hold cells, global route                   268         232
Router violations after pass 0             24,159      16,977
=========================================  ==========  ==========

The hold cells of the tree stage, counted by ``scripts/hold_classes.tcl``
on the tree stage's database: 1,120 on input ports (908 of them on
``host_rsp_*``) and 3,464 on scan shift hops, with none on register to
register paths or SRAM pins.

What it found
-------------

Two faults of the flow came out of reading these paths in a session of one
corner, as sign-off times them.

- In r07's final layout, 3,101 of the 3,775 hold cells on scan hops sat on
  hops between flops behind two different clock gates, whose branches the
  tree builder balances only coarsely. The 877 hops between flops of one
  gate held one hold cell.
- The port budgets count from a reference register that the SDC picks by
  the arrivals that it sees when it is read, and the tree and global route
  stages read it before they estimated the wires. For
  ``host_rsp_data[100]`` the flow's session of two corners read 35.7 ps of
  hold slack at FF, where a session of the fast corner alone, with the wires
  estimated first, reads 10.8 ps.

Run r12 takes both fixes.
