Nanton-ATU integration notes
============================

Nanton-ATU is delivered as one flat hard block, ``atu``, for each GPU link of
the CPU. The block is 165.024 x 206.280 um, taller than wide, and holds about
55,000 cells and 10 SRAM macros. It uses M1 to M7 for signals, leaves a third
of M7 to the chip mesh, and has its power grid on M8 and M9. Two revisions
ship from the same RTL. The base revision has no pins on the east edge, and
revision B moves the host response bus there for the planned move of the host
home agent. The outline is fixed, as *Nanton-ATU design
specification*, section "RTL freeze", gives it. The ports and their protocols
are specified in *Nanton-ATU interface*.

These notes are a first version. Figures that rest on typical-only SRAM
views, or on the bump assumption below, are estimates.

Pins
----

The floorplan script writes the pin order, and the LEF abstract gives the
exact positions. The channels follow each other along each edge as listed
below.

=====  ===============  ======================================================  =====
Edge   Order            Channels                                                Pins
=====  ===============  ======================================================  =====
West   south to north   ``dev_req_*`` (request and its credit), ``dev_cpl_*``   393
                        (completion and its credit), ``dev_link_up``, then
                        ``dev_inv_*`` and ``dev_ack_*`` at the north end
North  west to east     ``host_inv_*``, ``host_done_*``, ``host_rd_*``,         738
                        ``host_rsp_*``
South  west to east     ``ring_rx_*``, ``ring_tx_*``, then ``scan_en``,         168
                        ``test_mode``, ``scan_in``, ``scan_out``, then
                        ``core_clk``, ``core_rst_n``, ``ring_clk``,
                        ``ring_rst_n``
East                    none in the base revision                               0
=====  ===============  ======================================================  =====

The 524 pins of the host response channel are packed at the east end of the
north edge, above the response capture registers in the north-east corner of
the block. You should bring the response bus to the block from the
north-east, and the device channels from the west.

Revision B
~~~~~~~~~~

Revision B moves ``host_rsp_data`` and ``host_rsp_tag`` (521 pins) to the
upper half of the east edge, between 103.7 um and the north-east corner.
``host_rsp_valid``, ``host_rsp_ready`` and ``host_rsp_err`` stay on the north
edge, and all other pins keep their places. The data and tag are
captured every cycle without an enable and meet the registered valid one
cycle later, so they must still arrive in the same cycle as
``host_rsp_valid``. The input budget of the moved bus rises from 42% to 52% of
the period and the output budget of ``dev_cpl_*`` from 40% to 48%, as
*Nanton-ATU design specification*, section "Port budgets", derives. The RTL,
clock tree, SRAM placement and power grid are the same as in the base
revision, and revision B is built from the base routed database by an ECO
script.

Metal and the M7 reservation
----------------------------

Signals of the block route on M1 to M7. On M7, which runs vertically at a
64 nm pitch, the block keeps 32 tracks out of each 96 free for the chip mesh.
These reserved stripes are 2.048 um wide, run the full height of the block and
repeat every 6.144 um, 27 of them over its width. The first stripe starts
at the first M7 track from the west edge, so you must place the block at an x
offset from the mesh origin that is a multiple of 6.144 um. The block has no
wire or via in the reserved stripes, and its M6 to M8 power vias lie between
them. The LEF abstract shows the rest of M7 as obstruction. M8 and M9 carry
the power straps of the block, which the chip grid reaches through the bumps.

Power
-----

The static IR drop of each rail is held to 3% of the supply inside the block,
from the bumps down to the cells. The drop in the chip grid and the package
above the bumps adds to it and is the share of the top level. The figure rests
on the bump assumption below, and you must rerun the IR analysis of the block
if the bumps over it differ.

========================  =====================================================
Item                      Assumption
========================  =====================================================
Pitch                     50 um in x and y for each rail
Position, from the        ``VDD`` at (20 + 50i, 20 + 50j) um, ``VSS`` at
lower-left corner         (45 + 50i, 45 + 50j) um
Bumps over the block      12 for each rail
Footprint                 20 x 20 um, centred on the bump
Model                     every M9 strap point of the rail under the footprint
                          is a feed point, so the M9 pitch puts at least two
                          straps of each rail under each footprint
========================  =====================================================

