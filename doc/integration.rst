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

The hand-off views committed today were written from the layout of run r07,
whose detailed routing is unfinished, and they are rewritten from the routed
base by ``make views`` and ``make views-copy``. Figures that rest on
typical-only SRAM views, or on the bump assumption below, are estimates.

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

Every signal pin is a 24 x 192 nm shape at the edge of the outline, on M4 on
the west edge and on M5 on the north and south edges. The supply pins are
described under "Power" below.

Revision B
~~~~~~~~~~

Revision B moves ``host_rsp_data`` and ``host_rsp_tag`` (521 pins) to the
upper half of the east edge. ``host_rsp_valid``, ``host_rsp_ready`` and
``host_rsp_err`` stay on the north edge, and all other pins keep their
places, so the north edge keeps 217 pins. The moved pins lie on M4 tracks,
at the size of the west pins, spread evenly from 103.644 um to 202.092 um
above the south edge of the die, about one pin every 0.19 um. The order is
as follows.

=====  ===============  ===================================================  =====
Edge   Order            Pins                                                 Count
=====  ===============  ===================================================  =====
East   north to south   ``host_rsp_tag[0]`` to ``host_rsp_tag[8]``, one        521
                        empty slot, then ``host_rsp_data[0]`` to
                        ``host_rsp_data[511]``
=====  ===============  ===================================================  =====

The northernmost pin feeds the westernmost capture register, because the
capture registers under the north edge run in the same order from west to
east. Every moved pin is therefore about as far from its register as any
other. The data and tag are captured every cycle without an enable and meet
the registered valid one cycle later, so they must still arrive in the same
cycle as ``host_rsp_valid``. The input budget of the moved bus rises from
42% to 52% of the period and the output budget of ``dev_cpl_*`` from 40% to
48%, as *Nanton-ATU design specification*, section "Port budgets", derives.
The RTL, clock tree, SRAM placement and power grid are the same as in the
base revision. Revision B is built from the base routed database by the ECO
script in ``eco/``, which also writes this pin order. Its equivalence has the
same extent as the base's, given under "Hand-off views" below.

Metal and the M7 reservation
----------------------------

Signals of the block route on M1 to M7. On M7, which runs vertically at a
64 nm pitch with its first track 16 nm from the west edge, the block keeps 32
tracks out of each 96 free for the chip mesh. The 27 reserved stripes run the
full height of the block and repeat every 6.144 um. Stripe *k* spans x =
2.048 + 6.144\ *k* to 4.064 + 6.144\ *k* um from the west edge of the block
(the last one ends at 163.808 um), which holds the 32 tracks from the 33rd of
each period. You must therefore place the block so that its west edge lies
2.048 um, plus a multiple of 6.144 um, west of the start of a mesh stripe. The
block has no wire or via in the reserved stripes, and its M6 to M8 power vias
lie between them.

The LEF abstract closes every layer from M1 to M6 over the whole outline. On
M7 it is open only in the 27 stripes and closed in the 28 lanes between and
beside them. M8 and M9 carry the power straps of the block, which are supply
pins in the abstract, and both layers are closed everywhere else over the
block, so your signals must not cross the block above M7.

Port budgets
------------

The budgets of *Nanton-ATU design specification*, section "Port budgets",
give each interface its share of the core period outside the block. They
count from the mean arrival of the clock at the block's own registers, so the
registers of the top that face the block must be clocked at that mean
arrival. The minimum delay is 0 on every port, also from that arrival.

=================================================  ==========  ====================
Ports                                              Clock       Outside the block
=================================================  ==========  ====================
``dev_*``, inputs and outputs                      core_clk    40% (363.6 ps)
``host_*``, inputs and outputs                     core_clk    42% (381.8 ps)
``ring_rx_*``, ``ring_tx_*``                       ring_clk    4 ns
``scan_in``, ``scan_out`` in ``shift`` mode        core_clk,   4 ns
                                                   ring_clk
                                                   for chain
                                                   15
``core_rst_n``, ``ring_rst_n``                     none        asynchronous
``scan_en``, ``test_mode`` in ``func`` mode        none        held at 0
=================================================  ==========  ====================

The Liberty models give the same boundary as arcs against the block's clock
pins, with the block's clock tree inside them. An input's hold requirement
there is therefore close to the tree's latency, up to 300 ps at SS on the
``core_clk`` inputs, which a top register clocked at the block's mean arrival
meets with its own clock-to-output delay. For the same reason the slacks that
the acceptance below reports against the clock pins are not the block's
budget slacks.

Clocks
------

