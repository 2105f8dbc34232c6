Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
``78f7347`` (RTL frozen at ``2e6f0a1``), with ``build/`` empty. It rebuilt
synthesis, the layout stages, the GDS and the hand-off views, ran the sign-off
command on all three modes (``func``, ``shift``, ``mbist``) at the slow,
typical and fast corners, and then the project's own checks with their bad
inputs. The target exited with 0 after 51 minutes on a shared machine (253
CPU minutes). The routed DEF equals, byte for byte, the one that the same
commit built in the working tree, so the flow repeats exactly at its fixed
thread counts.

The verdict is **SIGNOFF OPEN**: every check passes but power and ir, which
stand in ``signoff/pending`` as ``tool:`` rows. The command refuses the
locked ``power.macro_mw`` of 0.0 for ``fakeregfile_128x64`` before it
computes anything, as sign-off 1.6 did before 1.6d. The project's own
estimate (``make ir``) stands in for both and passes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 507 s
   PASS  crossings    11 of 11 items passed, 544 s
   PASS  lvs          7 of 7 items passed, 627 s
   PASS  bench        16 of 16 items passed, 1352 s
   PASS  rtl          7 of 7 items passed, 1508 s
   OPEN  power        0 of 1 items passed, 1695 s
   OPEN  ir           0 of 1 items passed, 1695 s
   PASS  parasitics   3 of 3 items passed, 1775 s
   PASS  electrical   19 of 19 items passed, 1776 s
   PASS  slack        63 of 63 items passed, 1779 s
   PASS  corners      14 of 14 items passed, 1779 s
   PASS  coverage     4 of 4 items passed, 1907 s
   PASS  macros       15 of 15 items passed, 1943 s
   PASS  routing      6 of 6 items passed, 2382 s
   PASS  drc          3 of 3 items passed, 2393 s
   PASS  gatesim      24 of 24 items passed, 2431 s
   PASS  exceptions   3 of 3 items passed, 2503 s
   PASS  constrained  26 of 26 items passed, 2504 s
   PASS  clocks       24 of 24 items passed, 2504 s
   PASS  sdc          30 of 30 items passed, 2505 s
   PASS  mutants      2 of 2 items passed, 2592 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN line_scheduler (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures of the run (``runs/signoff.csv`` holds the recorded set):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner (``func`` and ``mbist`` at SS)
     - +36.4 ps
   * - Hold slack, worst (FF, every mode)
     - +13.5 ps
   * - Clock-pin slew at TT, worst of 17,954 pins
     - 47.2 ps (at most 60)
   * - Port register skew, ``clk`` at SS
     - 22.3 ps (at most 62.5)
   * - Clock skew; insertion of ``clk`` at SS
     - 37.3 ps; 271 ps
   * - Synthesized cells (logic cells, registers)
     - 61,488 (61,380, 17,954)
   * - Placed cells, cell area, utilization
     - 76,993, 12,882 um2, 62.8% with the macros
   * - Wire length, vias, router markers
     - 837,709 um, 934,575, 0
   * - DRC violations judged (markers of rules that stock blocks break too)
     - 0 (93,983)
   * - Coverage of lines and branches
     - 100% (1,468 lines), 100% (695 branches), one exclusion
   * - Mutants caught, all and control logic
     - 28 of 30, 19 of 20
   * - Requests and lines per 1000 cycles, return latency
     - 1000, 500, 4 cycles

The own checks in the same run:

.. code-block:: text

   check_floorplan: all items met
   check-floorplan-cases: both bad inputs were rejected
   PASS cell_share SLVT 0.02% of 76993 cells (at most 25%)
   PASS utilization 59.2% of the core, cells and macros, within the bound of 66% (start 54% plus 12%)
   PASS utilization 62.8% of the core, cells and macros, within the bound of 66% (start 54% plus 12%)
   check-cells-cases: all four bad inputs were rejected
   gate_chains: 17938 scan flops, 16 chains traced, 0 misses
   scan-flush: PASS, 16 chains, 2390 shifts
   reset-x: BIST: mbist_done rose 4484 cycles after the first edge that sampled mbist_start, mbist_fail 0000000000
   reset-x: PASS
   gate-cases: the three bad inputs were rejected
   ir: workload power 62.1 mW: cells 24.4 mW (clock network 5.0 mW), macros 37.7 mW (Liberty 31.6 mW)
   ir: VDD worst drop 12.0 mV, 1.71% of 0.700 V, from 63 feed points: PASS
   ir: VSS worst drop 13.1 mV, 1.87% of 0.700 V, from 72 feed points: PASS
   ir-cases: the bad input was reported as a miss

What the run left out or only sampled, as its notes say:

- The DRC deck ran on 76 of the die's 378 windows, which sign-off draws; other
  windows were not checked in this run.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, no device was extracted, and the macros are black boxes.
- Equivalence and the RTL check compare with ``scan_en`` at 0 and leave the
  scan outputs out. The RTL check rests 2 of 56,022 compare points
  (``u_issue_picker``'s final rank stage payload) on 20,000 random cycles
  rather than a proof.
- The crossings check takes the reset assertion path (``other/rst_n``) as
  listed with its reason and does not verify it; the shift mode was not
  searched.
- Timing through the macros rests on their typical-only views and is an
  estimate. One set of RC rules serves all corners.
- Three mutants survive. Mutant 6 holds the stale flag of queue 48 (die 12,
  plane 0) at zero; the due-time case provokes the stale window only on
  higher dies, so it wants a better test. Mutant 8 adds an access to
  ``u_buffer2`` in the first and the last cycle of a BIST run, with no
  compare enabled and the data overwritten before any read. Mutant 95
  rewrites tag entry 21 while id 21 is offered but not taken; such an id is
  never outstanding, and the take writes the right tag. Neither of the last
  two shows at the ports.
