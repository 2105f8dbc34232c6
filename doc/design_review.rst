Design review
=============

The architecture plan of the line scheduler was reviewed before design work
began, by working concrete cases through it and recomputing its budgets. Each
finding below is a case that fails under the plan as it stood. The plan was
fixed where a finding was adopted, and the specification carries the result.
Findings made later, during design and verification, follow with the same
columns, and so do plan items that the design changed.

Tests named ``+test=NAME`` are testbench runs, and sign-off runs are named by
their check. The message model and the pipeline model are run by ``make
model``, and *Protocol models* records their results. A status of planned
means that the test or run has not been run on the design yet. Bench runs and
sign-off checks marked passes passed in the run of record at ``bea93a3``
(*Sign-off closure*), whose bench check passed 16 of 16 items.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 19 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - R1
     - Requests to one page arrive one a cycle. Each reads the open-group
       pointer before the two ahead of it have written, so each opens its own
       group, and 256 misses to one page take 256 groups and 256 page reads.
     - high
     - C forwards the die-plane's group and row from U and W (the stage past
       U), youngest first. A request that follows one in U takes the group
       that U chose, opened or merged.
     - ``+test=merge`` (one group and one page read for a 64-request
       stream), ``+test=workload`` (1,000 requests per 1,000 cycles), the
       pipeline model
     - passes
   * - R2
     - A plane queue holds only group H. The picker dequeues H in the cycle
       that U enqueues a new group N behind it, the queue is left with a tail
       and no head, and N is never issued.
     - high
     - The die tracker owns the queues. When the only group of a queue is
       dequeued in the cycle that another is enqueued, the new group becomes
       the head.
     - ``+test=merge`` (picks in mid-stream, all requests complete), the
       pipeline model (CEX-P5)
     - passes
   * - R3
     - Group H of one die-plane is freed and reused for another die-plane
       with the same row. A request for the first die-plane follows the old
       pointer, matches the row and completes with the other die's data.
     - high
     - The dequeue clears the pointer of every group that it takes, and C
       compares die and plane as well as the row.
     - ``+test=merge`` (reuse of a freed index), the pipeline model
     - passes
   * - R4
     - The picker's first stage still shows a die as idle in the cycle after
       the second stage picked it, so the die is picked again. A page read
       goes to a busy die and a group is walked twice.
     - medium
     - Every tree stage drops dies that are no longer idle, and the die
       picked in the cycle before is masked.
     - ``+test=merge`` with a single eligible die, the bench's and the RTL's
       assertions that no page read goes to a busy die, the pipeline model
       (CEX-P8)
     - passes
   * - R5
     - A long stream of merges into one group reads its bank in each cycle
       although the forward serves it. A ready die whose group is in that
       bank waits about 256 cycles and loses about 128 line slots.
     - medium
     - L reads no group word when a forward applies. A picker or sequencer
       read refused twice makes the lookup yield for a cycle.
     - ``+test=merge`` (a 256-request same-page stream while four dies
       return lines, lines per 1,000 cycles)
     - passes
   * - R6
     - A group with deadline 1000 is held back until ``now = 3049``. Its
       slack reads +2047, so it stops being due and ranks last, and the
       critical entry is chosen wrongly across the wrap.
     - high
     - Sticky overdue flags per queue and per group, pinned at -2048 once the
       slack wraps, the critical entry chosen by slack clamped at zero, and a
       stated arrival window.
     - ``+test=deadline`` (completions held past 2048 ticks, a request that
       arrives late, critical line first)
     - passes
   * - R7
     - The ring has set a non-default address map, then ``rst_n`` pulses
       alone. The core's copy returns to its defaults while the ring sends
       nothing, and the first request is mapped wrongly.
     - high
     - A configuration-valid flag holds ``req_ready`` low until the ring
       side has resent the configuration. A ring reset alone keeps the ring
       registers and the core's copy, and the minimum reset lengths cover the
       crossings.
     - ``+test=reset_core``, ``+test=reset_ring``, ``+test=reset_random``
     - passes
   * - R8
     - BIST starts in mid-traffic. Live writes are lost in the BIST
       multiplexers, BIST patterns leave on ``cpl_data`` under live tags,
       and case analysis holds the select constant in both at-speed modes, so
       its transitions are not timed.
     - medium
     - BIST holds the functional logic in reset until ``rst_n``, and the
       select is left free in the ``mbist`` mode so that both paths are timed
       at 1.25 ns.
     - ``+test=mbist`` (BIST in mid-traffic), sign-off slack check in
       ``mbist``
     - passes (bench and sign-off slack in ``mbist``)
   * - R9
     - With a four-beat input buffer the credit loop (beat in at edge 0,
       credit out at 2, sequencer counts at 3 and sends at 4) uses all four
       credits. One more cycle anywhere gives 0.8 beats a cycle, or 400
       lines per 1,000 cycles.
     - medium
     - Eight credits, backed by the input register and the FIFO (P1). The
       loop is 3 + L cycles, so eight credits hold one beat a cycle up to a
       sequencer latency L of 5, one more than the interface allows.
     - ``+test=workload`` with the channel model one cycle slower than the
       stated latency (lines per 1,000 cycles)
     - passes
   * - R10
     - ``rst_n`` falls between two edges. The synchronously reset
       ``req_ready`` flop is still 1 at the next edge, and a request is
       accepted while the block is in reset.
     - medium
     - The five handshake outputs are gated by the asynchronously asserted
       reset.
     - ``+test=reset_random`` (resets at their minimum length, in each cycle
       of a transfer), ``+test=reset_core``
     - passes
   * - R11
     - A bump array started at (25, 25) has rows at 25 and 75 um only. That
       is 10 bumps, corners 90 um from the nearest VDD bump and about 2.35%
       drop in the top metal alone.
     - high
     - The array is centred on the outline with a VDD bump at the centre
       (three rows, 15 bumps), and *Line scheduler integration notes*
       state its phase.
     - Sign-off ir check with the bumps as the only sources, the IR map
     - passes on the layout of bea93a3: 1.19% on VDD and 1.18% on VSS at
       the peak workload's 60.55 mW, against 2.4%
   * - R12
     - Sign-off adds ``macro_mw`` to each macro's Liberty power, which
       already has 2.15 mW per clock pin. The stated figures are counted
       twice (about 57 mW of macros instead of 27), and a grid sized for
       2.0% goes over 2.4%.
     - high
     - ``macro_mw`` is the stated figure less the Liberty clock power (0,
       0.35 and 1.35 mW), and the grid is sized at the power that sign-off
       computes.
     - Sign-off power and ir checks, with the macros' share read from
       ``power/instances.tsv`` and the currents of the ir check
     - passes on the layout of bea93a3: 37.66 mW of macros in 60.55 mW, and
       each instance carries at least its stated figure (3.63, 2.64 and
       4.45 mW against 3.5, 2.5 and 2 mW)
   * - R13
     - The cells limit of 96,000, with the size check's allowance of 1.5
       times, lets synthesis reach 144,000 cells.
     - medium
     - Not adopted. The limit is a ceiling against runaway synthesis. The
       size is held by the project's count and by ``NUM_DIES``. Trial
       synthesis gave 68,027 cells at 32 dies, so ``NUM_DIES`` is 24
       (60,944 cells), and the target of about 48,000 stays open.
     - Trial synthesis at 32, 28 and 24 dies, sign-off size check
     - trial run in *Trial synthesis and the choice of NUM_DIES*, size
       check passes, target open