``core_clk`` runs at 1.1 GHz (909 ps) in ``func`` mode and ``ring_clk`` at
100 MHz, and the two are asynchronous. In ``shift`` mode both run at 100 MHz.
Every clock has 27 ps of setup and 8 ps of hold uncertainty, and the block is
signed off with 5% on-chip variation on cells and nets and 10% on the SRAMs.
Each clock has its own tree inside the block, from its pin on the south edge.
The Liberty models state the latency from the pin to the block's clock sinks,
SRAMs included.

=========  ================  ================  ================
Corner     ``core_clk``      ``ring_clk``      Port register
           latency           latency           mean, ``core_clk``
=========  ================  ================  ================
SS         216 to 418 ps     83 to 104 ps      367.6 ps
TT         166 to 321 ps     63 to 75 ps       276.4 ps
FF         138 to 269 ps     51 to 60 ps       225.0 ps
=========  ================  ================  ================

The latency ranges come from the base models' ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (rise and fall), and the means from sign-off's
clock arrival at the port registers, both of run r14; revision B keeps the
base's tree and reads the same means within 0.5 ps. Paths between the two clocks end in synchronizers inside the block,
so the top has no path between them through the block.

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
the workload run, so each bump carries about 6 mA of SRAM current. The first
sign-off run (r07) measured 66.5 mW at TT on the workload, 41.9 mW of it in
the macros, and a static drop of 2.14% on ``VDD`` and 1.18% on ``VSS``, both
in the north-east corner over the response capture. Run r14 measured 65.8 mW
(41.9 mW in the macros, 9.6 mW in the clock network) with drops of 1.03% and
1.09% for the base, and 67.6 mW with a worst drop of 1.46% for revision B.
These are estimates, since the macros' power is that of their Liberty.

The drops of the levels add, so the 3% is the block's share of the chip's
budget for each rail, measured from the bumps. The drop from the chip's
supply to the bumps over the block is the top's share, and you must keep it
within what the chip's budget leaves after the block's 3%.

The abstract gives ``VDD`` and ``VSS`` as pins on every strap of M8 (25 and
26 horizontal straps) and of M9 (20 and 21 vertical straps, 1.6 um wide). The
bumps land on the M9 straps. The block has no supply pin on its edges.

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
* Hold ``scan_en`` and ``test_mode`` at 0 in functional operation. Scan
  test has its own rules, given in section "Scan test" below.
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
* ``host_rsp_ready`` and ``dev_ack_ready`` stay high at the first three
  ``core_clk`` edges after ``core_rst_n`` falls, until the reset has passed the
  synchronizer. A response or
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

Scan test
~~~~~~~~~

In scan test the tester holds ``test_mode`` at 1 and drives ``scan_en`` at 1
for shift, with both clocks at 100 MHz, and at 0 for capture. With
``test_mode`` at 1 the reset synchronizers are bypassed, so ``core_rst_n``
and ``ring_rst_n`` reach every flop of their domain directly. The block's
constraints do not time the hold or the removal of the two reset ports
against either clock, so the tester must keep every reset edge away from
the clocks.

* Hold ``core_rst_n`` and ``ring_rst_n`` high (deasserted) through every
  shift and capture cycle.
* Assert or release a reset only while ``core_clk`` and ``ring_clk`` are
  both stopped.
* After a reset edge, wait at least 909 ps before the next clock edge. The
  constraints time the paths from both reset ports to that bound in both
  modes.

Hand-off views
--------------

``make views`` builds the views of the base revision from its final
database, in ``build/flow/views/base``, and ``make views VIEWS_REVISION=revb``
builds those of revision B from its ECO database in the same way, in
``build/flow/views/revb``. Each Liberty model is written in a session that
reads only its own corner. The models are written without the SDC's driving
cell and input load, which the top supplies again, and ``make views-copy``
copies the abstract and the models to ``views/base`` for committing. Sign-off
holds the committed copies to the built ones.

================================  =====================  =================
View                              Base                   Revision B
================================  =====================  =================
GDS                               ``atu.gds``            not built yet
LEF abstract                      ``atu.lef``            not built yet
Liberty timing models             ``atu_SS.lib``,        not built yet
                                  ``atu_TT.lib``,
                                  ``atu_FF.lib``
Verilog netlist                   ``atu.v``, and         not built yet
                                  ``atu_pg.v`` with
                                  supplies for LVS
SPEF, one for each corner         ``atu_SS.spef``,       not built yet
                                  ``atu_TT.spef``,
                                  ``atu_FF.spef``
SDC, ``func`` and ``shift``       ``atu_func.sdc``,      not built yet
                                  ``atu_shift.sdc``,
                                  with ``atu.sdc``
ECO script                        none                   not built yet
================================  =====================  =================

The netlist of each revision is checked against the base synthesis and
against the RTL by sign-off, and the two checks reach different depths. The
figures below are the same for both revisions (run r14). Both checks compare
only with ``scan_en`` and ``test_mode`` at 0 and leave out the 16
``scan_out`` outputs.

