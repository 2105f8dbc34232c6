Line scheduler interface
========================

This page defines what is seen at the pins and through the register ring of
``line_scheduler``. It is written so that the block can be verified from it
alone. Times are in cycles of ``clk`` unless a ring cycle (10 ns) or a time in
ns is named. ``clk`` runs at 1.25 ns (800 MHz) in this build. A limit in ring
cycles or ns holds at any core period, and the number of ``clk`` cycles given
beside it in parentheses is its value at 1.25 ns. ``NUM_DIES`` is the number of
flash dies served (24 in the current build, six on each of the four channels),
and ``DIE_BITS`` is its base-2 logarithm rounded up (5 at 24 dies).

Ports
-----

Every port is synchronous to the clock in the last column and sampled on its
rising edge. Valid/ready channels transfer when valid and ready are both high
at an edge. Valid, once high, and its data stay unchanged until the transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - Core clock, 800 MHz
   * - ``rst_n``
     - in
     -
     - Core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     -
     - Register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     -
     - Ring reset, active low, asynchronous assertion
   * - ``req_valid``, ``req_ready``
     - in, out
     - ``clk``
     - Request channel handshake
   * - ``req_line[39:0]``
     - in
     - ``clk``
     - Line address (64-byte lines)
   * - ``req_tag[11:0]``
     - in
     - ``clk``
     - Request tag, returned with the completion (any value is legal)
   * - ``req_deadline[11:0]``
     - in
     - ``clk``
     - Deadline in ticks of the time base
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - ``clk``
     - Completion channel handshake
   * - ``cpl_data[255:0]``
     - out
     - ``clk``
     - Half of a line: bytes 0 to 31 in beat 0, bytes 32 to 63 in beat 1
   * - ``cpl_tag[11:0]``
     - out
     - ``clk``
     - Tag of the request that the beat completes
   * - ``cpl_beat``
     - out
     - ``clk``
     - Beat number, 0 then 1
   * - ``cpl_error``
     - out
     - ``clk``
     - The beat carries no good data (see Errors)
   * - ``cmd_valid``
     - out
     - ``clk``
     - One command word this cycle
   * - ``cmd_data[63:0]``
     - out
     - ``clk``
     - Command word
   * - ``cmd_credit``
     - in
     - ``clk``
     - One pulse (one cycle high) returns one command credit
   * - ``data_valid``
     - in
     - ``clk``
     - One data beat this cycle
   * - ``data_payload[255:0]``
     - in
     - ``clk``
     - Beat data
   * - ``data_id[6:0]``
     - in
     - ``clk``
     - Transfer id of the column read that the beat answers
   * - ``data_beat``
     - in
     - ``clk``
     - Beat number, 0 then 1
   * - ``data_error``
     - in
     - ``clk``
     - The channel could not correct the beat
   * - ``data_credit``
     - out
     - ``clk``
     - One pulse grants one beat of input buffer space
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - ``ring_clk``
     - Ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - ``ring_clk``
     - Ring words to the next node
   * - ``test_mode``
     - in
     - static
     - Test mode, which bypasses the reset synchronizers and, from release
       1.2, makes every macro read bit 1 (0 in functional use and BIST, see
       Test mode)
   * - ``scan_en``
     - in
     - static
     - Scan shift enable (0 in functional use)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - see text
     - Scan chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``
   * - ``mbist_start``
     - in
     - async
     - A rising edge starts memory BIST (synchronized inside)
   * - ``mbist_done``
     - out
     - ``clk``
     - BIST has finished (held until the next start or ``rst_n``)
   * - ``mbist_fail[9:0]``
     - out
     - ``clk``
     - One bit per macro that failed (valid with ``mbist_done``)

``scan_out`` is driven low until the scan chains are stitched in the layout.

Requests
--------

A request carries the line address, a tag and a deadline. The block accepts at
most one request a cycle. ``req_ready`` is low while the core is in reset,
while its configuration is not valid (see Resets), while the MSHR file or the
group table is full, and while an out-of-range request waits behind another
whose error completion has not started, which lasts as long as ``cpl_ready``
stays low. It is also low for one cycle after each cycle in which the
group-table lookup yields a bank to the issue picker, the column sequencer or
the sweep. These yields can fall in consecutive cycles, so ``req_ready`` can
be low for several cycles in a row with the tables far from full, and the
length of such a run is free.

