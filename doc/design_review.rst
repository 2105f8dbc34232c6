Design review
=============

The architecture plan of the line scheduler was reviewed before design work
began, by working concrete cases through it and recomputing its budgets. Each
finding below is a case that fails under the plan as it stood. The plan was
fixed where a finding was adopted, and the specification carries the result.
Later changes to the architecture get the same review, and their cases follow
the first round.

Tests named ``+test=NAME`` are testbench runs. Sign-off runs are named by
their check. The message model and the pipeline model are run by ``make
model``. A status of planned means that the test or run has not been run on
the design yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 19 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Requests to one page arrive one a cycle. Each reads the open-group
       pointer before the two ahead of it have written, so each opens its own
       group, and 256 misses to one page take 256 groups and 256 page reads.
     - high
     - C forwards the die-plane's group and page from U and U+1, youngest
       first, and a new group's index is allocated in C.
     - ``+test=merge`` (one group and one page read, 1,000 requests per
       1,000 cycles), the pipeline model
     - planned
   * - R2
     - A plane queue holds only group H. The picker dequeues H in the cycle
       that U enqueues a new group N behind it, the queue is left with a tail
       and no head, and N is never issued.
     - high
     - The die tracker owns the queues. When the only group of a queue is
       dequeued in the cycle that another is enqueued, the new group becomes
       the head.
     - ``+test=merge`` (a pick in mid-stream, all requests complete), the
       pipeline model
     - planned
   * - R3
     - Group H of one die-plane is freed and reused for another die-plane
       with the same row. A request for the first die-plane follows the old
       pointer, matches the row and completes with the other die's data.
     - high
     - The picker clears the pointer when it picks a group, and C compares
       die and plane as well as the row.
     - ``+test=merge`` (reuse of a freed index), the pipeline model
     - planned
   * - R4
     - The picker's first stage still shows a die as idle in the cycle after
       the second stage picked it, so the die is picked again. A page read
       goes to a busy die and a group is walked twice.
     - medium
     - Dies picked in flight are masked, and each candidate is qualified by
       its current idle state.
     - Testbench assertion that no page read goes to a busy die,
       ``+test=deadline`` with a single eligible die
     - planned
   * - R5
     - A long stream of merges into one group reads its bank in each cycle
       although the forward serves it. A ready die whose group is in that
       bank waits about 256 cycles and loses about 128 line slots.
     - medium
     - L reads no macro word when a forward applies, and picker and
       sequencer reads wait at most two cycles for a bank.
     - ``+test=merge`` with a second die streaming from the same bank
       (lines per 1,000 cycles)
     - planned
   * - R6
     - A group with deadline 1000 is held back until ``now = 3049``. Its
       slack reads +2047, so it stops being due and ranks last, and the
       critical entry is chosen wrongly across the wrap.
     - high
     - A sticky overdue bit ranked first, the critical entry chosen by slack
       clamped at zero, and a stated arrival window.
     - ``+test=deadline`` (back-pressure past 2048 ticks, a request that
       arrives late)
     - planned
   * - R7
     - The ring has set a non-default address map, then ``rst_n`` pulses
       alone. The core's copy returns to its defaults while the ring sends
       nothing, and the first request is mapped wrongly.
     - high
     - A configuration-valid flag holds ``req_ready`` low until the ring
       side has resent the configuration. A ring reset alone keeps the
       core's copy, and the minimum reset lengths cover the crossings.
     - ``+test=reset_core``, ``+test=reset_ring``
     - planned
   * - R8
     - BIST starts in mid-traffic. Live writes are lost in the BIST
       multiplexers, BIST patterns leave on ``cpl_data`` under live tags,
       and case analysis holds the select constant in both at-speed modes, so
       its own transitions are not timed.
     - medium
     - BIST holds the functional logic in reset, and the select is left
       free in the ``mbist`` mode so that both paths are timed at 1.25 ns.
     - ``+test=mbist``, sign-off slack check in ``mbist``
     - planned
   * - R9
     - With a four-beat input buffer the credit loop (beat in at edge 0,
       credit out at 2, sequencer counts at 3 and sends at 4) uses all four
       credits. One more cycle anywhere gives 0.8 beats a cycle, or 400
       lines per 1,000 cycles.
     - medium
     - Eight beats. The specification derives the loop, and the integration
       notes state the sequencer's latency.
     - ``+test=workload`` with the sequencer model one cycle slower than the
       stated latency (lines per 1,000 cycles)
     - planned
   * - R10
     - ``rst_n`` falls between two edges. The synchronously reset
       ``req_ready`` flop is still 1 at the next edge, and a request is
       accepted while the block is in reset.
     - medium
     - The five handshake outputs are gated by the asynchronously asserted
       reset.
     - ``+test=reset_random`` (reset in each cycle of a transfer, no
       handshake completes in reset), ``+test=reset_core``
     - planned
   * - R11
     - A bump array started at (25, 25) has rows at 25 and 75 um only. That
       is 10 bumps, corners 90 um from the nearest VDD bump and about 2.35%
       drop in the top metal alone.
     - high
     - The array is centred on the outline (rows at 12.5, 62.5 and 112.5 um,
       15 bumps), and the integration notes state its phase.
     - Sign-off ir check with the bumps as the only sources, the IR map
     - planned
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
       ``power/instances.tsv``
     - planned
   * - R13
     - The cells limit of 96,000, with the size check's allowance of 1.5
       times, lets synthesis reach 144,000 cells.
     - medium
     - Not adopted. The limit is a ceiling against runaway synthesis. The
       target of about 48,000 is held by the project's own count at the
       first synthesis and by ``NUM_DIES``, and the README reports it.
     - Cell count of the trial synthesis and the chosen ``NUM_DIES``,
       sign-off size check
     - planned

Later review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 19 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - L1
     - The picker reads a group record in the cycle that a merge in U writes
       the same word. The macro's read data is undefined, and the page read
       can carry a wrong row.
     - high
     - Picker, sequencer and sweep reads do not read a group-table word in
       the cycle that U writes it.
     - ``+test=merge`` (a pick during a same-page stream, against the macro
       model's corrupted read), the pipeline model
     - planned
   * - L2
     - BIST resets the block's credit counters but not the sequencers'.
       Afterwards the block holds no command credits that the sequencers
       think they granted, and it grants its data credits a second time.
     - high
     - After BIST the core stays in reset until the next ``rst_n`` pulse,
       which the sequencers share.
     - ``+test=mbist``
     - planned
   * - L3
     - A beat with a transfer id that is not outstanding ends in an error
       completion. It takes the tag last recorded for that id, which can
       belong to a live request, so that request gets a false completion.
     - high
     - The beat is dropped with no completion, counted in ``STRAY_BEATS``
       and flagged in ``STATUS``, and its credit is returned.
     - ``+test=errors``, the message model
     - planned
   * - L4
     - A deadline 2048 to 3071 ticks ahead is stored as it is. Its slack
       reads negative, so the group is treated as overdue and issues ahead
       of groups that are really urgent.
     - medium
     - A deadline that far ahead is clamped to ``now + 2047``.
     - ``+test=deadline``
     - planned
   * - L5
     - An urgent group is queued behind a relaxed head on its plane. The
       picker ranks the queue by its head, so the urgent group waits until
       the head becomes due.
     - medium
     - Each plane queue is ranked by its most urgent group. The head issues
       first and the urgent group next.
     - ``+test=deadline``
     - planned

Project findings
----------------

Findings made during design and verification are added here with the same
columns, numbered P1 onwards.
