Release 1.5
===========

Release 1.5 mends six defects at the block's pins that broke *Line scheduler
interface* in release 1.4, and lays the block out anew. Each was found with a
legal input on release 1.4's RTL (``rtl/`` with ``eco/rtl.patch``, folded into
``rtl/`` at ``b9c2641``):

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Defect
     - Cause and mend (``544b533``)
     - Testbench part that fails on release 1.4
   * - A die's next page read left before its last column read
     - The sequencer released the die when the command port took the last
       column word into its holding register. The port now reports each
       column word as it moves to its output register, and the die is
       released on the report of its last word.
     - ``scarce_credits`` in ``+test=latency``
   * - A stray beat completed a request whose column read still waited in
       the port
     - The id was outstanding from the take. It is now outstanding from the
       port's report, the edge that puts the column read on ``cmd_data``.
     - ``stray_waiting_id`` in ``+test=errors``
   * - Reads after ``ring_rst_n`` cut a write off returned the lost value
     - The ring register kept the write until the second status transfer.
       ``config_sync`` now keeps the configuration sent to the core, and the
       ring registers load it at every edge of a ring reset.
     - ``ring_reset_write`` in ``+test=ring``
   * - Groups held back over 4096 ticks lost the rank of groups more than
       2047 ticks late
     - The key was pinned only while the 12-bit difference read positive. A
       second sticky bit for each queue, group and service deadline pins it.
     - ``overdue_wrap`` in ``+test=deadline``
   * - The picker and the sequencer passed over eligible dies
     - The ranking tree dropped a taken die's group from its later stages,
       and a scanner visit that left out a queue written during its copy
       wiped the die's candidate. Only the tree's first stage now drops
       unavailable dies, and the visit keeps the candidate unless it saw a
       more urgent queue.
     - ``pick_order`` in ``+test=deadline``; ``make pick-order-48`` and
       ``make serve-order-48`` with the block at 48 dies
   * - The ring read the read-only values of before a core reset
     - The ring's status copy was cleared only by a ring reset. A sixth
       synchronizer takes the core reset into ``ring_clk``, and the copy holds
       the reset status while it is low.
     - ``reset_read_only`` in ``+test=ring``

The 900 MHz grade's patch carries the second and fourth mends in its own
return path and die tracker. Its scanner already takes the writes of its copy,
so the fifth mend's scanner cause does not arise there. Every part fails on
release 1.4's RTL with its own message and passes on release 1.5's at 1.25 ns
and on the grade's at 1.111 ns, in the simulator and in the sign-off command's
Verilator build. The serve-order and 48-die picker cases show on release 1.4
only at 48 dies, where the tree has three stages. At 24 dies its two stages
rank a group again before the next pick or take, and the serve-order part
there passes on release 1.4 too.

Layout
------

The mends touch seven units, so the block was laid out anew by the flow from
``rtl/`` in place of a functional ECO on release 1.4's routed database. The
floorplan, pins, macro places, grid and flow scripts are release 1.1's. One
setting changed: the repair on the global routes now also buffers the nets
that case analysis holds constant (``repair_held_nets``), since the read
bounds' ``test_mode`` tree is synthesized with the block. Without it the
grade's first full run had found 11 pins of that net over the slew limit.

Two trials came first, both at 8 threads in side folders. ``trial_1_4`` laid
out release 1.4's RTL: the flow reached GDS in 5.6 minutes with no router
marker and slow setup +17.4 ps. Sign-off without its bench, coverage and
mutants passed 24 checks on it (setup +39.5 ps, hold +14.2 ps) and failed
goals, which lacked the figures of the bench that the run left out. ``trial_1_5`` laid out the mended RTL and gave the
same final DEF, byte for byte, as the run of record. Its repair after
detailed routing started from -175.3 ps on the return lane
(``read_select`` to ``slot_beat``) and from -99.3 ps on ``cpl_ready`` into the
output register's clock gate, and ended at +13.2 ps.

