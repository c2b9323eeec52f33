r08 (trial): the response fence over the whole host strip
==========================================================

Run r07 left three quarters of its routing violations at the west end of the
response fence, where legalization had packed the capture flops, their hold
cells and the port buffers into every site. This trial, on top of commit
ffa7d23, tried to give those cells room. Its changes to the flow scripts are
kept as ``r08_trial_fence_strip.patch`` in this folder (``git apply`` from the
project root); they are not in the flow, for the reasons below. Every stage
ran with 8 threads in a separate build folder.

Cell padding
------------

One free site on each side of each fenced cell, set by
``dpl::set_padding_inst`` before legalization, stopped the detailed placer
with a segmentation fault in ``PlacementDRC::checkPadding`` while it placed
the fence group. Global padding (``set_placement_padding -global``) stopped it
in the same place, and padding by master moved no cell. Padding is therefore
not usable with this fence on the installed OpenROAD.

The fence over the host strip
-----------------------------

The fence was made 17.8 um tall instead of 13.0 um, down to the halo of the
pending banks (fence area 1,210 um2 for the 427 um2 that it held in r07). The
global route then had no overflow, after 14 to 21 extra iterations, but the
timing estimate at global route fell apart on the fence's clocks:

=============================================  ========  =========  =========
Figure                                         r05       Trial A    Trial C
=============================================  ========  =========  =========
Fence clock handling                           stock     stock      split
Hold at FF after the tree (placement wires)    -2.8 ps   \-         -1.7 ps
Setup at SS at global route, before repair     -72.0 ps  -94.7 ps   -133.1 ps
Hold at FF at global route, before repair      -16.8 ps  -95.5 ps   -95.6 ps
Setup at SS after repair                       -21.8 ps  \-         -17.2 ps
Hold at FF after repair                        met       stalled    stalled
=============================================  ========  =========  =========

Trial A changed only the fence. The worst hold paths ran from the host
response pins to the capture flops, whose leaf clock buffers the exclusive
fence had pushed out: ``clkbuf_leaf_263_core_clk_regs`` stood at (93.0,
198.2 um), west of the fence, and its net reached its flops with 67.7 ps of
wire delay and a 203 ps edge at the fast corner. Hold repair then stopped
improving at -55.7 ps on the scan inputs of the capture flops.

Trial B let a clock buffer whose loads all lie in the fence join it (19
buffers); hold before repair was still -84.0 ps. Trial C counted 44 leaves
that drive flops both in and out of the fence, which that rule leaves
outside.

Trial C split each such leaf (44 of them): the fenced loads moved to a new
buffer inside the fence, driven from the leaf's own input net. At the tree
stage, on placement wires, setup and hold were then met within 8.3 and 1.7
ps. At global route the input wires of the new buffers came out at 76 to 120
ps (``fence_clock_branch_18``: 120.3 ps for 11.8 fF of load), so the fence
flops were clocked up to 120 ps late. Setup repair reached -17.2 ps. Hold
repair, with a 15 ps margin, took the hold total from -9.5 ns to -0.26 ns and
then moved on for over 2,000 moves with the worst endpoint at -52.8 ps
(``u_rsp_in/line_tag[8]`` scan input); ``-max_iterations 1000`` did not end
it, and the run was stopped by hand. No detailed route was run.

What it decided: a fence over the whole host strip moves the trouble from
detailed routing to the clock of the fence's flops, whose wires the global
router takes through the crowded area under the 524 response pins. The flow
keeps the 13 um fence of r05 and r07. This is the first of the attempts at a
clean detailed route; the next ones start from the r07 placement and spread
its cells within the present fence.
