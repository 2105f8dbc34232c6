Release 1.2 ECO
===============

Release 1.1's gate-level scan capture simulation loaded random patterns,
forced every macro read and pulsed each clock once. In 12 captures, 757 of
the 17,693 scan flops captured an unknown, all from the ten macros' read
ports, and up to 1,231 scan flops lie in the read ports' fan-out (*Test
modes*, section Unknowns in scan capture). That is 4 to 7% of the flops, too
many for a tester's compression to mask. Release 1.2 therefore holds every
macro read bit at 1 in test mode, and the change is made as a functional ECO
on release 1.1's routed database, which stays signed off and closed.

Run ``eco_read_bound`` is ``make eco`` at ``fb6811f``: the scripted stages
from release 1.1's final database, as the flow rebuilds it, to the ECO's
final database. ``make eco-gds eco-views`` then writes its GDS and views, and
the release run ``release_1_2`` (*Release 1.2*) rebuilt all of it from a
fresh clone and signed it off.

The change
----------

Each wrapper puts one ``OR2x2_ASAP7_75t_R`` between the macro's read port and
its read data, with ``test_mode`` on the other input (*Line scheduler
specification*, section Read bound in test mode). The RTL change is
``eco/rtl.patch``, which make applies to a copy of ``rtl/``, and synthesis of
that copy keeps the 1,408 cells under their own names. The flow's ``rtl/``,
``tb/``, constraints and scripts are those of release 1.1, and ``make
base-unchanged`` checks that the flow still rebuilds release 1.1's DEF, GDS
and netlist byte for byte.

The ECO stage reads the patched netlist, finds the 1,408 bound cells by name
and checks that each sits between its macro's read pin and the read data, with
``test_mode`` on its other input. Only those cells are brought into the
routed database. Every other cell in the patched netlist is release 1.1's
logic, and the sign-off equivalence check proves the final netlist equal to
the patched netlist, with ``test_mode`` free.

.. list-table:: ECO stages (``ECO_THREADS`` = 8)
   :header-rows: 1

   * - Stage
     - Work
     - Result
   * - ``eco_route``
     - Fill out, release 1.1's 69,989 cells locked; bound cells in; the
       ``test_mode`` tree built with every other cell and net held; placement
       and global route of the changed nets in the router's incremental
       session; detailed route, then the nets of any marker left routed
       again
     - 1,408 cells, 143 tree buffers, 1 marker after three rounds and 0
       after the marker round
   * - ``eco_repair_func``, ``_mbist``, ``_shift``, ``_capture``
     - The routed repair in each mode's constraints, one mode after the
       other
     - func: 343 slew misses at the bound nets, 409 buffers added and 341
       cells resized; setup +22.6 ps before and +71.2 ps after. The other
       modes had nothing to repair.
   * - ``6_final``
     - Routes of the repairs finished, placement status restored, fill,
       final database, extracted timing
     - no router marker in the first round; functional setup +71.2 ps and
       hold +17.9 ps on the flow's extraction

Placement of the bound cells
----------------------------

Three placements were tried on the same database before the script was
written. All three used the same edits, and they differ only in where each
cell starts before legalization.

.. list-table::
   :header-rows: 1

   * - Cell placed at
     - Route
     - Setup at SS
   * - the macro's read pin
     - 3,346 router markers left after 8 passes, all in the lowest 20 um of
       the two return buffer channels, where 512 read pins per channel lie
     - not reached
   * - the centroid of the read net's loads
     - about 500 markers after 25 passes, not converging
     - -142.5 ps at global route: an OR2x2 in the middle drove 71 fF back
       to the BIST compare beside the macro
   * - the load nearest the macro pin
     - 5 markers after 14 passes; the script's marker round clears them
     - +70.6 ps at global route

The macro's Liberty gives a read delay of 218 to 240 ps whatever the load,
so a long wire costs nothing while the macro drives it. At the nearest load
the bound cell takes over only the rest of the net, and the cells spread over
the channels and the logic instead of stacking at the pins. The routed repair
still found 343 bound nets over the slew limit, whose far branches (mostly to
the BIST compare) it buffered.

Read paths before and after
---------------------------

``make read-paths``, one corner a session, on the flow's extraction of each
layout (release 1.1: ``build/flow``; ECO: ``build/eco/flow``). Setup is at SS
and hold at FF, in func; mbist gives the same figures.

.. list-table::
   :header-rows: 1

   * - Read path
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
     - Worst endpoint after
   * - Group table to page compare and forward
     - +138.8
     - +77.8
     - +177.1
     - +195.6
     - ``u_group_table.u_old_group_slack[11]``
   * - MSHR list walk
     - +200.8
     - +164.9
     - +182.8
     - +202.1
     - ``u_mshr_file.ports[0].u_slot_gate.u_cell/ENA``
   * - Return buffer to return queue
     - +190.7
     - +103.3
     - +156.4
     - +175.0
     - ``u_return_path.g_queue[1].slot_beat[95]``

The group table's read paths lose 61 ps and come within 7 ps of the block's
worst path. The bound cell only adds delay to these paths, so their hold
slack grows.

Sign-off
--------

