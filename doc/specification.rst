Line scheduler specification
============================

The line scheduler sits between the host-side cache and the flash channel
sequencers of a CXL memory-semantic SSD controller. It takes line misses,
groups them by die, plane and page, sends multi-plane page reads and column
reads to the sequencers, and returns each line with the tag of its request.
The controller holds four copies of the block, and each copy serves four
flash channels of eight dies. The block is ``line_scheduler`` in ASAP7 at
800 MHz, with about 48,000 cells and ten SRAM macros.

The design is flat. At this size one sign-off run covers the whole block, and
the return path crosses the full width of the die anyway, so a partition
would only add a budget on the widest bus. What is seen at the pins and
through the register ring is fixed in *Line scheduler interface*. This page
explains how the block meets it and derives the sizes behind it.

Size and NUM_DIES
-----------------

``NUM_DIES`` is 32 because each copy serves four channels of eight dies. Die
``d`` is on channel ``d mod 4``, so the parameter must be a multiple of four.
The number of dies moves the size more than anything else. The die tracker
keeps about 170 flops per die (state, array-read timer, four plane queues and
the joined groups), about 5,400 at 32 dies, and the picker's tree grows with
it. Trial synthesis may use 24 to 48 dies to land near 48,000 cells, but the
product needs 32. The limits' ceiling of 96,000 cells is only a guard against
runaway synthesis.

Floorplan
---------

Outline
~~~~~~~

The outline comes from a 54% starting utilization:

=====================================================  ===========
Item                                                   Area (um2)
=====================================================  ===========
4 x ``fakeregfile_128x64``, 8.36 x 33.6 um             1,124
2 x ``fakeram_256x64``, 16.72 x 42.0 um                1,404
4 x ``fakeram7_64x256``, 33.25 x 46.8 um               6,224
Macros                                                 8,752
Standard cells, about 48,000 (estimate)                8,000
Total                                                  16,752
Outline at 54%                                         31,022
=====================================================  ===========

At a width of twice the height this gives 249 x 124.5 um, which we round to
250 x 125 um (31,250 um2, 53.6%). The cell area is taken from the trial
synthesis at RTL freeze, so the outline may still move by a few microns.

The requirements ask for a rectangle about twice as wide as tall, for die
cost. The shape also suits the data flow, which runs west to east between the
host cache and the sequencers. Each half of the height (62.5 um) takes one
row of macros with its logic, and the 50 um bump array fits five columns and
three rows on it. The 54% leaves room for the swap to scan flops (about
1,000 um2 on an estimated 14,000 flops, at 0.36 um2 for
``SDFHx1_ASAP7_75t_R`` against 0.29 um2), the hold buffers and the clock
tree.

Lanes
~~~~~

The north half is the request lane and the south half the return lane::

    north edge: ring and test pins, clk and resets at the centre
    +------+---------+----------------+-------+---------+--------------+------+
    | req  | ingress | group table x4 | (clk) | MSHR x2 | die tracker, | cmd  |
    | pins |         |                |       |         | picker       | pins |
    |      +---------+----------------+-------+---------+--------------+      |
    |      |   column sequencer, command port                          |      |
    |      +---------+----------------------------------+--------------+      |
    | cpl  | cpl out | return buffer x4 (south edge)    | input stage, | data |
    | pins | stage   |                                  | tag table    | pins |
    +------+---------+----------------------------------+--------------+------+

Requests run east along the north lane and leave as commands. Channel data
runs west along the south lane, past the buffer macros, and leaves as
completions. The column sequencer and the command port fill the rows between
the lanes.

Macro placement and orientation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro has all its signal pins on M4 along one vertical side, which is
the west side in R0. We place the macros in facing pairs. The west macro of a
pair is mirrored (MY), which puts its pins on its east side, and the east
macro stays in R0, so both pin sides face one channel.

The group table (two pairs) and the MSHR pair are flush with the north edge,
with their channels opening south towards the lookup logic. The group table
sits west of the centre and the MSHR east of it, which leaves the middle of
the north edge free for the clock and reset pins. The return buffer (two
pairs) is flush with the south edge, between the output stage in the west
and the input stage in the east.

