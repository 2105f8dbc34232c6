Line scheduler specification
============================

The line scheduler sits between the host-side cache and the flash channel
sequencers of a CXL memory-semantic SSD controller. It takes line misses,
groups them by die, plane and page, sends multi-plane page reads and column
reads to the sequencers, and returns each line with the tag of its request. The
controller holds four copies of the block, each serving four flash channels.
The block is ``line_scheduler`` in ASAP7 at 800 MHz, with ten SRAM macros.

The design is flat. One sign-off run covers the whole block, and the return
path crosses the full width of the die anyway, so a partition would only add a
budget on the widest bus. What is seen at the pins and through the register
ring is fixed in *Line scheduler interface*. This page explains how the block
meets it and derives the sizes behind it.

Size and NUM_DIES
-----------------

The number of dies moves the size more than anything else. The plan asked for
32 dies, and the requirements estimate about 48,000 cells. Trial synthesis of
an earlier RTL (run record *Trial synthesis and the choice of NUM_DIES*) gave:

==========  ======  ===========  ===================
NUM_DIES    Cells   Flops        Cell area (um2)
==========  ======  ===========  ===================
32          68,027  19,635       10,926
28          65,032  18,641       10,351
24          60,944  17,647       9,724
==========  ======  ===========  ===================

That is about 885 cells per die, so ``NUM_DIES`` is 24, the smallest allowed
value (24 to 48, a multiple of four). Die ``d`` is on channel ``d mod 4``, so
each copy serves six dies on each of its four channels.

Units at 24 dies
~~~~~~~~~~~~~~~~

Synthesis of the current RTL at 24 dies gives 64,625 standard cells, of which
17,956 are flops, 884 clock gates and 118 buffers, in 10,191.3 um2. The run
record *Synthesis by unit at NUM_DIES = 24* splits them by unit:

===================  ======  ======  ===========  ==============  ==========
Unit                 Cells   Flops   Clock gates  Logic per flop  Area (um2)
===================  ======  ======  ===========  ==============  ==========
die_tracker          27,803  8,632   640          2.15            4,630.7
return_path          13,110  4,690   134          1.77            2,218.5
group_table          6,596   1,712   96           2.80            1,053.1
column_sequencer     3,677   646     0            4.69            513.6
mshr_file            3,523   698     3            4.04            469.4
issue_picker         3,262   467     0            5.99            458.0
config_sync          1,278   534     5            1.38            233.0
mbist_controller     1,375   63      0            20.83           143.5
ring_node            707     159     0            3.45            104.3
ingress              673     226     3            1.96            106.9
command_port         346     123     3            1.79            51.5
Synchronizers (3)    9       6       0            0.50            2.2
Macro wrappers (10)  2,134   0       0                            191.4
Shared and top glue  132     0       0                            15.2
Total                64,625  17,956  884          2.55            10,191.3
===================  ======  ======  ===========  ==============  ==========

Logic per flop counts every other cell of the unit, buffers included, against
its flops. Flops and clock gates keep their RTL names in the netlist, so their
unit is exact. A logic cell has a generated name and counts with the unit whose
registers or macros it feeds, the nearest one in logic levels. Logic on a
boundary can therefore land on either side. The read compare of the ten macros
(1,408 read bits), for example, feeds the fail bits and makes up most of the
BIST controller's 1,340 logic cells.

Flops by unit
~~~~~~~~~~~~~

Every flop count follows from the RTL's registers at 24 dies, which have 96
die-planes (queues), 256 groups, 512 entries and 128 transfer ids:

.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - Unit
     - Registers
     - Flops
   * - ``die_tracker``
     - Per queue, 96 x 26 (head 8, least deadline 12 and six flags)
     - 2,496
   * -
     - Per group, 256 x 11 (link 8, link valid, overdue bit and pin)
     - 2,816
   * -
     - Per die, 24 x 108 (below)
     - 2,592
   * -
     - Scanner, copy 111, slack 137 and rank 123
     - 371
   * -
     - Sweep
     - 131
   * -
     - Event and dequeue stages, rebuild search
     - 133
   * -
     - Time base, cycle and issue counts, ready-time adder, low-resource flag
     - 93
   * - ``return_path``
     - Beat registers, input and commit 266 each, two queue slots, output and
       skid 278 each, with their valid and slot bits
     - 1,648
   * -
     - Tag table, 128 x 12
     - 1,536
   * -
     - Line records, 128 x 9 (id 7 and two error bits)
     - 1,152
   * -
     - Outstanding and allocated maps, 2 x 128
     - 256
   * -
     - Pointers, credits, error completion, read stage and id pool
     - 98
   * - ``group_table``
     - Open-group pointers, 96 x 9 (group 8 and valid)
     - 864
   * -
     - Free groups, map 256 with its candidate, two ready groups and counts
     - 292
   * -
     - Stages C, U and W, where U and W hold 72 of the record's 128 bits and
       take the row from their own row registers
     - 432
   * -
     - Read bypass (85 record bits) and its flags
     - 91
   * -
     - Time step, last dequeue, reservations and read waits
     - 33
   * - ``mshr_file``
     - Free maps 2 x 256, a candidate and two ready entries per bank
     - 566
   * -
     - Write register (39 bits) and two write slots (38 bits), with valids
     - 120
   * -
     - Free count, bank choice and read bank
     - 12
   * - ``column_sequencer``
     - Ranking tree, 6 x 15 (valid, key 12, lower die bits 2) and the final 7
     - 97
   * -
     - Fetch and serve stages, 4 planes x 47 and 46 bits, and control
     - 407
   * -
     - Walk, output queue, frees, release and the flag of the port's last
       word
     - 142
   * - ``issue_picker``
     - Ranking tree, 6 x 17 (valid, key 12, lower die bits 2, plane 2) and the
       final 9
     - 111
   * -
     - Read and send stages, 4 planes x 33 bits (row 25, head 8) each, and
       control
     - 302
   * -
     - Page word fields 33 (row 25, die 5, plane 2, last), dequeue 16 and last
       pick die 5
     - 54
   * - ``config_sync``
     - Configuration, forward and sent copies 2 x 131, core copy 124
     - 386
   * -
     - Status snapshot and its ring copy, 2 x 63
     - 126
   * -
     - Six synchronizers and the handshakes
     - 22
   * - ``ring_node``
     - Ring registers 131, output register 17 and frame state
     - 159
   * - ``ingress``
     - Pin register 77, skid 66, output register 66, ready and error count
     - 226
   * - ``command_port``
     - Fields of the page (33), column (22) and output (50) words, credits and
       control
     - 123
   * - ``mbist_controller``
     - Counters, command and check registers, results
     - 63
   * - Synchronizers
     - Two reset synchronizers and the BIST start, 3 x 2
     - 6
   * - Total
     -
     - 17,956

Each die holds its state (3 bits), ready time (16), candidate (slack 12, plane
2, deadline 12 and a valid bit), service key (12), service deadline (12) with
its overdue flag and pin, and its joined mask (4) and joined groups (4 x 8),
108 flops in all. With its four queues that makes 212 flops per die in the die
tracker, 36 more for the four open-group pointers and 8 in the two ranking
trees, so a die costs about 255 flops. At each unit's measured ratio of cells
to flops that is about 870 cells, against the trial's 885.

The RTL holds 18,106 flops. Synthesis drops the 150 that drive nothing, which
leaves the 17,956 above. Of those, 108 are in the group table (the die, plane
and zero bits of the record copies, the bypass's critical deadline and a
previous-valid flag that only an assertion reads), 31 in the ranking trees'
unused final keys and constant payload bit, 7 in the core's copy of
``PLANE_MASK`` (bits 31 to 25, above the 25-bit row) and 4 single bits
elsewhere.

Every other register stays, because synthesis keeps each RTL register under
its own name so that the equivalence and RTL checks can pair them. A flop that
is constant, duplicate or never read therefore costs its cell and its logic.
The RTL has shed 248 such flops. Before that, synthesis at ``46b47a1`` gave
61,692 cells and 17,957 flops in 9,906.5 um2. These 23 remain:

==================  =====  =======================================================
Unit                Flops  Content
==================  =====  =======================================================
die_tracker         16     Issue count, a copy of the cycle count that keeps the
                           ready-time adder off the fan-out of the compares
issue_picker        7      Die and plane of the page word, loaded together with
                           and equal to ``dequeue_die`` and ``dequeue_plane``
==================  =====  =======================================================

Logic and the planned size
~~~~~~~~~~~~~~~~~~~~~~~~~~

