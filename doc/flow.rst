Implementation flow
===================

The block is synthesized by OpenROAD-flow-scripts on the ASAP7 kit and is then
taken through the team's own OpenROAD stages. Each stage reads the database of
the stage before it and writes its own under ``build/flow/``. A stage is run
again only when the content of one of its inputs changes, so you can edit a
comment in a script without losing the placement.

Running the flow
----------------

Run the targets from the project root. Every run uses eight threads, which you
can change with ``FLOW_THREADS``; the stages repeat exactly at a fixed thread
count, and the count enters each stage's input hash. No stage may take more
than 20 GB, except detailed routing, which may take 36 GB.

=====================  ================================================================
Target                 Result
=====================  ================================================================
``make synth``         ``build/flow/synth.odb``, the flat netlist ``atu_synth.v`` and
                       the cell count in ``COUNT.txt``
``make floorplan``     outline, macros, pins, taps and blockages
``make pdn``           power grid
``make place``         scan swap, global placement, scan chains, repair and detailed
                       placement
``make timing-place``  ``build/flow/timing_place.rpt``, slow corner, functional mode
``make flow-ci``       the flow through global placement and scan stitching, then the
                       floorplan check on that database and on a broken copy of it
``make cts``           clock trees, port and SRAM branches, repair at both corners
``make route``         global route with repair and antenna repair, then detailed
                       routing; ``FLOW_ROUTE_END_ITER=N`` stops the router after pass
                       N and keeps its violations
``make timing-eco``    sign-off's parasitics of the routed block
                       (``make route-parasitics``), then the timing ECO stage
``make final``         fill, supply connection, ``atu_final.odb``, DEF and GDS
``make signoff``       ``make final``, revision B, the views of both revisions, the
                       bump feed points, ``signoff run`` on both configurations,
                       then the own checks of both revisions with their bad copies
                       and the views acceptance; ``SIGNOFF_FLAGS=--record``
                       records the figures in ``runs/signoff.csv``
``make clock-report``  insertion delay, skew at the port registers and clock-pin slew
                       on the final layout, at each corner and mode;
                       ``make clock-report-revb`` on revision B's
=====================  ================================================================

Synthesis takes its sources from ``design.json``. To try the flow on other
sources, set ``ATU_VERILOG`` and ``FLOW_BUILD`` on the command line.

Stages
------

==================  ==================================================================
Stage               Work
==================  ==================================================================
``synth``           Yosys through ORFS at the WC corner, LVT first with SLVT allowed,
                    units kept apart so that cells keep their instance path.
                    ``DFFHQx4`` is not used, because it has no scan twin.
``floorplan``       Outline from the synthesized area, macros, rows and taps,
                    channel-mouth and east-band blockages, M7 stripes and pins.
``pdn``             Rails on M1 and M2, straps on M5 to M9, SRAM grids.
``scan_swap``       Every ``DFFHQN`` flop is rebuilt as the ``SDFH`` of the same drive.
``global_place``    Response capture registers placed under their pins, then timing-
                    and routability-driven placement at a density of 0.6.
``scan_stitch``     Sixteen chains by location, 15 strips by x and one ring chain. Inside
                    each 15 um window of a strip's loop, the flops of one clock gate
                    follow each other, so few hops cross between gated branches.
``detail_place``    Port buffers (the response ones beside their registers), one tie
                    cell per tied pin, electrical repair, legalization.
``timing_place``    Setup and hold report with ideal clocks.
``cts``             Clock gates moved among their registers; trees from BUFx4f to
                    BUFx12 with leaves of up to 30 registers on a BUFx8 and no
                    dummy loads, wires estimated on M5; the scan chains reordered
                    by clock leaf; SRAM clock gates hung on the register tree at a
                    lead for their hold; late port registers moved to branches;
                    tree buffers with an edge over 40 ps at SS sized up and a
                    sibling leaf for the registers of a leaf net whose clock pin
                    edge exceeds 40 ps; setup repair at SS, a clock buffer for the
                    registers under 25 ps of setup slack whose own paths and hold
                    allow it, and hold repair at FF.
``global_route``    Routing on M2 to M7 out of the M7 stripes, repair on the routed
                    estimates, antenna repair.
``detail_route``    Detailed routing on M2 to M7, the violation report
                    ``detail_route_drc.rpt``, and a check that no signal shape
                    stands in an M7 stripe.