Each macro has a halo, and each channel must hold the escape of both macros'
pins and the hold buffers on their inputs (about 50 ps on each input at both
corners). The buffer macros set the width, with 523 pins along each 46.8 um
edge. The macros block M1 to M4 only, so wires can leave a channel on M5 to
M7 over them. The widths are set in the floorplan script and held by the
floorplan check. Their derivation will be added with the first routed run.

Pins
~~~~

=====  ===========  ================================================  =====
Edge   Part         Ports                                             Pins
=====  ===========  ================================================  =====
west   north half   ``req_*``                                         66
west   south half   ``cpl_*``                                         272
east   north half   ``cmd_*``                                         66
east   south half   ``data_*``                                        267
north  centre       ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``  4
north  either side  ``ring_*`` (34) and the test ports (46)           80
=====  ===========  ================================================  =====

Pins sit on M4 on the west and east edges and on M5 on the north edge. The
densest stretch is ``cpl_*``, at 230 nm per pin, which is about five M4
tracks. Signals route on M1 to M7, and M8 and M9 carry power only.

Power grid
----------

The grid uses M1 and M2 rails under the cell rows, M5 and M6 straps over the
logic, and M7, M8 and M9 straps up to the bumps. VDD and VSS bumps alternate
in a checkerboard on a 50 um array centred on the outline, with a VDD bump at
the centre (125, 62.5). The bumps are the grid's only feed. Each is modelled
as feed points on the M9 straps under a 16 um square pad.

============  =====  =====  =====  =====  =====
Row y (um)    x 25   x 75   x 125  x 175  x 225
============  =====  =====  =====  =====  =====
112.5         VSS    VDD    VSS    VDD    VSS
62.5          VDD    VSS    VDD    VSS    VDD
12.5          VSS    VDD    VSS    VDD    VSS
============  =====  =====  =====  =====  =====

That is 15 bumps, seven VDD and eight VSS, and no point of the outline is more
than 67 um from a VDD bump. An array started at (25, 25) would give rows at 25
and 75 um only, ten bumps, corners 90 um from the nearest VDD bump and about
twice the drop.

IR budget
~~~~~~~~~

The limit is 3% per rail at 1.25 times the peak workload's power. Static drop
is linear in current, so at the workload's power, which is what sign-off
computes, the bar is 3% / 1.25 = 2.4%, or 16.8 mV at the typical corner's
0.7 V. We size the grid for 2.0% at that power, which keeps 0.4 points for
the estimated macro power and the workload's activity.

Sign-off takes each macro's power from its Liberty and adds the limits'
``macro_mw`` on top. The Liberty charges 1.345 pJ on each clock edge, which
is 2.15 mW per clock pin at 800 MHz, plus 0.013 pJ per data pin toggle. The
requirements count 2, 2.5 and 3.5 mW per macro, so ``macro_mw`` is that
figure less the Liberty's clock power, and at least zero:

======================  =====  ========  ==========  ============  ========  =======
Macro                   Count  Required  Clock pins  Liberty (mW)  macro_mw  Counted
======================  =====  ========  ==========  ============  ========  =======
``fakeregfile_128x64``  4      2.0       2           4.30          0         17.2
``fakeram_256x64``      2      2.5       1           2.15          0.35      5.0
``fakeram7_64x256``     4      3.5       1           2.15          1.35      14.0
Total                   10     27.0                                          36.2
======================  =====  ========  ==========  ============  ========  =======

The register file's two clock pins already exceed 2 mW, so it gets nothing
added. Macro clock pins are not gated, so their clock power is charged in each
cycle. Adding the full figures on top of the Liberty would count the clock
power twice, about 57 mW of macros instead of 36. The counted figures leave
out the data pin energy, which the workload's activity adds. Our estimate for
the block is 100 to 130 mW in 0.031 mm2, about 3.5 W/mm2. Macro figures rest
on typical-only abstracts and are estimates.

Clocking
--------