Run ``eco_signoff`` is ``signoff run signoff/line_scheduler_eco.toml
--record`` at ``03ebbf0``, on the ECO's layout of ``e8f7b40``, before the
final stage routed the repairs once more. It ended with **SIGNOFF PASS** (29
passed; antenna, rebuilt, levels and faults do not apply, and record wrote 19
figures to ``runs/signoff.csv`` for the ECO's configuration). It took 94
minutes on 8 jobs. Its goals check ran before the goals on the frozen
figures were added, which the release run checks.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 495 s
   PASS  equiv        6 of 6 items passed, 537 s
   PASS  rtl          6 of 6 items passed, 2565 s
   PASS  electrical   25 of 25 items passed, 2762 s
   PASS  slack        84 of 84 items passed, 2767 s
   PASS  gatesim      24 of 24 items passed, 5191 s
   PASS  routing      6 of 6 items passed, 5240 s
   PASS  drc          3 of 3 items passed, 5391 s
   PASS  mutants      2 of 2 items passed, 5618 s
   SIGNOFF PASS line_scheduler_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.1 (``release_1_1``) and the ECO (``eco_signoff``)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
   * - Functional and mbist setup, SS and FF
     - +73.5 ps, +320.1 ps
     - +77.5 ps, +322.5 ps
   * - Hold, SS and FF, every mode
     - +50.9 ps, +17.6 ps
     - +50.9 ps, +17.6 ps
   * - Shift and capture setup, SS and FF
     - +4.875 ns, +5.303 ns
     - +4.875 ns, +5.303 ns
   * - Synthesized and final cells
     - 60,760 and 69,989
     - 62,350 and 71,962
   * - Cell area, utilization
     - 12,186 um2, 60.8%
     - 12,365 um2, 61.3%
   * - Power, worst static drop
     - 60.55 mW, 1.19%
     - 60.64 mW, 1.19%
   * - Wire length
     - 794,546 um
     - 810,923 um
   * - Mutants killed, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20

Functional setup gains 4 ps on sign-off's extraction. Its worst path is not
a read path, and the read paths keep more than it. Hold does not move,
because its worst path is not a read path either. The project's own checks
passed on the same layout (``make own-checks``): no unknown captured in scan
capture, sixteen chains flushed, BIST done with no fail, and every bad input
rejected, release 1.1's netlist among them.

Frozen figures
--------------

Sign-off's ``frozen`` check compares the ECO's final DEF with release 1.1's
(``build/flow/6_final.def``) and keeps ports, pin shapes, pin order, outline,
clock tree and the placement of every cell of release 1.1. It counts no
filler as a change. The goals on its figures are derived from the patch's size, 1,408
read bits. They were written after a first ``frozen`` run had shown the
figures, so they bound this ECO rather than predict it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
     - ``eco_read_bound``
   * - ``cells_added``
     - at most 2,992
     - a bound cell a bit, at most one repair buffer on each bound net, and
       a ``test_mode`` tree of one buffer to eight loads (1,408 + 1,408 +
       176)
     - 1,973: 1,408 bound cells, 143 tree buffers, 413 repair buffers and 9
       tie cells
   * - ``cells_moved``
     - 0
     - release 1.1's cells are locked
     - 0
   * - ``cells_resized``
     - 0
     - the patch changes no cell of release 1.1
     - 0 (the repair resized 341 of the new cells)
   * - ``nets_rerouted``
     - at most 5,808
     - each bit's read net and bound net (2,816), a net for each other cell
       added (1,584), and at most one neighbour a bit that the router moves
       (1,408)
     - 5,144
   * - ``cells_removed``
     - none set
     - 
     - 9: the repair replaced nine locked tie cells on the register files'
       write mask pins by new ones nearer the pins, and the old ones stay
       placed with no load

The figures of the last column come from ``frozen`` run alone on the ECO's
database at ``fb6811f``; the release run's are in *Release 1.2*.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Work
     - Time
   * - ``make eco`` at ``e8f7b40``, 8 threads, machine shared with one other
       run
     - 10 min 22 s: ``eco_route`` 6 min 30 s, of which the detailed route
       about 5 min, the four repairs 3 min 51 s (func 2 min 43 s), final 16 s
   * - ``make eco eco-gds`` at ``fb6811f``, 6 threads, machine shared with a
       sign-off run and CI
     - 13 min 49 s: ``eco_route`` 8 min 31 s, repairs 3 min 54 s, final with
       its detailed route 50 s, GDS 17 s
   * - The flow from synthesis to GDS in the ``release_1_1`` run, 4 and 8
       threads
     - 4 min 46 s

The ECO takes two to three times as long as rebuilding the layout from the
RTL, almost all of it in the detailed route around the changed nets, which
converges in 14 passes where the whole first route took 8. What it buys is
release 1.1's layout kept cell for cell, which the frozen check proves.

What failed or was not checked
------------------------------

* The first two placements of the bound cells (at the pins, at the loads'
  centroid) failed as described above, and the script uses neither.
* Each mode's routed repair keeps a round that gains even when its route
  leaves markers: the functional repair's first round left two. The final
  stage now routes until no marker is left and fails otherwise. On this
  database it found none and changed three DEF lines.
* The repair replaced nine locked tie cells (``cells_removed``), which it
  would not have needed to do on release 1.1's own extraction. They are
  listed as open in the README.
* No ATPG was run, so the stuck-at faults that the constant leaves untested
  are reasoned, not counted (integration notes, section Unknowns in scan
  capture).
* Sign-off's bench holds at most 12 runs, so the test-mode checks of the
  patched testbench run inside ``+test=mbist`` after its own steps. A
  separate ``+test=test_mode_bound`` runs the same checks from a fresh start
  but is not among sign-off's runs. Two hand mutants of the patched RTL
  (32 bits of a register file's bound and 32 of an MSHR bank's passed
  through) survive the testbench, since no port shows those bits in test
  mode; the gate-level scan capture check catches any such bit on the
  netlist.
* The mutants check drew 30 mutants from the patched RTL. Besides release
  1.1's two survivors, one more survives: a register file wrapper's BIST
  read enable stuck at 1 (``regfile_128x64_wrapper.sv`` line 34). It adds
  reads in BIST's write and idle cycles. The bench does not catch it,
  whether a port can show the extra reads was not worked out, and no test
  for it has been written.
* The ECO's run time was measured on a shared machine only.
