Nanton-ATU design specification
===============================

Nanton-ATU translates device addresses for one GPU link of the server CPU.
Hits are served from a 1,024-entry translation cache (TC) in one pass of a
five-stage pipeline. Misses wait in a 128-entry pending table until one of
``NUM_WALKERS`` walkers (24) is free, and the walker reads the host page
tables through a two-way walk cache (WC) of table pointers. Host
invalidations queue in the shootdown tracker, which marks the affected work
stale, purges the TC, forwards the invalidation to the device once all
older completions have left, and reports done after the device has
acknowledged it. The block is one flat level, ``atu``, on ASAP7 at 1.1 GHz in
the SS corner, with about 50,000 standard cells and 10 SRAM macros.

What you see at the ports and in the registers is specified in *Nanton-ATU
interface* and is not repeated here. Cell counts come from the first
synthesis.

Units
-----

=================================  ================================================  ==========
Module                             Contents                                          Cells
=================================  ================================================  ==========
``atu_req_in``                     Input register with the arrival epoch, 16-entry   3,229
                                   request buffer, credit return
``atu_lookup``                     Admission, index, TC read, compare, select, fill  5,516
                                   and purge slots, epoch, large-entry set vector
``atu_sram_256x128`` x4            TC ways, one ``fakeram_256x128`` each             macros
``atu_pending``                    128-entry FIFO in two ``fakeregfile_128x64``,     484
                                   head register
``atu_walker`` x ``NUM_WALKERS``   Walk state machine, stale bit, PTE checks         24 x 771
``atu_walk_ctl``                   Dispatch, arbiters for host reads, WC port,       3,137
                                   fills and completions, outstanding and orphan
                                   bits
``atu_walk_cache``                 Two ways in ``fakeram_256x128``, 256 flags of     2,319
                                   sets written since the last clear
``atu_rsp_in``                     512-bit capture at the pins, PTE select by tag    930
``atu_cpl_out``                    16-entry completion queue, hit and walk merge,    2,944
                                   epoch counts, output register
``atu_shootdown``                  32-entry queue in two ``fakeregfile_32x46``,      2,042
                                   stale broadcast, purge control, device send,
                                   done
``atu_ring_node``                  Ring-clock node, handshake crossing               714
``atu_regs``                       Configuration, status, ten 48-bit counters        3,231
``atu_reset_ctl`` and wrappers     Reset synchronizers, full-reset detection, sweep  not counted
                                   and link state, ``atu_clock_gate``,
                                   ``atu_sync``, ``atu_reset_sync``
=================================  ================================================  ==========

The cell figures are Yosys counts of each module synthesized alone, buffers
and ties aside. The walk control figure leaves out its round-robin arbiter
(``atu_rr_arbiter``). Because each module is counted on its own, the figures
do not add up to the flat netlist.

``NUM_WALKERS`` is the sizing parameter and may be set from 12 to 24. The
first synthesis of the flat block gave 42,057 logic cells with 16 walkers and
49,402 with 24, buffers and ties aside, which is 918 cells for each added
walker. Of the allowed sizes, 24 comes nearest to the planned 50,000 cells, and
``NUM_WALKERS`` is set to 24. The number of concurrent walks and of
outstanding host reads equals it, and the walker number is five bits wide at
any size.

Lookup pipeline
---------------

A request that is sampled at edge n passes the stages below. With a
completion credit and no older completion waiting, the device samples the
completion at edge n + 5, one cycle inside the required six.

=====  ===============  ======================================================
Stage  Cycle            Work
=====  ===============  ======================================================
Q0     edge n           The input register captures the request and the
                        current epoch. The request waits in the request
                        buffer, or goes straight on when the buffer is
                        empty.
Q1     n to n + 1       Admission. The set index ``VA[19:12] ^ PASID[7:0]``
                        goes to the address pins of the four TC ways, whose
                        input registers take it at edge n + 1.
Q2     n + 1 to n + 2   The four ways are read, and their data is captured
                        at edge n + 2 in flops beside the read pins.
