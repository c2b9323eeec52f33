r05: clock tree and global route of the r04 placement from make
================================================================

The placed database of r04 went through ``make final`` with 8 threads at
commit e62eb81. The clock tree, repair at both corners and global routing ran
from ``make`` for the first time. Detailed routing was stopped at 80% of its
first pass, because sign-off could not read the netlist of the globally routed
database (see below), and was started again as r06.

Clock tree
----------

The tree now moves the leaves of the port registers that come out late onto a
branch hung higher up the ungated tree. The branch buffer of each SRAM clock
gate sits beside its tap, and the clock buffers whose loads lie far apart move
to the middle of their loads.

======================================  ===========================
Figure                                  Value
======================================  ===========================
Leaves of port registers moved          14, 40.4 ps late on average
Mean ``core_clk`` register arrival      418.4 ps SS, 223.0 ps FF
Register skew                           71.6 ps SS, 52.7 ps FF
``ring_clk`` arrival and skew           133.5 and 3.1 ps SS
SRAM clock lead at FF                   43.9 to 55.2 ps (target 50)
Setup before repair, SS                 -129.3 ps WNS, -13.4 ns TNS
Hold before repair, FF                  -64.2 ps WNS, -39.3 ns TNS
Hold cells                              4,615 (931 in the response fence)
Setup after repair, SS                  -0.6 ps WNS
Hold after repair, FF                   -2.8 ps WNS, -4.4 ps TNS
======================================  ===========================

The walk control arbiter path that set the r04 placement's -40.3 ps was
repaired here by sizing, so it needs no RTL change.

Global route
------------

The layers are planned at 40% less capacity on M2, 25% on M3 and 15% above.
The earlier 50, 35 and 25% left an overflow of 261 over the host read pins and
the west end of the response fence on this placement.

======================================  ===========  ==========
Figure                                  Before       After
                                        repair       repair
======================================  ===========  ==========
Total overflow                          0            0
Setup, SS                               -72.0 ps     -21.8 ps
Setup TNS, SS                           -4,611 ps    -22.3 ps
Hold, FF                                -16.8 ps     met
Hold cells added                        \-           268
======================================  ===========  ==========

No M7 guide lies inside the 27 reserved stripes. The worst setup path after
repair runs from ``host_rsp_data[18]`` through a hold cell on a 25 fF input
wire.

Detailed routing and the netlist
--------------------------------

The router's memory grew with its progress, not its thread count, to 22.3 GB
at 80% of the first pass, because it holds every via of the M1 to M2 rail
connection (2.3 million V1 shapes). The stage now has a memory cap of its own
of 36 GB, above the 20 GB of the other stages. The first pass had 15,791
violations at 80%.

Sign-off's structure and crossing checks were run on the globally routed
database at the same time, and its netlist reader stopped::

  ERROR: Cannot add cell `\port_clock_branch_0' because a signal with the
  same name was already created

Each branch buffer had been given the name of its output net. The nets are
now named ``port_branch_clock_N`` and ``sram_branch_clock_N``, and the run was
started again from the clock tree. On a copy with the nets renamed, the
structure check listed 97 constant outputs and 127 unread inputs, exactly the
reserved fields of the interface and request VA bits 11 to 0, and the crossing
check listed seven crossings. Both are now named in the sign-off
configuration, and both checks then passed.

Not run: detailed routing to the end, the GDS and the other sign-off checks.