The line address is split by the address map, whose shift ``S = 8 +
ADDRESS_MAP[3:0]`` comes from the ring:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of ``req_line``
   * - column (line within the 16 KB page)
     - ``[7:0]``
   * - plane
     - ``[S+1:S]``
   * - die
     - ``[S+DIE_BITS+1:S+2]``
   * - row
     - ``{[39:S+DIE_BITS+2], [S-1:8]}`` (the low part is empty when ``S = 8``)

At 24 or 32 dies the row has 25 bits. A request is in range when its die is below
``NUM_DIES`` and its row, zero-extended to 32 bits, is below ``ROW_LIMIT``.
Die ``d`` is on channel ``d mod 4`` as die ``d / 4`` of that channel. For
example, with ``S = 8`` and 32 dies, line ``0x00_0001_2345`` has column
``0x45``, plane 3, die 8 (channel 0, die 2) and row ``0x2``.

Deadlines and the time base
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The time base ``now`` is a 12-bit count that starts at 0 when the core reset
ends and advances by one every ``TICK_DIVIDER + 1`` cycles (80 cycles with the
reset value, 100 ns at 1.25 ns). The distance
``d = (req_deadline - now) mod 4096`` of an arriving deadline is read in the
window ``now - 1024`` to ``now + 3071``:

.. list-table::
   :header-rows: 1

   * - ``d``
     - Reading
     - Stored deadline
   * - 0 to 2047
     - in the future
     - ``req_deadline``
   * - 2048 to 3071
     - far in the future
     - ``now + 2047``
   * - 3072 to 4095
     - already late
     - ``req_deadline``

Until the configuration has arrived after a core reset, ``now`` advances at
the reset value, every 80 cycles. A write of ``TICK_DIVIDER`` ends the tick in
progress once its count reaches the new value, or at once if the count is
already past it.

Slack is ``(deadline - now) mod 4096`` read as a signed 12-bit number. A group
is due when the least slack of its requests is at most ``ISSUE_MARGIN``, which
is unsigned, so with ``ISSUE_MARGIN`` at 2047 or more every group is due. A
group becomes overdue when that slack first reaches zero, and stays overdue
until it is issued, however long the block is held back. Overdue groups rank
ahead of all other groups, oldest deadline first. Groups more than 2047
ticks late rank among themselves by die number. A request that is already late
when it arrives makes its group overdue at once. ``now`` is sampled when the
request is accepted.

Grouping and issue
------------------

Requests for one die, plane and row join one group while the group is open.
A group is open from its first request until it is picked for issue, or until a
request for another row of the same die-plane opens a newer group, which closes
the older one. A closed group takes no more requests.

A die is idle when it has no read in progress. An idle die issues when the head
group of one of its plane queues is eligible, that is, when the group is due,
overdue or closed, or when fewer than ``LOW_ENTRIES`` MSHR entries or
``LOW_GROUPS`` groups are free.
Each plane queue is ranked by the most urgent group anywhere in it, not only by
its head, so an urgent group behind a relaxed head pulls its die forward (the
head is then issued, and the urgent group next). Among eligible dies the one
with the least ranking slack issues first (overdue first). Ties go to the
lower die number. Each die's ranking slack is taken when the scanner visits
the die, once every ``NUM_DIES`` cycles, so dies whose slacks differ by one
tick can issue in either order, ties included. A die also enters the ranking
only at its visit, so a die that has just become eligible can issue ahead of a
more urgent one whose visit comes later in the same round.

One issue is a multi-plane page read of the lead plane's head group, joined
by the head groups of the die's other planes whose rows equal the lead row in
each bit that ``PLANE_MASK`` sets. A head group on another plane that is
accepted shortly before the pick either joins the read or waits for a later
one. It leaves as one page read word per plane,
in increasing plane order, as consecutive words of the command channel (no
other word between them), the last one marked. The die is then busy. Its
page registers are ready ``READ_TIME`` cycles after the last page read word
has left (``READ_TIME`` must therefore cover the channel's command latency as
well as the array read), and the column sequencer then sends one column read
per request of the joined groups. The critical request of each joined group (the
one with the least slack, negative slack counted as zero, ties to the earliest
accepted) goes first, then the rest of each group. The die is idle again once
its last column read has left on ``cmd_data``. Ready dies are served in
deadline order, one column read a cycle at most in total. The sequencer takes
the next ready die while the previous one's column reads still wait for
transfer ids, so the order holds among the dies that became ready at least
two cycles before it takes one (three cycles above 32 dies).

