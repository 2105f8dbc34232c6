Release 1.4
===========

Release 1.4 is commit ``4747f69``. Its layout and its sign-off configuration
are release 1.3's: release 1.1's routed layout with the read-bound ECO. What
changed is the testbench, which now runs at the core period that it is given,
the worst-path report, which now reads sign-off's delays, and a floorplan
picture that names the ten macros. The next speed grade (``clk`` at 1.111 ns in
``func`` and ``mbist``) runs ``tb/`` and ``eco/tb.patch`` as this release has
them.

Its run, ``release_1_4``, was ``make signoff SIGNOFF_ARGS=--release`` on a
fresh clone of that commit with ``build/`` empty. It rebuilt release 1.1's
layout, whose DEF, GDS and netlist matched release 1.1's hashes, made the ECO
on it, ran the sign-off command with ``--release`` on
``signoff/line_scheduler_eco.toml``, every own check and the worst-path report
with its bad inputs, and passed in 90.6 minutes: 18 for the builds, 57 for
sign-off, 14 for the own checks and 2 for the report. The signoff/pending list
is empty. No figure moved from release 1.3's run, so ``runs/signoff.csv``
stands as run ``record_1_3`` wrote it, and the ``record`` check compared all 21
figures with it.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 479 s
   PASS  coverage     4 of 4 items passed, 539 s
   PASS  slack        84 of 84 items passed, 1566 s
   PASS  gatesim      24 of 24 items passed, 2141 s
   PASS  mutants      2 of 2 items passed, 2829 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS line_scheduler_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   bench-period-cases: every run without a period, or with one finer than 1 ps, failed and said why
   gate-cases: the six bad inputs were rejected
   worst-paths-cases: the moved and the missing sign-off figure were rejected

The testbench at any core period
--------------------------------

Every bench that drives ``clk`` in functional mode reads the core period from
``+period_ns``, which sign-off adds to every run: the top-level bench, the
reset-skew bench and the four-state reset bench on the netlist. A run without
it, or with a period that is not a whole number of ps from 0.5 to 10 ns, ends
at once with BENCH FAIL (the netlist bench with its own FAIL line) and says
why (``make bench-period-cases``, and a case of ``make gate-cases`` for the
netlist bench). The clock is split into
whole ps, so 1.111 ns runs as 556 ps low and 555 ps high. ``ring_clk`` stays
at 10 ns. The scan benches drive ``clk`` at the scan clock of the shift and
capture constraints (10 ns), which no speed grade changes, so they take no
period.

Limits that the interface states in ring cycles are counted as the fewest
core cycles that span them, from both periods in ps. The bench prints them in
its first line:

.. list-table::
   :header-rows: 1

   * - Limit (interface)
     - Ring cycles
     - 1.25 ns
     - 1.111 ns
     - 1.3 ns
   * - A ring write takes effect in the core
     - 16
     - 128
     - 145
     - 124
   * - ``req_ready`` after a reset's release
     - 64
     - 512
     - 577
     - 493
   * - Minimum reset (core cycles held by the bench)
     - 4
     - 32
     - 37
     - 31

Three other changes keep a check as strict as the interface at every period
(*Design review*, findings P2 and P3). The wait for ``req_ready`` after a
reset was 16 core cycles longer than the interface's 64 ring cycles and is now
exactly those. The reset sweep of ``+test=reset_random`` and the reset-skew
bench's minimum resets last 40 ns, where they lasted 32 core periods. The
reset-skew bench places its ring edges at fractions of the core period
(0.16 to 0.84), which are the same offsets at 1.25 ns. The core-cycle counts
of the reset-skew sweep span 9 and 6 ring cycles, so the bench makes more
trials at a shorter period. The interface now says which of its limits are
ring cycles or ns and gives the core-cycle counts as their values at 1.25 ns.

Nothing changed at 1.25 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-period`` runs each of the twelve runs of a configuration's bench
and both reset-skew runs in the simulator at one period, and
``scripts/bench_periods.py compare`` compares two sets of logs line by line,
leaving out the period line and the simulator's own messages with a source
line number. The logs of ``0c47053`` came from the same script on a checkout
of that commit. Every log at 1.25 ns is equal on release 1.1's RTL and on the
patched RTL, for example on the patched RTL:

.. code-block:: text

   $ python3 scripts/bench_periods.py compare --before <0c47053>/eco_1.25 --after build/periods/eco_1.25
     bench.test=deadline.log: 7 lines equal (5 and 5 period or simulator lines left out)
     bench.test=merge.log: 12 lines equal (5 and 5 period or simulator lines left out)
     bench.test=workload.log: 8 lines equal (5 and 5 period or simulator lines left out)
     reset_skew.reset_skew_core.log: 7 lines equal (2 and 3 period or simulator lines left out)
     reset_skew.reset_skew_ring.log: 7 lines equal (2 and 3 period or simulator lines left out)
     ...
   bench_periods: every log is equal

Sign-off's own bench runs (Verilator) of the patched configuration in the
release 1.4 run against those of release 1.3's run, with the same comparison:

.. code-block:: text

     run.test=merge.log: 21 lines equal (4 and 4 period or simulator lines left out)
     run.test=workload.log: 17 lines equal (4 and 4 period or simulator lines left out)
     ...
   bench_periods: every log is equal

The comparison was seen to fail before the simulator's ``$finish`` note and
CPU time were left out, on those lines alone. The four-state reset bench on
the ECO's netlist prints the lines of release 1.3's run but for its new period
line.

Sign-off's function checks of release 1.1's configuration, run at
``30580c9`` (``signoff run signoff/line_scheduler.toml --only
lock,design,bench,coverage,mutants,gatesim``), gave what release 1.3 had:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 145 s
   PASS  coverage     4 of 4 items passed, 161 s
   PASS  gatesim      24 of 24 items passed, 703 s
   PASS  mutants      2 of 2 items passed, 868 s

with mutants 29 of 30 (19 of 20 in control logic). The patched configuration's
bench, coverage, mutants and gatesim are in the release run below.

At 1.111 and 1.3 ns
~~~~~~~~~~~~~~~~~~~

``make bench-periods`` ran the patched RTL at 1.25, 1.111 and 1.3 ns (a
period that is not a whole fraction of 10 ns) and release 1.1's RTL at 1.25
ns, in the simulator at ``30580c9``. One run fails, ``+test=merge`` at
1.111 ns:

.. list-table::
   :header-rows: 1

   * - Run
     - 1.25 ns
     - 1.111 ns
     - 1.3 ns
   * - ``workload``
     - pass, 14,610 cycles
     - pass, 14,745 cycles
     - pass, 14,578 cycles
   * - ``latency``
     - pass, 6,402
     - pass, 6,536
     - pass, 6,355
   * - ``merge``
     - pass, 43,658
     - **fail**, 44,007
     - pass, 43,709
   * - ``deadline``
     - pass, 17,506
     - pass, 17,851
     - pass, 17,417
   * - ``resources``
     - pass, 15,994
     - pass, 16,266
     - pass, 15,855
   * - ``errors``
     - pass, 8,442
     - pass, 8,580
     - pass, 8,371
   * - ``ring``
     - pass, 11,482
     - pass, 12,477
     - pass, 11,501
   * - ``reset_core``
     - pass, 16,306
     - pass, 15,870
     - pass, 15,048
   * - ``reset_ring``
     - pass, 6,906
     - pass, 6,950
     - pass, 6,986
   * - ``reset_random``
     - pass, 23,954
     - pass, 26,392
     - pass, 23,078
   * - ``mbist``
     - pass, 33,730
     - pass, 33,953
     - pass, 33,655
   * - ``mbist_fault``
     - pass, 5,538
     - pass, 5,636
     - pass, 5,501
   * - ``reset_skew_ring``
     - pass, 96 trials
     - pass, 96 trials
     - pass, 96 trials
   * - ``reset_skew_core``
     - pass, 600 trials
     - pass, 685 trials
     - pass, 585 trials