.. code-block:: text

   floorplan: cells 10191.3 um2, macros 8752.5 um2, outline 263.52 x 131.76 um, utilization 54.6%
   scan: 17938 scan flops (clk 17449, ring_clk 489), 14 synchronizer flops kept, 884 clock gates, 0 with SE off scan_en
   3_place: setup WNS 123.8 ps, TNS 0.0 ps (slow), hold WNS -10.2 ps (fast)
   4_cts: WNS / TNS in ps, slow setup 92.7 / 0.0, hold 33.2 / 0.0; fast setup 305.4 / 0.0, hold 15.0 / 0.0
   5_1_grt: WNS / TNS in ps, slow setup -90.7 / -268.9, hold 43.9 / 0.0; fast setup 147.2 / 0.0, hold 15.0 / 0.0
   5_3_repair_before: WNS / TNS in ps, slow setup -175.3 / -504.1, hold 42.7 / 0.0; fast setup 112.1 / 0.0, hold 9.9 / 0.0
   6_final: 0 router markers left
   6_final: WNS / TNS in ps, slow setup 13.2 / 0.0, hold 42.7 / 0.0; fast setup 250.2 / 0.0, hold 15.1 / 0.0

Sign-off
--------

Run ``record_1_5`` was ``make gds views`` on a fresh clone of ``4c2445f``
with ``build/`` empty (6.2 minutes), then ``signoff run
signoff/line_scheduler.toml --record`` (45 minutes at ``-j 8``). It ended
with SIGNOFF PASS in the four modes and wrote the block's 19 figures into
``runs/signoff.csv``. The new crossing of the core reset into ``ring_clk`` is
listed in the configuration, and the crossings check passed on it.

.. code-block:: text

   PASS  crossings    15 of 15 items passed
   PASS  bench        16 of 16 items passed, 879 s
   PASS  coverage     4 of 4 items passed, 804 s
   PASS  slack        84 of 84 items passed, 1168 s
   PASS  mutants      2 of 2 items passed, 2339 s
   PASS  clocks       32 of 32 items passed, 2676 s
   SIGNOFF PASS line_scheduler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ========================  ========================
Figure                            Release 1.4 (ECO layout)  Release 1.5 (``record_1_5``)
================================  ========================  ========================
Setup at SS, func and mbist       +77.9 ps                  +18.4 ps
Setup at SS, shift and capture    +4.875 ns                 +5.077 ns
Hold at FF, every mode            +17.6 ps                  +14.1 ps
Clock-pin slew at typical         42.3 ps                   42.4 ps
Port register skew                24.4 ps                   28.5 ps
Power at the peak workload, TT    60.64 mW (37.59 macros)   61.22 mW (37.60 macros)
Static IR drop, worst rail        1.19% (8.31 mV)           1.19% (8.34 mV)
Synthesized cells                 62,350                    64,625
Final cells                       71,953                    73,850
Cell area                         12,365 um2                12,663 um2
================================  ========================  ========================

The setup margin fell from the ECO layout's. The worst path is now
``cpl_ready`` into the enable of the output register's clock gate (+17.5 ps in
the worst-path report, against +77.4 ps in release 1.3's tables), which the
600 ps input delay limits, so the placement of that gate and its wire from the
pin decide it. The 900 MHz grade's RTL takes ``cpl_ready`` off every clock
gate.

Mutants: 26 of the draw's 30 were caught (86.7%, at least 85%) and 19 of 20 in
control logic. Survivors 8, 18 and 96 are the mutants of release 1.4's draw
that the unit proofs cover (8, 17 and 95 there, ``make mutant-unit-proofs``,
rerun on this RTL and passing). Survivor 24 inverts bit 7 of the stored
candidate's slack in the scanner's compare that decides whether a visit that
left out the candidate's queue keeps it, which is new logic of this release.

Release run
-----------