Each column read takes a transfer id (0 to 127) that also reserves one line of
the return buffer, so at most 128 column reads are outstanding. The id is free
again once the line's beat 1 has left on the completion channel.

Command channel
---------------

``cmd_valid`` sends one word when the block holds a credit, and uses it. The
credit count is 0 after the core reset. The channel sequencers grant credits
by pulses on ``cmd_credit`` and must not have more than 63 outstanding.

.. list-table::
   :header-rows: 1

   * - Bits
     - Page read (opcode 1)
     - Column read (opcode 2)
   * - ``[63:60]``
     - ``4'h1``
     - ``4'h2``
   * - ``[59:54]``
     - die
     - die
   * - ``[53:52]``
     - plane
     - plane
   * - ``[48]``
     - last word of the multi-plane read
     - 0
   * - ``[46:40]``
     - 0
     - transfer id
   * - ``[39:32]``
     - 0
     - column
   * - ``[31:0]``
     - row, zero-extended
     - 0

Other bits are 0. A column read names a plane that the die's last page read
included.

Data channel and completions
----------------------------

The block grants eight data credits, one pulse a cycle, once its
configuration is valid after the core reset, and then one credit for each beat
that leaves its input buffer. The first pulse is sampled at the fourth edge
after the first edge that samples ``rst_n`` high at the earliest, when the ring
side's configuration request is already up as the reset ends (a long reset, or
a ring write in transfer). A sequencer whose copy of the reset is released one
cycle later still sees it. The
sequencer sends a beat only with a credit. If a credit pulse is sampled at
edge ``t`` and the beat that uses it is sampled at edge ``t + 4`` or earlier,
the channel runs at one beat a cycle. The block ignores ``cmd_credit`` while
the core is in reset, so a sequencer must not grant command credits until 4
cycles after the release of its own copy of the core reset. The two beats of a line arrive in order, beat 0 then beat 1,
and no beat of another transfer comes between them.

Each beat picks up the tag of its transfer id and leaves on the completion
channel in arrival order, so the two beats of a line leave together and in
order. ``cpl_error`` is set on a beat that arrived with ``data_error``. With
the return buffer empty and the completion channel ready, a beat that is
sampled on the data pins at edge ``t`` is on the completion pins from edge
``t + 3``, so the host samples it at edge ``t + 4`` (four cycles, within the
five allowed). ``cpl_ready`` may be low for any length of time, and no beat
is lost.

Errors
~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Request out of range
     - Accepted and completed by two beats with ``cpl_error`` set, the
       request's tag and zero data, in acceptance order among the error
       completions. Against data lines the alternation below applies.
       Counted in ``RANGE_ERRORS``
   * - Beat with ``data_error``
     - Completed as usual with ``cpl_error`` set on that beat
   * - Beat whose transfer id is not outstanding
     - Dropped with no completion, since no tag belongs to it. Counted in
       ``STRAY_BEATS`` and flagged in ``STATUS``

A transfer id is outstanding from the edge that puts its column read on
``cmd_data``, one edge before the sequencer samples it there, until its beat 1
is sampled.

Error completions take turns with data lines at line boundaries. A waiting
error completion goes ahead of waiting data lines unless the line before it
was also an error completion, so when both wait they alternate. With
``cpl_ready`` high, the completion of an out-of-range request with no other
error completion ahead of it starts within 16 cycles of its acceptance,
however many data lines wait in the return buffer. A data line whose beat 1
has not arrived holds the completion channel, because an error completion
enters only between lines, so the start is delayed by as long as that beat 1
takes.

Throughput and latency
----------------------