Logic follows the flops. The units that mostly store (die tracker, return
path, ingress) take about two logic cells per flop, for the
load select in front of each flop and the read multiplexers behind the tables.
The group table and MSHR file add their free-map searches (2.8 and 4.2), and
the picker and sequencer spend five to six per flop on their all-pairs compares
and plane selects. ``config_sync`` takes 1.4, since most of its flops are
held copies loaded as a whole. Over the block the ratio is 2.55, with the
macro wrappers' 1,408 read bound cells, so n flops come to about 3.6 n cells
with the clock gates.

==============================  ============  ============  ===============
Figure                          Cells         Flops         Cell area (um2)
==============================  ============  ============  ===============
Requirements' estimate          about 48,000
Planned size, 24 dies           about 61,000  about 17,700  about 9,800
Synthesis, 24 dies              64,625        17,956        10,191.3
==============================  ============  ============  ===============

The estimate of about 48,000 cells came before the RTL, and the planned size
is now about 61,000 cells at 24 dies. The difference has these causes:

* Tables sit in flops rather than in macros, 12,224 flops or two thirds of the
  total (queue state 2,496, links and group flags 2,816, per-die state 2,592,
  open-group pointers 864, tag table 1,536, line records 1,152 and free maps
  768). They are read in the cycle of the access, or by several readers at once
  (the scanner, the dequeue, the sweep and the picker's tree), which the
  macros, with one or two ports and a registered read, cannot serve.
* The return path registers its 256-bit beat six times (input, commit, two
  queue slots, output and skid), 1,536 flops of data alone, for the four-edge
  latency that the interface states and the skid that keeps ``cpl_ready`` off
  the upstream paths.
* Synthesis keeps every RTL register, so the 23 flops listed above and their
  logic stay.
* The BIST read compare over the 1,408 macro read bits takes about 1,300 cells.

Operation
---------

A request passes ingress and the group table in five stages, which merge it
into the open group of its die-plane or open a new one. The die tracker keeps
one queue of groups per die-plane. A scanner visits one die a cycle and
registers the die's best eligible queue as its candidate. The issue picker
ranks the candidates of idle dies, reads the head rows of the picked die's
plane queues, joins the planes whose rows match and sends one page read word
per joined plane. ``READ_TIME`` cycles later the die is ready. The column
sequencer then takes the ready dies in deadline order, sends the critical line
of each joined group first and walks each group's list in the MSHR file, one
column read a cycle. Each column read takes a transfer id.

Data beats pick up the tag of their transfer id and either bypass to the
completion pins or pass through the 256-beat FIFO.

Request pipeline
~~~~~~~~~~~~~~~~

A request is offered and accepted in its ``in`` cycle and then moves one stage
a cycle:

============  ==========================================================
Stage         Work
============  ==========================================================
I             Pin register. The address map, range check and deadline
              window run on it.
L             Ingress output register. The die-plane's open-group pointer
              (flops) is read and, unless a forward will apply, the group
              record read is issued.
C             Die, plane and row are compared against the record or the
              forward, and merge or open is decided. The request's slack
              and the old record's slacks are computed.
U             The group record (all 128 bits) and at most one MSHR entry
              are written, and the pointer is set on an open.
W             The registered queue event goes to the die tracker. The
              record and slacks stay here for the forward.
============  ==========================================================

Here is a burst of three requests to one page:

::

    cycle        1     2     3     4     5     6     7
    request P    in    I     L     C     U     W
    request Q          in    I     L     C     U     W
    request R                in    I     L     C     U

P opens group ``g`` in U in cycle 5. Q is in C in cycle 5 while P is in U, so Q
takes P's group. R is in C in cycle 6 with Q in U and P in W, and takes Q's. A
request in C uses the first of these whose die-plane equals its own:

1. the request in U (the youngest), whose group is only known at the end of U,
   so the follower finds it in W one cycle later, in its own U
2. the request in W, with the record and slacks that it left
3. the pointer read in L and the record from the macro

Both forwards are needed because a request read the pointer in L while the two
requests ahead of it were in C and U and neither had written yet. L compares
its die-plane with the requests in C and U and, if either matches, reads no
group word, which also keeps it off the word that U writes in that cycle. With
a forward, C compares the row only. With the macro's record it compares die,
plane and row, because a freed group can be reused for another die-plane.

A group is open only while its die-plane's pointer names it. The pointer is
cleared when the picker dequeues the group. C records whether the target was
dequeued in the cycle before or in C's own cycle, and for a follower whether
the target of the request in U is dequeued in that cycle. U then merges only if
no such dequeue hit the target, and otherwise opens a new group. A follower of
a request that opened takes that new group, so a stream that loses a race opens
exactly one more group (CEX-P2). A merge in the same cycle as the dequeue is
safe, because the sequencer reads the record only after the array read. When U
opens a group in the cycle that a dequeue clears the die-plane's pointer, the
open wins, and a clear whose group no longer matches the pointer is ignored
(CEX-P6). Requests that alternate between two rows of one die-plane open a
group each, since a die-plane has one open group at a time.

Units
-----

ingress
~~~~~~~

Ingress is stage I and the output register of stage L. The pin register takes
the line address, tag and deadline, together with ``now`` as sampled at the
accept edge. The address map cuts the plane and die fields out at the shift
``S`` (*Line scheduler interface*, section Requests). The row is the page
address shifted right
by ``2 + DIE_BITS``, with its low ``S - 8`` bits taken unshifted through a
mask, so only the mask depends on ``S``. The row is 25 bits at 24 and 32 dies
and 24 bits at 48.

The output register feeds either the group table (in range) or the return
path's error input (out of range). A skid register catches the request in
flight when the output stalls. ``req_ready`` is a flop, high when the skid
register will be empty, the configuration is valid and the group table reports
space, so it drops one cycle after a stall begins. The lookup stalls only when
the group table yields, and the error output stalls while the return path still
holds the previous error completion.

group_table
~~~~~~~~~~~

The group table runs stages L, C, U and W and holds the open-group pointers,
one per die-plane, in flops behind a clock gate each. A record sits in bank
``group[0]`` at word ``group[7:1]``, low half in one register file and high
half in the other:

==========  =================  ==================================================
Bits        Field              Content
==========  =================  ==================================================
24:0        row                Page row
30:25       die
32:31       plane
44:33       group deadline     Deadline of the request with the least slack,
                               ties to the earlier
53:45       list head          First MSHR entry of the list, valid when the
                               entry count is above 1
63:54       entry count        Requests in the group, the critical one included
72:64       critical entry     MSHR index reserved by the critical request
84:73       critical deadline
92:85       critical column
104:93      critical tag
127:105     zero
==========  =================  ==================================================

The critical request is the one with the least slack, clamped at zero, and a
tie keeps the earlier one. Its column, tag and deadline live in the record, so
the list never holds it. An open writes no MSHR entry. The request takes an
entry index, which becomes the critical entry, and only the record is written.
A merge writes exactly one entry, prepended to the list (its next pointer is
the old list head):

* the new request, when the old critical request keeps its place
* the old critical request, rebuilt from the record into its own reserved
  index, when the new request takes the critical place

Admission works at the pins. Every request accepted there reserves one entry
and one group until it reaches U or leaves ingress as an error, because ingress
holds up to three requests (pin, skid and output registers) that the lookup has
not seen. ``req_ready`` is set for the next cycle only while the free entries
and the free groups, less the reserved count and this cycle's acceptance, are
each at least one. The free counts are registered and lag a free by a cycle but
never a use. Every request in the pipeline then has its entry and group, so the
lookup has no resource stall, and a 256-request burst that opens a group per
request still fills the table at one a cycle (CEX-P1).

Free groups come from a 256-bit free map through a lowest-set-bit search, a
candidate register and two ready groups, and U opens with the first ready
group. The late open in U therefore never reaches the map.

The two banks are shared by four readers. Per bank the order is the lookup,
then the picker (one request per bank), then the sequencer, then the sweep. A
picker or sequencer read that is refused a second time makes the lookup yield
in the next cycle, so a picker read waits at most two cycles, and a sequencer
read too unless the picker takes that bank. The sweep makes the lookup yield
after waiting three. A read of U's merge target takes the record that U leaves
in the word and uses no bank. No reader ever reads the word that U writes in
that cycle (an assertion checks it), because the macro's read of such a word is
undefined (CEX-P3, CEX-P4).

mshr_file
~~~~~~~~~

The MSHR file holds 512 entries of 64 bits, entries 0 to 255 in one
``fakeram_256x64`` and 256 to 511 in the other (index bit 8):

=======  ==============  ========================================
Bits     Field           Content
=======  ==============  ========================================
7:0      column          Line within the page
19:8     tag
31:20    deadline        Written, not read by the walk
40:32    next            Next entry of the list
41       next valid
63:42    zero
=======  ==============  ========================================

Each bank keeps a 256-bit free map, a candidate register and two ready entries,
refilled one a cycle, so U can take an entry in every cycle. The bank
alternates while both banks have a ready entry. Entry writes are registered and
go to their bank in a cycle when the walk does not read it. A write that meets
the walk waits in a slot of that bank. The walk yields for one cycle to a slot
that has already waited a cycle, or when a second write for that bank arrives,
and then reads the same address again. Yields are rare, about two in 10,000
cycles of the workload. An assertion checks that the walk never reads an entry
whose write is still waiting.

die_tracker
~~~~~~~~~~~

The die tracker holds the time base ``now``, the plane queues, the sweep, the
scanner and each die's state.

The queues have no tail pointer. The queue event of an open carries the group
that the pointer named before, which is the queue's tail, and the new group is
linked behind it. Per die-plane and per group the tracker keeps:

==================  =====================================================
State               Content
==================  =====================================================
head                First group, behind a clock gate per queue
nonempty
multiple            More than one group, so the head is closed
least deadline      Deadline of the most urgent group, behind a clock
                    gate per queue
overdue             Sticky, set when the least slack reaches zero
pin                 Sticky, set when the least slack reads positive with
                    overdue set, that is over 2048 ticks late
rebuild pending     The least deadline must be found again
stale               Set by a dequeue that leaves groups behind, cleared
                    when the queue's minimum is written again
link, link valid    Per group, the next group of its queue
overdue bit         Per group, sticky
pin bit             Per group, sticky
==================  =====================================================

Events update the least deadline in two stages, with a forward of a write to
the same queue in the cycle before. A request that was late on arrival makes
its group and its queue overdue at once. A dequeue takes two stages. The first
reads the group's link (with a forward of a link written in that cycle), and
the second changes the queue. When the only group of a queue leaves in the
cycle that a new group is enqueued, the new group becomes the head (CEX-P5).
The new head's ``multiple`` flag is set a cycle after the dequeue, which can
only delay the issue of a die that is busy anyway. A dequeue marks the queue
for a rebuild unless it emptied it. Until that rebuild is written, the held
minimum, overdue flag and pin are still the dequeued group's, so the queue is
also marked stale, and the scanner neither counts a stale queue as due nor sets
its overdue flag or pin. With many rebuilds waiting, a die can be idle again
before its queue is rebuilt. Without the stale flag it would issue a relaxed
group on the old group's urgency (*Design review*, finding P13). A stale queue
can still issue when its head is closed or resources are low.

The sweep walks one queue at a time through the group table. Pending rebuilds
and a round robin over all queues take turns, and with no rebuild pending every
start is a round-robin one. A walk reads the group deadline of each group from
the head to the tail, one a cycle, and takes their minimum, with events of the
same queue folded in. It writes the minimum and the queue's overdue flag in the
cycle after the last group's data arrives. A dequeue of the queue aborts the
walk or cancels the write, and a more urgent event in that cycle wins over it.
The sweep gives way to a dequeue on the link read port. It also sets the
overdue bit of every group whose slack it finds at zero or below. A group whose
bit is set but whose slack reads positive is over 2048 ticks late, and the
sweep sets its pin bit. A pinned group counts as -2048 however late it is, also
once its slack wraps again 4096 ticks after the deadline, and the rebuilt
minimum takes the pin of the group that holds it. A fresh event clears the
queue's pin and an open clears the group's. No request is more urgent than a
pinned queue.

The scanner visits one die a cycle in three stages (copy, slack, scan) and
registers the die's candidate and its service key. A queue is eligible when it
is nonempty and its head is closed (``multiple``), its least slack is at most
``ISSUE_MARGIN`` or negative, or resources are low (fewer than ``LOW_ENTRIES``
free entries or ``LOW_GROUPS`` free groups, registered). The candidate is the
eligible queue with the least slack, saturating at -2048 and held there by the
pin, ties to the lower plane. A queue written in the cycle of its copy or in
the next one is left for the next visit, so the stale copy is never used. A
visit that left out the queue of the die's stored candidate keeps that
candidate unless it found a more urgent one, rather than leave the die without
a candidate until the next visit. The scanner also sets a queue's overdue flag
when it finds the least slack at zero or below, and its pin when the flag is
set and the slack reads positive. A stored candidate stands only while its
queue is nonempty. A pick uses the die's candidate up, and a visit whose copy
was taken from the pick to the end of the die's issue stores none, because that
copy saw the queues before their dequeues (*Design review*, finding P14). The
die then waits for a visit whose copy follows its issue. The scanner comes
round every ``NUM_DIES`` cycles, so a die whose read and column reads end
sooner than that can wait for up to one round before it is picked again.

Each die runs through these states:

========  ==============================================================
State     Left when
========  ==============================================================
IDLE      The picker picks the die
ISSUE     The last page read word is on the command pins (to READY at
          once if ``READ_TIME`` is 0)
READING   ``READ_TIME`` cycles have passed. READY is seen READ_TIME + 2
          cycles after the last page read word was on the pins. The
          timer does not see the sequencer's array read, so a column
          read can reach a die whose array read still runs, and the
          sequencer must hold it (CEX-M2).
READY     The column sequencer takes the die
SERVING   The die's last column read word is on the command pins
========  ==============================================================

The ready time is computed once into a register from a copy of the cycle count,
and each reading die compares it with the count. At a pick the die keeps the
deadline of its candidate as its service deadline, which a candidate at -2048
pins. The scanner refreshes the service key (its slack, pinned as above) on
each visit and sets the pin as for a queue.

issue_picker
~~~~~~~~~~~~

The picker ranks the candidates of idle dies in a pipelined tree, described
under Sizes and margins. The first stage drops dies that are not idle, and the
last stage gives no winner whose die is no longer idle. Only a pick ends a
die's idle state, so the winner is idle unless it was picked in the cycle
before. The pick is masked in that case, so no die is picked twice (CEX-P8). A
pick also needs the read stage free or handing over in that cycle.

The read stage reads the head row of every nonempty plane of the die, up to one
read per bank a cycle. Rows are joined from registers only, which costs a cycle
per pick and keeps the macro's read data out of the join. A plane joins when it
is the lead plane (the candidate's) or when ``((row ^ lead_row) &
PLANE_MASK[24:0]) == 0``. The other planes stay queued.

The send stage puts out one page read word per joined plane, in increasing
plane order, with the last-word bit on the highest. Each group is dequeued in
the cycle after its word is loaded, and the dequeue clears the group's
open-group pointer, for joined groups as for the lead (CEX-P7). The die tracker
records each dequeued group as joined to the die.

column_sequencer
~~~~~~~~~~~~~~~~

The sequencer ranks ready dies by their service key in a tree like the
picker's. The fetch stage reads the records of the chosen die's joined groups,
one a cycle, while the serve stage works on the previous die.

For each die the serve stage sends:

1. the critical line of every joined group, in plane order, from the record
2. each group's list, in plane order, one entry a cycle, newest entry first,
   since merges prepend

The first list read goes out while the critical words leave, and a list end
reads the head of the next list in the same cycle. The read data of an entry
gives the next read address in that cycle. An entry that cannot be queued at
once is held in flops, because its macro may be written in the next cycle. A
die then costs one cycle per line and one cycle between dies.

Words go into a two-word output queue, and each leaves with a transfer id to
the command port, the tag being written into the tag table. An entry is freed
as its word is queued, and a group with its last word (its critical word if it
has no list). A word can wait in the command port for a credit, so the die
becomes idle only when its last word is on ``cmd_data``. The port holds one
column word, and the sequencer keeps a flag that says whether that word is a
die's last. In steady state the sequencer waits only for transfer ids.

command_port
~~~~~~~~~~~~

Page and column words each wait in a one-word register, and the port moves one
a cycle into the output register while it holds a credit. When both wait it
alternates between them, except that once a page word without the last-word bit
has gone, only page words go until the last one, so a multi-plane read is
consecutive on ``cmd_data``. The credit count starts at 0, rises by one for
each ``cmd_credit`` pulse (registered first) and never goes above 63. The ready
signals depend only on the port's flops. The port also reports the last
page word of a read in the cycle it is on ``cmd_data``, and the die tracker
starts the die's read time there. A word can wait in the port for a credit,
so starting the time when the word enters the port would let a column read
follow the page word too soon (the merge run's CEX-P1 case showed 12 cycles
against a ``READ_TIME`` of 64). For the same reason the port reports each
column word, with its die and transfer id, in the cycle that moves it to the
output register. The sequencer releases the die on its last word in the cycle
that the word is on ``cmd_data``, and the return path marks the id outstanding
from the edge that puts it there. A die is therefore picked again only after
its last column read has left, and an assertion checks that no page word leaves
while a column word of the same die waits in the port.

return_path
~~~~~~~~~~~

With the FIFO empty and the completion queue free, a beat takes four edges from
the data pins to the host (edge ``t`` samples it on ``data_*``):

=====  ======================  =======================================================
Edge   Register                Work in the cycle that follows
=====  ======================  =======================================================
t      Input, east pins        Outstanding check of the transfer id
t+1    Commit, east            Bypass or FIFO write, tag-table read by transfer id
t+2    Completion queue        Two beats, mid-die, the wire to the west edge
t+3    Output, west pins       The beat is on ``cpl_*``, with a skid register behind
t+4                            The host samples it
=====  ======================  =======================================================

No register may be added on the bypass path, since the interface states four. A
beat bypasses only if the FIFO is empty, no FIFO read is in flight, the queue
has room and no error completion holds the queue. Otherwise it is written to
the FIFO, beat ``n`` into macro ``n mod 4`` at row ``n / 4``. A write never
stalls. A read waits a cycle when it meets a write to the same macro. A beat
through the FIFO is read in the cycle after its write at the earliest and
reaches the host two edges later than a bypassed beat.

Every accepted beat advances the write pointer, also when it bypasses, so the
two beats of a line share one line record (transfer id and two error bits) in
an aligned pair of slots. The beat number is taken from the slot's parity. This
relies on the channel's rule that no beat of another transfer comes between
beat 0 and beat 1 of a transfer (CEX-M4). ``cpl_ready`` gates only the enables of the output and skid
registers, so nothing upstream of the completion queue waits on it, and a full
queue sends beats into the FIFO.

A transfer id is outstanding from the edge that puts its column read on
``cmd_data`` until its beat 1 passes the input register. Its tag is written
earlier, when the command port takes the word, but a beat for an id whose
column read still waits in the port is a stray. A beat whose id is not
outstanding is dropped with no completion, counts in ``STRAY_BEATS``
(saturating) and still returns its credit (CEX-M3). The check uses the id's
state on arrival, because the id can be reissued while a stray beat waits
behind others. An id goes back to the free pool one cycle after beat 1 of its
line has left on ``cpl_*``. The pool finds the lowest free id in two levels and
keeps two ready, so a column read can take one every cycle.

Error completions from ingress wait in a one-entry register and enter the queue
only between lines (CEX-M1), two beats with ``cpl_error``, zero data and the
request's tag. When data lines and error completions both wait they alternate.

Eight data credits are owed after the core reset and are paid one a cycle once
the configuration is valid, then one for each beat that passes the input
register. The first credits wait for the configuration. When the ring side's
request is already up as the core reset ends, the core's synchronizer, which
has no reset, shows it at the first edge after the internal release, and the
first credit is sampled at the fourth edge after the first edge that samples
``rst_n`` high. A sequencer whose reset synchronizer releases a cycle later than
the block's still sees every pulse.

ring_node and config_sync
~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node has a single output register, so a word spends one ``ring_clk``
cycle in each node. The data word of a frame is the valid word in the cycle
right after a valid header. Read-only registers and ``STATUS`` come from the
status copy that ``config_sync`` keeps on the ring side. Throughout a ring
reset the ring registers load the sent configuration (below) at every edge, or
their reset values while the core's copy is invalid.

``config_sync`` moves the configuration to ``clk`` and the status back in two
four-phase request and acknowledge channels, with six ``sync_cell`` instances
(both requests, both acknowledges, the core's configuration-valid flag and the
core reset without the BIST hold). The ring sender waits in IDLE until a
register has been written (a pending flag) or it sees the core's copy invalid,
and it loads nothing while it sees the core reset. It then loads its data,
raises the request in ARM, drops it in REQUEST once the acknowledge is seen,
and waits in RELEASE for the acknowledge to fall. The data is held from one
cycle before the request rises until the acknowledge has fallen. The edge that
raises the request also copies the word into the sent configuration. The
request then stays high for at least a ring cycle, far longer than the core's
synchronizer needs, so while the core's copy is valid the sent configuration is
the word that the core holds or is taking in.

The core takes the configuration on the synchronized request and sets
``config_values_valid``. A ring write during a transfer sets the pending flag
and goes in the next one. The core's sender runs continuously with its status,
except in the core reset, which holds it. While the ring side sees that reset,
its status copy takes the reset status, which is what the core holds in reset.
This also overwrites a snapshot from before the reset that the ring side takes
in after the request has fallen. The forward data has no reset, so a ring
reset can never change it while the core is taking it in. In the reset-skew
runs (``make reset-skew``), a ring write reached the core at most 6.4 ring
cycles after its last word, and 10.4 in the bring-up after both resets (the
interface allows 16). After a core reset alone, ``config_values_valid`` rose at
most 37 core cycles (4.6 ring cycles) after the release (64 ring cycles
allowed), because the ring side sends only once it sees the reset end. The
status period is 6 ring cycles, so the ring's copy is at most about 9 ring
cycles old, an estimate.

mbist_controller
~~~~~~~~~~~~~~~~

BIST runs March C- with solid backgrounds, one operation a cycle, which is ten
operations per word (up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1,
w0), up(r0)). The macros of one type run together, in the order of the
``mbist_fail`` table, first the four register files (128 words), then the two
MSHR SRAMs (256) and the four buffer SRAMs (64). That is 10 x (128 + 256 + 64)
= 4,480 operation cycles, and ``mbist_done`` rises 4,484 cycles after the first
edge that samples ``mbist_start`` high, well inside the 20,000 allowed.
Commands are registered before they reach the wrappers, and each wrapper
compares a read in the cycle after it into a sticky fail bit.