Run ``release_1_5`` was ``make gds views`` on a fresh clone of ``8d42216``
with ``build/`` empty (6.8 minutes), then ``signoff run
signoff/line_scheduler.toml --release`` (42 minutes at ``-j 8``), ``make
own-checks`` and ``make worst-paths worst-paths-cases``. A first attempt with
``--release --record`` together stopped at once, since a release run compares
with the record and does not write it, which is why ``record_1_5`` came first.
The layout equals ``record_1_5``'s, and every figure that both runs give is the
same.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed, 2172 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS line_scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant draw is the same as ``record_1_5``'s, and part ``lead_plane``,
added in ``8d42216`` to kill survivor 24, did not catch it there: the part drew
its trailing plane from the seed, and each plane has its own compare with the
stored candidate. A copy of the RTL with the mutation in a single plane's
compare was caught for planes 1 and 2 and passed for planes 0 and 3.
``61bb654`` sweeps the trailing plane over all four at every phase, and then
catches all four copies. Run ``mutants_1_5``, ``signoff run
signoff/line_scheduler.toml --only lock,design,bench,coverage,mutants`` on a
fresh clone of ``61bb654``, caught 28 of 30 (93.3%), with survivors 8, 18 and
96.

Own checks and the worst-path report
------------------------------------

``make own-checks`` passed on the clone of ``record_1_5`` in 16 minutes and
again in the release run in 15.5 minutes: SLVT 0.02% of
73,850 cells, no cell without a load, utilization 60.0% placed and 62.1%
final, the floorplan check, the views' read-back and timing-model check, scan
flush through all sixteen chains, scan capture with no unknown captured, the
reset and BIST run of the final netlist (BIST done after 4,484 cycles), the
reset-skew runs, the index cases, the runs at 48 dies and every bad input. The
scan capture's new bad input, the final netlist with all 1,408 read bounds held
off, captured an unknown in 721 flops from all ten read ports (the message of
``8c59e04`` gives 2,457, which counts each flop once for every port that
reaches it).

``make worst-paths`` read func and mbist setup at SS 0.91 ps below sign-off
and every hold figure within 0.03 ps, but shift and capture setup at SS 1.56
ps below sign-off, over the report's tolerance of 1 ps, so the target fails
there. Both worst paths run from ``ring_in_valid`` into the ring registers and
are limited by the port budget, whose reference is the ring registers' mean
clock arrival. That arrival is taken by the layout tool in the report and by
the sign-off command's own timer, and the two differ by that amount. The cause
has not been traced further. The release run's report gave the same figures.
Its bad inputs then fail in a way the target does not expect: the case that
moves shift's figure by 5 ps reads 6.56 ps, where it looks for 4 to 5 ps, so
``make worst-paths-cases`` fails as well.

.. code-block:: text

   func    slow   setup worst     17.5 | cpl_ready | u_return_path.u_output_gate.u_cell/ENA | 10 | 235 | 102 | 98 | port budget, wire of 89 um
   func    slow   setup group_table    197.4 | u_table_bank0_high.u_macro/rdata_out[9] | u_group_table.u_old_critical_slack[10]$_DFF_P_/D | 17 | 1216 | 6 | 233 | macro read 512 ps, bound cell
   func    slow   setup mshr_walk    178.7 | u_entries_high.u_macro/rd_out[41] | u_mshr_file.ports[1].u_slot_gate.u_cell/ENA | 14 | 1137 | 20 | 209 | macro read 507 ps, bound cell
   func    slow   setup return_lane    110.4 | u_buffer0.u_macro/rd_out[108] | u_return_path.g_queue[0].slot_beat[130]$_DFF_P_/D | 10 | 1164 | 136 | 242 | macro read 490 ps, wire of 140 um, bound cell
   func    slow   setup picker_rank    263.1 | u_issue_picker.u_tree.u_first.winner_key[15]$_DFF_P_/QN | u_issue_picker.u_tree.two_stages.u_final.winner_payload[7]$_DFF_P_/D | 15 | 1178 | 5 | 248 | logic depth
   func    slow   setup queue_event    120.2 | u_group_table.w_queue[4]$_DFF_P_/QN | u_die_tracker.event_queue_slack[0]$_DFF_P_/D | 23 | 1287 | 15 | 235 | logic depth
   func    slow   setup signoff     17.5 | 18.4 | -0.91 | setup_slack_func_SS_ns
   func    fast   hold  worst     14.1 | u_return_path.output_beat[5]$_DFF_P_/QN | u_return_path.output_beat[4]$_DFF_P_/SI | 0 | 188 | 0 | 157 | scan hop against the skew
   shift   slow   setup worst   5075.4 | ring_in_valid | u_ring_node.ring_config[108]$_DFFE_PP_/D | 8 | 550 | 12 | 150 | port budget
   shift   slow   setup signoff   5075.4 | 5076.9 | -1.56 | setup_slack_shift_SS_ns

