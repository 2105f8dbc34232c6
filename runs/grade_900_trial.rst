900 MHz grade, trial
====================

The grade's first layouts used the 800 MHz block's floorplan scripts, pins,
grid and flow settings unchanged, with ``clk`` at 1.111 ns from
``grade_900/design.json`` and SLVT allowed in repair. Both runs went from
synthesis to GDS in the grade's own folder, with 8 threads for placement and
routing.

Run ``grade_first`` took release 1.3's RTL with an empty grade patch (commit
``fd09690``), and ran the sign-off command on it in every mode (``signoff run
signoff/line_scheduler_900.toml``, 90 minutes at ``-j 6``). Run
``grade_trial`` took the grade's RTL with its three changes (the patch of
``585ead7``) to 6_final in a side folder.

=========================  ==========================  ==========================
Stage (slow setup WNS,     ``grade_first``             ``grade_trial``
fast hold WNS)             release 1.3's RTL           grade RTL
=========================  ==========================  ==========================
Synthesis estimate         -207.2 ps                   -76.4 ps
3_place (ideal clocks)     +38.2 ps, -11.5 ps          +76.7 ps, -12.5 ps
4_cts (after repair)       +54.1 ps, +15.0 ps          +40.9 ps, +15.0 ps
5_1_grt (after repair)     -240.0 ps                   -127.3 ps
6_final                    -25.1 ps, +15.0 ps          +39.9 ps, +15.0 ps
Slew over the limit        44 pins (flow's report)     0 pins
Cells, final               73,474                      72,005
SLVT share, final          2.06%                       2.74%
Utilization, final         61.4%                       61.4%
=========================  ==========================  ==========================

The placed timing at SS, with scan flops, clock gates, OCV and uncertainty in
and ideal clocks, was +76.7 ps for the grade's RTL, well inside 5% of the
period (55.6 ps), so both went on to routing. In the trial the flow's own
timing met the period at 6_final with no repair left over.

Sign-off on release 1.3's RTL
-----------------------------

The run gives the grade's baseline. Timing passed in every mode and corner,
and so did the frozen ports, pins, pin order and outline against release
1.1's layout, power, IR drop, routing and DRC:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 679 s
   FAIL  bench        15 of 16 items passed, 1582 s
           fail run/test=merge: BENCH FAIL, after: ERROR cycle 42917: only 449 lines per 1000 cycles
           returned while a same-page stream merged
   FAIL  electrical   13 of 25 items passed, 2855 s
           fail slew/func/SS: 40 pins over; worst _092959_/A1 0.6746 ns (at most 0.32)
   PASS  slack        84 of 84 items passed, 2865 s
   PASS  power        4 of 4 items passed, 2922 s
   PASS  ir           2 of 2 items passed, 3311 s
   SIGNOFF FAIL line_scheduler_900 (not signed off): 24 passed; failed: bench, coverage, mutants,
   gatesim, electrical, record

Setup slack was +9.6 ps at SS in ``func`` and ``mbist`` and hold +14.4 ps at
FF. Power at the workload was 67.99 mW (42.14 mW of it in macros) and the
worst rail dropped 1.32% (9.22 mV). The merge run failed as finding P4 said,
which also failed coverage, mutants and the gate-level merge runs. The slew
misses were long wires that the routed repair left, most of them on the return
path's long axis. ``record`` failed because ``runs/signoff.csv`` has no row for
the grade yet.

In the flow's own timing the worst paths at 6_final were the ``cpl_tag``
outputs (-25.1 ps) from output registers placed 216 um from their west pins,
and the die tracker's ``event_queue_slack`` (-11.1 ps, 24 levels). Sign-off's
timer met both, and its own worst path is +9.6 ps.

The grade's RTL
---------------

The three changes and their reasons are in *Line scheduler specification*,
section 900 MHz grade. In the trial every slew met its limit, and the return
lane from the FIFO macros, which was -127 ps after global route and -194 ps
before the routed repair, met after it. The grade's RTL passed every bench run
at 1.111 and 1.25 ns, ``+test=deadline`` at seeds 1 to 40 and ``+test=merge``
at seeds 1 to 8 at 1.111 ns (480 to 491 lines per 1000 cycles in the merge
window, against 449 before).

The placement congestion estimate of the trial shows 4,085 grid edges over
capacity against 1,551 for release 1.1's layout, most of them in the middle of
the die where the completion wires run west, and detailed routing still ended
with no marker.