``bist_select`` is high only while a run is active. The hold on the functional
logic stays until ``rst_n``, which also clears ``mbist_done`` and
``mbist_fail``. A start held high through a reset does not start a run.

Wrappers
~~~~~~~~

Each macro, clock gate and synchronizer sits behind a wrapper.
``regfile_128x64_wrapper``, ``sram_256x64_wrapper`` and ``sram_64x256_wrapper``
hold each macro with its BIST multiplexer and read compare. ``clock_gate``
holds ``ICGx1_ASAP7_75t_R`` with its enable forced during reset, ``sync_cell``
is a two-stage synchronizer, and ``reset_sync`` asserts at once, releases after
two clocks and is bypassed in test mode. The macros' simulation models return
corrupted data where a macro leaves a read undefined, so a design that relies
on such a read fails in simulation. Macro clock pins are not gated, and
``ce_in`` (``ren_in`` and ``wen_in`` on the register file) qualifies each
access.

Each macro wrapper also has a ``test_mode`` input. The
macro's read port drives a local ``macro_read_data``, and a ``read_bound``
instance puts one ``OR2x2_ASAP7_75t_R`` on each bit, with ``test_mode`` on its
other input, to give the wrapper's ``read_data``. In test mode every read bit
is 1, and with ``test_mode`` low the read data is the macro's. The cells are
instantiated by hand, as in ``clock_gate``, so synthesis keeps one cell per
bit. The BIST compare reads the bounded data, which equals the macro's while
``test_mode`` is low.