Later review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 19 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - L1
     - The picker reads a group record in the cycle that a merge in U writes
       the same word. The macro's read data is undefined, and the page read
       can carry a wrong row.
     - high
     - No reader reads the word that U writes. A picker, sequencer or sweep
       read of U's merge target takes U's record instead and uses no bank,
       and an assertion checks that no read meets the written word.
     - ``+test=merge`` (picks during same-page streams, against the macro
       model's corrupted read), the pipeline model (CEX-P3, CEX-P4)
     - passes
   * - L2
     - BIST resets the block's credit counters but not the sequencers'.
       Afterwards the block holds no command credits that the sequencers
       think they granted, and it grants its data credits a second time.
     - high
     - After BIST the core stays in reset until the next ``rst_n`` pulse,
       which the sequencers share.
     - ``+test=mbist`` (traffic after each BIST run)
     - passes
   * - L3
     - A beat with a transfer id that is not outstanding ends in an error
       completion. It takes the tag last recorded for that id, which can
       belong to a live request, so that request gets a false completion.
     - high
     - The beat is dropped with no completion, counted in ``STRAY_BEATS``
       and flagged in ``STATUS``, and its credit is returned.
     - ``+test=errors``, the message model (CEX-M3)
     - passes
   * - L4
     - A deadline 2048 to 3071 ticks ahead is stored as it is. Its slack
       reads negative, so the group is treated as overdue and issues ahead
       of groups that are really urgent.
     - medium
     - A deadline that far ahead is clamped to ``now + 2047``.
     - ``+test=deadline``
     - passes
   * - L5
     - An urgent group is queued behind a relaxed head on its plane. The
       picker ranks the queue by its head, so the urgent group waits until
       the head becomes due.
     - medium
     - Each plane queue is ranked by its most urgent group. The head issues
       first and the urgent group next.
     - ``+test=deadline``
     - passes
   * - L6
     - A reset pin falls just before a clock edge, and the assertion reaches
       some of a side's flops one edge later than the rest. Zero-delay
       simulation resets them together. Held off the status sender's flops
       for one edge while its snapshot clock gate already saw the reset, the
       core reloaded the status word in the middle of a status transfer, and
       the ring side captured it 0.8 to 0.95 ns after it changed. On silicon
       that capture can mix two snapshots, which ring reads of ``STATUS`` and
       the read-only registers would show until the next transfer.
     - medium
     - The snapshot has no reset, so its clock gate no longer takes one, and
       a reset can no longer reload it. The core's configuration copy was
       never mixed and no handshake stayed half done, in any group or cycle.
       The stated minimum reset lengths stay as they are, because the hazard
       is at the assertion edge.
     - ``make reset-skew`` holds each ring-side group off for one edge at
       each ring edge of a configuration and a status transfer (96 trials),
       and each core-side group at each core cycle of both (600 trials).
       ``make reset-skew-cases`` rejects a partly cleared copy, a valid flag
       left out of reset and a missing restore. The runs reach inside the
       design, so they stand outside sign-off's bench.
     - passes after the fix (3 errors in 840 core trials before it)

Project findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 19 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - P1
     - The plan's eight-beat credited input buffer would hold no beat. A
       FIFO write does not stall, a read that meets a write waits instead,
       and each outstanding transfer id has its two slots in the FIFO (128
       ids x 2 = 256 slots), so nothing behind the input register waits.
       The eight stored beats would be about 2,100 flops with no
       function.
     - low
     - Plan item changed. The eight credits are backed by the input register
       and the FIFO, and the buffer is left out. The specification derives
       the credit loop.
     - ``+test=workload`` (channel model one cycle slower than stated),
       ``+test=resources`` (128 ids held, 256 beats in the return path)
     - passes
   * - P2
     - The block and a sequencer release the shared ``rst_n`` through
       separate synchronizers, which can come out a cycle apart. If the block
       grants a data credit in its first cycle out of reset, a sequencer
       still in reset misses it, and the data channel is one credit short
       for good.
     - medium
     - The data credits wait for the configuration after a core reset, many
       cycles after the release. The sequencers wait 4 cycles after their
       release before the first command credit (*Line scheduler interface*,
       section Data channel and completions).
     - ``+test=reset_core`` (eight data credits after each reset),
       ``+test=reset_random``
     - passes
   * - P3
     - With the MSHR file nearly full, 515 requests were accepted into its
       512 entries. The lookup's resource check counted the requests in C
       and U, but ingress can hold three more (pin, skid and output
       registers).
     - high
     - Every request reserves an entry and a group from its acceptance at
       the pins until U, and ``req_ready`` follows the reserved count.
     - ``+test=resources`` (MSHR file and group table filled)
     - passes
   * - P4
     - The workload returned 475 lines per 1,000 cycles against 500. The
       column sequencer was the limit, through skipped critical entries,
       bubbles before the first list read, a walk cycle per single-entry
       group, MSHR walk yields (1,058 in 10,000 cycles) and fetch waits.
     - high
     - Lists no longer hold the critical entry, the first list read goes out
       during the critical words, a list end reads the next list's head at
       once, and MSHR writes wait in a per-bank slot (about 2 yields in
       10,000 cycles). The rate is now 500.
     - ``+test=workload`` (``lines_per_kcycle``)
     - passes
   * - P5
     - The bench measured five edges from the data pins to the host's
       sample, against the four that the interface states. One register
       stage of the return path held no logic.
     - medium
     - The empty check stage was merged into the commit stage, which gives
       four edges.
     - ``+test=latency``
     - passes
   * - P6
     - The bench sent a ring frame at the first ``ring_clk`` edge after
       ``ring_rst_n`` rose. The node's synchronizer releases two edges after
       the pin, so the frame was lost.
     - low
     - The interface states that a frame whose header is sampled at the
       third edge or later is taken, and the bench waits for it.
     - ``+test=reset_ring``
     - passes
   * - P7
     - The bench's reference model lost entries in Verilator, which the
       sign-off bench check runs. That simulator drops a ``push_back`` on an
       element of an array of queues held in a class, so the model's expectations were incomplete and the bench could not judge the design.
     - high
     - Each die-plane's queue is an object held in an associative array,
       which the simulator handles. Both simulators now give identical
       traces.
     - Every bench run (the sign-off bench check)
     - passes
   * - P8
     - The pipeline model's CEX-P1 case, replayed at the pins with command
       credits withheld, showed a column read 12 cycles after its die's last
       page word. The read time had started when the word entered the
       command port, where it then waited about 1,180 cycles for a credit.
     - high
     - The command port reports the last page word in the cycle it is on the
       pins, and the die tracker starts the read time there.
     - ``+test=merge`` (CEX-P1)
     - passes
   * - P9
     - The mutation check found that no run noticed an error completion
       waiting for the whole data backlog, or error completions that never
       let a data line between them.
     - medium
     - The interface states the turn-taking and a 16-cycle bound on an error
       completion's start, and the errors run checks both.
     - ``+test=errors``, sign-off mutants check
     - passes (mutants 29 of 30, and 19 of 20 in control logic, at ``bea93a3`` and
       at release 1.1, ``94f9566``)
   * - P10
     - The specification's limits gave the register file macro a
       ``macro_mw`` of zero, and sign-off takes an entry only with a power
       above zero (its layout help, under power), so the power and ir checks
       stopped before they ran. The cause was the zero entry in the limits,
       not the command.
     - high
     - The limits now leave the register file out of ``macro_mw``, since its
       Liberty clock power (4.3 mW) already exceeds the stated 2 mW.
     - Sign-off power and ir checks
     - passes on the layout of bea93a3: 60.55 mW, worst drop 1.19%
       (8.31 mV) on VDD
   * - P11
     - About 780 nets of the return lane cross the middle pair of return
       buffers, where M6 is the only horizontal layer and the macro grid's
       straps took a seventh of its tracks. Detailed routing left 188 shorts
       and spacing markers over the buffers, and the nets it took round them
       broke the slew limit.
     - high
     - One M6 strap pair every 16.2 um over the return buffers, repair on the
       extracted routed design, and in the return path registered empty and
       same-macro flags with a one-hot read select, so that the 256-bit
       queue input's select starts from flops.
     - Routing, sign-off slack and electrical checks (run record *Routing
       across the return buffers*)
     - passes
   * - P12
     - The scan outputs, tied low in the RTL, kept their port buffers and
       tie cell after stitching, 17 cells with no load. A later fix of that
       connected every scan output back to the tie.
     - medium
     - The stitch removes the whole dead driver tree and checks that each
       scan output ends its chain.
     - ``make scan-flush`` (16 chains traced and shifted)
     - passes
   * - P13
     - With about 24 rebuilds waiting after a burst of dequeues, die 21 was
       idle again while its queue still held the dequeued overdue group's
       minimum. The die was picked and read a group due 1,795 cycles later.
     - high
     - Each queue has a stale flag from such a dequeue until its rebuild is
       written, and the scanner counts a stale queue as neither due nor
       overdue.
     - ``+test=deadline`` (due-time case: each of the 96 die-planes read
       within its due window)
     - passes
   * - P14
     - The scanner copied die 11's queues between its pick and the dequeue
       of the picked head. The stored candidate stayed valid until the next
       visit, the die was idle again before it, and it was picked on the old
       head's urgency. A relaxed group was read about 885 cycles early (seed
       11), and 34 of seeds 1 to 40 failed.
     - high
     - A pick clears the die's stored candidate, and a visit whose copy was
       taken from a pick to the end of that die's issue stores none
       (``46b47a1``, after RTL freeze, with the failing run as its reason).
     - ``+test=deadline`` (stale minimum case, dies 1 to 23), seeds 1 to 40
     - passes

