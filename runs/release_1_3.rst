Release 1.3
===========

Release 1.3 is commit ``5cad8a7``. It is release 1.2's read-bound ECO on
release 1.1's routed layout, with release 1.1's tie cells kept through the
ECO's repair, unit proofs of the three surviving mutants, a worst-path report
and a testbench that builds in minutes. Its run, ``release_1_3``, was ``make signoff
SIGNOFF_ARGS=--release`` on a fresh clone of that commit with ``build/``
empty. It rebuilt synthesis and release 1.1's layout to GDS and its views,
checked them byte for byte against release 1.1's hashes, synthesized the
patched RTL, made the ECO, wrote the ECO's GDS and views, ran the sign-off
command with ``--release`` on ``signoff/line_scheduler_eco.toml``, the
project's own checks on the ECO's layout, netlist, views and patched RTL,
and the worst-path report. The signoff/pending list is empty, so nothing was
open.

Since a release run does not record, run ``record_1_3``, ``make signoff
SIGNOFF_ARGS=--record`` at ``29ed9d5`` in the working build, renewed the
ECO configuration's figures in ``runs/signoff.csv`` first (``e5e6f3b``). It
ended with SIGNOFF PASS and every own check passing. Setup moved from +77.5
to +77.9 ps, the cell area from 12,365.1 to 12,364.7 um2, the wire length from
810,923 to 810,871 um and the power from 60.640 to 60.641 mW.

The sign-off command ended with **SIGNOFF PASS**: 30 checks passed, among
them ``frozen``, ``goals`` with the five goals on the frozen figures, and
``record``, which compared 21 figures with ``runs/signoff.csv``; antenna,
rebuilt, levels and faults do not apply. Some of its lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 293 s
   PASS  bench        16 of 16 items passed, 307 s
   PASS  frozen       6 of 6 items passed, 422 s
   PASS  coverage     4 of 4 items passed, 546 s
   PASS  slack        84 of 84 items passed, 1376 s
   PASS  gatesim      24 of 24 items passed, 2631 s
   PASS  drc          3 of 3 items passed, 2676 s
   PASS  mutants      2 of 2 items passed, 2860 s
   PASS  exceptions   3 of 3 items passed, 3618 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS line_scheduler_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

What changed since 1.2
----------------------

Unloaded tie cells
~~~~~~~~~~~~~~~~~~

Release 1.2's ECO layout held nine of release 1.1's tie cells with no load,
all on write mask pins of the register files (four in ``u_table_bank0_low``,
two in ``u_table_bank1_high``, three in ``u_table_bank1_low``). The func
repair's log shows where they came from: after its hold pass, the routed
repair's tie step judged the nine tie cells to hold too much wire and added
a new tie cell for each load, placed beside the old one, which it left
without a load (``tools/logs/eco_tie_cells.txt``). Every cell of release 1.1
is locked in the ECO, so the step could not move the old cells.

The nine wires were release 1.1's, 1.7 to 1.9 um long. The ECO did not touch
them: their routes, their global routes and their extracted parasitics at the
start of the func repair equal release 1.1's, and the flow's own routed repair
had left the same cells in place. A hold repair and an electrical repair run
alone on the ECO's routed database did not flag them either, so the step
flags them only inside the routed repair's own rounds. The new tie cells
stood no nearer their pins than the old ones (1.98 um against 1.88 um for
``wmask_in[61]`` of ``u_table_bank0_low``).

The ECO's repair now holds release 1.1's tie cells and their nets in each
mode and releases them after it. The step then leaves the nine cells as they
are and says so, and nothing else in the repair changes: the func repair
wrote the same database as a trial run with the cells held. No replacement is
needed, so none is deleted. A goal now holds ``cells_removed`` at 0, and the
other goals keep their derivation from the patch's 1,408 read bits, which
did not count tie cells. ``make check-cells`` gains a check that every
standard cell's output drives a cell input or a port, with a final layout
whose first tie cell has its output cut as its bad input. On release 1.2's
layout it reports the nine cells.

Mutant survivors
~~~~~~~~~~~~~~~~

