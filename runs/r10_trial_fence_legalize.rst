r10 (trial): where the response capture is packed
=================================================

A third look at the packed west end of the response fence, judged at
detailed placement, on top of commit 244b0f7 with 4 threads from the r05
floorplan and placement redone at 4 threads. Its unfinished flow changes are
kept as ``r10_trial_fence_legalize.patch`` in this folder; they stop the
stage (see below) and are not in the flow.

The capture flops (the sequential cells of ``u_rsp_in``) counted in 5 um
columns of x, from the global placement (``scan_stitch`` database) and after
legalization (``detail_place`` database)::

  x (um)            60  65  70  75  80  85  90  95 100 105 110 115 120 125 130 135 140 145 150 155 160
  global placement  24  26  30  25  25  19  25  34  39  29  46  42  37  33  27  23  29  26  29  28   -
  legalized          -   -   -   -   -   -   - 120  97  96  21   -   -   1   2   -   -   1  68 125  65

The global placer spreads the flops under their pins, which run from x 60 to
163 um, 174 of the 596 west of the fence (x 95.3 to 163.3 um). The
legalizer then puts every one of them against one of the fence's two side
edges and leaves its middle empty; the port buffers, and the hold cells
after the tree, join them there. The installed OpenROAD legalizes the cells
of a group with its group placement (``placeGroups``, with ``brickPlace1``
and ``brickPlace2`` among its symbols), which matches what is seen. So the
packing that held up detailed routing in r07 comes from the legalization of
the fence, not from the hold cells or the fence's size, which is why the
trials r08 and r09 did not change it.

Two ways round it were tried at this stage:

- Each capture flop and its port buffer set under its pin, scaled into the
  fence's width, in twelve lanes (522 flops): the legalizer moved them back
  to the same two ends (same counts as above).
- The fence's cells taken out of their group for the legalization (brought
  inside the fence, the region made inclusive meanwhile) and put back after:
  the placement check then failed for all 2,040 fenced cells (DPL-0008,
  "Region placement check failed"), so the legalizer had put them outside
  the fence. The cause was not found in this session.

What it decided: the next attempt legalizes the response capture without the
group placement, and must keep the fenced cells inside the fence when it
does.