These are the measured figures of the specification.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Figure
     - Bound
     - Conditions
   * - ``requests_per_kcycle``
     - at least 1000
     - 256 requests offered on consecutive cycles into an idle block, spread
       evenly over every die and plane (at 24 dies, two or three to each of
       the 96 die-planes), all requests of a die-plane to one row, deadlines
       more than ``ISSUE_MARGIN`` ahead. The figure is
       ``1000 * 256 / N`` for ``N`` cycles from the first offer to the last
       acceptance, and reaching 1000 means that each request is accepted in
       the cycle it is offered.
   * - ``lines_per_kcycle``
     - at least 500
     - The peak workload (a request offered every cycle, spread over all
       dies, several lines to a page, ``READ_TIME`` = 64, the completion
       channel always ready), counted over its steady state. The completion
       channel's two beats a line make 500 the most it can carry.
   * - ``return_latency_cycles``
     - at most 5
     - Edges from the edge that samples a beat on the data pins to the edge
       at which the host samples it on the completion pins, with the return
       buffer empty, the completion channel ready and a credit available. The
       design gives 4.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two requests for one line
     - Two completions, each with its request's tag and the line's data and
       each from a separate column read. Their order is free
   * - A request that merges into a group opened the cycle before
     - It joins the group. A burst of requests to one page, one a cycle, gives
       one page read while the group stays open
   * - A request for a group that is being picked
     - It joins the picked group or opens a new one, so it is served by that
       read or a later one. Either way it completes once with its line
   * - Requests for other planes of a busy die
     - They wait in their plane queues and issue with a later read of the die
   * - Completion order across groups, dies and channels
     - Free, in data arrival order. The beats of one line stay together
   * - A group index freed and reused for another die-plane
     - Only requests for the new die, plane and row join it
   * - A ring write during traffic
     - Takes effect in the core within 16 ring cycles of the write frame's
       last word. A request uses either the old or the new value of each field,
       and the whole new configuration arrives at once. Change the address map
       only while no request is outstanding.
   * - Credits across a core reset
     - The command credit count returns to 0 and the eight data credits are
       granted again. The sequencers share the core reset, so both sides
       start empty
   * - BIST started during traffic
     - The functional logic is held in reset at once. All ports close, and
       outstanding requests are lost without completions. After
       ``mbist_done`` it stays in reset until the next ``rst_n`` pulse, which
       the sequencers share
   * - Deadline wrap and overdue groups
     - See Deadlines and the time base
   * - Out-of-range addresses and unknown transfer ids
     - See Errors

Register ring
-------------

The ring carries frames of two words, a header and a data word, on
consecutive ``ring_clk`` cycles with ``ring_in_valid`` high. Nodes are
addressed by position. The header holds a hop count, which each node that
does not take the frame decrements on the way through.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[15:14]``
     - kind: 0 write, 1 read, 2 write acknowledge, 3 read data
   * - ``[13:8]``
     - hop count
   * - ``[7:0]``
     - register address

A node forwards every word one ``ring_clk`` cycle after it arrives. A write or
read with hop count 0 is taken. A write updates the register and leaves as a
write acknowledge with the same data, and a read leaves as read data with the
register's value in its data word. A write or read with a non-zero hop count
leaves with the count less one. Acknowledges and read data pass unchanged.
Writes to read-only or missing registers are acknowledged and change nothing.
Reads of missing registers return 0. Bits above a register's field read 0, and
writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x4C53
     - Block identifier
   * - 0x04
     - ``TICK_DIVIDER``
     - RW
     - 79
     - Cycles per time base tick, less one
   * - 0x05
     - ``READ_TIME``
     - RW
     - 40000
     - Array read time in cycles
   * - 0x06
     - ``ISSUE_MARGIN[11:0]``
     - RW
     - 256
     - Slack in ticks at which a group is due
   * - 0x07
     - ``ADDRESS_MAP[3:0]``
     - RW
     - 0
     - Position of the plane and die fields, ``S - 8``
   * - 0x08, 0x09
     - ``ROW_LIMIT``
     - RW
     - 0xFFFF, 0xFFFF
     - Rows at or above this are out of range (low, high half)
   * - 0x0A, 0x0B
     - ``PLANE_MASK``
     - RW
     - 0xFFFF, 0xFFFF
     - Row bits that must match to join planes (low, high half)
   * - 0x0C
     - ``LOW_ENTRIES[9:0]``
     - RW
     - 32
     - Free MSHR entries below which groups issue without waiting
   * - 0x0D
     - ``LOW_GROUPS[8:0]``
     - RW
     - 16
     - Free groups below which groups issue without waiting
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - [0] core configuration valid, [1] stray beat seen, [2] out-of-range
       request seen, [3] BIST done, [4] BIST failed
   * - 0x11
     - ``FREE_ENTRIES[9:0]``
     - RO
     - 512
     - Free MSHR entries
   * - 0x12
     - ``FREE_GROUPS[8:0]``
     - RO
     - 256
     - Free groups
   * - 0x13
     - ``MBIST_FAIL[9:0]``
     - RO
     - 0
     - Copy of ``mbist_fail``
   * - 0x14
     - ``STRAY_BEATS``
     - RO
     - 0
     - Beats dropped for an unknown transfer id, saturating
   * - 0x15
     - ``RANGE_ERRORS``
     - RO
     - 0
     - Out-of-range requests, saturating