Three mutants of the patched RTL survive every bench run. Each has now had a
proof at its unit's own boundary (``tests/formal/``, ``make
mutant-unit-proofs``), each a miter of the released unit and its mutant with
the inputs that the interface leaves free, and each harness failed on its bad
inputs as it must.

.. list-table::
   :header-rows: 1

   * - Mutant
     - First attempt
     - Second attempt
     - Third attempt (this release)
   * - 8, ``mbist_controller.sv`` line 176: return buffer 2 enabled while no
       BIST command is valid
     - stronger ``mbist`` run (release 1.1): survives
     - equivalence job at the top's ports: no answer in 900 s
     - controller and buffer wrapper with one data lane and one probed word:
       proved equal in effect by sequential equivalence with reachability
       (8,329 steps, under a minute); PDR alone gave no answer in 20 minutes
   * - 95, ``return_path.sv`` line 329: tag table entry 21 loaded on an offer
       that is not taken
     - stronger ``resources`` run (release 1.1): survives
     - equivalence job at the top's ports: no answer in 1,012 s
     - return path in four steps (take rule, bookkeeping, life of id 21,
       miter; k-induction): proved equal in effect, with a bound of 128 line
       records assumed and not proved
   * - 17, ``regfile_128x64_wrapper.sv`` line 34: BIST read enable stuck at 1
     - the twelve bench runs (release 1.2): survives
     - worked through cycle by cycle: no port or BIST result shows it
     - wrapper under its BIST controller with one data lane and one probed
       word: proved equal in effect (PDR, 1 s)

The proofs hold under rules stated in ``tests/formal/README.rst``: read data
is taken only in the cycle after a read (group table and BIST compare), the
return path reads only slots written since the last core reset, the channel
rule of the interface, ``scan_en`` at 0, and for mutant 95 at most 128 line
records in use. The first three come from the RTL and the interface and are
not proved separately. No test that keeps to the interface can show any of
the three, so no test was added for them, and the sign-off's draw still
counts them as survivors (28 of 30, 19 of 20 in control logic).

Worst paths
~~~~~~~~~~~

``make worst-paths``, which ``make signoff`` now runs after the own checks,
times the ECO's final database with the sign-off run's parasitics and
libraries in each mode, one corner a session: setup at SS and hold at FF. It
gives the five worst endpoints over every path group and the worst path of
each risk that the plan named. The group table's read, page compare and
forward, the MSHR list walk and the 256-bit return lane are the paths
through each macro kind's read pins, and the picker's deadline compare is the
worst path into its ranking tree. Cell delay counts the launch register's or
macro's clock-to-output, depth counts the cells after it, and skew is the
capture clock's network delay less the launch clock's, with the
reconvergence credit. A limit is named when a path starts at a macro (its
read delay), starts or ends at a port (the port budget), has a wire of over a
quarter of the die's width, or passes a bound cell; otherwise setup is
limited by its logic depth, and a hold path by a scan hop against the skew.