CI
--

CI's first run on a fresh clone of ``4c2445f`` failed in its layout part: the
equivalence job of the grade's placed netlist stopped on two findings of
synthesis's reference, the reads of the die tracker's new ``queue_pinned`` and
``service_pinned`` that can pass the end of their arrays at 24 dies. They
share their indices with ``queue_overdue`` and ``service_overdue`` and the
assertions that guard them, and ``668da4c`` lists them. ``HOME= bash .ci/run``
on a fresh clone of ``668da4c`` then passed in 761 s (12.7 minutes) while the
sign-off run above shared the machine: the function part in 472 s (the grade's
mutants 26 of 30) and the layout part in 756 s.

A run on ``8d42216`` stopped at once: with release 1.1's design check gone
from the layout part, both parts stamped the grade's RTL copy at the same time
(``mv: cannot stat 'build/grade_900/rtl.sha256.new'``). ``6001690`` makes the
copy before the two parts start and gives each stamp's new hashes a file of
the writing shell's own. CI on a fresh clone of ``6001690`` passed in 778 s
(13.0 minutes) beside the release run above: 519 s for the function part (the
grade's mutants 26 of 30, survivors 6, 8, 18, 24 and 95) and 772 s for the
layout part. On a fresh clone of ``61bb654``, beside the release run's own
checks, CI passed in 672 s (11.2 minutes): 438 s for the function part and 666
s for the layout part.

Interface wording
-----------------

After the release, two sentences of *Line scheduler interface* were found to
be a little loose at one edge or a few cycles, and now state the edge and the
cycle. The RTL, the testbench and the layout are unchanged, so every figure
above still holds.

* *Errors* said that an id is outstanding from the edge at which its column
  read is on ``cmd_data``. Since the interface counts the edge at which a pin
  is sampled, a reader took that to be the sequencer's edge. The block marks
  the id one edge earlier, when the word is loaded into the command port's
  output register, and a beat sampled at that edge counts as the id's. With
  command credits scarce, a stray pair for id 48 with beat 0 at edge E and
  beat 1 at E+1, while the column read of id 48 is sampled at E+1, completes
  that request with the stray data, and the real beats are then dropped as
  strays. Only a faulty sequencer sends such a beat. The sentence now says
  "from the edge that puts its column read on ``cmd_data``, one edge before
  the sequencer samples it there", as the specification's sections on the
  command port and the return path do.
* *Grouping and issue* said that the serve order holds among the dies that
  are ready when the sequencer takes one. The ranking tree registers each
  stage, so a die joins the ranking two cycles after it becomes ready, three
  above 32 dies. At 48 dies, with every transfer id held by a stalled
  completion channel and the sequencer full, die 10 (slack -800) is taken
  and served before die 12 (slack -900) when die 12 becomes ready in the
  cycle of the take. The sentence now names the two cycles (three above 32
  dies).