The figures of the specification and the reset-skew bench's delays:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.25 ns
     - 1.111 ns
     - 1.3 ns
   * - ``requests_per_kcycle`` (at least 1000)
     - 1000
     - 1000
     - 1000
   * - ``lines_per_kcycle`` (at least 500)
     - 500
     - 500
     - 500
   * - ``return_latency_cycles`` (at most 5)
     - 4
     - 4
     - 4
   * - Same-page stream of ``merge`` (at least 450)
     - 500
     - **449**
     - 500
   * - Worst ring write into the core (16 ring cycles)
     - 51 cycles, 6.4 ring cycles
     - 57 cycles, 6.3 ring cycles
     - 50 cycles, 6.5 ring cycles
   * - Worst valid configuration after a core reset
     - 13 cycles
     - 14 cycles
     - 13 cycles

Release 1.1's RTL at 1.25 ns passed all 14 runs with the same figures. The
bench built by sign-off's bench check (Verilator) at ``30580c9``, run by hand
at 1.111 and 1.3 ns, gave the same cycle counts and the same single failure.

The merge run at 1.111 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

The failure comes from the RTL (*Design review*, finding P4):

.. code-block:: text

   core period 1.111 ns from +period_ns=1.111: 145, 577 and 37 core cycles span 16, 64 and 4 ring cycles
   merge: 449 lines per 1000 cycles over 296 cycles of a same-page stream
   ERROR cycle 42917: only 449 lines per 1000 cycles returned while a same-page stream merged
   BENCH FAIL

The step before the stream sends 48 requests for one page to each of dies 16
to 19, and the window opens after 20 of their lines have returned. At 1.25 ns
die 17's group becomes the picker's candidate 24 cycles after its first
request and its page read leaves in the middle of its 48 requests. At 1.111
ns the run reaches this step at another phase of the die tracker, because
every wait in ring cycles before it is longer in core cycles. The die
tracker's sweep rewrites the minimum of die 17's plane 1 queue in the cycle in
which the scanner copies die 17, and the scanner leaves a queue written in
that cycle for its next visit, a round of the 24 dies later. Die 17's page read
leaves 44 cycles after its first request, after the last one. The completion
channel then has nothing to send for the first 30 cycles of the window, and
runs one beat a cycle for the rest, so the window counts 133 lines in 296
cycles where a full window gives 146 in 292.

With seeds 2 to 6 the run fails the same way at 1.111 ns, and seeds 7 and 8
give 480 and 475. At 1.25 and 1.3 ns seeds 1 to 8 give 498 to 500. These
seed runs were made by hand in the simulator. ``rtl/`` stays as release 1.1
has it and the bench keeps its bound, so the run is a listed miss at 1.111 ns.
The speed grade's RTL has to let the scanner take a queue that the sweep
writes in the cycle of its copy, or revisit that die at once.

Worst-path report against sign-off
----------------------------------

The report read the ring clock's worst paths in shift and capture 16 ps below
sign-off. Both read the same libraries, the same timing arc (A1 rising to Y
rising of the AO331x2 cell ``_083076_``), the same input slew (97.7 ps) and
load (11.22 fF), and the cell's when-conditioned arcs have equal tables. The
difference was in the delay calculation. The three inputs A1, A2 and A3 of
that cell share one net, and the router's timer times inputs on one net as
switching together, which added 14.6 ps to the table's 110.9 ps (15.3 ps with
the late derate). Sign-off's timer takes each input alone. The report now
sources a hook that turns this off (``tools/README.rst``).

Each report now ends with its worst slack against sign-off's figure in
``report.json`` and fails when the two are more than 1 ps apart or the figure
can't be read. ``make worst-paths-cases`` shows it fail on a copy of the
report with one figure moved by 5 ps and on one with a figure removed. On
release 1.3's layout and sign-off run:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Sign-off (ps)
     - Report before (ps)
     - Report now (ps)
   * - func, mbist at SS (setup)
     - 77.9
     - 77.4
     - 77.4
   * - shift, capture at SS (setup)
     - 4,875.4
     - 4,859.7
     - 4,875.6
   * - every mode at FF (hold)
     - 17.6
     - 17.6
     - 17.6

The risk path of the picker's ranking moved with it, from +125.4 to
+133.3 ps in func and mbist. The 0.46 ps left in func and mbist and 0.19 ps in
shift and capture come from the input delays, which take their reference
register's clock latency from a different register in the two timers (291.1
against 290.6 ps for ``clk`` in func at SS). The flow's own repair and the
other timing scripts under ``scripts/`` keep the router's default, which is
pessimistic on such cells, and were not compared with sign-off.

