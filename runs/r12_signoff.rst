r12: sign-off of the first clean route
======================================

``make signoff FLOW_THREADS=8 SIGNOFF_CORES=6`` at commit ddd13fe, the
commit that made r12's route, before the timing ECO stage existed: fill and
GDS from the routed database, then ``signoff run signoff/atu.toml`` whole in
both modes at every corner. The run took 31 minutes. It ran in a separate
checkout, so sign-off had no lock to compare and called ``lock`` not
applicable. The own checks that ``make signoff`` runs after it all passed,
and each failed on its bad copy: scan shift through all 16 chains in 137 s,
the four-state run, the SLVT share (13.7%), the clock report in six sessions
(port registers within 15.8 ps of the mean, tree slew 64.9 ps and sink slew
48.6 ps at SS) and the final floorplan check, 20 items.

Verdict
-------

``SIGNOFF FAIL atu (not signed off): 23 passed; failed: routing, drc, lvs,
electrical; open: slack, record; not applicable: lock, frozen, antenna,
levels, faults``

Routing, DRC, LVS and electrical failed only on their rows in
``signoff/pending``, which had nothing under them any more. Those rows are
removed. Every other item of these checks passed:

============  ==========================================================
Check         Result
============  ==========================================================
routing       0 violations, 0 opens of 61,359 signal nets, 0 shorts,
              no net above M7
drc           258 rules on 72 of 357 windows. The 50,299 markers lie in
              17 rules that stock blocks break too and are not judged.
lvs           0 shorts, 0 opens of 61,361 nets, every port labelled. The
              kit has no LVS deck, so metal and vias were traced to the
              cells' pins and no device was extracted.
electrical    no slew or capacitance miss at any corner. Worst slew
              0.3116 ns at SS (limit 0.32), worst load 16.67 fF (23.04).
antenna       not applicable, the kit has no antenna rules
============  ==========================================================

Timing, with sign-off's SPEF:

==================  ============  ==========================================
Check               Slack         Path
==================  ============  ==========================================
setup, func, SS     -15.6 ps      ``u_shootdown/walk_pasid_q[19]`` to
                                  ``u_walk_ctl/fill_ppn[19]``, 5 endpoints,
                                  -41.9 ps in all
hold, func, FF      -3.4 ps       ``host_inv_data[28]`` to
                                  ``u_shootdown/stage_data_q[28]``,
                                  2 endpoints
hold, shift, FF     -3.4 ps       the same path
setup, func, TT     +206.1 ps
output hold, FF     +38.3 ps
==================  ============  ==========================================

Other figures: IR drop 1.25% on VDD and 1.39% on VSS (9.7 mV), power
65.8 mW at TT on the workload with 41.9 mW in the macros and 9.6 mW in the
clock network, register skew to the mean at the port registers 28.1 ps at
SS (bar 45.5), worst clock-pin slew 54.8 ps at TT (limit 60), coverage
99.55% of lines and 99.25% of branches, mutants 26 of 30 and 16 of 20 in
control logic, gate-level simulation 24 of 24, 23 passing checks in all.

The timing ECO stage
--------------------

On r12's routed database and sign-off's SPEF of it, the ECO stage read the
same worst slacks as sign-off (setup -15.6 ps, hold -3.2 ps against -3.4 ps)
and repaired them by sizing, Vt and pin swaps and 66 hold cells, to 0.0 on
placement estimates of the changed nets. Its first try stopped in setup
repair with RSZ-0074, since buffering builds trees from global routes that a
routed database does not hold; setup repair now uses sizing and swaps alone.
Its detailed route then met DRT-1231 on the SE pin of
``u_walk_ctl/u_walker[4].u_walker/vpn[34]``, destroyed that net's wires and
started again, and the second start reprocessed the whole block: 1,915
violations after pass 0 and 1,384 after pass 1, at 28 GB. It was stopped in
pass 2 to leave the machine to the sign-off run. Why a change of 226 nets
reopened the whole route is not known yet.