=====================  ==================================================
Compared with          Result
=====================  ==================================================
Synthesized netlist    Proved at every compare point: 378 outputs, 10,374
                       register next states, 10,360 register clocks and
                       10,360 resets, 1,338 macro inputs
RTL                    32,608 of 32,667 compare points proved. The other
                       59, the next states of 55 registers in ``u_lookup``
                       and ``u_walk_cache`` and 4 SRAM write-data pins,
                       rest on 64 random runs of 20,000 cycles, which
                       showed no difference
=====================  ==================================================

The netlist is therefore not proved equal to the RTL at those 59 points. If
your flow needs a full proof, it must close them itself.

The kit's extraction rules hold one process corner, so the three SPEF files
are equal and only the cells' corner differs. The mode SDCs source
``atu.sdc`` from their own folder and the sign-off tool's ``sdc.tcl`` by its
installed path.

Each model holds one cell, ``atu``, with setup and hold arcs from every
timed input to its clock pin, a clock-to-output arc for every registered
output, and the latency arcs of both clocks. The models are written in
``func`` mode, with ``scan_en`` and ``test_mode`` at 0, so those two pins and
the resets carry no arc that you can use in ``shift`` mode. ``VDD`` and
``VSS`` appear as plain pins without arcs, and you leave them unconnected in
the netlist that you time.

The models carry no on-chip variation, because the tool that writes them
sets the SDC's derates aside. Your own cell derate does apply to their
clock-to-output arcs, and then matches flat timing. Their setup and hold arcs
do not take it, so they lack the block's 5% on the clock tree and the input
paths. Each model also has one clock-to-output delay, its latest, so hold on
a path that starts at an output of the block reads better at the top than
flat. With the block's derates applied on both sides, the acceptance below
found the top more optimistic than flat timing by up to the margins in this
table. Keep them at the top, or time the boundary flat.

=====================  ========  ========  ========
Top more optimistic    SS        TT        FF
=====================  ========  ========  ========
Input setup            48.2 ps   32.1 ps   23.8 ps
Input hold             43.6 ps   27.2 ps   21.4 ps
Output hold            39.9 ps   29.6 ps   23.2 ps
Clock-to-output        0.9 ps    none      none
=====================  ========  ========  ========

Acceptance at a small top
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-accept`` tries the committed views as you would.
``scripts/accept_views.tcl`` reads the kit's technology and cell LEFs and the
block's abstract, links a top that instantiates ``atu`` once with every port
brought out, and places the block at (12.288, 12.288) um. It then checks the
side of every pin against the revision, the supply pins on M8 and M9, and the
27 open M7 stripes at the 6.144 um pitch. At each corner it times the top
with the Liberty model, and the block flat with its netlist and SPEF, from
the same SDC. That SDC keeps the block's clocks, uncertainty, driver, loads,
exceptions and budgets, but counts the budgets from the clock pins, which
both sides know, and it leaves out on-chip variation, which the models lack.
For every port the worst setup and hold slack at the top is compared with
the flat one.

The tolerance is 5 ps on the setup slack of outputs, which is the
clock-to-output delay. Those arcs are tables over the load, so only the edge
at the clock pin differs, by 2.2 ps at most. On inputs the tolerance is
20 ps for setup and hold. Their arcs are single values taken at an ideal edge
on the pin, while the flat block sees the slow edge of the BUFx2 driver on
the pin's wire, which slows its first gate. The response pins carry up to
24 fF, and their edge of 150 ps costs up to 18.3 ps at SS. A driver left in
the model, which adds about 20 ps to every clock-to-output arc, exceeds the
output tolerance.

=========================  ===================  ===================  ===================
Figure                     SS                   TT                   FF
=========================  ===================  ===================  ===================
Ports compared             1,295                1,295                1,295
Input setup, top - flat    -5.3 to +18.3 ps     -2.5 to +7.7 ps      -3.0 to +4.5 ps
Input hold, top - flat     -9.8 to +8.3 ps      -5.1 to +4.5 ps      -3.1 to +3.9 ps
Clock-to-output,           -2.2 to +0.8 ps      -1.8 to -0.2 ps      -1.8 to -1.1 ps
setup slack top - flat
Output hold, top - flat    +9.2 to +42.0 ps     +7.2 to +31.2 ps     +5.9 to +24.4 ps
(not judged)
Verdict                    pass                 pass                 pass
=========================  ===================  ===================  ===================

``make views-accept-bad`` runs the same acceptance at SS on a copy of the
abstract with ``dev_link_up`` moved to the east edge and a copy of the models
with the setup arc of ``dev_req_valid`` raised by 100 ps. It must fail on
exactly those two, in the pin sides and in the boundary timing at SS.