==========================  ================  =========  ===========
Wrapper                     Macros            Bits each  Bound cells
==========================  ================  =========  ===========
``regfile_128x64_wrapper``  4, group table    64         256
``sram_256x64_wrapper``     2, MSHR entries   64         128
``sram_64x256_wrapper``     4, return buffer  256        1,024
Total                       10                           1,408
==========================  ================  =========  ===========

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

The request pipeline takes one request a cycle and resolves its hazards by
forwarding, so it has no stall of its own. ``req_ready`` drops only in reset,
while the configuration is invalid, when the reserved requests would leave no
entry or group, for one cycle after each yield of the lookup, and while an
error completion waits behind another. The burst figure of 1,000 requests per
1,000 cycles leaves no room for a single yield. Into an idle block no group is
eligible, so only the sweep competes with the lookup for a bank.

A line leaves as two beats on the 256-bit completion channel, so the full line
rate is one line per two cycles (500 per 1,000 cycles). That is also the goal,
so the return path may not lose a slot in steady state. While ``cpl_ready``
stays high the FIFO stays empty and beats bypass it. The sequencer can send a
column read every cycle, twice the line rate.

With single-line groups each line needs a page read word and a column read
word. At one line per two cycles that is one command word a cycle, the full
rate of the command channel. Groups of more lines leave free cycles on it.

Credit loop
~~~~~~~~~~~

The plan's eight-beat input buffer holds no beats. Nothing behind the input
register ever waits, since a FIFO write never stalls and every outstanding
transfer id has its two beat slots in the FIFO (128 ids x 2 = 256 slots). The
eight credits are backed by the input register and the FIFO. Eight stored beats
would be about 2,100 flops with no function.

The loop counts from the edge at which the block samples a beat:

=========  =============================================================
Edge       Event
=========  =============================================================
0          The block samples the beat into the input register
1          The credit owed for it is counted
2          The block drives the ``data_credit`` pulse
3          The sequencer samples the pulse
3 + L      The block samples the beat that the sequencer sent with it
=========  =============================================================

