Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_ARGS=--record`` ran twice on a fresh clone with
``build/`` empty: first at commit ``78f7347`` (RTL frozen at ``2e6f0a1``),
then at ``f2037ee``, after the one RTL change that followed the freeze
(``46b47a1``, *Design review*, finding P14). Each run rebuilt synthesis, the
layout stages, the GDS and the hand-off views, ran the sign-off command on all
three modes (``func``, ``shift``, ``mbist``) at the slow, typical and fast
corners, and then the project's own checks with their bad inputs. Both targets exited
with 0, the second after 49 minutes (243 CPU minutes) on a shared machine.
The first run's routed DEF equalled, byte for byte, the one that the same
commit built in the working tree, so the flow repeats exactly at its fixed
thread counts. The README and the other documents take their figures from the
second run.

Both verdicts are **SIGNOFF OPEN**: every check passes but power and ir,
which stand in ``signoff/pending`` as ``tool:`` rows. The command refuses the
locked ``power.macro_mw`` of 0.0 for ``fakeregfile_128x64`` before it
computes anything, as sign-off 1.6 did before 1.6d. The project's own
estimate (``make ir``) stands in for both and passes.

Second run, at ``f2037ee``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 35 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 47 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  crossings    11 of 11 items passed, 145 s
   PASS  lvs          7 of 7 items passed, 308 s
   PASS  rtl          6 of 6 items passed, 761 s
   PASS  grid         7 of 7 items passed, 1000 s
   PASS  equiv        6 of 6 items passed, 1412 s
   PASS  bench        16 of 16 items passed, 1560 s
   PASS  parasitics   3 of 3 items passed, 1732 s
   PASS  electrical   19 of 19 items passed, 1732 s
   PASS  slack        63 of 63 items passed, 1736 s
   PASS  corners      14 of 14 items passed, 1736 s
   OPEN  power        0 of 1 items passed, 1759 s
   OPEN  ir           0 of 1 items passed, 1759 s
   PASS  coverage     4 of 4 items passed, 1765 s
   PASS  macros       15 of 15 items passed, 1829 s
   PASS  routing      6 of 6 items passed, 2342 s
   PASS  gatesim      24 of 24 items passed, 2377 s
   PASS  drc          3 of 3 items passed, 2404 s
   PASS  exceptions   3 of 3 items passed, 2453 s
   PASS  constrained  26 of 26 items passed, 2454 s
   PASS  clocks       24 of 24 items passed, 2454 s
   PASS  sdc          30 of 30 items passed, 2455 s
   PASS  mutants      2 of 2 items passed, 2540 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN line_scheduler (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures of the two runs (``runs/signoff.csv`` holds the recorded set of
the second):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``78f7347``
     - ``f2037ee``
   * - Setup slack, worst mode and corner (``func`` and ``mbist`` at SS)
     - +36.4 ps
     - +55.9 ps
   * - Hold slack, worst (FF, every mode)
     - +13.5 ps
     - +15.4 ps
   * - Clock-pin slew at TT, worst pin
     - 47.2 ps
     - 38.7 ps (at most 60)
   * - Port register skew, ``clk`` at SS
     - 22.3 ps
     - 23.9 ps (at most 62.5)
   * - Clock skew; insertion of ``clk`` at SS
     - 37.3 ps; 271 ps
     - 49.8 ps; 248 ps
   * - Synthesized cells (registers)
     - 61,488 (17,954)
     - 61,692 (17,957)
   * - Placed cells, cell area, utilization with the macros
     - 76,993, 12,882 um2, 62.8%
     - 78,378, 12,947 um2, 62.9%
   * - Wire length, vias, router markers
     - 837,709 um, 934,575, 0
     - 789,950 um, 892,382, 0
   * - DRC violations judged (markers of rules that stock blocks break too)
     - 0 (93,983)
     - 0 (90,344)
   * - Coverage of lines and branches
     - 100% of 1,468, 100% of 695
     - 100% of 1,473, 100% of 696
   * - Mutants caught, all and control logic
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Requests and lines per 1000 cycles, return latency
     - 1000, 500, 4 cycles
     - 1000, 500, 4 cycles

The own checks in the second run:

.. code-block:: text

   check_floorplan: all items met
   check-floorplan-cases: both bad inputs were rejected
   PASS cell_share SLVT 0.02% of 78378 cells (at most 25%)
   PASS utilization 59.1% of the core, cells and macros, within the bound of 66% (start 54% plus 12%)
   PASS utilization 62.9% of the core, cells and macros, within the bound of 66% (start 54% plus 12%)
   check-cells-cases: all four bad inputs were rejected
   gate_chains: 17941 scan flops, 16 chains traced, 0 misses
   scan-flush: PASS, 16 chains, 2390 shifts
   reset-x: BIST: mbist_done rose 4484 cycles after the first edge that sampled mbist_start, mbist_fail 0000000000
   reset-x: PASS
   gate-cases: the three bad inputs were rejected
   ir: workload power 61.6 mW: cells 23.9 mW (clock network 5.0 mW), macros 37.6 mW (Liberty 31.6 mW)
   ir: VDD worst drop 12.1 mV, 1.73% of 0.700 V, from 63 feed points: PASS
   ir: VSS worst drop 13.1 mV, 1.87% of 0.700 V, from 72 feed points: PASS
   ir-cases: the bad input was reported as a miss

What the runs left out or only sampled, as their notes say:

- The DRC deck ran on 76 of the die's 378 windows, which sign-off draws; other
  windows were not checked in these runs.
- ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, no device was extracted, and the macros are black boxes.
- Equivalence and the RTL check compare with ``scan_en`` at 0 and leave the
  scan outputs out. In the first run the RTL check rested 2 of 56,022 compare
  points (``u_issue_picker``'s final rank stage payload) on 20,000 random
  cycles rather than a proof; the second run proved all of them.
- The crossings check takes the reset assertion path (``other/rst_n``) as
  listed with its reason and does not verify it. The shift mode was not
  searched.
- Timing through the macros rests on their typical-only views and is an
  estimate. One set of RC rules serves all corners.
- Two mutants survive. Mutant 8 adds an access to ``u_buffer2`` in the first
  and the last cycle of a BIST run, with no compare enabled and the data
  overwritten before any read. Mutant 95 rewrites tag entry 21 while id 21
  is offered but not taken. Such an id is never outstanding, and the take
  writes the right tag. Neither shows at the ports. The first run's third
  survivor (the stale flag of queue 48 held at zero) is caught by the
  deadline run's stale minimum case since ``01253ba``.