Read-only values are copies of the core's state, at most 16 ring cycles old.
They and the sticky ``STATUS`` bits return to their reset values only with the
core reset. Reset values of the read-write registers are those listed, except
after a ring reset alone (see below).

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. While ``rst_n`` is low (or the core is held in reset by
BIST), ``req_ready``, ``cpl_valid``, ``cmd_valid`` and ``data_credit`` are low
from the moment of assertion. While ``ring_rst_n`` is low, ``ring_out_valid``
is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 4 ring cycles, 40 ns (32 cycles)
     - Clears every request, group, credit and transfer. The core's copy of
       the configuration becomes invalid, and the ring side sends its
       registers again. ``req_ready`` rises once they have arrived, within 64
       ring cycles of the release. Ring accesses continue throughout.
   * - ``ring_rst_n`` alone
     - 4 ring cycles, 40 ns (32 cycles)
     - Clears the ring node. The core's configuration and traffic are
       unchanged. The ring registers are loaded back from the core's copy, so
       reads after the reset return the values in use.
   * - both
     - 4 ring cycles, 40 ns
     - Every register takes its reset value, and the core receives them as
       after ``rst_n`` alone.

During the BIST hold the core's copy of the configuration is not valid, so
``ring_rst_n`` then acts as both resets do and the ring registers take their
reset values.

``ring_clk`` and ``clk`` must both run during a reset. ``ring_clk`` may stop
outside a reset: the core runs on with its configuration, and ring accesses
and the read-only copies wait for the clock. A ring frame that is
in flight when either reset asserts may be lost. The first request after
``req_ready`` rises is accepted in that cycle. Each reset ends inside the
block two edges of its clock after the pin rises, when its synchronizer
releases it. A ring frame whose header is sampled at the third ``ring_clk``
edge after ``ring_rst_n`` rises, or later, is taken.

Test mode
---------

``test_mode`` is high in scan shift and scan capture and low otherwise. While
it is high, ``rst_n`` and ``ring_rst_n`` bypass their synchronizers and act at
once, and from release 1.2 every read bit of the ten macros reads 1. With
``test_mode`` low the macros' read data is unchanged.

``test_mode`` may change only while the core is idle or in reset. In scan
shift and capture the scan load sets every flop anyway. The core keeps running
on the all-ones reads, so with ``test_mode`` high during traffic the block
behaves as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Requests
     - The lookup's forwards still let a request join the group of the
       request one or two cycles ahead of it for the same die, plane and row.
       Every other request opens a new group
   * - Column reads
     - The walk of a group's list repeats one MSHR entry
   * - Completions
     - Tag 0xFFF. Beats read from the return buffer carry all-ones data, and
       beats that bypass it keep the channel's data
   * - Beats held in the return path when ``test_mode`` rises (output and
       skid registers and two queue slots, 4 beats)
     - Leave unchanged
   * - Beats read from the return buffer after the rise
     - Leave with ``cpl_data`` all ones

Memory BIST
-----------

A rising edge on ``mbist_start`` (held high for at least 4 cycles) runs March
C- on all ten macros at the core clock, with ``test_mode`` low. The functional
logic is held in reset from the start. ``mbist_done`` rises within 20,000
cycles, and ``mbist_fail`` then has one bit per failing macro. Both hold
until the next start or the next ``rst_n``, so they are read before the reset
that ends the BIST hold. The functional logic stays in reset until the next
``rst_n`` pulse. An ``rst_n`` pulse during a run stops it and clears its
results, and the block then starts as after any core reset.

A run with ``test_mode`` high reports every macro failed (``mbist_fail`` =
10'h3FF), because March C- reads zeros and the macros then read all ones.

.. list-table::
   :header-rows: 1

   * - ``mbist_fail`` bit
     - Macro
   * - 0, 1
     - Group table bank 0, low and high half
   * - 2, 3
     - Group table bank 1, low and high half
   * - 4, 5
     - MSHR entries 0 to 255 and 256 to 511
   * - 6 to 9
     - Return buffer macros 0 to 3