The loop is 3 + L cycles, where L is the sequencer's latency from sampling a
credit to the block sampling the beat. Eight credits keep one beat a cycle
while the loop is at most 8 cycles, so the largest L is 5. The interface allows
the sequencers 4, a loop of 7, which leaves one cycle of margin.

Transfer ids
~~~~~~~~~~~~

A transfer id is held from its column read until beat 1 of its line has left.
By Little's law, 128 ids carry one line per two cycles while a line takes at
most 128 / 0.5 = 256 cycles from column read to completion. The block's
part is under ten cycles (command port, four edges of return path, the second
beat and the id's release), so the channels may take about 245 cycles (300 ns)
on average. Each id reserves two FIFO slots, so a beat always has room, and
``cpl_ready`` held low stops column reads by holding ids instead of losing
beats.

MSHR entries and groups
~~~~~~~~~~~~~~~~~~~~~~~

An entry is held from acceptance until its word is queued by the sequencer. At
one line per two cycles, 512 entries allow an average life of 1,024 cycles, and
the array read falls inside that life. The line rate is therefore measured with
``READ_TIME`` = 64. At the reset value of 40,000 cycles the file carries at
most 512 / 40,000 lines a cycle, about 13 per 1,000 cycles.

The 256 groups are about 2.7 per die-plane at 24 dies (96 die-planes), one open
and the rest queued or being read. Below ``LOW_ENTRIES`` free entries or
``LOW_GROUPS`` free groups every nonempty queue is eligible, which avoids a
deadlock in which all groups wait for their deadlines while the tables stay
full.

Deadlines
~~~~~~~~~

The time base ``now`` is 12 bits, held by the die tracker, and ticks every
``TICK_DIVIDER`` + 1 cycles (100 ns at the reset value, so it wraps after 409.6
us). Arriving deadlines are read in the window of *Line scheduler interface*,
section Deadlines and the time base. Stored as it is, a deadline 2048 to 3071
ticks ahead would read as negative slack and take the overdue rank, hence the
clamp. Back-pressure can hold a group more than 2048 ticks past its deadline,
after which its slack wraps to positive. A deadline of 1000 still waiting at
``now = 3049``, for example, reads as +2047. The sticky overdue flags hold the
rank across the wrap. A queue's flag is set by the scanner within about one
round of the dies, and a group's bit by the sweep, by an event, or at once for
a request that arrives late. From 4096 ticks after the deadline the slack reads
zero or negative again, as if the group were only just late (the same group
reads -904 when ``now`` comes round to 1904 again), so a second sticky flag,
the pin, holds it at -2048. The scanner sets a queue's pin and the sweep a
group's while the slack reads positive with the overdue flag set, that is 2049
to 4095 ticks late. A die's service deadline is pinned at the pick of a
candidate at -2048 or by the scanner. Overdue queues rank by slack, most
negative first, and those pinned at -2048 rank among themselves by die number.

A group's bit must be set before the group is 2048 ticks late, and its pin
before it is 4096 ticks late, or a rebuild after a dequeue could take its
wrapped slack as the queue's minimum. The pin's window of 2049 to 4095 ticks
late is about as long as the bit's, so the figures that follow hold for both.
Without rebuilds, and with its reads granted, a sweep pass over 96 queues and
256 groups takes at most 256 + 3 x 96 = 544 cycles, three cycles per queue and
one per group. Rebuilds take every other turn and lengthen the pass. At the
reset ``TICK_DIVIDER`` of 79, 2048 ticks are 163,840 cycles, far beyond any
pass. At ``TICK_DIVIDER`` = 0 the margin rests on short rebuilds and has not
been measured.

Picker and sequencer trees
~~~~~~~~~~~~~~~~~~~~~~~~~~

The scanner ranks a die's four planes in an all-pairs compare, which is one
comparator and a wide AND deep, and registers the candidate. The trees over the
dies use the same compare. The first stage ranks four dies at a time and is
registered, and the second takes the rest in one registered stage (six-way at
24 dies, eight-way at 32). Above 32 dies the tree has three stages (four-way,
four-way and three-way at 48). The key is the 12-bit signed slack, and ties go
to the lower die. Only the first stage drops dies that are not available. A
registered winner whose die has been taken since stays in the later stages,
because it still bounds its group's best key from below, and when it wins the
last stage the tree gives no winner. After a pick or take in cycle t, the old
winner can still come out in cycle t+1, where the picker and the sequencer mask
it, and the taken die's group is ranked again from cycle t+3 (t+4 above 32
dies). In the cycles between, the tree gives no winner where the group's old
entry would win. Picks and takes are at least three cycles apart (the read and
fetch stages), so up to 32 dies this costs no cycle, and above 32 dies it can
cost one when a pick or take would follow the one before as soon as it can. A
newly due group waits up to ``NUM_DIES`` + 4 cycles for the scanner's visit,
one round more if its queue changed during the copy, and two more cycles in the
tree. The service key can be as stale.

Read bound in test mode
~~~~~~~~~~~~~~~~~~~~~~~

The macros are not in the scan chains, so a tester cannot know their read
data. In release 1.1's gate-level scan capture simulation (12 captures with
forced macro reads), 757 of the 17,693 scan flops captured an unknown, all of
them from the ten read ports, and the read ports' fan-out holds up to 1,231
scan flops. That is 4 to 7% of the flops, too many for a tester's compression
to mask, so the wrappers hold the read data at a constant in test mode (see
Wrappers).

A constant 1 takes one OR with ``test_mode`` per bit and no control net
beyond ``test_mode`` itself. A constant 0 would need an AND with an inverted
``test_mode``. Taking a known value around the macro, such as its write data,
would need a 2:1 multiplexer per bit, about twice the area, and the write-data
wires brought over to the read side. BIST would be the same in all three
cases.

``OR2x2_ASAP7_75t_R`` is 0.087 um2, so the 1,408 cells take about 122 um2,
1.2% of the cell area from synthesis, and the figures under Size and NUM_DIES
include them. The flow places them with the rest of the logic. ``test_mode``
is held constant in every mode's case analysis, so the timer gives its tree no
slew, and the repair on the global routes runs once more with every case
lifted to buffer it (``repair_held_nets`` in the layout settings). The cell
only adds delay to the read paths, so their hold slack grows. The worst-path
report of each release gives the read paths' setup slack among the risk paths.

With ``test_mode`` high the core keeps running on all-ones reads. A group
record reads die 63 and row 0x1FFFFFF, which no request matches, so a request
joins a group only through the lookup's forwards from the one or two requests
ahead of it, and every other request opens a new group. The MSHR walk reads next = 511 with next valid and
loops on entry 511. What this means at the pins, and the rule that
``test_mode`` changes only while the core is idle or in reset, are given in
*Line scheduler interface*, section Test mode.

Clocking
--------

``clk`` (800 MHz) and ``ring_clk`` (100 MHz) are asynchronous, and both shift
at 100 MHz in scan. Setup is timed at SS, 0.63 V, 100 C with 5% OCV, and hold
at SS and FF. The macros have a typical view only, so their delays are derated
by 10% instead of 5%, which makes their clock-to-output 240 ps.

Port budgets count from the mean clock arrival at the port registers, and each
port is registered next to its pin. What the external delay leaves inside the
block is:

===========================  ==========  ================================
Ports                        External    Left for pin to register
===========================  ==========  ================================
West, ``req_*``, ``cpl_*``   600 ps      615 ps
East, ``cmd_*``, ``data_*``  450 ps      765 ps
Ring, ``ring_*``             4 ns        5.7 ns
Test ports in func           500 ps      715 ps
===========================  ==========  ================================

That is enough for a buffer and the wire to the pin but not for logic, so no
port has logic between its pin and its register beyond the reset gate on the
handshake outputs (see Resets). A path between registers has 1,215 ps less the
derate, about 1.15 ns. After the group-table read (240 ps) the compare, the
forward and the merge decision have roughly 850 ps. The MSHR walk has roughly
800 ps after the macro for the next-pointer multiplexer, the bank select and
the BIST multiplexer. The others are the picker's trees, the dequeue into every
queue of the die tracker (split over two stages), the read of the 128-entry tag
table and the 256-bit return path across the long axis. At 24 dies the synthesis
report still shows the free-map searches (-58 and -38 ps) and the return
path's id allocation (-11 ps) short.

The only crossings between ``clk`` and ``ring_clk`` are in ``config_sync``:
its two handshakes, and the core's configuration-valid flag and core reset,
each through a single synchronizer. The handshakes' data paths are bounded to
one core period, shorter than the two synchronizer stages, so the data has
settled before its request is seen.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
``reset_sync`` in its domain. The logic behind it resets synchronously, so
every other flop can be a scan flop. The handshake outputs (``req_ready``,
``cpl_valid``, ``cmd_valid``, ``data_credit``, ``ring_out_valid``) are gated by
the asynchronously asserted reset, so no port accepts or offers a transfer from
the moment of assertion. ``clock_gate`` enables its clock during reset, so
gated registers reset too. A reset ends inside the block two edges of its own
clock after the pin rises.