``clk`` runs at 800 MHz and ``ring_clk`` at 100 MHz, asynchronous to it, and
both shift at 100 MHz in scan (see Modes). The setup uncertainty is 35 ps on
``clk`` and 300 ps on ``ring_clk``, and the hold uncertainty 10 ps on both.
Setup is timed at SS, 0.63 V, 100 C with 5% OCV on cells and wires, and hold
at SS and FF. The macros have a typical view only, so their delays are
derated by 10% instead of 5%, which makes their clock-to-output 240 ps.

Port budgets count from the mean clock arrival at the port registers, and
each port is registered next to its pin. What the external delay leaves
inside the block is:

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
derate, about 1.15 ns. The hard paths are fixed in RTL first. After the
group-table read (240 ps) the compare, the 2:1 forward and the merge decision
have roughly 850 ps. The MSHR walk has roughly 800 ps after the macro for the
next-pointer mux, the macro select and the BIST mux. The others are the
picker's tree, the read of the 128-entry tag table, and the 256-bit return
path across the long axis.

Crossings between ``clk`` and ``ring_clk`` are request and acknowledge
handshakes with the data held stable, passed through ``sync_cell``. Their
data paths are bounded to one core period, which is shorter than the two
synchronizer stages, so the data has settled before its request is seen.

Units
-----

Where a unit's detail is not settled yet, the rule that it must meet is
given, and the detail will be added with the RTL.

ingress
~~~~~~~

Ingress holds the input register and a skid register, so ``req_ready`` can be
registered. It applies the address map, checks the range, and reads the
arriving deadline against ``now`` (see Deadlines). An out-of-range request is
accepted, opens no group, and goes to the completion output as two error
beats. The time base is one counter shared by ingress, the sweep and the
picker, and which unit holds it is left to the RTL.

group_table
~~~~~~~~~~~

The group table runs stages L, C and U of the request pipeline. A record of
128 bits holds at least the group's die, plane and row, the head of its MSHR
list, its critical entry and its least slack. The open-group pointers (one
per die-plane) and the group state are flops.

mshr_file
~~~~~~~~~

The MSHR file holds 512 entries (line offset, tag, deadline, next pointer)
with the free map in flops. A merge prepends the new entry, whose next pointer
is the old head, so an append needs no read-modify-write. The write in U must
go to the macro that the walk does not read in that cycle. The walk's next
address is known only late in the cycle before, so the allocator keeps a free
entry ready in each macro. When the other macro has no free entry, the walk
yields for one cycle.

die_tracker
~~~~~~~~~~~

For each die the tracker keeps its state (idle, page read, array read,
columns), the array-read timer, a queue of groups per plane (head, tail and
links) and the groups joined into its current read. It owns the queues, so
enqueue and dequeue meet in one place. When the only group of a plane queue
is dequeued in the cycle that a new group is enqueued, the new group becomes
the head. The timer starts when the last page read word of the read has left
the block and runs for ``READ_TIME`` cycles.

issue_picker
~~~~~~~~~~~~

A die is a candidate when it is idle and a plane queue head is eligible (due,
overdue, closed, or resources low). The picker registers each die's minimum
over its four planes, then takes the minimum over the dies in a pipelined
tree. A die picked in flight is masked, and each candidate is qualified by
its current idle state, so no die is picked twice. The lead plane is the most
urgent one, and the heads of the other planes join when their rows equal the
lead row in all bits that ``PLANE_MASK`` sets. The picker clears the
open-group pointer of each group that it picks, in the cycle of the pick.

column_sequencer
~~~~~~~~~~~~~~~~

The column sequencer takes ready dies in deadline order, at most one column
read a cycle in total. For a die it sends the critical line of each joined
group first, then walks each list, one entry a cycle, skipping the critical
entries. The walk's read data gives the next read address in the same cycle,
and an entry is freed once the walk has passed it. Each column read takes a
transfer id and writes the request's tag into the tag table.

command_port
~~~~~~~~~~~~

The command port merges page and column words onto ``cmd_*`` and counts the
command credits. Once the first page read word of a multi-plane read has
left, only the rest of that read may follow until its last word. With
single-line groups the command channel is full at the full line rate (see
Throughput), so the port must send a word in each cycle in which it holds a
word and a credit.