``eco``             On the routed block with sign-off's SPEF at SS and FF: repair
                    of slew and capacitance, setup at SS with 10 ps in hand, and
                    hold at FF; legalization of the changed cells only; a
                    check that every clock cell keeps its master, place and nets;
                    new wires for every changed net and for the signal nets of the
                    cells beside each change, while the clock nets keep theirs
                    (routed under the default rules, their non-default rule given
                    back afterwards); and detailed routing, which may leave no
                    violation. The stage adds, removes, resizes and moves no clock
                    cell.
``finish``          Filler cells, supply connection, the final database, DEF and
                    GDS, from the ECO's database.
==================  ==================================================================

``scripts/drc_map.py build/flow/detail_route_drc.rpt`` sums the router's
violations by type, layer, 10 um bin and net, which shows where a route is
held up.

Each stage stops with an error when a constraint matches nothing, when an
endpoint is left untimed, when a macro is loose, off the site grid, outside the
core or on another macro, or when a supply pin is not on its net.

The flow reads ``constraints/atu_func.sdc`` with ``scan_en`` and ``test_mode``
free and timed against ``core_clk``, so that placement and repair also see the
shift paths. The timing report reads the same file as sign-off does, with both
pins held low.

Outline
-------

The core holds the synthesized cells, the taps and the ten macros at 50%
utilization, and is 1.25 times as tall as it is wide. The taps depend on the
outline, so the floorplan estimates them twice. Of the widths within ten sites
of the result, it takes the one whose height, snapped to rows, comes closest to
1.25. The die adds 2.16 um north and south and 1.728 um east and west, which
keeps the same aspect. The figures below are from the synthesis of the full
RTL with 24 walkers.

===========================  =====================
Item                         Value
===========================  =====================
Standard cells               7,002 um²
Taps                         177 um²
Macros                       9,193 um²
Core                         161.568 x 201.960 um
Core area                    32,630 um²
Utilization                  50.2%
===========================  =====================

Floorplan
---------

The four TC ways stand in two columns beside the 25 um device band on the
west edge. The left column is MY above R180 and the right column R0 above MX,
so the read pins of all four ways face the 26 um channel between the columns
and meet at its mid-height. The lower ways stand on the south edge. The two
shootdown banks sit on top of the TC cluster, above its channel, and face a
channel of their own (MY and R0). The pending banks stand east of the TC
cluster, 20 um below the north edge, as a second facing pair. The WC pair stands
flush with the east edge, 24 um above the south edge, as R180 and MX, so that
its read pins face its channel and point north toward the walkers.

Every macro lies on the site grid with its first signal pin on an M4 track,
which needs a half-pitch shift for the mirrored orientations. Rows keep 2 um
clear of each macro. A row between a macro and its east or west neighbour is
either absent or at least 14 um long, so every row keeps its taps.

Soft blockages cover the ends of the TC and WC channels, and a soft 10 um band
runs along the upper east edge, from mid-height to the capture band, for the
buffers of revision B. Tracks 32 to 63 of every 96 on M7 carry routing
obstructions over the whole die and are left to the chip mesh.

The response capture registers and their port buffers are placed by script
(``flow/capture.tcl``) in a band of 17 rows (4.59 um) under the response pins,
x 62.2 to 163.3 um. The pins, west to east, are dealt into columns of 17, one
pin a row from the top. Each register sits just east of its port buffer, which
sits at its pin's x, so the input wire is a short M5 drop. The column pitch is
3.26 um for a 1.67 um pair, and the rest is left for the hold and repair cells
of the same bits. Both cells are FIRM, so no legalization moves them, and a
soft blockage over the band keeps the global placer's other cells out. The PTE
select lands just below the band. An exclusive fence was used before, but the
legalizer's group placement packed its cells against the fence's side edges,
and the packed columns did not route.

Pins
----

Pins are spread evenly over their span of the edge, on M4 on the west edge and
on M5 on the north and south edges, with one empty slot between groups.

=====  ======================================================================
Edge   Order
=====  ======================================================================
West   From the south: the request channel beside the lower TC ways, the
       completion channel at the height where the read pins meet, then
       ``dev_link_up``, the invalidation and the acknowledgment channels.
North  From the west: host invalidation and done over the tracker strip, host
       reads, then the response channel over its capture band.
South  Scan chains 0 to 6 under the device band. The rest share the stretch
       east of the TC cluster: chains 7 to 14, ``scan_en``, ``test_mode``, the
       ring input, the clocks and resets, the ring output and chain 15.
East   Empty in the base revision.
=====  ======================================================================

Power grid
----------

The cell rails on M1 and M2 are joined to vertical M5 straps and horizontal M6
straps at a 5.4 um pitch. M8 and M9 straps are 1.6 um wide at an 8 um pitch
and form the block's supply pins. M7 carries 0.544 um straps only in the free
lanes between the reserved stripes, one net a lane, so every via through M7
lies outside the stripes. The via arrays between M6 and M9 are spaced to the
deck's cut rules. The SRAM supply pins are M4 rails, reached from M5, and the
regfiles get M5 straps three times as dense as the rest of the block.

