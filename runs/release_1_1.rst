Release 1.1
===========

Release 1.1 is commit ``94f9566``. It adds the scan capture mode to sign-off
and leaves the layout of release 1.0 as it was. Its run, ``release_1_1``, was
``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of that commit with
``build/`` empty. It rebuilt synthesis, the layout to GDS and the hand-off
views, ran the sign-off command with ``--release`` on the four modes at every
corner, and then ran the project's own checks with their bad inputs. The
signoff/pending list is empty, so nothing was open.

The capture mode raises the counts of timed and excepted endpoints past the
record's 2%, so ``runs/signoff.csv`` had to be written anew first. A release
run refuses to record (``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``), so run ``record_1_1``, the
sign-off command's timing checks with ``--record`` on the same layout built
at ``275187a``, renewed the timing figures in ``94f9566``. Timed endpoints
went from 114,353 to 152,508 and excepted ones from 27,256 to 36,338, and no
other figure moved. Its checks passed:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 652 s
   PASS  electrical   25 of 25 items passed, 653 s
   PASS  slack        84 of 84 items passed, 657 s
   PASS  corners      17 of 17 items passed, 657 s
   PASS  exceptions   3 of 3 items passed, 1650 s
   PASS  constrained  33 of 33 items passed, 1652 s
   PASS  clocks       32 of 32 items passed, 1652 s
   PASS  sdc          39 of 39 items passed, 1655 s
   N/A   record       7 figures were written to runs/signoff.csv, not compared

The release run then compared every recorded figure.

What changed since 1.0
----------------------

- The specification's limits give ``clk`` its 100 MHz period in a ``capture``
  mode as well as in ``shift``. ``constraints/capture.sdc`` and a ``capture``
  mode in the sign-off configuration time it, with a crossing entry of scheme
  ``other`` for the reset pins, which the reset bypass takes straight to the
  synchronous clears in that mode. The views gain its SDC. The paths that
  test mode opens are read class by class in *Scan capture and the test-mode
  paths*. Capture and shift hold pass in sign-off, so the flow is unchanged.
- ``make scan-capture``, a gate-level capture from random loads that names
  the source of every unknown captured, joins the own checks, with a scan
  flop whose data input is open as its bad input.
- The ``mbist`` and ``resources`` runs test more, for the two surviving
  mutants (below).
- CI runs its function and layout halves side by side (below).
- The opening comment of ``rtl/column_sequencer.sv`` is three sentences
  after its title, where it had six. Synthesis of the edited RTL gives a
  netlist byte-identical to release 1.0's, and the equivalence checker proves
  the edited RTL equal to that netlist.

The run
-------

Sign-off's lines, in the order they ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 62 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 126 s
   PASS  grid         7 of 7 items passed, 206 s
   PASS  crossings    14 of 14 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  placement    4 of 4 items passed, 268 s
   PASS  lvs          7 of 7 items passed, 515 s
   PASS  rtl          6 of 6 items passed, 2010 s
   PASS  coverage     4 of 4 items passed, 2536 s
   PASS  electrical   25 of 25 items passed, 2748 s
   PASS  parasitics   3 of 3 items passed, 2751 s
   PASS  corners      17 of 17 items passed, 2759 s
   PASS  slack        84 of 84 items passed, 2761 s
   PASS  bench        16 of 16 items passed, 3081 s
   PASS  routing      6 of 6 items passed, 4244 s
   PASS  macros       15 of 15 items passed, 4331 s
   PASS  power        4 of 4 items passed, 4521 s
   PASS  gatesim      24 of 24 items passed, 4556 s
   PASS  drc          3 of 3 items passed, 4578 s
   PASS  mutants      2 of 2 items passed, 4760 s
   PASS  ir           2 of 2 items passed, 4765 s
   PASS  exceptions   3 of 3 items passed, 5342 s
   PASS  constrained  33 of 33 items passed, 5345 s
   PASS  clocks       32 of 32 items passed, 5346 s
   PASS  sdc          39 of 39 items passed, 5348 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS line_scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the run's 21 figures with ``runs/signoff.csv``
as ``94f9566`` holds it, and found each within its tolerance. Items of the
run, from its report:

.. code-block:: text

   setup_slack_func_SS 0.07346 ns, hold_slack_func_FF 0.017604 ns
   setup_slack_capture_SS 4.875384 ns, setup_slack_capture_FF 5.302695 ns
   hold_slack_capture_SS 0.050927 ns, hold_slack_capture_FF 0.017604 ns
   mutants_percent 96.7 (29 of 30), control_mutants_percent 95.0 (19 of 20)
   mutants: survivor 8 (all), rtl/mbist_controller.sv:176; survivor 95 (control), rtl/return_path.sv:329
   synth_cells 60760, cell_area_um2 12186.3, die_area_um2 34721.4, power_mw 60.552

The own checks that followed all passed:

.. code-block:: text

   check_floorplan: all items met
   check-floorplan-cases: both bad inputs were rejected
   PASS cell_share SLVT 0.01% of 69989 cells (at most 25%)
   PASS utilization 58.7% of the core, cells and macros, within the bound of 66% (start 54% plus 12%)
   PASS utilization 60.8% of the core, cells and macros, within the bound of 66% (start 54% plus 12%)
   check-cells-cases: all four bad inputs were rejected
   PASS liberty slow: 1473 figures compared, 0 past 10 ps, 0 other problems, 5 asynchronous input checks not compared
   PASS liberty fast: 1473 figures compared, 0 past 10 ps, 0 other problems, 5 asynchronous input checks not compared
   check-views-cases: the edited model and all three abstracts were rejected
   scan-flush: PASS, 16 chains, 2356 shifts
   reset-x: PASS
   scan-capture: 757 flops capture an unknown from 10 sources
   scan-capture: 1231 scan flops lie in the fan-out of the macros' read ports
   scan-capture: PASS
   SUMMARY test reset_skew_ring: 96 trials, 1472 status captures, 1321 ring frames, 72953 cycles, 286062 checks, 0 errors
   SUMMARY test reset_skew_core: 600 trials, 3744 status captures, 2533 ring frames, 187989 cycles, 538084 checks, 0 errors
   index-cases: all 6 edits were caught
   gate-cases: the four bad inputs were rejected
   ci-place-cases: all four bad inputs were rejected

In ``gate-cases`` the open scan input gave ``scan-capture: MISS 1 flops
capture an unknown from input pin left open
u_ingress.input_line[34]$_DFF_P_/D``, as it must.

The target exited with 0 after 108 minutes (6,496 s): synthesis, the layout
and the views took 6 minutes, the sign-off command 89 and the own checks 13.
The sign-off command took 12 minutes more than at release 1.0, most of it in
the exceptions audit of the fourth mode, which ended at 5,342 s against
4,180 s. The final DEF is byte-identical to the one of the run at
``275187a``, and ``make picture`` on it drew a picture byte-identical to the
committed ``doc/layout.png``.

.. list-table:: Release 1.0 and release 1.1
   :header-rows: 1

   * - Figure
     - ``bf3bc20`` (release 1.0)
     - ``94f9566`` (release 1.1)
   * - Verdict
     - SIGNOFF PASS with ``--release``, three modes
     - SIGNOFF PASS with ``--release``, four modes
   * - Functional setup slack, SS (ps)
     - +73.5
     - +73.5
   * - Hold slack, FF, every mode (ps)
     - +17.6
     - +17.6
   * - Capture setup slack, SS and FF (ns)
     - not timed
     - +4.875, +5.303
   * - Capture hold slack, SS and FF (ps)
     - not timed
     - +50.9, +17.6
   * - Synthesized cells, final cells
     - 60,760, 69,989
     - 60,760, 69,989
   * - Cell area, die area (um2)
     - 12,186, 34,721
     - 12,186, 34,721
   * - Utilization, final
     - 60.8%
     - 60.8%
   * - Timed and excepted endpoints
     - 114,353, 27,256
     - 152,508, 36,338
   * - Mutants killed, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Hold buffers added by this release
     - n/a
     - 0


Mutant survivors
----------------

Release 1.0's mutant check left two survivors. Both get better tests in
release 1.1, and neither is caught.

Mutant 8 inverts bit 8 of the constant in ``command_valid ? command_macros :
10'd0`` (``rtl/mbist_controller.sv``), so the return buffer ``u_buffer2`` is
enabled in every cycle of a BIST run in which no command is valid, the first
and the last. After a core reset the first cycle writes 0 to address 0, and
the buffer group's first March element writes 0 to every address, address 0
first, before anything reads it. The last cycle reads address 63 again, which
the last element has just read, so the macro's output keeps its word. The
``mbist`` run now starts BIST a second time without ``rst_n`` between the
runs, and checks that ``mbist_done`` falls and rises again in time with the
right ``mbist_fail``. It then cuts a third run short with ``rst_n`` while the
MSHR SRAMs are under test, before the buffer group, checks that no result
and no hold remain, and fills and drains the return buffer with 100 lines
whose completions wait. The run grew from 12,858 to 21,802 cycles.

