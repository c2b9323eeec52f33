Runs
====

Each row is one run of the flow that decided something. Timing is at the SS
corner in ``func`` mode, WNS and TNS for setup, and Hold the worst hold slack,
at SS with ideal clocks until the clock tree exists and at FF after it. Area is the standard-cell area
without macros. A dash marks a figure that the stage reached does not give.

=====  =========  =================  ========  ========  =======  ========  ======  ===========
Run    Commit     Stage reached      WNS (ps)  TNS (ps)  Hold     Overflow  DRC     Area (um2)
=====  =========  =================  ========  ========  =======  ========  ======  ===========
r01    1d51019    synthesis          \-        \-        \-       \-        \-      6,049
r02    858a37d    detailed place     -4.1      -37.9     +27.4    \-        \-      7,002
r03    858a37d    global route       -0.6      -1.0      met      0         \-      \-
r04    0b311a5    detailed place     -40.3     -2,069    +26.0    \-        \-      7,021
r05    e62eb81    global route       -21.8     -22.3     met      0         \-      \-
r06    0a926eb    detailed route     \-        \-        \-       0         6,404   \-
r07    03e277d    sign-off, pass 1   -59.4     -669      -7.9     0         9,444   9,003
r08    ffa7d23    global route       -17.2     \-        -52.8    0         \-      \-
r09    0721282    global route       -35.1     -78.6     -7.6     0         \-      \-
r10    244b0f7    detailed place     \-        \-        \-       \-        \-      \-
r11    ce217f4    detailed route, 0  0.0       0.0       met      0         16,977  \-
r12    ddd13fe    sign-off           -15.6     -41.9     -3.4     0         0       8,798
r13    a248c9b    sign-off, ECO      -23.4     -754      +3.9     0         0       8,798
r14    7fc066f    sign-off, ECO      +1.1      0         +1.5     0         0       8,806
r15    17fc267    sign-off, clean    +1.1      0         +1.5     0         0       8,806
r16    ab52c1d    measurement        \-        \-        \-       \-        \-      8,806
r17    d7358f8    ECO, partial       -2.1      -2.1      +3.6     0         0       8,600
r18    a11422c    global route       -0.1      -0.1      met      0         \-      \-
r19    a11422c    global route       0.0       0.0       met      0         \-      \-
r20    ab52c1d    tree stage         -73.8     \-        \-       \-        \-      \-
r21    d9d8290    sign-off, whole    -2.1      -2.1      +3.6     0         0       8,600
=====  =========  =================  ========  ========  =======  ========  ======  ===========

Records
-------

.. toctree::

   r01_first_synthesis
   r02_first_placement
   r03_clock_tree_global_route
   r04_placement_spread_pins
   r05_clock_tree_route_from_make
   r06_first_detailed_route
   r07_first_signoff
   r08_trial_fence_strip
   r09_trial_input_hold_at_route
   r10_trial_fence_legalize
   r11_capture_band
   r12_clean_route
   r12_signoff
   r13_rebuild_and_eco
   r14_clock_mending_eco
   r15_clean_checkout
   r16_base_split
   r17_tree_to_its_loads
   r18_trial_input_lead
   r19_trial_scan_arrival
   r20_trial_gate_copies
   r21_signoff_by_item