Q3     n + 2 to n + 3   Each way is compared (valid, parity, PASID, and VPN
                        masked by the entry's page size).
Q4     n + 3 to n + 4   The lowest-numbered matching way is selected, the
                        permissions are checked and the completion is
                        formatted. It is written into the output register or
                        the completion queue at edge n + 4.
=====  ===============  ======================================================

An entry holds the full PASID and VPN[47:12], so a 4 KB, 2 MB or 1 GB entry
can sit in any set and serves the lookups that index there. A large page can
therefore occupy several sets. When several ways match (a 4 KB and a 2 MB
entry over one address), Q4 takes PPN, size and permissions from the
lowest-numbered way alone and does not merge ways. A way whose parity fails
does not match.

Fill and purge slots
~~~~~~~~~~~~~~~~~~~~

The TC ways are single-port, so a fill or a purge step needs two slots: its
read, and three cycles later its write. Admission keeps that write slot free.
A fill first compares its own page (same PASID, base VPN and size) in the set
and rewrites that way if it is there, else an invalid way, else the way that a
free-running two-bit counter points at.

Only one fill or purge step is between its read and its write at a time. A
set therefore never holds one page twice, and no fill can write a set while a
purge step decides what to clear in it. While requests wait, a new step
starts at most every fourth slot, so lookups keep at least two slots in four
under any mix of fills and purges. Fills go ahead of new requests, and a
purge step that a fill has passed takes the next turn, so a stream of fills
does not starve a purge. A purge of all 256 sets takes about 1,024 cycles
(0.93 us) with lookups alone, and up to 2,048 (1.86 us) when fills wait.

Admission and reservations
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline does not stall. A request enters Q1 only when ``cq_can_reserve``
and ``pend_can_reserve`` are both high, no fill or purge holds the slot, and
the slot is not a write slot. The request then holds one completion-queue
entry and one pending-table entry. A hit uses its completion entry and gives
the pending entry back at ``hit_valid``. A miss turns its pending reservation
into an entry and gives the completion entry back at ``miss_push``. Each
result leaving Q4 therefore has a place to go, and fills are not blocked
behind a lookup. A finished walk takes a free completion entry ahead of new
admissions.

Completion order
~~~~~~~~~~~~~~~~

Completions leave in age order. In each cycle with a credit the head of the
16-entry completion queue goes out, and only an empty queue lets the Q4 hit
bypass it into the output register. A hit that cannot leave takes its
reserved entry. A walk completion in the queue therefore leaves ahead of all
hits that reach Q4 after it, however long the stream of hits.

Pending table, walkers and walk cache
-------------------------------------

The pending table is a 128-entry FIFO of misses. A miss entry (tag, PASID,
VPN, access and epoch) is wider than 64 bits, so each entry spans both
``fakeregfile_128x64`` banks. The oldest entry is held in a head register, so
``miss_valid`` and its fields come from flops.

``atu_walk_ctl`` hands the oldest miss to a free walker. A walker reads the
PASID table entry (base from ``PASID_BASE``, 8 bytes per PASID) and then
levels 4 to 1, probing the WC first for the deepest cached table. A leaf may
sit at level 3 (1 GB), level 2 (2 MB) or level 1 (4 KB). A response with
``host_rsp_err`` ends the walk with HOST_ERROR before its data is checked, at
the PASID entry and at every level. A walk that ends in a fault other than a
permission fault returns its completion and installs nothing. Each walker has
at most one host read outstanding, and its tag carries the walker number, the
PTE index in the line and the reset generation. ``host_rsp_ready`` is
therefore high whenever the core is out of reset and its sweep.

The walk cache holds non-leaf entries in two ways of 256 sets, one
``fakeram_256x128`` per way. In place of valid bits it keeps a 256-bit flop
vector that flags the sets written since the last clear. A core reset, or an
invalidation that is not leaf-only, clears the whole vector in one cycle. A
set whose flag is clear reads as empty, and its first install writes both
ways, so a flagged set never holds a way from before the clear. The walk cache
SRAMs therefore need no sweep.

The response is captured at its pins every cycle without an enable, and
``host_rsp_valid`` is registered beside it. In the next cycle ``atu_rsp_in``
selects one 64-bit PTE by tag bits 7 to 5 and registers it beside the
walkers. ``atu_walk_ctl`` then drops or delivers it, and the addressed walker
takes it in the cycle after.

Invalidation and ordering
-------------------------

The tracker takes each invalidation through the steps below in arrival
order. Several invalidations can be at the device at once, matched by queue
index. The message-level rules of this section are model-checked in the
shootdown message model (``make model``). A queue entry whose parity fails is
carried out as a global invalidation of every page with ``leaf_only`` at 0,
and a single flipped bit of its tag is corrected.

Stale marks
~~~~~~~~~~~

In the cycle after an invalidation is accepted, ``atu_shootdown`` presents two
registered copies of it with the size mask already decoded: ``lk_inv_*``
beside the TC channel and ``walk_inv_*`` beside the walkers. In that cycle
the work in flight is marked stale as follows.

* An invalidation that is not leaf-only marks every walk in flight, every WC
  probe and every WC install, whatever its address, because a freed table
  page can lie under any walk. It also clears every WC written flag, and the
  clear wins over a flag set in the same cycle.
* A leaf-only invalidation marks a walk when its PASID matches (or the
  invalidation is global) and its VA[47:30] overlaps the invalidation range.
  A walk is compared at 1 GB granularity because its leaf size is not known
  until it ends.
* Lookup slots and fill slots are compared by their real page range against
  the invalidation range, with a PASID match or global scope.

Each mark is computed on the next state of its register, so a result that
moves between walker, fill slot and cache in the compare cycle carries the
mark with it. The stale bits are clocked even while the clock gate of their
walker is off. A stale walk still returns its completion, with the epoch
that its request took at arrival, but installs nothing in the TC or WC. A
stale fill is dropped. A stale hit completes, because it is older than the
invalidation and leaves before it. A queued miss is never stale, because it
walks later and reads the changed tables.

Purge and set filtering
~~~~~~~~~~~~~~~~~~~~~~~

The purge engine serves the oldest invalidation that has not been purged. It
reads each set it visits and clears the overlapping ways. An invalidation of
one PASID with fewer than 256 pages (``size`` below 8) visits only the sets
``vpn[7:0] ^ pasid[7:0]`` of its pages, plus the sets flagged in a 256-bit
flop vector as possibly holding a 2 MB or 1 GB entry. A large fill sets the
flag of its set. A purge step clears the flag when the set, as it read it and
after its own clears, holds no large entry. That read cannot be out of date,
because no fill writes the set between the step's read and its write. Any
other invalidation visits all 256 sets.

A purge never starts in its invalidation's compare cycle, and the scan reads
each set's flag when it reaches that set. A large fill that is written in the
compare cycle escapes the stale mark, and its flag rises only at the end of
that cycle, so a purge that chose its sets then could skip it and leave the
old entry after done. The queue write and read put the purge start at least
three cycles after the compare cycle.

Epochs and the device send
~~~~~~~~~~~~~~~~~~~~~~~~~~

A request takes ``epoch_current`` (three bits) when the input register
captures it in Q0, and ``atu_cpl_out`` raises the eight-bit count of that
epoch in the same cycle. The count falls when a completion of that epoch
leaves ``dev_cpl``. Taking the epoch at arrival, and not at the TC read, makes
an invalidation wait for a request that arrived before it but was still in
the request buffer. At most 128 + 16 + 24 + 1 + 16 + 1 = 186 requests are in
flight (pending table, completion queue, walkers, output register, request
buffer and input register), so the counts cannot overflow.

``purge_done`` pulses in the write slot of the last set that the purge
visits, whether or not that step clears a way, or right after the scan when
the purge visits no set. In that cycle ``epoch_current`` advances, so a
request captured from the next cycle on belongs to the new epoch.

The invalidation whose purge closed epoch e is sent on ``dev_inv`` once the
count of e is zero and all older invalidations have been sent. No request
joins a closed epoch, so every request that arrived before the purge ended has
then left, and a hit on an entry that the purge had not reached is delivered
before the invalidation. A new purge starts only when the epoch after the
current one has a zero count, so the eight epochs do not wrap onto a busy one.

Done and the persistent state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Done goes to the host after the device acknowledgment and the purge, in
arrival order. The reset generation, and an outstanding bit and an orphan bit
for each walker and each invalidation queue index, are kept in core-clock
flops that only a full reset clears. Outstanding is set by the transfer at
the port itself (valid and ready at the port flop), also in the cycle in
which a core reset clears the output register, so a read or device
invalidation accepted on any edge is recorded. It is cleared by the reply. A
core reset alone sets orphan on each outstanding walker and index. A reply to
a tag or index that is not outstanding, is orphaned, or carries the other
generation is dropped, counted, and clears both bits. A walker or queue index
that is outstanding is not reused, so after a core reset it waits until the
old reply has drained. The queue pointers restart at 0.

The reply path is persistent as well. The capture of ``host_rsp`` (valid, tag
and error) and of ``dev_ack`` (valid, index and generation), the valid, walker
and generation of the PTE select stage, and the logic that updates the
outstanding and orphan bits are reset only by ``full_reset``. The 512-bit data
needs no reset. A reply that is transferred in the first cycles of a core
reset, before its ready falls, therefore still reaches its bits and is
dropped. The counters are held in reset until the core reset ends, so such a
drop is counted after it.

Registers
---------

``atu_regs`` holds ``CTRL``, ``PASID_BASE`` and the ten counters, and sits
behind the ring node's handshake. ``STATUS`` is not stored. It is read from
live state, so it has no reset value. A write to the low half of a counter
clears all 48 bits, as *Nanton-ATU interface*, section "Registers", specifies.

Clocks and modes
----------------

============  ========  =========  ============================================
Clock         ``func``  ``shift``  Domain
============  ========  =========  ============================================
``core_clk``  0.909 ns  10 ns      everything but the ring node, scan chains
                                   0 to 14
``ring_clk``  10 ns     10 ns      ring node, scan chain 15
============  ========  =========  ============================================

The clocks are asynchronous to each other. Setup is checked at SS (0.63 V,
100 C) and hold at SS and FF. Setup uncertainty is 27 ps and hold uncertainty
8 ps on both clocks in both modes. OCV is 5% on cells and nets and 10% on the
SRAMs, whose Liberty views exist only at the typical corner. SRAM
figures in this document are therefore estimates. In ``shift``, ``scan_en``
and ``test_mode`` are held at 1 by case analysis. In ``func`` both are 0.

Flops are swapped to ``SDFH*`` by a database script, and 16 chains are
stitched by location after global placement. The reset synchronizers stay out
of the chains.

Clock gating
~~~~~~~~~~~~

Clock gates are ``ICGx*`` cells behind ``atu_clock_gate``, with the test
enable on ``scan_en``. There is one gate for each walker, each slot group of
the request buffer and the completion queue, each counter bank, and each SRAM
clock pin (6 on the 256x128 macros, 8 on the regfiles). An SRAM gate is
enabled by its access. The enable of each gate includes the synchronized
reset of its domain, so all flops see clock edges during reset.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The core tree is built for the registers. The SRAM clock gates are left out
of balancing and are hung on the register tree after CTS, at the point whose
arrival gives the offset below.

Each SRAM input needs 68 ps of hold at FF: 50 ps from the Liberty, 8 ps of
uncertainty, and about 10 ps of OCV (5% early plus 5% late on some 100 ps of
clock path that the SRAM and the launching flop do not share). The fastest
launch is an ``SDFHx1`` clock-to-output of 26.8 ps at FF (smallest slew and
load in the Liberty), 25.5 ps after the early derate. The SRAM clock must
therefore arrive at least 68 - 25.5 = 43 ps before the clock of any flop that
drives an SRAM input. The target offset is
50 ps at FF, which leaves 7 ps for skew among the launching flops and needs no
hold buffer on the 1,100 SRAM inputs. Clock-tree delays at SS are about 1.9
times those at FF, so the same tree gives about 95 ps at SS. The Q1 path to
an SRAM pin loses that much and keeps 909 - 27 - 50 (setup) - 95 - 55
(clock to output) = 682 ps for the index, the slot select and the wire. The
read path gains the same 95 ps.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asserted
asynchronously. Each port has a four-stage synchronizer in each clock domain:
two ``DFFASRHQNx1`` flops that assert at once, then two ordinary flops, so
reset assertion reaches functional logic synchronously and only the last
stage drives functional flops and clock-gate enables. Functional flops use
synchronous reset, because no ASAP7 scan flop has an asynchronous one. With
``test_mode`` at 1 a mux after the last stage lets the port drive the domain
directly. A domain leaves reset four of its own cycles after its port rises.

=============  ===============================================================
Reset          Effect
=============  ===============================================================
Core alone     Clears the core domain, the configuration and counters (so
               ``CTRL.enable`` is 0), and both sides of the ring handshake,
               the ring side through ``core_reset_ring``. Work in flight is
               lost, queued host invalidations included. The persistent state
               is kept, orphan is set on each outstanding tag and index, and
               the generation flips when the reset ends. The sweep follows.
Ring alone     Clears the ring node and both sides of its handshake, the core
               side through ``ring_reset_core``. The core keeps working and
               keeps its configuration and generation.
Both together  Full reset (``full_reset``), taken once both synchronized resets
               have been high together for 64 core cycles. Clears everything,
               the persistent state included, and sets the generation to 0.
               The host and device are reset with the agent.
=============  ===============================================================

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last until its own domain, the crossing into the other domain and
the handshake between them have all been cleared.

==============================================================  ==========  ==========
Step                                                            Core reset  Ring reset
==============================================================  ==========  ==========
Synchronizer of its own domain, four cycles                     3.6 ns      40.0 ns
Crossing into the other domain, four cycles                     40.0 ns     3.6 ns
Handshake flush (request synchronizer two core cycles,          31.8 ns     31.8 ns
acknowledgment synchronizer two ring cycles, ring-side state
one ring cycle)
Phase of ``ring_clk`` against the port edge, one ring cycle      10.0 ns     10.0 ns
Total                                                           85.5 ns     85.5 ns
==============================================================  ==========  ==========

Both minimums are set to 100 ns, ten ring cycles, which keeps 14.5 ns of
margin.

``atu_reset_ctl`` counts the core cycles in which ``core_reset`` and
``ring_reset_core`` are both high, and raises ``full_reset`` at 64 (58 ns). Two
separate resets that happen to touch therefore leave the generation and the
outstanding bits alone. Both resets pass synchronizers before they are
counted, so the overlap at the ports that reaches the count is not exact, and
the bands at the ports leave margin on both sides of it. Both ports low
together for at least 100 ns is a full reset. An overlap shorter
than 50 ns is a core reset alone and a ring reset alone. Between the two the
agent may take either, and the host and device must be reset as for a full
reset. *Nanton-ATU integration notes*, section "Resets and bring-up", says
what the chip must do in that band.

Sweep and link
~~~~~~~~~~~~~~

When ``core_reset`` falls, the lookup writes all four ways of one TC set
invalid in each cycle. The walk cache needs no sweep, because the reset has
cleared its written flags. ``init_done`` rises when the TC sweep is done,
after 256 cycles (233 ns). No credit is returned, no ready is raised and the
ring node answers retry until then. ``dev_link_up`` rises when ``init_done`` is
high and software has set ``CTRL.enable`` over the ring after writing
``PASID_BASE``, so no request is walked before the base is valid. The link
then stays up until the next core reset. ``atu_req_in`` returns its 16
credits one per cycle, and ``atu_cpl_out`` starts with no completion credits.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. Every input
reaches its flop through at most a shallow enable or select (a ready into the
enable of its output register), and every output comes straight from a flop.

===============================================  ==================  ==============
Ports                                            Outside the block   Inside, less
                                                                     uncertainty
===============================================  ==================  ==============
Device, ``func``                                 40%, 364 ps         518 ps
Host, ``func``                                   42%, 382 ps         500 ps
``host_rsp_data``, ``host_rsp_tag``, revision B  52%, 473 ps         409 ps
``dev_cpl_*``, revision B                        48%, 436 ps         446 ps
Ring, both modes                                 4 ns of 10 ns       6 ns
Scan, ``shift``                                  4 ns of 10 ns       6 ns
===============================================  ==================  ==============

Revision B leaves about 400 ps from pin to flop on the response bus after the
flop's setup, and about 400 ps from flop to pin on the completion after the
clock-to-output. The base floorplan is built to these budgets, so that
revision B moves no flop.

Floorplan
---------

The outline is a 1.25:1 rectangle, taller than wide, at 50% utilization of
cells, taps and macros. The macro area, from the LEF sizes, is as follows.

======================  ===============  =====  ======================
Macro                   Size             Count  Area
======================  ===============  =====  ======================
``fakeram_256x128``     16.72 x 84.0 um  6      8,426.9 um\ :sup:`2`
``fakeregfile_128x64``  8.36 x 33.6 um   2      561.8 um\ :sup:`2`
``fakeregfile_32x46``   6.08 x 16.8 um   2      204.3 um\ :sup:`2`
Total                                    10     9,193.0 um\ :sup:`2`
======================  ===============  =====  ======================

With the 7,197.4 um\ :sup:`2` of cells and taps that synthesis gives, the
core needs 2 x 16,390 = 32,780 um\ :sup:`2`, less the taps that a smaller
core needs. At 1.25:1 that is placed as 161.568 x 201.960 um, the frozen
outline of section "RTL freeze". The regions below were settled by the trial
placements.

==============  ====================  =============================================
Region          Place                 Contents
==============  ====================  =============================================
Device band     West, full height,    Request buffer, completion queue and output
                about 25 um wide      registers in the south and middle, device
                                      invalidation and acknowledgment in the north
TC cluster      Beside the device     Two columns of two ways facing a channel. The
                band, about           left column is MY above R180, the right
                63 x 170 um           column R0 above MX, so all four read-data pin
                                      groups meet at mid-height. Q2 to Q4 sit in
                                      the channel, and the address, enable and
                                      clock pins are at its two ends.
Tracker strip   North-west, above     Tracker logic and both ``fakeregfile_32x46``
                the TC cluster
Pending banks   Centre north          Both ``fakeregfile_128x64``, between the TC
                                      cluster and the walkers, orientation chosen
                                      at the trial placement
Walker region   North-east            Walkers, walk control, host read port
Response        North edge under the  Capture registers and their port buffers,
capture band    response pins, 17     one pin a row in columns of 17 under their
                rows, x 62 to 163 um  pins. The PTE select sits just below.
WC pair         South-east            Two ways facing a channel, R180 and MX, so
                                      their read pins face the walkers
Ring strip      South, about 14 um    Ring node, registers, counters
                high
==============  ====================  =============================================

Macros lie on the placement grid with halos for taps and hold buffers, and
soft blockages cover the channel mouths.
The regfile write masks are tied high, because all writes are whole entries.

Device pins are on the west edge, host pins on the north edge, and ring, scan,
clocks and resets on the south edge. The east edge is empty in the base
revision. Revision B moves ``host_rsp_data`` and ``host_rsp_tag`` to the upper
half of the east edge. A band about 10 um wide along the upper east edge is
kept at low placement density, so that the revision B buffers between those
pins and the capture band fit without moving other cells. The pin order is given in
*Nanton-ATU integration notes*, section "Pins".

Signals route on M1 to M7. Routing blockages keep 32 of each 96 vertical M7
tracks free for the chip mesh, in stripes across the whole block, so the long
buses (response, fill, completion) route on M5 and M6. The stripe pattern is
given in *Nanton-ATU integration notes*, section "Metal and the M7
reservation".

Power grid
----------

The grid has M1 and M2 rails along the rows, M5 and M6 straps, and M8 and M9
straps. M7 carries a 0.544 um strap in each free lane between the reserved
stripes, one net a lane, and the vias from M6 to M8 land on these straps. The
straps take about an eighth of the free M7 tracks. The M5 straps are denser over the regfiles,
whose supply pins are short M4 shapes.

The SRAM power is the Liberty figure of 1.345 pJ per clock edge, 2.96 mW per
clock pin clocked every cycle, plus the estimate that sign-off adds for each
macro.

===============================  ==========  ===============  ==========
Macros                           Clock pins  Liberty, every   Added
                                             cycle            estimate
===============================  ==========  ===============  ==========
TC, 4 x 256x128                  4           11.8 mW          16 mW
WC, 2 x 256x128                  2           5.9 mW           8 mW
Pending and tracker, 4 regfiles  8           23.7 mW          8 mW
===============================  ==========  ===============  ==========

Without clock gates the SRAMs would draw 73 mW. With a gate on each SRAM
clock pin, a hit stream clocks the TC every cycle and the WC at most every
cycle, while the regfiles are clocked only on pushes, pops and invalidations.
The grid is sized for about 50 mW of SRAM power (11.8 + 5.9 + 32) plus the
logic, which the workload run measures.

The static IR drop must stay within 3% of the supply on each rail, counted
inside the block. At the typical corner (0.70 V) that is 21 mV. The SRAM
estimate alone draws about 71 mA per rail. Supply is assumed to come from
bumps 50 um apart on each rail, and each bump is modelled by the M9 points
under its footprint. The bump assumption is stated in *Nanton-ATU integration
notes*, section "Power".

Critical paths
--------------

=====================  ======================================================
Path                   How the pipeline meets it
=====================  ======================================================
TC read, compare and   The SRAM output (218 ps, 240 ps derated) is captured
select                 in Q2 beside the read pins, which meet at mid-height
                       of the channel. Q3 has a full cycle for the four
                       compares, and Q4 for the fixed-priority select, the
                       permission check and the wire to the device band.
512-bit response into  The bus is captured under its pins in the band. Only
the walkers            the selected 64-bit PTE travels to the walkers, a
                       cycle later, and the walker loads it a cycle after
                       that.
Invalidation stale     The invalidation is registered twice, beside the
compare                walkers and beside the TC channel, with its size mask
                       decoded at capture. One compare stage then sets each
                       stale bit.
Completion output      The output register is in the device band at the west
                       edge with no logic after it, which meets the 48%
                       budget of revision B.
=====================  ======================================================

RTL freeze
----------

The RTL is frozen at commit e62eb81. From here on an RTL change needs a reason
from a report, a review or a failing test, and its commit gives that reason.
``NUM_WALKERS`` is 24, set by the first synthesis.

The outline is fixed with it. Synthesis gives 7,020.8 um\ :sup:`2` of cells
and 176.6 um\ :sup:`2` of taps, so with the 9,193.0 um\ :sup:`2` of macros the
rule of section "Floorplan" gives the outline below (run r04).

=========  ==================  ===================  ========================
Area       Width (um)          Height (um)          Area (um\ :sup:`2`)
=========  ==================  ===================  ========================
Die        165.024             206.280              34,041.2
Core       161.568             201.960              32,630.3
=========  ==================  ===================  ========================

The core is 2,992 sites of 0.054 um wide and 748 rows of 0.270 um tall, at 50.2%
utilization and an aspect of 1.2500. The die adds 1.728 um on the west and
east and 2.160 um on the south and north for the pin and tap clearance.

Release 1.1 targets
-------------------

Release 1.1 recovers power and area from the signed-off layout of release
1.0, without a change of function, outline or pins. The targets below hold
for the base and for revision B alike.

==================  ===================  =============================================
Figure              Target               How it is measured
==================  ===================  =============================================
Power               63.0 mW              Sign-off figure ``power_mw``, at TT on the
                                         workload run
Clock power         7.7 mW               Sign-off figure ``clock_power_mw``
Hold cells          1,500                ``scripts/hold_classes.tcl`` on
                                         ``build/flow/atu_final.odb`` and on
                                         ``build/flow/revb/atu_revb_final.odb``,
                                         by class (``make hold-cells`` on the
                                         base, ``make own-checks-revb`` on
                                         revision B)
Cell area           8,500 um\ :sup:`2`   Sign-off figure ``cell_area_um2``
Setup and hold      met                  Sign-off, setup at SS and hold at FF in both
                                         modes
Clock limits        met                  Sink slew 60 ps and port register skew
                                         45.5 ps in sign-off's ``clocks`` check, met
                                         by the tree as the ``cts`` stage builds it
==================  ===================  =============================================

Every target except the two timing rows is a maximum. The clock limits must
hold without help from the timing ECO, which adds, removes, resizes or moves
no clock buffer, inverter or gate. The three sign-off figures stand as goals
in ``signoff/atu.toml`` and ``signoff/atu_revb.toml``.

Release 1.1 starts from the figures of release 1.0 below (run r14, with the
hold cells counted on its final databases).

==================  ======================  ======================
Figure              Base                    Revision B
==================  ======================  ======================
Power               65.8 mW                 67.6 mW
Clock power         9.6 mW                  9.6 mW
Hold cells          2,977                   2,977
Cell area           8,805.6 um\ :sup:`2`    8,858.8 um\ :sup:`2`
Setup at SS         +1.1 ps                 +1.0 ps
Hold at FF          +1.5 ps                 +1.5 ps
==================  ======================  ======================

Revision B counts 488 cells of the response bus as hold cells, which its ECO
turned from hold cells into buffers in place.
