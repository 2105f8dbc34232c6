Runs
====

The table has one row for each run that decided something. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV, the uncertainty and scan flops
and clock gates in, and ideal clocks before the clock tree. Hold is at the fast
corner. Overflow is the count of routing grid edges over their real capacity
in the placement's congestion estimate. Records of each run are the files
beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - ``synth_trial`` (:doc:`synth_trial_num_dies`)
     - ``0a1c0c7``
     - synthesis at 24, 28, 32 dies
     - layout estimate met
     - n/a
     - n/a
     - n/a
     - n/a
     - 60,944 / 65,032 / 68,027 cells
   * - ``place_32`` (:doc:`place_first`)
     - ``0a1c0c7``
     - detailed placement, 32 dies
     - +72.5
     - 0
     - -8.5 (not repaired)
     - 0
     - not routed
     - 272.16 x 136.08 um, 58.3% used
   * - ``place_24`` (:doc:`place_first`)
     - ``90d46a8``
     - detailed placement, 24 dies
     - +148.1
     - 0
     - -12.2 (not repaired)
     - 0
     - not routed
     - 263.52 x 131.76 um, 58.9% used
   * - ``route_24`` (:doc:`route_first`)
     - ``90d46a8``
     - routed, filled, GDS
     - +56.2 (sign-off, extracted)
     - 0
     - +11.9 (sign-off)
     - 0
     - 0 router markers, drc and lvs pass in a later whole run
     - 263.52 x 131.76 um, 62% used
   * - ``route_17e6db0`` (:doc:`route_return_lane`)
     - ``17e6db0``
     - detailed route, stopped at extraction
     - -23.6 (global route)
     - n/a
     - n/a
     - 0
     - 188 router markers over the return buffers
     - 263.52 x 131.76 um
   * - ``route_m6`` (:doc:`route_return_lane`)
     - ``17e6db0``
     - routed with repair, filled
     - -107.9 (flow, extracted)
     - -2,411
     - +15.1
     - 0
     - 0 router markers
     - 263.52 x 131.76 um
   * - ``route_onehot`` (:doc:`route_return_lane`)
     - ``00917ea``
     - routed, filled, GDS
     - +18.2 (flow, extracted)
     - 0
     - +15.1
     - 0
     - 0 router markers
     - 263.52 x 131.76 um, 63% used
   * - ``signoff_full`` (:doc:`signoff_full`)
     - ``2e6f0a1`` (frozen)
     - whole sign-off from a clean checkout, OPEN (power, ir: tool)
     - +36.4 (sign-off)
     - 0
     - +13.5 (sign-off)
     - 0
     - 0 (drc, lvs pass)
     - 263.52 x 131.76 um, 62.8% used, 61,488 cells
   * - ``signoff_full_2`` (:doc:`signoff_full`)
     - ``46b47a1``
     - whole sign-off from a clean checkout, OPEN (power, ir: tool)
     - +55.9 (sign-off)
     - 0
     - +15.4 (sign-off)
     - 0
     - 0 (drc, lvs pass)
     - 263.52 x 131.76 um, 62.9% used, 61,692 cells
   * - ``power_ir`` (:doc:`power_ir`)
     - ``46b47a1``
     - sign-off power and ir on the routed design of ``f2037ee``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 61.19 mW; drop 1.19% VDD, 1.18% VSS
   * - ``growth`` (:doc:`layout_growth`)
     - ``46b47a1``
     - cell census of every stage, restitch trials
     - +35.6 (flow, leaf order)
     - 0
     - +18.5 (flow)
     - n/a
     - 0 router markers
     - 71,600 cells with the leaf order, from 78,378
   * - ``units`` (:doc:`synth_units`)
     - ``fe0df29``
     - synthesis, counted by unit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 60,760 cells, 17,709 flops
   * - ``closure_1`` (:doc:`signoff_closure`)
     - ``fe0df29``
     - whole sign-off at ``7bef9ab``, FAIL (equiv, rtl, gatesim, structure)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - restitch moved a functional inverter's input
   * - ``closure_2`` (:doc:`signoff_closure`)
     - ``4fb3795`` and ``fe0df29``
     - whole sign-off at ``700fe03``, PASS; views check failed
     - +73.5 (sign-off)
     - 0
     - +17.6 (sign-off)
     - 0
     - 0 (drc, lvs pass)
     - 263.52 x 131.76 um, 60.8% used, 69,989 cells
   * - ``closure_3`` (:doc:`signoff_closure`)
     - ``4fb3795`` and ``fe0df29``
     - whole sign-off at ``bea93a3``, PASS, own checks pass
     - +73.5 (sign-off)
     - 0
     - +17.6 (sign-off)
     - 0
     - 0 (drc, lvs pass)
     - 263.52 x 131.76 um, 60.8% used, 69,989 cells
   * - ``release_1_0`` (:doc:`release_1_0`)
     - ``4fb3795`` and ``fe0df29``
     - whole sign-off with ``--release`` at ``bf3bc20``, PASS, own checks pass
     - +73.5 (sign-off)
     - 0
     - +17.6 (sign-off)
     - 0
     - 0 (drc, lvs pass)
     - 263.52 x 131.76 um, 60.8% used, 69,989 cells
   * - ``capture_mode`` (:doc:`test_modes`)
     - ``4fb3795`` and ``fe0df29``
     - release 1.0's layout rebuilt at ``275187a``, sign-off timing and crossings with the ``capture`` mode, PASS
     - +73.5 (sign-off; capture +4,875)
     - 0
     - +17.6 (sign-off; capture +17.6)
     - 0
     - not run
     - 263.52 x 131.76 um, 60.8% used, 69,989 cells
   * - ``record_1_1`` (:doc:`release_1_1`)
     - ``4fb3795`` and ``fe0df29``
     - sign-off timing with ``--record`` on release 1.0's layout rebuilt at ``275187a``, four modes, PASS
     - +73.5 (sign-off)
     - 0
     - +17.6 (sign-off)
     - 0
     - not run
     - 263.52 x 131.76 um, 60.8% used, 69,989 cells
   * - ``release_1_1`` (:doc:`release_1_1`)
     - ``4fb3795`` and ``fe0df29`` (a comment in ``96bf80b``)
     - whole sign-off with ``--release`` at ``94f9566``, four modes, PASS, own checks pass
     - +73.5 (sign-off; capture +4,875)
     - 0
     - +17.6 (sign-off, every mode)
     - 0
     - 0 (drc, lvs pass)
     - 263.52 x 131.76 um, 60.8% used, 69,989 cells
   * - ``eco_read_bound`` (:doc:`eco_read_bound`)
     - release 1.1's RTL with ``eco/rtl.patch``
     - the read-bound ECO on release 1.1's routed database (``make eco`` at ``e8f7b40``), routed, repaired in four modes, filled
     - +71.2 (flow's extraction)
     - 0
     - +17.9 (flow's extraction)
     - 1,636 at the incremental global route
     - 0 router markers
     - 263.52 x 131.76 um, 71,962 cells, 1,973 added
   * - ``eco_signoff`` (:doc:`eco_read_bound`)
     - release 1.1's RTL with ``eco/rtl.patch``
     - whole sign-off of the ECO's configuration with ``--record`` at ``03ebbf0``, four modes, frozen table, PASS, own checks pass
     - +77.5 (sign-off; capture +4,875)
     - 0
     - +17.6 (sign-off, every mode)
     - n/a
     - 0 (drc, lvs pass)
     - 263.52 x 131.76 um, 61.3% used, 71,962 cells
   * - ``release_1_2`` (:doc:`release_1_2`)
     - release 1.1's RTL with ``eco/rtl.patch``
     - whole sign-off of the ECO's configuration with ``--release`` at ``81558bf``, four modes, frozen table and goals, PASS, own checks pass
     - +77.5 (sign-off; capture +4,875)
     - 0
     - +17.6 (sign-off, every mode)
     - n/a
     - 0 (drc, lvs pass)
     - 263.52 x 131.76 um, 61.3% used, 71,962 cells
   * - ``record_1_3`` (:doc:`release_1_3`)
     - release 1.1's RTL with ``eco/rtl.patch``
     - whole sign-off of the ECO's configuration with ``--record`` at ``29ed9d5``, release 1.1's tie cells held, PASS, own checks pass
     - +77.9 (sign-off; capture +4,875)
     - 0
     - +17.6 (sign-off, every mode)
     - n/a
     - 0 (drc, lvs pass)
     - 263.52 x 131.76 um, 61.3% used, 71,953 cells, 1,964 added, none removed
   * - ``release_1_3`` (:doc:`release_1_3`)
     - release 1.1's RTL with ``eco/rtl.patch``
     - whole sign-off of the ECO's configuration with ``--release`` at ``5cad8a7``, four modes, frozen table and five goals, PASS, own checks pass
     - +77.9 (sign-off; capture +4,875)
     - 0
     - +17.6 (sign-off, every mode)
     - n/a
     - 0 (drc, lvs pass)
     - 263.52 x 131.76 um, 61.3% used, 71,953 cells
   * - ``bench_periods`` (:doc:`release_1_4`)
     - release 1.1's RTL, and with ``eco/rtl.patch``
     - the twelve bench runs and both reset-skew runs in RTL simulation at ``30580c9``: patched RTL at 1.25, 1.111 and 1.3 ns, release 1.1's at 1.25 ns; ``+test=merge`` fails at 1.111 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_1_4`` (:doc:`release_1_4`)
     - release 1.1's RTL with ``eco/rtl.patch``
     - whole sign-off of the ECO's configuration with ``--release`` at ``4747f69``, PASS, own checks and the worst-path report pass
     - +77.9 (sign-off; capture +4,875)
     - 0
     - +17.6 (sign-off, every mode)
     - n/a
     - 0 (drc, lvs pass)
     - 263.52 x 131.76 um, 61.3% used, 71,953 cells
   * - ``grade_first`` (:doc:`grade_900_trial`)
     - release 1.3's RTL, grade patch empty (``fd09690``)
     - 900 MHz grade to GDS, whole sign-off of ``signoff/line_scheduler_900.toml`` in four modes, FAIL (merge run, slew on 40 pins, no record row)
     - +9.6 (sign-off; flow -25.1)
     - 0 (sign-off)
     - +14.4 (sign-off, every mode)
     - 1,551 at placement in release 1.1's layout; not counted here
     - 0 (drc, lvs pass)
     - 263.52 x 131.76 um, 61.4% used, 73,474 cells
   * - ``grade_trial`` (:doc:`grade_900_trial`)
     - grade RTL (``585ead7``)
     - 900 MHz grade to 6_final in a side folder, flow timing only
     - +76.7 placed, +39.9 final (flow)
     - 0
     - +15.0 (flow, fast)
     - 4,085
     - 0 router markers
     - 263.52 x 131.76 um, 61.4% used, 72,005 cells
   * - ``grade_full`` (:doc:`grade_900_full`)
     - grade RTL (``585ead7``)
     - 900 MHz grade to GDS, whole sign-off of ``signoff/line_scheduler_900.toml`` with ``--record``, FAIL (slew on 11 pins of one held net, mutants 25 of 30); own checks and views pass
     - +51.8 (sign-off; capture +4,938)
     - 0
     - +14.2 (sign-off, every mode)
     - 4,085 (as ``grade_trial``)
     - 0 (drc, lvs pass)
     - 263.52 x 131.76 um, 61.4% used, 72,005 cells
   * - ``grade_held`` (:doc:`grade_900_full`)
     - grade RTL (``585ead7``), flow ``6d17ad6``
     - 900 MHz grade to GDS with held nets repaired; sign-off's parasitics, electrical, slack and corners pass
     - +47.7 (sign-off; flow +12.3)
     - 0
     - +14.4 (sign-off)
     - not counted
     - 0 router markers
     - 263.52 x 131.76 um
   * - ``trial_1_4`` (:doc:`release_1_5`)
     - release 1.4's RTL folded into ``rtl/`` (``b9c2641``)
     - the block laid out anew by the flow in a side folder, sign-off without bench, coverage and mutants: 24 checks pass, goals fail for want of the bench's figures
     - +39.5 (sign-off; flow +17.4)
     - 0
     - +14.2 (sign-off)
     - not counted
     - 0 (drc, lvs pass)
     - 263.52 x 131.76 um
   * - ``trial_1_5`` (:doc:`release_1_5`)
     - mended RTL (``544b533``)
     - the block laid out anew in a side folder, flow timing only; the same final DEF as ``record_1_5``
     - +13.2 (flow)
     - 0
     - +15.1 (flow, fast)
     - not counted
     - 0 router markers
     - 263.52 x 131.76 um
   * - ``record_1_5`` (:doc:`release_1_5`)
     - mended RTL (``544b533``), fresh clone of ``4c2445f``
     - whole sign-off of ``signoff/line_scheduler.toml`` with ``--record``, PASS (28 checks); own checks pass; the worst-path report misses its 1 ps tolerance in shift and capture (1.56 ps)
     - +18.4 (sign-off; capture +5,077)
     - 0
     - +14.1 (sign-off, every mode)
     - not counted
     - 0 (drc, lvs pass)
     - 263.52 x 131.76 um, 62.1% used, 73,850 cells
   * - ``release_1_5`` (:doc:`release_1_5`)
     - mended RTL, fresh clone of ``8d42216``
     - whole sign-off of ``signoff/line_scheduler.toml`` with ``--release``, PASS (29 checks, record compared); own checks pass; the worst-path report misses its tolerance in shift and capture
     - +18.4 (sign-off; capture +5,077)
     - 0
     - +14.1 (sign-off, every mode)
     - not counted
     - 0 (drc, lvs pass)
     - 263.52 x 131.76 um, 62.1% used, 73,850 cells
   * - ``mutants_1_5`` (:doc:`release_1_5`)
     - mended RTL, fresh clone of ``61bb654``
     - sign-off's lock, design, bench, coverage and mutants with the widened ``lead_plane`` part: mutants 28 of 30
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