====================  ============================================================
Reset                 Effect
====================  ============================================================
``rst_n`` alone       Clears every core unit, the BIST results and the core's
                      copy of the configuration. The ring side sees the copy
                      invalid and sends its registers again once it sees the
                      reset end, so writes made during the reset go with them.
                      ``req_ready`` and the data credits wait for them. While
                      the reset lasts, the ring side's status copy holds the
                      reset status.
``ring_rst_n`` alone  Clears the ring node's frame state and both ring-side
                      handshake ends. The status copy is kept. Throughout the
                      reset the ring registers load the sent configuration,
                      which is the word that the core runs on. The core is
                      untouched.
Both                  The ring registers take their reset values, since they reset
                      only while the core's copy is also invalid, and the core
                      receives them once its reset ends.
BIST                  Holds the functional logic in reset from the start until
                      ``rst_n``. The status sender keeps running, so the results
                      reach the ring.
====================  ============================================================

A write whose request had not risen when the ring reset acted never reaches the
core, and the load from the sent configuration undoes it before the first frame
after the reset is taken. A write whose request had risen is taken by the core
and stays. Either way a read after the reset returns the value in use. For
example, with ``READ_TIME`` at 40, a write of 140 whose data word is sampled at
edge ``t`` raises its request at edge ``t + 2``. A ring reset that acts at
``t + 1`` or ``t + 2`` leaves 40 in the core and in the register.

A reset in each phase of the configuration transfer ends as follows:

==============  ==============================================  ================================================
Ring sender     ``rst_n``                                       ``ring_rst_n``
==============  ==============================================  ================================================
IDLE            The ring side sees the copy invalid and sends   No transfer was running. The registers load the
                once it sees the reset end                      sent configuration, which undoes a pending write
ARM, REQUEST    If the request is still high when the core      In ARM the request never rises, and the
                leaves reset, the core takes the held data.     registers load the old word. In REQUEST the
                Otherwise the ring side resends.                request has been high for a ring cycle, so the
                                                                core takes the held data and the registers load
                                                                it.
RELEASE         The acknowledge falls with the reset, and the   The registers load the sent configuration. The
                ring side resends                               sender restarts in RELEASE and waits for the
                                                                acknowledge to fall
==============  ==============================================  ================================================

Minimum length
~~~~~~~~~~~~~~

Both resets have a minimum length of 4 ring cycles (40 ns, 32 core cycles), set
by the status and configuration crossings:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - What must happen while the reset lasts
     - Worst case
   * - Core logic and gated flops reset (``rst_n``)
     - 2 clk cycles
   * - Ring node and ring-side handshake ends reset (``ring_rst_n``)
     - 2 ring cycles
   * - A status request cut off by ``rst_n`` can still be taken in by the ring
       side after it falls, and the core reloads its status word as soon as its
       reset ends
     - 3 ring cycles
   * - With both resets, the core's invalid flag reaches the ring side through
       its synchronizer before the ring leaves reset, so that the ring
       registers take their reset values
     - 3 ring cycles
   * - The core reset reaches the ring side through its synchronizer, so that
       the status copy takes the reset status (``rst_n``)
     - 3 ring cycles

The last three rows take 2 to 3 ring edges through a ``sync_cell`` plus the edge
that acts. The fourth ring cycle is margin for the phase between the clocks.
After both resets, ``req_ready``, which waits for the configuration, rose 13
ring cycles after the release in the four-state reset simulation of the final
netlist (``make gate-sim`` in the release 1.0 run), inside the 64 that the
interface allows.

The channel sequencers share ``rst_n`` through separate synchronizers, and
two two-stage synchronizers that sample one asynchronous edge can release a
cycle apart. The data credits wait for the configuration (see return_path), and
since the block ignores ``cmd_credit`` while in reset, the interface asks the
sequencers to wait 4 cycles after their release.

Modes
-----

=======  =======  ========  =============  ===========  ==============
Mode     clk      ring_clk  ``test_mode``  ``scan_en``  BIST select
=======  =======  ========  =============  ===========  ==============
func     1.25 ns  10 ns     0              0            0
shift    10 ns    10 ns     1              1            not set
capture  10 ns    10 ns     1              0            free
mbist    1.25 ns  10 ns     0              0            free
=======  =======  ========  =============  ===========  ==============

Each mode has its own constraint file, with these values as case analysis. In
``mbist`` the select is left free, so the wrappers' functional and BIST paths
are both timed at 1.25 ns. Stuck-at capture runs at the shift rate, and its
select is free because the pattern loads it.

``test_mode`` high bypasses the reset synchronizers and makes every macro
read bit 1 (see Read bound in test mode). It is low in
``mbist``, so BIST sees the macros' own data.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

The block has full scan in sixteen chains. Chains 0 to 14 hold the ``clk``
flops, balanced by length, and chain 15 holds the ``ring_clk`` flops, so no
chain crosses between the clocks. Flops become ``SDFHx1_ASAP7_75t_R`` after the
floorplan. The chains are stitched by placement after the first global
placement, and stitched again in clock-gate and leaf order once the clock tree
is built, which keeps shift paths between neighbouring leaves. Eighteen flops
stay out of the chains. The four of the two reset synchronizers keep their
asynchronous reset, and the fourteen of the other synchronizers stay plain flops
so that each crossing keeps its two-flop structure. In test mode the synchronizers are bypassed, so
scan capture controls the resets directly.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``clock_gate``, with ``SE`` on
``scan_en`` so that all chains shift, and the enable forced during reset. There
are 884 at 24 dies. The die tracker has 640 (head and least deadline per queue,
link per group, ready time, candidate, service key and service deadline per
die, joined group per die-plane), the return path 134 (128 of them on the tag
table), the group table 96 (one per open-group pointer), and ingress, the MSHR
file, the command port and ``config_sync`` the other 14, three of which are on
``ring_clk``.

Floorplan
---------

Outline
~~~~~~~

The outline follows from the cell area measured at RTL freeze, a 54% starting
utilization and a width of twice the height, with the height rounded up to a
multiple of 2.16 um. That step is the least common multiple of the row height
(0.27 um) and the M4 pitch (0.048 um), so macros flush with either edge have
their M4 pins on track. With the trial synthesis's cell area at 24 dies the
derivation is:

=====================================================  ===========
Item                                                   Area (um2)
=====================================================  ===========
4 x ``fakeregfile_128x64``, 8.36 x 33.6 um             1,124
2 x ``fakeram_256x64``, 16.72 x 42.0 um                1,404
4 x ``fakeram7_64x256``, 33.25 x 46.8 um               6,224
Macros                                                 8,752
Standard cells at 24 dies, trial synthesis             9,724
Total                                                  18,476
Outline at 54%                                         34,215
=====================================================  ===========

The height is then sqrt(34,215 / 2) = 130.8 um, rounded up to 131.76 um, and
the outline 263.52 x 131.76 um (34,721 um2, 53.2%). At 32 dies the same rule
gave the placed outline of 272.16 x 136.08 um. The 54% leaves room for the swap
to scan flops (0.36 um2 for ``SDFHx1_ASAP7_75t_R`` against 0.29 um2 on about
18,000 flops, some 1,300 um2), the hold buffers and the clock tree. The shape
suits the data flow, which runs west to east, and each half of the height takes
one row of macros with its logic.

Lanes
~~~~~

The north half is the request lane and the south half the return lane::

    north edge: test pins west, clk and resets at the centre, ring pins east
    +------+---------+----------------+-------+---------+--------------+------+
    | req  | ingress | group table x4 | (clk) | MSHR x2 | die tracker, | cmd  |
    | pins |         |                |       |         | picker       | pins |
    |      +---------+----------------+-------+---------+--------------+      |
    |      |   column sequencer, command port                          |      |
    |      +---------+----------------------------------+--------------+      |
    | cpl  | cpl out | return buffer x4 (south edge)    | input stage, | data |
    | pins | stage   |                                  | tag table    | pins |
    +------+---------+----------------------------------+--------------+------+

Macro placement and orientation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro has all its signal pins on M4 along one vertical side, the west side
in R0. We place the macros in facing pairs, the west one mirrored (MY), so both
pin sides face one channel. The group table (two pairs) and the MSHR pair are
flush with the north edge, west and east of a 21.6 um gap at the centre for the
clock and reset pins. The return buffer (two pairs, back to back) is flush with
the south edge and centred.