The SRAMs draw about 50 mW with their clock gates, and the logic is added by
the workload run, so each bump carries about 6 mA of SRAM current. The power
and IR figures of the block will be reported with the first sign-off run.

Resets and bring-up
-------------------

The agent defines what a reset of each clock domain does, and the host, the
device and the ring master each have a part in it. The rules and lengths
are in *Nanton-ATU interface*, section "Clocks and resets". In short, the
chip must do the following.

* Hold each reset low for at least its minimum length, and keep both clocks
  running while either reset is low. For a full reset, hold both low together
  for at least 100 ns, and reset the host link and the device with the agent.
  Keep other overlaps of the two resets within the rule of section
  "Overlapping resets" below.
* Hold ``scan_en`` and ``test_mode`` at 0 in functional operation.
* The device sends no request and grants no completion credit while
  ``dev_link_up`` is low. When it rises, the device holds no request credits,
  takes the credits that the agent returns one per cycle, and grants its completion
  credits again. The link rises only after software has written
  ``PASID_BASE`` and then set ``CTRL.enable`` over the ring, which it must do
  after each core reset.
* The host returns ``host_rsp_tag`` unchanged, and the device returns the
  index and generation of each invalidation unchanged in its
  acknowledgment. These carry the reset generation, which lets the agent drop
  a reply to a read or invalidation that was sent before a core reset.
* The host answers every read that it accepted, and the device acknowledges
  every invalidation that it accepted, even across a core reset of the
  agent. A walker or queue index whose reply is still missing stays out of
  use. While ``host_rsp_ready`` is low during the reset and the sweep, the host
  holds its response.
* ``host_rsp_ready`` and ``dev_ack_ready`` stay high for the first few cycles
  of a core reset, until the reset has passed the synchronizer. A response or
  acknowledgment that is transferred then is not lost. The agent drops it,
  frees its tag or index, and counts it in ``RSP_DROPPED`` or
  ``ACK_DROPPED`` once the reset has ended. The host and device must not send
  it again. Likewise a read or invalidation that the agent sends in those
  cycles is recorded as outstanding and must be answered.
* After a core reset alone, the host sends again each invalidation that has
  no done, because the queued ones are lost.
* The device accepts a global invalidation of every page with ``leaf_only``
  at 0 at any time. The agent sends one in place of a queued invalidation
  whose entry fails parity. A single flipped bit of the entry's tag is
  corrected, so the host still gets its done with the right tag.
* After a ring reset alone, the ring master waits for the node to leave reset
  before it sends a packet to it, and sends again any access that was under
  way, since its response is lost.

Overlapping resets
~~~~~~~~~~~~~~~~~~

The agent takes a full reset only when both synchronized resets have been
high together for 64 core cycles. At the ports that gives three bands.

=====================  ======================================================
Overlap of the resets  Outcome in the agent
=====================  ======================================================
Less than 50 ns        A core reset alone and a ring reset alone
50 to 100 ns           Either a full reset or two separate resets
At least 100 ns        Full reset
=====================  ======================================================

In the middle band the host and the device cannot tell which outcome the
agent took, and what is safe for one outcome fails in the other. If they are
reset and the agent took two separate resets, its walkers and queue indexes
wait for replies that never come. If they are not reset and the agent took a
full reset, an old reply can match a new read of the same walker. The host
and device must therefore be reset as for a full reset, and the reset control
of the chip must not end an overlap inside that band. Once both resets have
been low together for 50 ns, it keeps both low until they have been low
together for 100 ns.

Hand-off views
--------------

The Makefile builds the views below for each revision from the checkout, and
revision B adds its ECO script. The Liberty models rest on typical-only SRAM
views, so their SRAM arcs are estimates.

================================  ================================  ===============
View                              Base                              Revision B
================================  ================================  ===============
GDS                               not built yet                     not built yet
LEF abstract                      not built yet                     not built yet
Liberty timing model, SS          not built yet                     not built yet
Liberty timing model, FF          not built yet                     not built yet
Verilog netlist                   not built yet                     not built yet
SPEF                              not built yet                     not built yet
SDC, ``func`` mode                source in ``constraints/``,       not built yet
                                  hand-off copy not built yet
SDC, ``shift`` mode               source in ``constraints/``,       not built yet
                                  hand-off copy not built yet
ECO script                        none                              not built yet
================================  ================================  ===============