return_path
~~~~~~~~~~~

Beats enter at the east edge against eight data credits. Each either
bypasses (FIFO empty and completion queue free) or goes through the 256-beat
FIFO, and picks up its tag by transfer id on its way into a short completion
queue in mid-die. The west output register has a skid register behind it, so
nothing upstream waits on ``cpl_ready``. The completion output switches
between return data and an error completion only between lines, so the two
beats of a line stay together. A beat whose transfer id is not outstanding is
dropped. The check uses the id's state when the beat arrives, because an id
can be reissued while a stray beat waits behind others.

ring_node and config_sync
~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node passes frames on ``ring_clk``, takes those whose hop count is
zero, and holds the ring registers. ``config_sync`` copies the whole
configuration to ``clk`` in one handshake transfer and brings the core's
status back the same way, with about 600 flops on each side. A ring write
that arrives while a transfer is busy sets a pending flag and goes in the
next one. One transfer, from request to acknowledge seen on the ring side,
must take at most 8 ring cycles, so a write that waits behind one transfer
still reaches the core within 16. The core keeps a configuration-valid flag,
cleared by its reset, and holds ``req_ready`` low until a whole configuration
has arrived after the reset.

mbist_controller
~~~~~~~~~~~~~~~~

The BIST controller runs March C- (10 operations per word) on the ten macros
at the core clock and holds the functional logic in reset from the start.
Tested one after another, the macros take 4 x 1,280 + 2 x 2,560 + 4 x 640 =
12,800 cycles, inside the 20,000 allowed, so the controller may group them as
it likes. ``mbist_start`` is synchronized.

Wrappers
~~~~~~~~

Each macro, clock gate and synchronizer sits behind a wrapper in ``rtl/``.
``regfile_128x64_wrapper``, ``sram_256x64_wrapper`` and
``sram_64x256_wrapper`` hold each macro with its BIST multiplexer and read
compare. ``clock_gate`` holds ``ICGx1_ASAP7_75t_R`` with its enable forced
during reset, ``sync_cell`` is a two-stage synchronizer, and ``reset_sync``
asserts at once, releases after two clocks and is bypassed in test mode. The
macros' simulation models return corrupted data where a macro leaves a
read undefined, so a design that relies on such a read fails in simulation.

Pipelines
---------

Request pipeline
~~~~~~~~~~~~~~~~

A request takes four stages. In I it is registered and mapped. In L the
die-plane's open-group pointer is read and, unless a forward will apply, the
group-table read is issued. In C the die, plane and page are compared, a new
group's index is allocated when they differ, and the merge or open is
decided. In U the group record and the MSHR entry are written. One more
register, U+1, keeps U's result for the forward. Here is a burst of three
requests to one page, one a cycle:

::

    cycle        1     2     3     4     5     6
    request P    I     L     C     U     U+1
    request Q          I     L     C     U     U+1
    request R                I     L     C     U

P opens group ``g`` in cycle 3. Q is in C in cycle 4 while P is in U, so Q
takes ``g`` and its page from the forward and merges. In cycle 5 R is in C
with Q in U and P in U+1, and takes Q's copy. A request in C uses the first
of these whose die-plane equals its own:

1. the request in U (the youngest)
2. the request in U+1
3. the pointer read in L and the group word from the macro

Both forwards are needed because a request in C read the pointer one cycle
earlier, when the two requests ahead of it were in C and U and neither had
written yet. The same forwards cover the macro's read of a word that U writes
in the same cycle, which is undefined. L sees a forward coming by comparing
its die-plane with the requests in C and U, and then reads no macro word,
which leaves the bank free.

A group is open only while its die-plane's pointer names it. The picker clears
the pointer in the cycle that it picks the group, and U checks the pointer
again before it merges. In the example, if ``g`` is picked in cycle 5, R
reaches U in cycle 6, finds that the pointer no longer names ``g`` and opens a
new group. U must be able to open a group without waiting, so a free index
must be ready for it in that cycle. The request behind, which took ``g`` from
the forward, should then join the new group (its die, plane and row are in
U+1) rather than open a third, and how is still to be settled. A freed group
can be reused for another die-plane, so C compares die and plane as well as
the row.