Each macro has a 1.08 um halo. The pin channel of a pair must hold the escape
of both macros' pins and the hold buffers on their inputs (about 50 ps on each
input at both corners), so it carries a soft blockage that keeps logic out but
lets repair and hold buffers in. The channels are 8.64 um for the register
files and the MSHR SRAMs and 16.2 um for the buffer macros, which have 523 pins
along each 46.8 um edge. The macros block M1 to M4 only, so wires can leave a
channel on M5 to M7 over them. These widths routed with no router marker in
the run of record at ``bea93a3``.

Pins
~~~~

=====  ===========  ================================================  =====
Edge   Part         Ports                                             Pins
=====  ===========  ================================================  =====
west   north half   ``req_*``                                         66
west   south half   ``cpl_*``                                         272
east   north half   ``cmd_*``                                         66
east   south half   ``data_*``                                        267
north  west part    test ports                                        46
north  centre gap   ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``  4
north  east part    ``ring_*``                                        34
=====  ===========  ================================================  =====

Pins are spread evenly over their part, 2 um in from its ends, and alternate
between M4 and M6 on the west and east edges and between M5 and M7 on the north
edge. The densest stretch is ``cpl_*``, 272 pins in 61.9 um, about 230 nm per
pin and 460 nm per layer. Signals route on M1 to M7, and M8 and M9 carry power
only.

Power grid
----------

The grid uses M1 and M2 rails under the cell rows, M5 and M6 straps over the
logic, and M7, M8 and M9 straps up to the bumps, with denser straps over the
macros. VDD and VSS bumps alternate in a checkerboard on a 50 um array centred
on the outline, with a VDD bump at the centre. The bumps are the grid's only
feed. Each is modelled as feed points on the M9 straps under a 16 um square
pad.

The array has five columns 50 um apart and three rows, and a bump is VDD where
its column and row offsets from the centre add up to an even multiple of 50 um.
On the 263.52 x 131.76 um outline the centre is (131.76, 65.88), so the rows
lie at 15.88, 65.88 and 115.88 um and the columns at 31.76, 81.76, 131.76,
181.76 and 231.76 um. That is 15 bumps, seven VDD and eight VSS, and no point
of the outline is more than about 73 um from a VDD bump. An array started in a
corner at (25, 25) would give two rows only, ten bumps and about twice the
drop.

IR budget
~~~~~~~~~

The limit is 3% per rail at 1.25 times the peak workload's power. Static drop
is linear in current, so at the workload's power, which is what sign-off
computes, the bar is 3% / 1.25 = 2.4%, which is 16.8 mV of the typical 0.7 V
supply. We size the grid for 2.0% at that power, which keeps 0.4 points for the
estimated macro power and the workload's activity.

Sign-off takes each macro's power from its Liberty and adds the limits'
``macro_mw`` on top. The Liberty charges 1.345 pJ on each clock edge, which is
2.15 mW per clock pin at 800 MHz, plus 0.013 pJ per data pin toggle. The
requirements count 2, 2.5 and 3.5 mW per macro, so ``macro_mw`` is that figure
less the Liberty's clock power, and at least zero:

======================  =====  ========  ==========  ============  ========  =======
Macro                   Count  Required  Clock pins  Liberty (mW)  macro_mw  Counted
======================  =====  ========  ==========  ============  ========  =======
``fakeregfile_128x64``  4      2.0       2           4.30          0         17.2
``fakeram_256x64``      2      2.5       1           2.15          0.35      5.0
``fakeram7_64x256``     4      3.5       1           2.15          1.35      14.0
Total                   10     27.0                                          36.2
======================  =====  ========  ==========  ============  ========  =======

The register file's two clock pins already exceed 2 mW, so it gets nothing
added. Adding the full figures on top of the Liberty would count the clock
power twice, about 57 mW of macros instead of 36. Before layout our estimate for
the block was 100 to 130 mW. The estimate on the routed design, with the
workload's activity on the final netlist, is 60.55 mW (22.89 mW of cells and
37.66 mW of macros) in 0.035 mm2, about 1.7 W/mm2, in the run of record at
``bea93a3`` (*Sign-off closure*).
Macro figures rest on typical-only abstracts and are estimates.

900 MHz grade
-------------

The 900 MHz grade is the same block for the controller's faster fabric. ``clk``
runs at 1.111 ns in function and in at-speed memory BIST, and everything else
is the 800 MHz block's: ``ring_clk`` and both scan modes at 10 ns, the port
delays in absolute time, the throughput and latency goals, the IR bar, the
outline of 263.52 x 131.76 um with the same pins in the same order on the same
edges, the same ten macros in the same places and the same grid. The grade
therefore drops into the 800 MHz block's place on the chip.

The grade's RTL is the block's (``rtl/``) with a patch of its own
(``grade_900/rtl.patch``), which make applies to a copy. The ports and all that the interface
states are unchanged, and the testbench runs unchanged at 1.111 ns. The grade
has its own design description (``grade_900/design.json``), which is the one
place that holds its core period: its constraints, its layout settings and its
testbench runs all read it.

=========================  =========================  ============================
Item                       800 MHz block              900 MHz grade
=========================  =========================  ============================
``clk`` in func, mbist     1.25 ns                    1.111 ns
Constraints of func,       ``constraints/``           ``constraints/grade_900/``,
mbist                                                 same figures but the period
RTL                        ``rtl/``                   ``rtl/`` and the grade's
                                                      patch
Repair flavours            RVT, LVT                   RVT, LVT, SLVT
Layout                     ``build/flow``             own build, same floorplan
=========================  =========================  ============================

Path budget at 1.111 ns
~~~~~~~~~~~~~~~~~~~~~~~