Scan
----

The swap keeps the D, CLK and QN connections of each flop and ties SE to
``scan_en``. The eight ``DFFASRHQNx1`` flops of the reset synchronizers stay out
of the chains. After global placement, the core flops are cut by x into 15
strips of equal count and the ring flops form chain 15. Each chain is a loop,
up the west half of its strip and down the east half, so that it starts and
ends at the south edge. No chain ends on the first stage of a synchronizer. SDFH
drives only QN, so every stage inverts. Once the clock tree is built, the tree
stage keeps each chain's flops and reorders them so that the flops of one clock
leaf follow each other and a hop that must change leaves goes to a sibling leaf
or the nearest one. A hop inside one leaf needs no hold delay.
``build/flow/scan_chains.txt`` lists each chain in shift order, as the tree
stage leaves it.

Hand-off views
--------------

Run ``make views`` once the finish stage has written ``build/flow/atu_final.odb``.
It writes the views that chip integration reads into ``build/flow/views/base/``.
``make views VIEWS_REVISION=revb`` does the same for revision B from its ECO
database, into ``build/flow/views/revb/``. ``make signoff`` builds the views of
the base, because sign-off holds the committed copies to them.

==================================  ===============================================
File                                Content
==================================  ===============================================
``atu.gds``                         The finish stage's layout
``atu.lef``                         Abstract with every signal pin and the M8 and
                                    M9 supply straps as pins
``atu.v``                           Netlist without supply pins, fillers or taps
``atu_pg.v``                        Netlist with supply pins and every cell, for LVS
``atu_SS.lib``, ``atu_TT.lib``,     Timing models in functional mode
``atu_FF.lib``
``atu_SS.spef``, ``atu_TT.spef``,   Extracted parasitics
``atu_FF.spef``
``atu.sdc``, ``atu_func.sdc``,      The constraints, as the flow and sign-off read
``atu_shift.sdc``                   them, with revision B's own mode files beside
                                    them in its folder
==================================  ===============================================

Sign-off proves the final netlist of each revision equal to the synthesized
netlist at every compare point. Against the RTL it proves 32,608 of 32,667
points in both revisions, and the other 59 (55 register next states in
``u_lookup`` and ``u_walk_cache``, 4 SRAM write-data pins) rest on 64 random
runs of 20,000 cycles, which showed no difference. Both comparisons hold
``scan_en`` and ``test_mode`` at 0.

``make views-copy`` copies the abstract and the three timing models into
``views/base/`` (or ``views/revb/``) for committing. Copy them again whenever
the final layout changes, or sign-off's ``rebuilt`` check fails.

The abstract is written with ``-bloat_occupied_layers``, so that every layer the
block uses is obstructed over the whole block and the top routes nothing through
it. The reserved stripes on M7 are then cut out of the M7 obstruction, because
the chip mesh runs in them over the block, and M8 and M9 are obstructed only
between the supply pins. The default abstract would not serve
here. It obstructs only the block's own shapes with a margin, which leaves gaps
in the lower layers, and it copies the block's M7 routing obstructions, which
closes the stripes.

Each timing model is written in an OpenROAD session of its own that reads only
its corner's Liberty. With several corners loaded, the fast model would get the
slow corner's clock-to-output. The session extracts the parasitics with the
kit's OpenRCX rules, reads them back and then reads
``constraints/atu_func.sdc`` with propagated clocks and both test pins held low.
The kit has one set of extraction rules, so the three SPEF files are the same.

``write_timing_model`` adds the delay of the SDC's driving cell to every arc,
the clock insertion delay included, and the top would count it a second time.
The session therefore ignores ``set_driving_cell`` while it reads the SDC, and
the constraint files keep the driving cell for the flow and sign-off. The models
carry no derating either, because ``write_timing_model`` sets the SDC's derates
aside, and the top applies its own. The SRAM Liberty exists only at the typical
corner, so the SRAM timing in the SS and FF models is an estimate. In
functional mode ``scan_en`` and ``test_mode`` are constant and have no arcs.

The copies of the constraints source ``/opt/signoff/sdc.tcl``, which places the
port budgets at the mean clock arrival. Set ``::clock_tree_built`` to 1 before
you read them against the routed block.

A database without routed wires, such as the clock tree's, gets placement
estimates in place of extraction, and each timing session warns about it. Such
views serve only a trial at the top.