Return path
~~~~~~~~~~~

With the FIFO empty and the completion queue free, a beat takes four
cycles from the east pins to the west pins:

::

    edge   t              t+1         t+2           t+3            t+4
    reg    input          check       commit        completion     output
           (east pins)    (east)      (east)        queue          (cpl_* pins)
                                                    (mid-die)
    work   outstanding    (spare)     bypass or     wire to the    skid register
           check                      FIFO write,   west edge      behind it
                                      tag read

A beat that waits in the FIFO is read under the commit stage's control when
its turn comes and enters the completion queue one cycle later. Work may move
between these registers, but a register added on the bypass path would break
the four cycles that the interface gives, one inside the limit of five.

Memories
--------

==================================  =====  ====================================
Macro                               Count  Organisation
==================================  =====  ====================================
``fakeregfile_128x64`` (1R1W)       4      two banks of 128 groups, each a low
                                           and a high 64-bit half
``fakeram_256x64`` (1RW)            2      entries 0 to 255 and 256 to 511
``fakeram7_64x256`` (1RW)           4      beat ``n`` of the FIFO in macro
                                           ``n mod 4``, row ``n / 4``
==================================  =====  ====================================

In a cycle the group table serves the lookup read (none when forwarded) and
U's write, each in one bank. Picker and sequencer reads take the other bank
or wait at most two cycles, after which the lookup yields and ``req_ready``
drops for a cycle. Sweep reads take a bank that nothing else uses in that
cycle and do not make the lookup yield. The MSHR walk read and the allocation write,
at most one each, go to different macros. The return buffer takes one write
and one read on different macros, and a conflict stalls the read one cycle.

Macro clock pins are not gated, and ``ce_in`` (``ren_in`` and ``wen_in`` on
the register file) qualifies each access.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
``reset_sync`` in its domain. The logic behind it resets synchronously, so all
other flops can be scan flops. The handshake outputs (``req_ready``,
``cpl_valid``, ``cmd_valid``, ``data_credit``, ``ring_out_valid``) are gated
by the asynchronously asserted reset, so no port accepts or offers a transfer
from the moment of assertion. ``clock_gate`` enables its clock during reset,
so gated registers reset too.

====================  ============================================================
Reset                 Effect
====================  ============================================================
``rst_n`` alone       Clears the core, which waits with ``req_ready`` low until
                      the ring side has sent the configuration again
``ring_rst_n`` alone  Clears the ring node and reloads the ring registers from
                      the core's copy, and traffic goes on
Both                  All registers take their reset values, sent to the core as
                      after ``rst_n`` alone
BIST                  Holds the core in reset until the next ``rst_n`` pulse
====================  ============================================================

Minimum length
~~~~~~~~~~~~~~

Both resets have a minimum length of 4 ring cycles (40 ns, 32 core cycles).
That covers the slowest logic that a reset must reach while it lasts:

==================================================  ==============
What must see the reset                             Worst case
==================================================  ==============
Core logic and gated flops                          2 clk cycles
Ring node and ring registers                        2 ring cycles
Ring side of the crossings, for ``rst_n``           3 ring cycles
Core side of the crossings, for ``ring_rst_n``      3 clk cycles
==================================================  ==============

In its own domain a reset asserts at once, and the gates' enable and the
synchronous reset take one edge each. The other domain sees it through a
two-stage ``sync_cell`` and clears its side of the crossings one edge later.
The third row sets the length. The first ring edge after ``rst_n`` falls may
catch it in the synchronizer's aperture, so the first clean sample can come a
cycle later, followed by the second stage and the clearing edge. The fourth
ring cycle is margin for the uncertainty and the phase between the clocks. A
shorter pulse could come and go unseen by the ring side, which would then not
resend, and the core would wait for a configuration that does not come.

The configuration round trip follows the release. The core leaves reset 2
cycles after ``rst_n`` rises, the ring side sees that within 3 ring cycles,
and one transfer takes at most 8, so the configuration is back within about
11 ring cycles, well inside the 64 that the interface allows.

