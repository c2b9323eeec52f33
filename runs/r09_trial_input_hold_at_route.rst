r09 (trial): hold on the input paths repaired at global route only
==================================================================

The second attempt at the packed west end of the response fence (runs r07 and
r08). At the tree stage, hold repair put 940 HB4 cells on the host response
inputs, and they joined the fence beside their capture flops. This trial,
on top of commit 0721282, hid the paths from the input ports from hold repair
at the tree stage (a ``set_false_path -hold`` that lives only in that
session, taken off again at once), so that their hold was repaired at global
route alone. Its change is kept as ``r09_trial_input_hold_at_route.patch`` in
this folder. The stages ran with 4 threads, from the r05 floorplan and
placement redone at 4 threads, so the figures are close to but not equal to
those of r05.

================================================  ========  ==========
Figure                                            r05       r09 trial
================================================  ========  ==========
Hold cells at the tree stage                      4,615     3,532
Of them in the response fence                     931       80
Setup at SS at global route, before repair        -72.0 ps  -46.7 ps
Hold at FF at global route, before repair         -16.8 ps  -65.3 ps
Repair cells joining the fence at global route    19        799
Setup at SS after repair                          -21.8 ps  -35.1 ps
Hold at FF after repair                           met       -7.6 ps
Global route overflow                             0         0
Fence cells                                       2,990     2,919
Fence cell area (um2)                             427       419
================================================  ========  ==========

The r05 column gives the r05 and r07 figures (the fence counts are r07's,
on the same placement). The map of cell area in 5 um columns above y = 180 um
is the same as in r07: the fence's columns from x 95 to 115 um hold 59 to 65
um2 of the 64.8 um2 that they have room for, and those from x 125 to 150 um
next to nothing.

What it decided: the global route estimate needs the same input hold delay
as the tree stage did (878 HB4 cells in the fence), so moving the repair
changes neither the count nor the packing, and timing at global route is
worse. The flow is left as it was. The packing comes from where the capture
flops stand, at the west end of the fence, before any hold cell is added; the
next attempt places them along the fence in the order of their pins.