Read-bound ECO review
---------------------

Before the ECO script of release 1.2 was written, its plan (the bound in each
wrapper, the read paths it sits in, the layout steps and the tests) was
reviewed against the specification by working concrete cases through the
patched RTL. The review ran the bench on the patched RTL and timed release
1.1's routed layout at SS for each read bit. The ECO's own run record
(*Release 1.2 ECO*) gives the figures that the findings name.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 19 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - E1
     - Group-table read, page compare and forward in one cycle. With
       ``test_mode`` low the record equals the macro's word and a request
       for die 9, plane 1, row 0x0ABD1E4 merges as before. The plan's 15 to
       25 ps for the OR was low: the macro's read delay is a constant
       218 ps whatever the load, so the OR pays for the whole net, about
       50 ps on the worst bits.
     - low
     - None for the function. Slack is read before and after on one
       extraction.
     - Sign-off ``slack``, ``make read-paths``
     - passes (group table +77.8 ps; functional setup +77.5 ps in ``eco_signoff``)
   * - E2
     - MSHR list walk in function mode. The next address is the macro's bits
       40:32 and 41 unchanged. The worst walk path keeps over 160 ps.
     - none
     - None.
     - ``+test=merge``, ``+test=resources``, ``+test=workload``
     - passes
   * - E3
     - MSHR list walk with ``test_mode`` raised for 12 cycles in mid-traffic.
       Every read returns next = 511, the walk loops on entry 511, the
       ``free_of_used_entry`` assertion fires 8 times, and ``req_ready``
       goes unknown after ``test_mode`` falls. No index leaves its array.
     - low
     - By design: the interface now states that ``test_mode`` changes only
       while the core is idle or in reset. Scan capture and shift load
       every flop anyway.
     - Interface, section Test mode. The bench's test-mode run keeps to an
       idle block and to BIST.
     - closed by the rule
   * - E4
     - Return lane. The return buffers' read nets are long (median 21 to
       33 fF, up to 89 fF), since the macro drives any load at a fixed
       delay. An OR2x2 at the macro pin would miss setup by up to 58 ps and
       break the slew limit on 223 of the 1,024 bits.
     - high
     - The bound cell is placed at the load nearest its macro pin, so the
       long wire stays with the macro, and the routed repair resizes and
       buffers the bound nets that still break the slew limit.
     - Sign-off ``slack`` and ``electrical`` in all four modes
     - passes (return lane +103.3 ps; ``electrical`` passes in ``eco_signoff``)
   * - E5
     - Memory BIST with ``test_mode`` low. The compare reads ``macro | 0``,
       so ``bist_mismatch`` is release 1.1's value bit for bit.
     - none
     - None.
     - ``+test=mbist``, ``+test=mbist_fault``, ``make reset-x`` (BIST on
       the ECO netlist)
     - passes
   * - E6
     - Memory BIST started with ``test_mode`` high. Every macro's first r0
       read returns ones, and ``mbist_fail`` reads 10'h3FF where release
       1.1 gave 10'h000.
     - low
     - Stated in the interface and integration notes. It is also the
       simplest view of all ten bounds at the ports.
     - ``+test=mbist`` (test-mode part: 10'h3FF with ``test_mode`` high,
       then 10'h000)
     - passes
   * - E7
     - Scan capture and shift. Every reader of the macros' data sits behind
       a bound cell, so in capture every read bit is 1 and the BIST compare
       is known. The gate-level capture bench forces unknowns on the
       macro's own output, upstream of the bound, so it still checks the
       bound.
     - none
     - None.
     - ``make scan-capture`` on the ECO netlist, and release 1.1's netlist
       as its bad input
     - passes (no unknown on the ECO netlist; release 1.1's netlist rejected)
   * - E8
     - Stuck-at faults left untested by the constant: each OR's B input and
       each ``test_mode`` tree buffer stuck at 0, stuck-at-1 on the
       functional branches of the read nets, and stuck-at-0 on single-bit
       XOR outputs of the BIST compare. None is a loss against release
       1.1.
     - low
     - Listed in the integration notes, section Unknowns in scan capture.
       No ATPG was run, so the classes are reasoned and not counted.
     - none
     - open
   * - E9
     - ``+test=reset_ring`` raises ``test_mode`` for two ring resets with
       the core running. Over 8 seeds no macro read happened in the 120 to
       128 cycles with ``test_mode`` high.
     - none
     - None.
     - ``+test=reset_ring``
     - passes
   * - E10
     - ``test_mode`` is held by case analysis in every mode, and repair
       leaves a held port's net with all its loads: the port would drive
       1,410 loads on one net.
     - medium
     - The ECO lifts the case for the electrical repair of that net alone
       and holds every other cell and net meanwhile.
     - Sign-off ``electrical``, the ECO log's tree size
     - passes (143 tree buffers; ``electrical`` passes in ``eco_signoff``)
   * - E11
     - Release 1.1's layout is filled, so with every cell locked there is no
       room for new cells, and all 1,408 read nets change their pins.
     - medium
     - Fill comes out first and is laid again at the end, with fillers
       excepted in the frozen check. Changed nets are routed again, and the
       stage fails on any router marker left.
     - Sign-off ``frozen``, ``routing``, ``drc``, ``lvs``
     - passes (``frozen``, ``routing``, ``drc`` and ``lvs`` in ``eco_signoff``)
   * - E12
     - The patch added the new file to the file list only, and the RTL
       simulations read only the sequential cell models.
     - medium
     - The ECO's design description lists ``read_bound.sv``, and the RTL
       simulations read the combinational cell models too.
     - Sign-off ``design`` and ``bench`` on the ECO configuration, ``make
       reset-skew``
     - passes
   * - E13
     - The plan listed no equivalence check of the ECO netlist, no sign-off
       timing in the four modes, no layout checks and no gate-level BIST.
     - medium
     - All run in the ECO's sign-off configuration and own checks, with
       ``test_mode`` free in the equivalence check.
     - Sign-off ``equiv``, ``rtl``, ``slack``, ``frozen``, ``drc``,
       ``lvs``; ``make reset-x``
     - passes in ``eco_signoff`` and ``make own-checks``
   * - E14
     - The documents still described release 1.1.
     - low
     - The specification, interface, integration notes and views note
       describe the bound.
     - none
     - closed

Release 1.3 review
------------------

Release 1.2 was read as a hand-off to chip integration before release 1.3.
Each finding names the run that answers it, and *Release 1.3* gives the
figures.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 19 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - H1
     - The ECO's routed repair judged nine of release 1.1's tie cells on the
       register files' write mask pins to hold too much wire. As they are
       locked it gave each load a new tie cell, and the nine old cells stayed
       placed with no load.
     - medium
     - The ECO's repair holds release 1.1's tie cells and their nets in every
       mode. A goal holds ``cells_removed`` at 0, and a check of the loads
       fails on any standard cell whose output drives nothing.
     - Sign-off ``frozen`` and ``goals``, ``make check-cells`` (loads)
     - passes
   * - H2
     - Mutant 17 (a register file's BIST read enable stuck at 1) reads in
       BIST write and idle cycles. No port or BIST result was shown to see
       it, and no test caught it.
     - low
     - None for the design. The extra reads change only the read data held
       after them, which no reader takes.
     - ``make unit-proofs`` (``unit-proof-m17``)
     - proved equal in effect
   * - H3
     - Mutant 8 (return buffer 2 enabled while no BIST command is valid)
       survived a stronger ``mbist`` run and an equivalence job at the top's
       ports without an answer.
     - low
     - None for the design. The extra write of word 0 is overwritten before
       any BIST read, and the return path reads only slots written since the
       last core reset.
     - ``make unit-proofs`` (``unit-proof-m8``)
     - proved equal in effect
   * - H4
     - Mutant 95 (tag table entry 21 loaded on an offer that is not taken)
       survived a stronger ``resources`` run and an equivalence job at the
       top's ports without an answer.
     - low
     - None for the design. The take loads the same tag, and nothing looks
       the entry up before it. The bound of 128 line records that the proof
       assumes is not proved.
     - ``make formal-return-path``
     - proved equal in effect under the stated rules
   * - H5
     - No record named the block's worst paths, or the slack of the four
       paths that the plan named as risks.
     - low
     - ``make signoff`` writes a report of the five worst setup and hold
       endpoints of each mode and the risk paths, from the sign-off run's
       parasitics.
     - ``make worst-paths``
     - tables in *Release 1.3*
   * - H6
     - CI took 32.8 minutes under load and was not timed alone. It ran the
       bench twice, on release 1.1's RTL and on the patched RTL.
     - medium
     - CI runs the bench, coverage and mutants on the released design only,
       and release 1.1's configuration only its lock and design checks.
       Timed alone, that took 22.4 minutes, most of it the C++ build of the
       testbench's single run process, so each run now has a process of its
       own.
     - ``bash .ci/run`` alone on a fresh clone
     - passes in 18.7 minutes at ``5cad8a7``


Release 1.4 review
------------------

The testbench was read for the faster speed grade, which runs it unchanged at
``clk`` = 1.111 ns. Each finding names the run that answers it, and *Release
1.4* gives the figures of every run at 1.25, 1.111 and 1.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 19 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - P1
     - The testbench fixed ``clk`` at 1.25 ns and printed, but did not use,
       the ``+period_ns`` that sign-off adds to every run. The limits that the
       interface states in ring cycles were counted in core cycles through a
       fixed ratio of 8, so at 1.111 ns each would be 12.5% short, and a run
       at another period would fail sign-off's period item.
     - high
     - The top-level bench, the reset-skew bench and the four-state reset
       bench on the netlist read ``+period_ns`` and fail without it. The
       interface's ring-cycle limits are counted as the fewest core cycles
       that span them. The scan benches keep the scan clock of the shift and
       capture constraints (10 ns), which no speed grade changes.
     - Sign-off ``bench``, ``make bench-period-cases``, ``make gate-cases``
       (run without a period), ``make bench-periods``
     - passes
   * - P2
     - After a reset the bench waited for ``req_ready`` 16 core cycles
       longer than the interface's 64 ring cycles (66 ring cycles at
       1.25 ns).
     - low
     - The wait is the interface's 64 ring cycles. The reset-skew bench
       sees a valid configuration at most 14 core cycles after a release.
     - Sign-off ``bench``, ``make reset-skew``
     - passes
   * - P3
     - The reset sweep of ``+test=reset_random`` and the reset-skew bench
       held their minimum resets for 32 core periods, and the reset-skew
       bench placed its ring edges at fixed offsets after a ``clk`` edge.
       At 1.111 ns the last offset would sit 61 ps before the next edge.
     - low
     - The minimum resets last 40 ns (4 ring cycles), and the ring edges sit
       at fixed fractions of the core period, the same offsets at 1.25 ns.
     - ``make bench-periods`` (reset-skew runs at three periods)
     - passes
   * - P4
     - At 1.111 ns ``+test=merge`` fails: its same-page stream returns 449
       lines per 1,000 cycles against the bench's bound of 450. While die
       17's new group fills, the die tracker's sweep, which walks the queues
       one at a time, rewrites the minimum of that die's plane 1 queue in the
       cycle in which the scanner copies die 17. The scanner leaves a queue
       written then for its next visit, 24 cycles later, so the die's page
       read leaves 44 cycles after its first request instead of 24, and the
       completion channel idles for 30 cycles at the start of the window.
       With seeds 2 to 6 the run fails the same way, and seeds 7 and 8 give
       480 and 475. At 1.25 and 1.3 ns seeds 1 to 8 give 498 to 500.
     - medium
     - None here: the RTL stays as release 1.1 has it and the bench keeps
       its bound. The speed grade's RTL must let the scanner take a queue
       that the sweep writes in the cycle of its copy, or revisit the die at
       once.
     - ``make bench-periods`` (``+test=merge`` at 1.111 ns)
     - fails at 1.111 ns, open
   * - P5
     - The worst-path report read the ring clock's worst paths in shift and
       capture 16 ps below sign-off. In the router's timing, the inputs of a
       gate that share one net switch together, which put 14.6 ps on the
       AO331 cell whose A1, A2 and A3 share a net. Sign-off's timer takes
       each input alone.
     - medium
     - The report times the inputs one by one, as sign-off does. Each report
       ends with its worst slack against sign-off's figure and fails beyond
       1 ps. A difference of 0.46 ps (func, mbist) and 0.19 ps (shift,
       capture) remains, because the input delays take a different
       reference register in the two timers.
     - ``make worst-paths``, ``make worst-paths-cases``
     - passes

Release 2.0 plan review
-----------------------

The plan of the 900 MHz grade (*Line scheduler specification*, section 900 MHz
grade) was reviewed against the requirements and the interface alone, by
working the cases of a merge into a group opened the cycle before, a stalled
beat around ``cpl_ready``, the sweep against the scanner, memory BIST at speed,
the configuration crossing and the minimum resets at the new clock ratio
through its stage tables, and by recomputing its budgets. The review found no
fault in the cases that it worked through the return path's table, the
non-follower's tick, the dequeue races or BIST's logic. The plan was fixed as
below. ``make unit-checks`` runs the three changed units against release 1.3's
and checks the scanner's copy against the queue registers, each with bad
inputs in ``make unit-checks-cases``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 19 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - G1
     - The clamped test of the critical request was described as signs
       alone. With ``now`` = 0x100, an old critical slack of 0 and a
       request at -3 (or an old -5 and a request at -10) would give the
       critical place to the request, where clamped at zero the tie keeps the
       old request.
     - high
     - The plan now states the test that the patch builds: the old slack
       must be above zero (sign clear and deadline not equal to ``now``)
       before a late or lower request is below it.
     - ``make unit-checks`` (group table against release 1.3's, and its
       clamp-dropped bad input), sign-off ``bench``
     - passes
   * - G2
     - The plan did not say that the slacks which U hands to W belong to the
       record that U writes, in the frame of ``now(t+1)``. With a tick
       between two back-to-back requests of equal deadline, a slack stepped
       the other way would let the follower take the critical place.
     - medium
     - Stated: ``deadline - now(t)``, less one when the time base ticked,
       with ``now(t)`` from the existing ``previous_now``. The flop count
       (22 fewer) is the synthesized one.
     - ``make unit-checks`` (followers across ticks), sign-off ``bench``
     - passes
   * - G3
     - The plan said that ``cpl_ready`` selects at the output register's D.
       With ``output_valid`` low, ``cpl_ready`` low and a beat offered, that
       select would keep the old beat, show it again and lose the new one.
       The table had no row for a stall with nothing offered.
     - high
     - The select is ``~output_valid | cpl_ready`` (or reset), as the patch
       builds it, and the missing row is added.
     - ``make unit-checks`` (return path against release 1.3's, and the
       ``cpl_ready``-only select as a bad input), sign-off ``bench``
     - passes
   * - G4
     - The new path from ``cpl_ready`` drives about 278 multiplexer selects
       along the west edge, and the multiplexer sits on the long-axis path
       to the west outputs. Neither had a figure at 1.111 ns.
     - medium
     - Both are read on the grade's routed layout, and the worst-path report
       of the grade names them.
     - Sign-off ``slack`` on the grade, ``make grade-worst-paths`` (run
       ``grade_full``)
     - passes (+77.1 ps from ``cpl_ready``, +51.9 ps to ``cpl_valid``)
   * - G5
     - Not every path under +139 ps at 1.25 ns had a figure in the grade:
       the return buffer to the return queue, the MSHR walk, the free-map
       searches, the long axis, other west inputs into gate enables and the
       grade's own new paths.
     - medium
     - Sign-off times every path, and none is below +51.8 ps at 1.111 ns.
       The full-pass record lists the five worst endpoints and the risk
       paths with their routed slack.
     - Run record *900 MHz grade, full pass*, worst and risk paths
     - passes (worst +51.3 ps)
   * - G6
     - The plan gave the macros' clock-to-output as 528 ps in the grade and
       240 ps in Clocking, which put the macro-read budget at 508 or 796 ps.
     - low
     - 240 ps is the clock-to-output with the macros' 10% derate, and 513
       to 528 ps in release 1.3's table counts from the clock source. The
       budget is 796 ps.
     - none, a correction of the text
     - fixed in the plan
   * - G7
     - The clock gate's loss of about 200 ps did not follow from the terms
       given, and the rows for a register into a gate's enable, the test
       inputs and the tree's derate on port paths were missing.
     - low
     - The derivation now takes the gate's earlier clock from the first
       layout (100 to 150 ps) and adds the missing rows.
     - none, a correction of the text
     - fixed in the plan
   * - G8
     - The scanner's fold named the sweep write only for the minimum. A
       rebuild write of minimum 900 and overdue 0 in a die's copy cycle, with
       overdue 1 kept, would pin a relaxed queue to -2048 and issue it early
       (finding P13 again). The plan also stated the event's priority over a
       sweep write differently from the queue's registers.
     - high
     - The copy and slack stages take the queue's next-state minimum and
       overdue flag with the registers' own write selects, the sweep's
       overdue flag included, as the patch builds them. ``nonempty`` and
       ``multiple`` come from the copy as in the 800 MHz block.
     - ``make unit-checks`` (scanner copy against the queue registers, and
       the sweep's overdue flag left out as a bad input),
       ``+test=deadline`` seeds 1 to 40 at 1.111 ns
     - passes
   * - G9
     - The plan did not define a fresh event. With the only, overdue group of
       a queue dequeued in the cycle that an open group is enqueued (CEX-P5),
       a queue event that is not fresh would leave the old minimum and flag.
     - low
     - Defined: an event that opens a group in a queue that is empty or
       whose only group leaves in that cycle is fresh and replaces the
       minimum and flag, as the 800 MHz RTL already does.
     - ``+test=merge`` (CEX-P5), ``make unit-checks``
     - passes
   * - G10
     - A visit copied the cycle before a pick, scanned after it, would store
       a candidate from before the dequeues, and with ``READ_TIME`` = 0 the
       die could be picked on it.
     - medium
     - The plan now says what the RTL does: a visit that is in its copy,
       slack or scan stage in the cycle of its die's pick stores nothing.
     - ``+test=deadline`` seeds 1 to 40 at 1.111 ns
     - passes
   * - G11
     - The plan gave the minimum reset as 36 core cycles, which is 39.996
       ns, and the interface's upper bounds of 16 and 64 ring cycles as 145
       and 577 core cycles, which are 161.1 and 641.0 ns.
     - low
     - The minimum is 37 core cycles. The testbench counts
       each ring-cycle limit as the fewest whole core cycles that span it,
       so its upper bounds are up to one core cycle loose. The runs'
       figures lie far inside (``req_ready`` 13 ring cycles after both
       resets in the four-state reset run, against 64).
     - ``make reset-skew`` at 1.111 ns; the looseness stays, listed
     - open (testbench)
   * - G12
     - The interface says that the data credits start at least 8 cycles
       after the core reset's release. With ``rst_n`` held long enough for
       the ring side to raise its configuration request during the reset,
       the request is seen at once after the release and the first credit
       could leave about 4 cycles after it. This holds in both grades.
     - medium
     - The RTL bears the case out: the core's synchronizer of the
       configuration request has no reset, so a request raised during the
       reset is seen at the first edge after the internal release, two edges
       after the pin. A sequencer that releases at most one cycle later
       still sees every pulse, so only the interface's figure was wrong. The
       interface (section Data channel and completions) now gives the
       earliest first pulse, at the fourth edge after the first edge that
       samples ``rst_n`` high, for both grades.
     - read in ``config_sync``, not simulated
     - closed (interface text)
   * - G13
     - At-speed BIST had no timing figure at 1.111 ns: the wrappers' read
       compare into the sticky bit, the BIST command path to the macro pins
       and the macros' minimum period.
     - medium
     - Sign-off times the ``mbist`` mode with the BIST select free at both
       corners. The macros' views are typical only, so their part is an
       estimate.
     - Sign-off ``slack`` in ``mbist``, ``+test=mbist`` and
       ``+test=mbist_fault`` at 1.111 ns, gate-level ``+test=mbist``
     - passes, macro arcs estimated
   * - G14
     - Sizes and register values were given in cycles while the outside
       latencies are in ns. At 1.111 ns, 128 transfer ids carry a line every
       two cycles only while a line's round trip stays under 256 cycles (284
       ns), so the channels may take about 272 ns on average, not 300. The
       reset value of ``TICK_DIVIDER`` gives 88.9 ns ticks and the ``ID``
       register cannot tell the grades apart.
     - medium
     - The interface and its reset values stay as they are. The integration
       notes give the grade's channel latency, the divider for 100 ns ticks
       (89) and how the grades are told apart.
     - none, integration notes
     - fixed in the notes
   * - G15
     - Power and IR drop at 900 MHz were not derived. The clock power of the
       macros grows by 1.125, and the return path clocks about 278 more
       flops while lines stream.
     - medium
     - The grade's limits add 0.39 and 1.52 mW to the two SRAM kinds at 900
       MHz, and sign-off's power and IR run on the grade's workload.
     - Sign-off ``power`` and ``ir`` on the grade
     - passes (68.92 mW, 1.32%)
   * - G16
     - The grade's section mixed releases and layouts, and gave 86.7 ps
       where the read-path table gives 77.8 ps.
     - low
     - Each figure now names its release and layout.
     - none, a correction of the text
     - fixed in the plan
   * - G17
     - The grade's changes lie outside both protocol models, which leave out
       deadlines, the sweep and critical-line first.
     - low
     - The unit checks compare each changed unit with release 1.3's under
       random inputs and check the scanner's copy against the registers. The
       models are not extended.
     - ``make unit-checks``
     - passes