Credits are granted by the receiver after its reset, so the channel
sequencers share the core reset and its synchronizer depth. Two two-stage
synchronizers that sample one asynchronous edge can release a cycle apart,
and the side that releases later would miss the other's first credit pulse.
The chip must therefore release ``rst_n`` synchronously to ``clk``, as the
integration notes state.

Modes
-----

======  =======  ========  =============  ===========  ==============
Mode    clk      ring_clk  ``test_mode``  ``scan_en``  BIST select
======  =======  ========  =============  ===========  ==============
func    1.25 ns  10 ns     0              0            0
shift   10 ns    10 ns     1              1            not set
mbist   1.25 ns  10 ns     0              0            free
======  =======  ========  =============  ===========  ==============

Each mode has its own constraint file, with these values as case analysis. In
``mbist`` the select is left free, so the wrappers' functional and BIST paths
are both timed at 1.25 ns.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

The block has full scan in sixteen chains. Chains 0 to 14 hold the ``clk``
flops, balanced by length, and chain 15 holds the ``ring_clk`` flops, so no
chain crosses between the clocks. Flops become ``SDFHx1_ASAP7_75t_R`` after
the floorplan, and the chains are stitched by placement after the first
global placement. Only the reset synchronizer flops stay out of the chains,
since they keep their asynchronous reset. In test mode the synchronizers are
bypassed, so scan capture controls the resets directly.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``clock_gate``, with ``SE`` on
``scan_en`` so that all chains shift, and the enable forced during reset.
Which registers are gated is left to the units. The candidates are large
registers that load rarely, such as the configuration copies, the tag table
and the die tracker's per-die registers.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

The request pipeline takes one request a cycle and resolves its hazards by
forwarding, so it has no stall of its own. ``req_ready`` drops only in reset,
while the configuration is invalid, while a table is full, and for single
cycles in which the lookup yields a bank. A 256-request burst into an idle
block fits the 512 entries and the 256 groups even if each request opens a
group. The burst figure of 1,000 requests per 1,000 cycles leaves no room for
a single yield, so the burst must not meet one.

A line leaves as two beats on the 256-bit completion channel, one beat a
cycle, so the full line rate is one line per two cycles (500 per 1,000
cycles). That is also the goal, so the return path may not lose a slot in
steady state. While ``cpl_ready`` stays high the FIFO stays empty and beats
bypass it.

With single-line groups each line needs a page read word and a column read
word. At one line per two cycles that is one command word a cycle, the full
rate of the command channel. Groups of more lines leave free cycles on it.

Credit loop of the input buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ==================================================================
Edge         Event
===========  ==================================================================
0            The block samples a beat into the input buffer
1            The beat moves on, which owes a credit
2            The block drives the ``data_credit`` pulse for it
2 + L        The block samples the beat that the sequencer sent with that credit
===========  ==================================================================

The loop is 2 + L cycles, where L is the sequencer's latency from the credit
pulse to the beat at our pins. Eight credits keep one beat a cycle while the
loop is at most 8, so the largest L is 6. The interface allows the sequencers
4, a loop of 6, which leaves two beats of margin. If L is counted to the edge
at which the sequencer launches the beat, the loop is 7, still inside 8. A
stray beat returns its credit too.

Transfer ids
~~~~~~~~~~~~

A transfer id is held from its column read until beat 1 of its line has left.
By Little's law, 128 ids carry one line per two cycles while a line takes at
most 128 / 0.5 = 256 cycles from column read to completion. The block's own
part is under ten cycles (command port, four cycles of return path and the
second beat), so the channels may take about 245 cycles (300 ns) on average.
Each id reserves one buffer line, and 128 lines are 256 beats, or four macros
of 64 rows. A beat therefore always has room, and ``cpl_ready`` held low
stops column reads by holding ids instead of losing beats.

MSHR entries and groups
~~~~~~~~~~~~~~~~~~~~~~~