The budgets below come from the period less the setup uncertainty (35 ps), the
scan flop's setup (28 ps at SS) and its clock-to-output (121 ps at SS), and
less the 5% derate on the part of the clock paths that launch and capture do
not share (about 12 ps with the 275 ps tree of the grade's first layout). The
figures are what is left for the derated data path. A macro's clock-to-output
is 218 ps in its typical view and 240 ps with the macros' 10% derate. Release
1.3's worst-path table gives 513 to 528 ps for a macro read because it counts
from the clock's source, tree included. Port budgets count from the mean clock
arrival at the registers, and the derate of the tree (about 14 ps) comes off
them too.

========================================  ===========  ===========
Path                                      800 MHz      900 MHz
========================================  ===========  ===========
Register to register                      1,054 ps     915 ps
Macro read to register                    935 ps       796 ps
Register to a clock gate's enable         about 930    about 790
West input (600 ps) to register           573 ps       434 ps
East input (450 ps) to register           723 ps       584 ps
Test input in func (40% of clk) to        673 ps       590 ps
register
Register to west output (600 ps)          480 ps       341 ps
Register to east output (450 ps)          630 ps       491 ps
West input to a clock gate's enable       about 450    about 310
========================================  ===========  ===========

A clock gate sits high in the tree. In the grade's first layout the return
path's output gate took its clock at 172 ps and its flops at 322 ps, so a gate
sees the clock 100 to 150 ps before the flops that it feeds, and its latch
needs a little more setup than a flop. A path into a gate's enable therefore
has about 125 ps less than a path into a flop, which matters only where the
budget is short, as on a west input. At 1.25 ns release 1.3's layout met every
path with at least 77 ps. The period takes 139 ps from each, and the paths
below 139 ps at 1.25 ns were the plan's risks.

RTL changes
~~~~~~~~~~~

The grade's patch changes three units. Every other unit, and every unit's
behaviour at its ports, is the 800 MHz block's.

**Return path.** ``cpl_ready`` reaches no clock gate. Its path from the west
pin was the worst of the 800 MHz block (+77.4 ps at 1.25 ns in release 1.4's
worst-path report) because it ended
at the enable of the output register's gate, and the port budget of 600 ps
cannot shrink. The output register's gate now opens whenever a beat is offered
(the skid holds one or the completion queue is not empty), which needs only
flops. At the register's D a multiplexer chooses between the fresh beat and
the one it holds, selected by ``~output_valid | cpl_ready`` (open) or reset, so
``cpl_ready`` is the last input of that select and passes no gate. The skid's gate opens on every departure from the queue and
always loads the queue's head, and ``skid_valid`` says whether the beat stayed.
``cpl_ready`` still sets ``output_valid``, ``skid_valid`` and the id release,
all plain flops. In each cycle:

==============================  ==================  =============  ===========
Condition                       Output register     Skid           Valid flags
==============================  ==================  =============  ===========
Open, skid holds a beat         loads the skid's    holds          output 1,
                                beat                               skid 0
Open, skid empty, queue busy    loads the head      loads the      output 1,
                                                    head, unused   skid 0
Open, nothing offered           holds (gate shut)   holds          output 0
Stalled, nothing offered        holds (gate shut)   holds          output 1,
                                                                   skid 0
Stalled, skid holds a beat      holds (D selects    holds          both 1
                                its own value)
Stalled, skid empty, queue      holds (D selects    loads the      both 1
busy                            its own value)      head
Reset                           loads the fresh     loads the      both 0
                                beat                head
==============================  ==================  =============  ===========

"Open" is ``~output_valid | cpl_ready``. The beat is on ``cpl_*`` from edge
t+3 as before, and the pins behave as the 800 MHz block's in every cycle. The
output register now clocks while a beat is stalled, and the skid on every
departure, about 278 more clocked flops while lines stream.

**Group table.** The path from the macro's read data through the page compare
and the forward into the old slacks had 15 levels after the macro, most of it
a ripple subtraction of ``now`` (+86.7 ps at 1.25 ns in release 1.4's
worst-path report on the ECO's layout). In the grade, C compares
die, plane and row against both banks' records and against W's record in
parallel, and the bank and the forward select the results last. C no longer
registers the old record's slacks. It registers two flags: whether the
request's slack lies below the old group's slack, and whether it does with
both clamped at zero (the critical request's test). Two slacks of one sign are
less than 2048 apart, so the sign of the difference of the two deadlines
orders them, and slacks of opposite signs are ordered by sign. Each sign comes
from an 11-bit compare built as a tree. The clamped test needs more than signs,
because a slack of zero and a late one clamp alike. The request is below the
old critical request only when the old one's slack is above zero (its sign
clear and its deadline not equal to ``now``) and the request is late or below
it by the deadlines' difference. A late request against an old one at zero, or
two late ones, is a tie, which keeps the old request. For request R in C in
cycle t:

=====  =====  ==============================================================
Cycle  Stage  Work
=====  =====  ==============================================================
t      C      R is compared with both banks and the forwards in parallel.
              R's slack is ``deadline - now(t)`` as before, and the two
              flags are formed against the record (bank or W's) with
              ``now(t)``.
t+1    U      A request that did not follow the one ahead takes the flags
              from C. A follower compares its slack with the slacks that W
              holds, as before. W must hold the slacks of the record that
              U writes in the time frame of ``now(t+1)``. For the old
              record's deadlines U forms them as ``deadline - now(t)``, and
              as ``deadline - now(t) - 1`` when the time base ticked.
              ``now(t)`` is ``previous_now``, the register that already
              gives the tick.
t+2    W      Unchanged.
=====  =====  ==============================================================

The forwards, the dequeue races (CEX-P2, CEX-P6) and the merge into a group
opened in the cycle before are untouched. The group table has 22 flops fewer.

**Die tracker.** Two changes. The event stage's path from the group table's W
register ran through the 96-way read of the queue's minimum and a subtraction
into ``event_queue_slack`` (24 levels, +99.6 ps at 1.25 ns in release 1.4's
worst-path report, and -11.1 ps in the grade's first layout). Stage 1 now
registers the queue's raw minimum, overdue flag and pin, and stage 2 decides
whether the event is more urgent from the signs of the event's slack, of the
queue's minimum less ``now`` and of the event's deadline less the queue's
minimum, with the pin of an overdue queue to -2048 as before. No event is more
urgent than a pinned queue. ``now`` in stage 2 is the time base that stage 1
used for the next cycle, so the result is the old compare bit for bit. The
forwards of a sweep, a fresh event and an event to the same queue are
unchanged.

The second change fixes finding P4. A queue written in the cycle of its copy
or in the next one was left for the next visit, 24 cycles later, and at 1.111
ns that made the merge run miss its bound (449 against 450 lines per 1000
cycles). The scanner now takes the writes into its copy instead. Die ``d`` is
copied at the edge that ends cycle t:

=====  =====  ==============================================================
Cycle  Stage  Work
=====  =====  ==============================================================
t      copy   The minimum, overdue flag and pin of each plane are copied
              as the queue's registers will hold them after the edge, with
              the same write selects. An event that writes the minimum
              (fresh, or more urgent) wins over a sweep write to the same
              queue. A sweep write replaces the overdue flag, a fresh event
              replaces it after that, and any other event of the queue can
              only set it. A sweep write replaces the pin, and a fresh
              event clears it after that. A cancelled sweep write is not
              taken.
t+1    slack  The writes of cycle t+1 are folded in the same way. The
              difference is the event's slack for an event write (its
              deadline less this cycle's ``now``), the written minimum less
              ``now`` for a sweep write, and the copy less ``now``
              otherwise.
t+2    scan   The copy is current, so no queue is left out. The stale flag
              of finding P13 is read here as before, and a write in this
              cycle still wins over the scanner's set of the overdue flag
              or pin.
=====  =====  ==============================================================

So the scan stage holds each queue's minimum, overdue flag and pin as its
registers hold them in that cycle, and a write in the scan cycle itself acts
after the scan, as before. ``nonempty`` and ``multiple`` come from the copy as
in the 800 MHz block, so a queue that fills or closes its head in the copy or
slack cycle is taken at the next visit, and the stale flag is read in the scan
stage. An event is fresh when it opens a group in a queue that is empty or
whose only group is dequeued in that cycle (CEX-P5), and it then replaces the
queue's minimum and overdue flag and clears its pin. A visit that is in its
copy, slack or scan stage in the cycle of a pick of its die stores no
candidate, as finding P14 asks. With no queue left out, every other visit
stores its own result, so the grade has no use for the 800 MHz block's rule
that keeps a stored candidate whose queue was left out. The merge run gives 482
lines per 1000 cycles at 1.111 ns at seeds 1 to 6.

**Not changed.** The picker's ranking path was +134 ps at 4_cts in the grade's
first layout, after synthesis had rebuilt it to 13 levels, and the return lane
from the FIFO macros is two cells after the read bound. Neither needed RTL.

SLVT
~~~~

Synthesis maps with all three flavours and picks SLVT by slack, and from the
grade on the layout's repair may swap to SLVT too, on the paths that miss with
RVT and LVT. The clock tree and the clock gates stay LVT and RVT. In the first
layout of the grade's RTL SLVT was 1,970 of 72,005 cells (2.74%) against the
limit of 25%, all of them gates and buffers but one flop, the second stage of
the core reset's synchronizer. ``make check-cells`` measures the share on the
final layout.

Clock ratio and resets
~~~~~~~~~~~~~~~~~~~~~~

``ring_clk`` stays at 10 ns, so the ring side and the crossings are unchanged.
A ring cycle is 9 core cycles, against 8 at 1.25 ns. Each crossing's data path
is bounded to one core period (1.111 ns), which is still far shorter than the
two synchronizer stages. The minimum reset of 4 ring cycles (40 ns) spans 37
core cycles, and the core needs 2. The interface's limits in ring cycles hold
as they are. The testbench counts each as the fewest whole core cycles that
span it, 145, 577 and 37 cycles for 16, 64 and 4 ring cycles, so its upper
bounds are up to one core cycle looser than 160 and 640 ns.

Memory BIST runs at speed, so the wrappers' BIST paths are timed at 1.111 ns
in the ``mbist`` mode, with the BIST select free as in the 800 MHz block.

Protocol models
---------------

Two Murphi models, run by ``make model``, check the ordering and merge rules at
the smallest size at which requests collide. The message model holds the host,
the block and one channel sequencer, and a message that a state does not expect
is an error in it. The pipeline model runs the request pipeline, the die
tracker and the picker cycle by cycle with their tables. Both are recorded as
passing (913,416 and 2,122,629 states). Their sizes, what they leave out and
the charts of each counterexample are in *Protocol models*. The message model
leaves out ``data_error``, deadlines, a second die, the bypass, resets and the
ring. The pipeline model leaves out bank conflicts, yields, the sweep,
deadlines, ranking, critical-line first and four-plane dies.

The rules that the models needed, or that had to be chosen in writing them, are
stated above, each marked with the counterexample that fails without it. Two
are built differently in the RTL with the same effect. Groups are allocated in
U from two ready groups, where the model allocates in C and U, and a read of
the word that U writes takes U's record, where the model makes the pick wait a
cycle.

The bench runs follow the rules rather than replay each chart. CEX-M1 and
CEX-M3 are met in ``+test=errors``, CEX-M4 in ``+test=resources`` (two and
three requests for one line), with the bench's channel model sending the beats
of a line back to back, CEX-P1 in ``+test=resources`` (both tables filled to
the last), and CEX-P2 to CEX-P8 in ``+test=merge`` (picks during same-page
streams, against the macro model's corrupted read, and a single eligible die).
The exact charts of CEX-P1 (three groups free, rows B, A, B, A) and CEX-P3 come
up only if the traffic produces them. CEX-M2 is met in ``+test=latency``,
where the bench's channel model holds each die in its array read 40 cycles
past ``READ_TIME`` and the run checks that column reads met a die there.