The five worst endpoints of every mode are those that sign-off's own reports
list first (``timing/MODE/SS/setup.rpt`` and ``timing/MODE/FF/hold.rpt`` in
the run's folder), in the same order. Hold slack agrees to 0.1 ps. Setup
slack in func and mbist reads up to 0.5 ps less here (+77.4 against +77.9
ps for the worst). On the ring clock's worst paths in shift and capture this
session reads 16 ps less (4,859.7 against 4,875.4 ps), almost all of it on one
AO331 cell (134 against 119 ps at the same input slew and load). The cause
of that difference was not found; at a 10 ns period it changes no finding.

In the test modes the read bound holds every macro read bit, so the three
macro read paths are not timed there. The worst setup in func and mbist is
the completion-ready input into the return path's output clock gate, which
the port budget limits. The worst hold in every mode is a scan hop from one
flop's output to the next flop's scan input, where the launch's
clock-to-output only just covers the capture clock's later arrival.

The tables below were written by ``scripts/worst_paths_rst.py`` from the
release run's report.

.. list-table:: func: setup at SS, hold at FF
   :header-rows: 1

   * - Kind
     - Slack (ps)
     - Start
     - End
     - Depth
     - Cell (ps)
     - Wire (ps)
     - Skew (ps)
     - Limited by
   * - setup worst
     - 77.4
     - ``cpl_ready``
     - ``u_return_path.u_output_gate.u_cell/ENA``
     - 6
     - 204
     - 45
     - 95
     - port budget
   * - setup worst
     - 86.7
     - ``u_table_bank1_low.u_macro/rdata_out[33]``
     - ``u_group_table.u_old_group_slack[11]$_DFF_P_/D``
     - 15
     - 1345
     - 5
     - 261
     - macro read 528 ps, bound cell
   * - setup worst
     - 99.3
     - ``u_group_table.w_queue[4]$_DFF_P_/QN``
     - ``u_die_tracker.event_queue_slack[9]$_DFF_P_/D``
     - 24
     - 1312
     - 18
     - 240
     - logic depth
   * - setup worst
     - 100.1
     - ``u_group_table.w_queue[4]$_DFF_P_/QN``
     - ``u_die_tracker.event_queue_slack[6]$_DFF_P_/D``
     - 23
     - 1313
     - 18
     - 241
     - logic depth
   * - setup worst
     - 100.4
     - ``u_group_table.w_queue[4]$_DFF_P_/QN``
     - ``u_die_tracker.event_queue_slack[2]$_DFF_P_/D``
     - 23
     - 1312
     - 18
     - 241
     - logic depth
   * - setup group table
     - 86.7
     - ``u_table_bank1_low.u_macro/rdata_out[33]``
     - ``u_group_table.u_old_group_slack[11]$_DFF_P_/D``
     - 15
     - 1345
     - 5
     - 261
     - macro read 528 ps, bound cell
   * - setup mshr walk
     - 175.4
     - ``u_entries_low.u_macro/rd_out[41]``
     - ``u_mshr_file.ports[0].u_slot_gate.u_cell/ENA``
     - 15
     - 1179
     - 22
     - 216
     - macro read 519 ps, bound cell
   * - setup return lane
     - 130.7
     - ``u_buffer1.u_macro/rd_out[73]``
     - ``u_return_path.g_queue[1].slot_beat[95]$_DFF_P_/D``
     - 7
     - 1103
     - 180
     - 255
     - macro read 513 ps, wire of 84 um, bound cell
   * - setup picker rank
     - 125.4
     - ``u_issue_picker.u_tree.u_first.winner_key[37]$_DFF_P_/QN``
     - ``u_issue_picker.u_tree.two_stages.u_final.winner_payload[1]$_DFF_P_/D``
     - 16
     - 1313
     - 16
     - 270
     - logic depth
   * - hold worst
     - 17.6
     - ``u_mshr_file.ports[1].slot_value[14]$_DFF_P_/QN``
     - ``u_mshr_file.ports[1].slot_value[17]$_DFF_P_/SI``
     - 0
     - 193
     - 0
     - 158
     - scan hop against the skew
   * - hold worst
     - 17.8
     - ``u_die_tracker.links[209].link_value[4]$_DFF_P_/QN``
     - ``u_die_tracker.links[209].link_value[1]$_DFF_P_/SI``
     - 0
     - 180
     - 0
     - 149
     - scan hop against the skew
   * - hold worst
     - 17.8
     - ``u_column_sequencer.fetch_have[0]$_DFFE_PP_/QN``
     - ``u_column_sequencer.fetch_have[3]$_DFFE_PP_/SI``
     - 0
     - 177
     - 0
     - 141
     - scan hop against the skew
   * - hold worst
     - 17.8
     - ``u_mshr_file.ports[1].slot_value[5]$_DFF_P_/QN``
     - ``u_mshr_file.ports[1].slot_value[7]$_DFF_P_/SI``
     - 0
     - 195
     - 0
     - 159
     - scan hop against the skew
   * - hold worst
     - 17.9
     - ``u_mshr_file.ports[0].slot_value[14]$_DFF_P_/QN``
     - ``u_mshr_file.ports[0].slot_value[17]$_DFF_P_/SI``
     - 0
     - 193
     - 0
     - 158
     - scan hop against the skew
   * - hold group table
     - 195.9
     - ``u_table_bank1_high.u_macro/rdata_out[9]``
     - ``u_group_table.u_old_upper[73]$_DFF_P_/D``
     - 2
     - 378
     - 0
     - 167
     - macro read 346 ps, bound cell
   * - hold mshr walk
     - 202.4
     - ``u_entries_low.u_macro/rd_out[10]``
     - ``u_column_sequencer.held_tag[2]$_DFFE_PP_/D``
     - 3
     - 376
     - 1
     - 156
     - macro read 342 ps, bound cell
   * - hold return lane
     - 177.6
     - ``u_buffer3.u_macro/rd_out[168]``
     - ``u_return_path.g_queue[0].slot_beat[190]$_DFF_P_/D``
     - 2
     - 371
     - 6
     - 184
     - macro read 332 ps, bound cell
   * - hold picker rank
     - 19.8
     - ``u_issue_picker.u_tree.u_first.winner_payload[9]$_DFF_P_/QN``
     - ``u_issue_picker.u_tree.u_first.winner_payload[20]$_DFF_P_/SI``
     - 0
     - 189
     - 0
     - 151
     - scan hop against the skew

.. list-table:: mbist: setup at SS, hold at FF
   :header-rows: 1

   * - Kind
     - Slack (ps)
     - Start
     - End
     - Depth
     - Cell (ps)
     - Wire (ps)
     - Skew (ps)
     - Limited by
   * - setup worst
     - 77.4
     - ``cpl_ready``
     - ``u_return_path.u_output_gate.u_cell/ENA``
     - 6
     - 204
     - 45
     - 95
     - port budget
   * - setup worst
     - 86.7
     - ``u_table_bank1_low.u_macro/rdata_out[33]``
     - ``u_group_table.u_old_group_slack[11]$_DFF_P_/D``
     - 15
     - 1345
     - 5
     - 261
     - macro read 528 ps, bound cell
   * - setup worst
     - 99.3
     - ``u_group_table.w_queue[4]$_DFF_P_/QN``
     - ``u_die_tracker.event_queue_slack[9]$_DFF_P_/D``
     - 24
     - 1312
     - 18
     - 240
     - logic depth
   * - setup worst
     - 100.1
     - ``u_group_table.w_queue[4]$_DFF_P_/QN``
     - ``u_die_tracker.event_queue_slack[6]$_DFF_P_/D``
     - 23
     - 1313
     - 18
     - 241
     - logic depth
   * - setup worst
     - 100.4
     - ``u_group_table.w_queue[4]$_DFF_P_/QN``
     - ``u_die_tracker.event_queue_slack[2]$_DFF_P_/D``
     - 23
     - 1312
     - 18
     - 241
     - logic depth
   * - setup group table
     - 86.7
     - ``u_table_bank1_low.u_macro/rdata_out[33]``
     - ``u_group_table.u_old_group_slack[11]$_DFF_P_/D``
     - 15
     - 1345
     - 5
     - 261
     - macro read 528 ps, bound cell
   * - setup mshr walk
     - 175.4
     - ``u_entries_low.u_macro/rd_out[41]``
     - ``u_mshr_file.ports[0].u_slot_gate.u_cell/ENA``
     - 15
     - 1179
     - 22
     - 216
     - macro read 519 ps, bound cell
   * - setup return lane
     - 130.7
     - ``u_buffer1.u_macro/rd_out[73]``
     - ``u_return_path.g_queue[1].slot_beat[95]$_DFF_P_/D``
     - 7
     - 1103
     - 180
     - 255
     - macro read 513 ps, wire of 84 um, bound cell
   * - setup picker rank
     - 125.4
     - ``u_issue_picker.u_tree.u_first.winner_key[37]$_DFF_P_/QN``
     - ``u_issue_picker.u_tree.two_stages.u_final.winner_payload[1]$_DFF_P_/D``
     - 16
     - 1313
     - 16
     - 270
     - logic depth
   * - hold worst
     - 17.6
     - ``u_mshr_file.ports[1].slot_value[14]$_DFF_P_/QN``
     - ``u_mshr_file.ports[1].slot_value[17]$_DFF_P_/SI``
     - 0
     - 193
     - 0
     - 158
     - scan hop against the skew
   * - hold worst
     - 17.8
     - ``u_die_tracker.links[209].link_value[4]$_DFF_P_/QN``
     - ``u_die_tracker.links[209].link_value[1]$_DFF_P_/SI``
     - 0
     - 180
     - 0
     - 149
     - scan hop against the skew
   * - hold worst
     - 17.8
     - ``u_column_sequencer.fetch_have[0]$_DFFE_PP_/QN``
     - ``u_column_sequencer.fetch_have[3]$_DFFE_PP_/SI``
     - 0
     - 177
     - 0
     - 141
     - scan hop against the skew
   * - hold worst
     - 17.8
     - ``u_mshr_file.ports[1].slot_value[5]$_DFF_P_/QN``
     - ``u_mshr_file.ports[1].slot_value[7]$_DFF_P_/SI``
     - 0
     - 195
     - 0
     - 159
     - scan hop against the skew
   * - hold worst
     - 17.9
     - ``u_mshr_file.ports[0].slot_value[14]$_DFF_P_/QN``
     - ``u_mshr_file.ports[0].slot_value[17]$_DFF_P_/SI``
     - 0
     - 193
     - 0
     - 158
     - scan hop against the skew
   * - hold group table
     - 195.9
     - ``u_table_bank1_high.u_macro/rdata_out[9]``
     - ``u_group_table.u_old_upper[73]$_DFF_P_/D``
     - 2
     - 378
     - 0
     - 167
     - macro read 346 ps, bound cell
   * - hold mshr walk
     - 202.4
     - ``u_entries_low.u_macro/rd_out[10]``
     - ``u_column_sequencer.held_tag[2]$_DFFE_PP_/D``
     - 3
     - 376
     - 1
     - 156
     - macro read 342 ps, bound cell
   * - hold return lane
     - 177.6
     - ``u_buffer3.u_macro/rd_out[168]``
     - ``u_return_path.g_queue[0].slot_beat[190]$_DFF_P_/D``
     - 2
     - 371
     - 6
     - 184
     - macro read 332 ps, bound cell
   * - hold picker rank
     - 19.8
     - ``u_issue_picker.u_tree.u_first.winner_payload[9]$_DFF_P_/QN``
     - ``u_issue_picker.u_tree.u_first.winner_payload[20]$_DFF_P_/SI``
     - 0
     - 189
     - 0
     - 151
     - scan hop against the skew

.. list-table:: shift: setup at SS, hold at FF
   :header-rows: 1

   * - Kind
     - Slack (ps)
     - Start
     - End
     - Depth
     - Cell (ps)
     - Wire (ps)
     - Skew (ps)
     - Limited by
   * - setup worst
     - 4859.7
     - ``ring_in_valid``
     - ``u_ring_node.ring_config[97]$_DFFE_PP_/D``
     - 11
     - 775
     - 18
     - 150
     - port budget
   * - setup worst
     - 4859.8
     - ``ring_in_valid``
     - ``u_ring_node.ring_config[95]$_DFFE_PP_/D``
     - 11
     - 756
     - 18
     - 150
     - port budget
   * - setup worst
     - 4864.2
     - ``ring_in_valid``
     - ``u_ring_node.ring_config[98]$_DFFE_PP_/D``
     - 11
     - 773
     - 18
     - 151
     - port budget
   * - setup worst
     - 4890.9
     - ``ring_in_valid``
     - ``u_ring_node.ring_config[89]$_DFFE_PP_/D``
     - 10
     - 743
     - 18
     - 150
     - port budget
   * - setup worst
     - 4892.0
     - ``ring_in_valid``
     - ``u_ring_node.ring_config[91]$_DFFE_PP_/D``
     - 10
     - 743
     - 18
     - 150
     - port budget
   * - setup group table
     - no timed path
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - setup mshr walk
     - no timed path
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - setup return lane
     - no timed path
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - setup picker rank
     - 8875.4
     - ``u_issue_picker.u_tree.u_first.winner_key[37]$_DFF_P_/QN``
     - ``u_issue_picker.u_tree.two_stages.u_final.winner_payload[1]$_DFF_P_/D``
     - 16
     - 1313
     - 16
     - 270
     - logic depth
   * - hold worst
     - 17.6
     - ``u_mshr_file.ports[1].slot_value[14]$_DFF_P_/QN``
     - ``u_mshr_file.ports[1].slot_value[17]$_DFF_P_/SI``
     - 0
     - 193
     - 0
     - 158
     - scan hop against the skew
   * - hold worst
     - 17.8
     - ``u_die_tracker.links[209].link_value[4]$_DFF_P_/QN``
     - ``u_die_tracker.links[209].link_value[1]$_DFF_P_/SI``
     - 0
     - 180
     - 0
     - 149
     - scan hop against the skew
   * - hold worst
     - 17.8
     - ``u_column_sequencer.fetch_have[0]$_DFFE_PP_/QN``
     - ``u_column_sequencer.fetch_have[3]$_DFFE_PP_/SI``
     - 0
     - 177
     - 0
     - 141
     - scan hop against the skew
   * - hold worst
     - 17.8
     - ``u_mshr_file.ports[1].slot_value[5]$_DFF_P_/QN``
     - ``u_mshr_file.ports[1].slot_value[7]$_DFF_P_/SI``
     - 0
     - 195
     - 0
     - 159
     - scan hop against the skew
   * - hold worst
     - 17.9
     - ``u_mshr_file.ports[0].slot_value[14]$_DFF_P_/QN``
     - ``u_mshr_file.ports[0].slot_value[17]$_DFF_P_/SI``
     - 0
     - 193
     - 0
     - 158
     - scan hop against the skew
   * - hold group table
     - no timed path
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - hold mshr walk
     - no timed path
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - hold return lane
     - no timed path
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - hold picker rank
     - 19.8
     - ``u_issue_picker.u_tree.u_first.winner_payload[9]$_DFF_P_/QN``
     - ``u_issue_picker.u_tree.u_first.winner_payload[20]$_DFF_P_/SI``
     - 0
     - 189
     - 0
     - 151
     - scan hop against the skew

.. list-table:: capture: setup at SS, hold at FF
   :header-rows: 1

   * - Kind
     - Slack (ps)
     - Start
     - End
     - Depth
     - Cell (ps)
     - Wire (ps)
     - Skew (ps)
     - Limited by
   * - setup worst
     - 4859.7
     - ``ring_in_valid``
     - ``u_ring_node.ring_config[97]$_DFFE_PP_/D``
     - 11
     - 775
     - 18
     - 150
     - port budget
   * - setup worst
     - 4859.8
     - ``ring_in_valid``
     - ``u_ring_node.ring_config[95]$_DFFE_PP_/D``
     - 11
     - 756
     - 18
     - 150
     - port budget
   * - setup worst
     - 4864.2
     - ``ring_in_valid``
     - ``u_ring_node.ring_config[98]$_DFFE_PP_/D``
     - 11
     - 773
     - 18
     - 151
     - port budget
   * - setup worst
     - 4890.9
     - ``ring_in_valid``
     - ``u_ring_node.ring_config[89]$_DFFE_PP_/D``
     - 10
     - 743
     - 18
     - 150
     - port budget
   * - setup worst
     - 4892.0
     - ``ring_in_valid``
     - ``u_ring_node.ring_config[91]$_DFFE_PP_/D``
     - 10
     - 743
     - 18
     - 150
     - port budget
   * - setup group table
     - no timed path
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - setup mshr walk
     - no timed path
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - setup return lane
     - no timed path
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - setup picker rank
     - 8875.4
     - ``u_issue_picker.u_tree.u_first.winner_key[37]$_DFF_P_/QN``
     - ``u_issue_picker.u_tree.two_stages.u_final.winner_payload[1]$_DFF_P_/D``
     - 16
     - 1313
     - 16
     - 270
     - logic depth
   * - hold worst
     - 17.6
     - ``u_mshr_file.ports[1].slot_value[14]$_DFF_P_/QN``
     - ``u_mshr_file.ports[1].slot_value[17]$_DFF_P_/SI``
     - 0
     - 193
     - 0
     - 158
     - scan hop against the skew
   * - hold worst
     - 17.8
     - ``u_die_tracker.links[209].link_value[4]$_DFF_P_/QN``
     - ``u_die_tracker.links[209].link_value[1]$_DFF_P_/SI``
     - 0
     - 180
     - 0
     - 149
     - scan hop against the skew
   * - hold worst
     - 17.8
     - ``u_column_sequencer.fetch_have[0]$_DFFE_PP_/QN``
     - ``u_column_sequencer.fetch_have[3]$_DFFE_PP_/SI``
     - 0
     - 177
     - 0
     - 141
     - scan hop against the skew
   * - hold worst
     - 17.8
     - ``u_mshr_file.ports[1].slot_value[5]$_DFF_P_/QN``
     - ``u_mshr_file.ports[1].slot_value[7]$_DFF_P_/SI``
     - 0
     - 195
     - 0
     - 159
     - scan hop against the skew
   * - hold worst
     - 17.9
     - ``u_mshr_file.ports[0].slot_value[14]$_DFF_P_/QN``
     - ``u_mshr_file.ports[0].slot_value[17]$_DFF_P_/SI``
     - 0
     - 193
     - 0
     - 158
     - scan hop against the skew
   * - hold group table
     - no timed path
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - hold mshr walk
     - no timed path
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - hold return lane
     - no timed path
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - hold picker rank
     - 19.8
     - ``u_issue_picker.u_tree.u_first.winner_payload[9]$_DFF_P_/QN``
     - ``u_issue_picker.u_tree.u_first.winner_payload[20]$_DFF_P_/SI``
     - 0
     - 189
     - 0
     - 151
     - scan hop against the skew

CI
--

CI now runs the bench, coverage and mutants once, on the released design
(the ECO configuration on the patched RTL and bench), and release 1.1's
configuration only its lock and design checks. Release 1.2's CI ran the
bench twice, and its ECO part spent most of its 1,225 s building the
simulation of the patched design. No check that the specification asks of CI
was dropped.

``bash .ci/run`` with an empty ``HOME`` on fresh clones, with no other run on
the machine:

.. list-table::
   :header-rows: 1

   * - Part
     - ``e5e6f3b``
     - ``5cad8a7`` (release 1.3)
   * - Bench (sign-off's time at the check's end)
     - 1,083 s
     - 127 s
   * - Coverage (at the check's end)
     - 1,128 s
     - 157 s
   * - Mutants (at the check's end)
     - 1,336 s
     - 415 s
   * - Function part
     - 1,339 s
     - 418 s
   * - Early check's exceptions audit
     - 610 s
     - 707 s
   * - Layout part
     - 1,095 s
     - 1,116 s
   * - Whole CI
     - 1,344 s (22.4 min)
     - 1,121 s (18.7 min)

At ``e5e6f3b`` each of the function part's three simulation builds (bench,
coverage and mutants, side by side) spent about 17 minutes in the C++
compiler, 13:30 to 13:47 for the bench, on one function: the testbench's
main process. The simulator inlines every task that a process calls, and the
one process that dispatched every run compiled to 169,379 lines, a quarter of
them copies of the ring master's transaction task, in a file of 12 MB. The
runs themselves took under five minutes. ``5cad8a7`` starts each run in a
process of its own, so the largest file is 1.9 MB and the patched bench
compiles in 1.5 minutes on four cores. Every run's output stayed the same,
line for line but for the file path in the finish message, on release 1.1's
RTL and on the patched RTL.

At ``5cad8a7`` CI passed in 18.7 minutes, under its 20-minute aim. The
function part now ends after 7 minutes, and the layout part, run one step
after the other on 4 threads, sets the time; most of it is the early check's
exceptions audit (707 s). Both runs had the machine to themselves, and the
release run had ended before the second began.

Figures
-------

.. list-table:: Release 1.2 (``release_1_2``) and release 1.3 (``release_1_3``)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup in func and mbist, SS and FF
     - +77.5 ps, +322.5 ps
     - +77.9 ps, +321.8 ps
   * - Setup in shift and capture, SS and FF
     - +4.875 ns, +5.303 ns
     - +4.875 ns, +5.303 ns
   * - Hold in every mode, SS and FF
     - +50.9 ps, +17.6 ps
     - +50.9 ps, +17.6 ps
   * - Cells added, removed, resized, moved; nets rerouted
     - 1,973, 9, 0, 0; 5,144
     - 1,964, 0, 0, 0; 5,118
   * - Cells without a load
     - 9 (tie cells of release 1.1)
     - 0
   * - Final cells, cell area, utilization
     - 71,962, 12,365.1 um2, 61.3%
     - 71,953, 12,364.7 um2, 61.3%
   * - Power, worst static drop
     - 60.64 mW, 1.19% (8.31 mV)
     - 60.64 mW, 1.19% (8.31 mV)
   * - Flops capturing an unknown in scan capture
     - 0
     - 0
   * - Mutants killed, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20; the three survivors proved equal in effect at
       their units (rules in ``tests/formal/README.rst``)
   * - CI alone on a fresh clone
     - not timed alone (32.8 min under load)
     - 18.7 min at ``5cad8a7`` (22.4 min at ``e5e6f3b``, before the run dispatch change)

Own checks and time
-------------------

Every own check passed on the ECO's layout, netlist, views and patched RTL,
each with its bad inputs:

.. code-block:: text

   check_floorplan: all items met
   check-floorplan-cases: both bad inputs were rejected
   PASS cell_share SLVT 0.01% of 71953 cells (at most 25%)
   PASS loads 0 of 71953 cells with outputs drive no load
   check-cells-cases: all five bad inputs were rejected
   PASS liberty slow: 1473 figures compared, 0 past 10 ps, 0 other problems, 5 asynchronous input checks not compared
   PASS liberty fast: 1473 figures compared, 0 past 10 ps, 0 other problems, 5 asynchronous input checks not compared
   check-views-cases: the edited model and all three abstracts were rejected
   scan-flush: PASS, 16 chains, 2356 shifts
   reset-x: PASS
   scan-capture: simulation complete, 16 patterns, 1146 shifts each, 0 unknown captures in all
   index-cases: all 6 edits were caught
   gate-cases: the five bad inputs were rejected
   ci-place-cases: all four bad inputs were rejected
   build/flow/6_final.def: OK

The ECO's final DEF and GDS are byte-identical to those of ``record_1_3``,
and every sign-off figure equals that run's, but for the bench's simulation
time. The target exited with 0 after 100 minutes (6,023 s): 17 for
synthesis, release 1.1's layout, the ECO and both sets of views, 60 for the
sign-off command, 22 for the own checks and 2 for the worst-path
report. The sign-off command took 36 minutes less than at release 1.2, most
of it in the bench, coverage, mutant and gate-level checks, whose simulation
builds the new run dispatch shortened (above).

``make mutant-unit-proofs`` at ``40db304``, whose proof files equal the
release's, passed in 14 minutes: every proof closed and every bad input ended
in a counterexample. ``make eco-picture`` on the release run's ECO layout
drew the README's picture.

Left unchecked
--------------

DRC ran on 76 of the die's 378 windows as sign-off draws them, and ASAP7 has
no LVS deck, so LVS traced metal and vias to the cells' pins only. The power
and drop figures are estimates. The worst-path report is read in the
project's own timing session, not in sign-off's, and its worst slack differs
from sign-off's as the note above gives. The rules under which the mutant
proofs hold are stated, and the bound of 128 line records is not proved.