An entry is held from acceptance until the walk passes it. At one line per two
cycles, 512 entries allow an average life of 1,024 cycles, and the array read
time falls inside that life. The line rate is therefore measured with a
``READ_TIME`` well below 1,024 cycles, and the value is still to be fixed. At
the reset value of 40,000 cycles the file carries at most 512 / 40,000 lines a
cycle, about 13 per 1,000 cycles.

The 256 groups are two per die-plane at 32 dies (128 die-planes), one open and
one queued or being read. Below ``LOW_ENTRIES`` free entries or ``LOW_GROUPS``
free groups the picker issues without waiting for the issue margin. That
avoids a deadlock in which all groups wait for their deadlines while the
tables stay full.

Deadlines
~~~~~~~~~

The time base ``now`` is 12 bits and ticks each ``TICK_DIVIDER`` + 1 cycles
(100 ns at the reset value, so it wraps after 409.6 us). Slack is the
deadline minus ``now``, modulo 4096, read as a signed number from -2048 to
2047. An arriving deadline is read in the window ``now - 1024`` to ``now +
3071``. For example, at ``now = 100``:

===========  =====  ====================  ==========  ===========
Deadline     d      Reading               Stored      Slack
===========  =====  ====================  ==========  ===========
1000         900    future                1000        900
3000         2900   far future, clamped   2147        2047
4000         3900   late by 196 ticks     4000        -196
===========  =====  ====================  ==========  ===========

Back-pressure can hold a group more than 2048 ticks past its deadline, after
which its slack wraps to positive. A deadline of 1000 still waiting at ``now =
3049``, for example, reads as +2047. Each group therefore has a sticky overdue
bit, set when its slack first reaches zero and kept until the group issues. A
sweep visits each group at least once every 1024 ticks, half the time from
zero slack to the wrap, and sets the bit. A request that arrives late can
carry slack down to -1024, which the next sweep could see as low as -2048, the
last value before the wrap. U therefore sets the overdue bit itself when the
request's slack is zero or below. Overdue groups rank oldest deadline first,
but once a group is more than 2048 ticks late its slack no longer gives its
age, and the key for that case is still to be fixed.

At the smallest ``TICK_DIVIDER`` (0) a tick is one cycle, so a pass over the
256 groups must take at most 1,024 cycles. The sweep needs a group-table read
every four cycles on average. Outside the short bursts of picker and
sequencer reads, the bank that the lookup does not use is free for it.

Picker tree
~~~~~~~~~~~

The picker compares a key of the overdue bit, the slack and the die number,
so ties go to the lower die. The per-die minimum over four planes takes two
levels and is registered. The tree over the dies then takes ceil(log2
``NUM_DIES``) levels, five at 32 dies, which we split over two stages, and six
at 48 dies, which may need three. Each stage adds a cycle to the pick, and the
masking of dies in flight covers it.

Hazard rules
------------

The design must also follow these rules. Each closes a case that fails
without it.

* Picker, sequencer and sweep reads must not read a group-table word in the
  cycle that U writes it. The macro's read of such a word is not defined, so
  a pick during a merge could send a wrong row.
* A beat whose transfer id is not outstanding is dropped with no completion,
  counted in ``STRAY_BEATS`` and flagged in ``STATUS``. An error completion
  would carry the tag of whichever request last held the id, and that request
  may still be live.
* After BIST the core stays in reset until ``rst_n``. BIST resets the block's
  credit counts but not the sequencers', and the shared ``rst_n`` pulse
  restarts both sides together.
* A deadline more than 2047 ticks ahead is clamped to ``now + 2047``. Stored
  as it is, it would read as negative slack and take the overdue rank.
* A plane queue is ranked by its most urgent group. An urgent group behind a
  relaxed head would otherwise wait until the head became due.

Protocol models
---------------

Two Murphi models are run by ``make model`` at the smallest sizes at which
requests collide. The message model holds the host, the block and one channel
sequencer, and a message that a state does not expect is an error in it. The
pipeline model runs the request pipeline cycle by cycle with its tables and
only the stalls and forwards stated above. Both check ownership, data, order
and deadlock. Their results, what they leave out and the choices made in
writing them will be entered here once both have run.
