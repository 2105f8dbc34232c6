900 MHz grade, full pass
========================

Run ``grade_full`` took the grade's RTL (``grade_900/rtl.patch`` at
``585ead7``) from synthesis to GDS in ``build/grade_900`` and ran ``signoff
run signoff/line_scheduler_900.toml --record`` on it in the four modes, at
``-j 8`` in 80 minutes. Its layout is the trial's, byte for byte, since the
flow repeats exactly at a fixed thread count. The run wrote the grade's first
row of ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 883 s
   PASS  coverage     4 of 4 items passed, 506 s
   PASS  frozen       4 of 4 items passed, 577 s
   FAIL  electrical   21 of 25 items passed, 2153 s
           fail slew/func/SS: 11 pins over; worst u_buffer3.u_read_bound.gen_bit[100].u_cell/B
           0.3439 ns (at most 0.32)
   PASS  slack        84 of 84 items passed, 2166 s
   PASS  power        4 of 4 items passed, 2735 s
   PASS  gatesim      24 of 24 items passed, 3107 s
   PASS  ir           2 of 2 items passed, 3653 s
   FAIL  mutants      1 of 2 items passed, 3837 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  clocks       32 of 32 items passed, 4763 s
   SIGNOFF FAIL line_scheduler_900 (not signed off): 27 passed; failed: mutants, electrical

Figures
-------

=========================================  ==================  ==================
Figure                                     800 MHz, release    900 MHz,
                                           1.4                 ``grade_full``
=========================================  ==================  ==================
Setup, func and mbist at SS                +77.9 ps            +51.8 ps
Setup, shift and capture at SS             +4,875 ps           +4,938 ps
Hold at FF, every mode                     +17.6 ps            +14.2 ps
Clock-pin slew at typical                  42.3 ps             50.0 ps
Clock skew                                 46.3 ps             50.2 ps
Port register skew                         24.4 ps             28.7 ps
Power at the workload, TT                  60.64 mW            68.92 mW
Of it in macros                            37.59 mW            42.13 mW
Worst rail's static drop                   1.19%               1.32% (9.26 mV)
Cells (placed)                             71,953              72,005
SLVT share                                 0.01%               2.74%
Utilization, placed and final              58.7%, 61.3%        59.2%, 61.4%
Bench lines per 1000 cycles, latency       500, 4 cycles       500, 4 cycles
=========================================  ==================  ==================

The grade's own checks (``make grade-own-checks``) passed on this layout:
sixteen chains flush, the four-state reset run at 1.111 ns with BIST done
after 4,484 cycles and no fail, no unknown captured in scan capture, the
reset-skew runs, the index cases, and the SLVT, load and utilization checks.
``make grade-views`` wrote the views and its checks passed.

Worst paths
-----------

``make grade-worst-paths`` read the grade's final database with sign-off's
parasitics. The five worst setup endpoints in ``func`` at SS:

.. code-block:: text

   51.3 | req_valid | u_ingress.u_input_gate.u_cell/ENA | 5 levels | port budget, wire of 92 um
   51.9 | u_return_path.output_valid | cpl_valid | 5 levels | port budget, wire of 94 um
   55.3 | u_return_path.output_beat[9] | cpl_beat | 4 levels | port budget, wire of 82 um
   62.9 | u_config_sync.config_values[118] | u_die_tracker.event_slack[11] | 25 levels | logic depth
   66.2 | u_return_path.output_beat[15] | cpl_tag[5] | 5 levels | port budget, wire of 72 um

The paths that the plans named as risks, in ``func`` at SS:

============================================  ==========  ==========================================
Path                                          Slack       Limited by
============================================  ==========  ==========================================
``cpl_ready`` into the output register's D    +77.1 ps    port budget, wire of 80 um
Group table read into the sweep's difference  +132.0 ps   macro read 518 ps, 16 levels
MSHR walk                                     +198.6 ps   macro read 507 ps, macro pin
Return lane, FIFO macro into a queue slot     +137.7 ps   macro read 490 ps, wire of 85 um
Picker's rank                                 +106.6 ps   12 levels
Die tracker's queue event stage               +166.7 ps   9 levels
============================================  ==========  ==========================================