Mutant 95 holds ``transfer_take`` at 1 in the write enable of tag table entry
21 (``rtl/return_path.sv``), so the entry is rewritten whenever id 21 is
offered, taken or not. The id offered is the head of the free pool, which is
already marked allocated and cannot be outstanding, and a tag is read only
for a beat whose id was taken, when the take wrote the right tag. The
``resources`` run now ends with a core reset and 21 column reads whose
completions are held, so that ids 0 to 20 are taken and id 21 waits at the
pool's head for 300 cycles with the column queue empty. The 22nd column read
must take id 21, and its completion's tag is checked by the scoreboard. The
run grew from 14,946 to 15,994 cycles.

Each new check was seen to fail on an RTL copy broken for it (id 21 never
free, a second BIST start ignored, BIST ignoring ``rst_n``), and the
``resources`` run still catches mutants 4, 27, 97 and 106 at the cycles of
release 1.0. With mutant 8 or 95 switched on, ``mbist``, ``mbist_fault`` and
``resources`` still pass. A scratch build of the RTL with either mutant and a
monitor that printed every output port at every clock edge (not in the
repository) gave traces equal to the unmutated ones in every cycle of all
twelve runs.

``make mutant-proofs`` (``tools/README.rst``, section Mutant proofs) asks the
equivalence checker to prove each mutant equal to the RTL at the top's ports,
from both resets, with free registers:

.. list-table::
   :header-rows: 1

   * - Case
     - Verdict
   * - mutant 8, every macro a box
     - different at ``u_buffer2.u_macro.ce_in`` (the job can fail)
   * - mutant 8, the return buffers read as logic
     - no answer after the budget of 900 s
   * - mutant 95
     - no answer after 1,012 s of 1,200, with the entry's clock-gate enable
       as the only differing point and no trace to a port

The target passes only when both mutants are proved, so it fails, and both
stay survivors. The score is 29 of 30, and 19 of 20 in control logic, as in release 1.0.

CI
--

``make ci`` now runs its two halves, which share no file, side by side:
the function checks with 11 sign-off jobs, and the layout half on 4 threads,
its steps one after the other. The layout half's placement at 4 threads came
out with the same timing as the full flow's at 8 (``3_3_place_repair`` setup
+89.8 ps, hold -10.7 ps), and nothing compares the two. The early check now
takes the placed DEF alone, so CI no longer draws the placement picture. No
check was dropped and no run shortened.

``bash .ci/run`` with an empty ``HOME`` on fresh clones, on this machine:

.. list-table::
   :header-rows: 1

   * - Part
     - ``0437c8e``, one after the other
     - ``3ae4284``, side by side
     - ``db20719``, side by side
   * - Bench (sign-off's time at the check's end)
     - 781 s
     - 658 s
     - 824 s
   * - Mutants (at the check's end)
     - 1,695 s
     - 899 s
     - 1,075 s
   * - Function half
     - 1,697 s
     - 901 s
     - 1,078 s
   * - Early check's exceptions audit
     - 442 s (three modes, 8 jobs)
     - 600 s (four modes, 4 jobs)
     - 737 s (four modes, 4 jobs)
   * - Layout half
     - about 785 s
     - 979 s
     - 1,154 s
   * - Whole CI
     - 2,482 s (41 min)
     - 983 s (16.4 min)
     - 1,160 s (19.3 min)

At ``db20719`` the bench has the longer ``mbist`` and ``resources`` runs. The
two halves end within two minutes of each other, so moving cores from one to
the other gains little. The ``3ae4284`` measurement ran while other work
used two to four cores, and the ``db20719`` one had the machine to itself.

Left unchecked
--------------

DRC ran on 76 of the die's 378 windows as sign-off draws them, and ASAP7 has
no LVS deck, so LVS traced metal and vias to the cells' pins only. The power
and drop figures are estimates. The unknowns that a capture can load from the
macros stand as listed in *Scan capture and the test-mode paths*.