Floorplan picture
-----------------

``make eco-floorplan`` draws ``doc/floorplan.png`` from the ECO's DEF, 900
pixels wide: the die, the rows, each macro's outline with its instance and
master, and the signal pins by group. It fails when a label would cover
another label, a line or a macro, and when the DEF, a LEF or a pin group is
missing. It was seen to fail on a DEF with ``u_table_bank1_low`` moved over
``u_buffer0``, on a missing DEF and on pin groups without the ring's pins. The
README shows it beside the routed picture, whose macro labels stay as the
picture tool draws them.

Release 1.3 against 1.4
-----------------------

The layout is release 1.3's, and so is every figure of the sign-off command:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Setup, func and mbist, SS / FF (ps)
     - +77.9 / +321.8
     - +77.9 / +321.8
   * - Setup, shift and capture, SS / FF (ns)
     - +4.875 / +5.303
     - +4.875 / +5.303
   * - Hold, every mode, SS / FF (ps)
     - +50.9 / +17.6
     - +50.9 / +17.6
   * - Cells added, removed, resized, moved by the ECO
     - 1,964, 0, 0, 0
     - 1,964, 0, 0, 0
   * - Power (mW), IR drop (%)
     - 60.64, 1.19
     - 60.64, 1.19
   * - Mutants killed, all / control logic
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - Mutants killed on release 1.1's configuration
     - 29 of 30
     - 29 of 30
   * - Worst ring clock path in shift and capture, report against sign-off
     - 4,859.7 / 4,875.4 ps
     - 4,875.6 / 4,875.4 ps
   * - CI alone on a fresh clone
     - 18.7 min
     - 14.1 min (845 s)

Some lines of the release run's worst-path report
(``build/eco/worst_paths/worst_paths.txt``). Against release 1.3's report,
the ring clock's paths in shift and capture moved by +15.8 to +16.2 ps and the
picker's ranking path by +7.9 ps, all from the delay calculation. Every other
line moved by 0.3 ps at most.

.. code-block:: text

   func    slow   setup worst     99.6 | u_group_table.w_queue[4]$_DFF_P_/QN | u_die_tracker.event_queue_slack[9]$_DFF_P_/D | 24 | 1312 | 18 | 240 | logic depth
   func    slow   setup picker_rank    133.3 | u_issue_picker.u_tree.u_first.winner_key[37]$_DFF_P_/QN | ...winner_payload[1]$_DFF_P_/D | 16 | 1305 | 16 | 270 | ...
   shift   slow   setup worst   4875.6 | ring_in_valid | u_ring_node.ring_config[95]$_DFFE_PP_/D | 11 | 740 | 18 | 150 | port budget
   shift   slow   setup worst   4875.9 | ring_in_valid | u_ring_node.ring_config[97]$_DFFE_PP_/D | 11 | 759 | 18 | 150 | port budget
   func    slow   setup signoff     77.4 | 77.9 | -0.46 | setup_slack_func_SS_ns
   shift   slow   setup signoff   4875.6 | 4875.4 | +0.19 | setup_slack_shift_SS_ns
   capture fast   hold  signoff     17.6 | 17.6 | +0.00 | hold_slack_capture_FF_ns

``HOME= bash .ci/run`` on a fresh clone of ``4747f69``, with no other run on
the machine, passed in 845 s. The function part took 384 s and the layout part
838 s (418 s and 1,116 s at ``5cad8a7``). Nothing that the layout part runs
changed since then, and why it took less time was not looked into.

What was not done
-----------------

* ``+test=merge`` fails at 1.111 ns (finding P4). The fix belongs to the
  speed grade's RTL, and no RTL was changed here.
* The runs at 1.111 and 1.3 ns are RTL simulations only. No netlist was
  simulated at another period, and the scan benches run at their 10 ns scan
  clock.
* The thirteenth run of the patched bench, ``+test=test_mode_bound``, is
  not in sign-off's list of twelve and was not run at the other periods.
* The worst-path report differs from sign-off by 0.46 ps in func and mbist,
  from the input delays' reference register. The flow's repair and the other
  timing scripts keep the router's default for inputs that share a net.
* The routed picture's macro labels are as the picture tool draws them. The
  floorplan picture names the macros.