In the 800 MHz block ``cpl_ready`` reached the output gate's enable with
+77.4 ps at 1.25 ns, which would have been about -62 ps here. The worst paths
are now the west ports, whose registers sit 70 to 95 um from their pins, and
the west input ``req_valid`` into ingress's input gate. The report agreed with
sign-off within 0.47 ps in ``func`` and ``mbist`` and 0.05 ps for hold. In
``shift`` and ``capture`` its setup slack at SS, on the ring inputs into the
ring node, read 2.33 ps below sign-off's, so the report failed its 1 ps
tolerance there. That is a listed miss of the report.

Misses
------

The slew misses are 11 pins on one net of the read bounds' ``test_mode`` tree
in ``u_buffer3``, driven by an ``INVx1``. ``test_mode`` is held by case
analysis in every mode, and the timer gives a constant net no slew, so none of
the flow's repairs saw the net. Sign-off's electrical check reads every net.
The fix is the setting ``repair_held_nets`` of the grade, which runs the design
repair on the global routes once more with every case lifted. In a trial it
found 8 slew misses, resized 6 cells and added 7 buffers on 4 nets.

The mutant run caught 25 of 30. Mutants 8, 17 and 95 survive as in the 800 MHz
block, with their unit proofs. Mutants 1, 23 and 25 lie in the grade's new or
changed logic: the sweep's queue compare where the scanner folds the overdue
flag (1), the stale flag of queue 48 (23) and bit 10 of the old critical slack
that U hands to W (25). The testbench is locked, so the unit checks take them.
Mutant 1 fell to the die tracker's harness as it stood. The other two had
never been driven there: the die tracker's harness used two to four dies, so
die 12 carried no traffic, and the group table's harness rarely made a
follower of a critical request with slack of 1,024 or more. With all 24 dies
in turn and phases of far deadlines and follower streams, ``make
unit-checks-cases`` rejects mutant 23 at cycle 73,119 and mutant 25 at cycle
924, and the unmutated runs pass.

Held nets
---------

Run ``grade_held`` rebuilt the grade's layout with ``repair_held_nets`` on
(``6d17ad6``) and ran sign-off's parasitics, electrical, slack and corners
checks on it (``--only``, 16 minutes for those four). The clocks check of the
same run was stopped before its end, to leave the machine to CI. The repair on the global
routes found 8 slew misses on held nets, resized 6 cells and added 7 buffers
on 4 nets.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 948 s
   FAIL  electrical   25 of 26 items passed, 950 s
           fail pending/*: nothing fails under the pending row line_scheduler_900:electrical: remove the row
   PASS  corners      17 of 17 items passed, 959 s
   PASS  slack        84 of 84 items passed, 960 s

Every slew, load and fanout item passed, and the pending row was removed.
Setup at SS in ``func`` and ``mbist`` is +47.7 ps and hold at FF +14.4 ps,
against +51.8 and +14.2 ps in ``grade_full``: the extra repair moved the
placement and routing that followed it. The flow's own final timing read +12.3
ps (+39.9 before). On this layout ``make grade-views`` and ``make
grade-own-checks`` passed (13 minutes, at ``-j 3``): SLVT 2.74% of 72,025
cells, utilization 59.2% placed and 61.4% final, sixteen chains flush, the
four-state reset run at 1.111 ns with ``req_ready`` 13 ring cycles after both
resets, no unknown captured, the reset-skew runs with no error, the unit
checks, and every bad input rejected. The rest of sign-off has not run on this
layout yet.

CI
--

``HOME= bash .ci/run`` on a fresh clone, alone on the machine, ran the grade's
function checks on 11 cores and its layout checks on 4. At ``5503fae`` it took
15.1 minutes (903 s): the function half 401 s, the layout half 897 s, of it
691 s in the early check, most of that the exceptions audit. It failed on one
item only: the mutant check, at the RTL of ``3ea0028`` whose text moves
sign-off's draw, caught 26 of 30 (86.7%), so nothing failed under the pending
row of the mutants and the row had to go. Its survivors 6 and 24 are the stale
flag of queue 48 and bit 10 of the old critical slack, the same mutations as
``grade_full``'s 23 and 25. The pending list was emptied at ``423136b``.
At ``423136b`` CI passed in 15.7 minutes (940 s): the function half in 413 s,
with the mutant check at 26 of 30, and the layout half in 933 s, 709 s of it in
the early check.
