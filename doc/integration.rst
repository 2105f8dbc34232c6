Line scheduler integration notes
================================

``line_scheduler`` is a hard block. The controller holds four identical
copies, and each copy tracks 24 flash dies, six on each of its four channels
(die ``d`` is on channel ``d mod 4``). A copy sits with the host-side cache to
its west and its four channel sequencers abutting its east edge. Requests and
completions use the west edge, commands and channel data the east edge, and
the register ring and the test ports the north edge, with the clock and reset
pins at its centre. Pins alternate between M4 and M6 on the west and east
edges and between M5 and M7 on the north edge. Signals in the block use M1 to
M7, and M8 and M9 carry its power grid.

The outline is fixed at RTL freeze from the measured cell area. The estimate
at 24 dies is 263.52 x 131.76 um (*Line scheduler specification*, section
Outline), and the LEF view gives the frozen figure. Port behaviour is defined
in *Line scheduler interface*. These notes give what the chip must provide
around each copy.

Power and bumps
---------------

The block's grid is fed only from VDD and VSS bumps on a 50 um checkerboard
whose phase is fixed to the outline. A VDD bump sits at the block's centre,
and the array spans two columns either side and one row above and below. On
the estimated outline the bumps lie at these positions from the block's
south-west corner:

============  =======  =======  ========  ========  ========
Row y (um)    x 31.76  x 81.76  x 131.76  x 181.76  x 231.76
============  =======  =======  ========  ========  ========
115.88        VSS      VDD      VSS       VDD       VSS
65.88         VDD      VSS      VDD       VSS       VDD
15.88         VSS      VDD      VSS       VDD       VSS
============  =======  =======  ========  ========  ========

The chip's bump array must therefore be placed so that a VDD bump falls on
each copy's centre. Each bump lands on the block's M9 straps under a 16 um
square pad. An array of another phase loses a row of bumps over the block and
about doubles its drop.

The block holds its static drop within 3% per rail at 1.25 times its peak
workload's power, measured from these bumps. Drops add up through the levels
of the chip, so the package, the bumps and the chip's own distribution need a
share of their own on top of that 3%. The block draws about 62 mW at its
peak workload by the project's estimate on the routed design (typical
corner, the workload's own activity, macros at their stated figures); the
grid note gives the figures and the drop map.

Clocks
------

=============  ===========  ==================================================
Clock          Frequency    Source
=============  ===========  ==================================================
``clk``        800 MHz      controller fabric clock, 10 ns in scan shift
``ring_clk``   100 MHz      register ring clock, asynchronous to ``clk``
=============  ===========  ==================================================

Port budgets count from the mean arrival of the clock at the block's port
registers. The block's Liberty views give the insertion delay from the
``clk`` and ``ring_clk`` pins to those registers, and the chip's tree must
bring the neighbours' registers into step with them. Any skew between the two
sides comes out of the budgets below.

Port budgets
------------

==================================  =========  ============================================
Edge and ports                      Budget     What the neighbour must meet
==================================  =========  ============================================
West, ``req_*`` and ``cpl_*``       600 ps     The host cache's register to pin plus the
                                               wire, and the wire plus its pin to register,
                                               each within 600 ps
East, ``cmd_*`` and ``data_*``      450 ps     The same for the channel sequencers, which
                                               abut, so the wire is short and the budget is
                                               almost all theirs
North, ``ring_*``                   4 ns       The previous and next ring nodes, each with
                                               its wire, within 4 ns
North, test ports                   40%        40% of the port's clock (500 ps at 800 MHz,
                                               4 ns in scan shift)
==================================  =========  ============================================

The block registers each port next to its pin, so its own part of each path
is a buffer and a short wire.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low, asserted asynchronously, and must stay low for at least 4 ring cycles
(40 ns) with both clocks running. Either may be released at any time, and the
block releases each through a two-stage synchronizer of its own clock.

Each copy's ``rst_n`` is shared with its four channel sequencers, which
release it through synchronizers of their own. Two such synchronizers can
come out of reset a cycle apart, and the credits of both channels are built
to allow it. The block grants its data credits only once its configuration
has come back from the ring, many cycles after its release, so a sequencer
that comes out a cycle later still sees every pulse. In the other direction a
sequencer must wait 4 cycles after its own release before its first
``cmd_credit`` pulse, because the block ignores the pin while it is still in
reset.

A core reset alone clears all traffic of the copy. The configuration then
comes back from the ring without help from software. A ring reset alone
leaves the core and its traffic running, and the ring registers keep the
values in use. After memory BIST the core stays in reset until the next
``rst_n`` pulse, which the sequencers share, so the credits of both sides
start again together.

Channel sequencers
------------------

The block has one command channel and one data channel for its four flash
channels, and the sequencers share them. They must keep to the following:

* Command credits are 0 after the core reset. A sequencer grants them by
  pulses on ``cmd_credit``, from 4 cycles after its reset ends, and holds at
  most 63 outstanding. With single-line groups the command channel carries a
  word in each cycle at the full line rate, so the credits granted must cover
  the sequencers' own loop from a command word to its returned credit.
* ``READ_TIME`` counts from the block's handover of the last page read word,
  not from the start of the array read. A column read can therefore reach a
  die whose array read has not finished, and the sequencer must hold it until
  the die is ready.
* The block grants eight data credits after the core reset and one for each
  beat that reaches its input register, stray beats included. A beat is sent
  only with a credit. If the sequencer samples a credit pulse at edge ``t``,
  the block must sample the beat that uses it at edge ``t + 4`` or earlier.
  The block keeps one beat a cycle up to ``t + 5``, which is one cycle of
  margin.
* The two beats of a line come in order, beat 0 then beat 1, on consecutive
  beats of the data channel with no beat of another transfer between them.
  The return path takes the beat number from its buffer slot and relies on
  this.
* To keep one line per two cycles with 128 transfer ids, a line must come
  back within about 245 cycles (300 ns) of its column read on average.

Register ring
-------------

Ring nodes are addressed by position. A frame carries a hop count, which each
node that does not take the frame decrements. Counting the nodes after the
ring master from 0, node ``k`` takes a frame sent with a hop count of ``k``.
The four copies need no strap pins and are told apart only by where they sit
in the chain. Each node forwards a word one ring cycle after it arrives, so a
node adds one ring cycle to the ring's latency. The hop count has six bits,
which allows 64 nodes after the master. After ``ring_rst_n`` rises, the first
frame that a node takes is the one whose header it samples at the third
``ring_clk`` edge or later.

Test access
-----------

=====================================  =================================================
Ports                                  Use
=====================================  =================================================
``test_mode``                          1 in scan, which bypasses the reset synchronizers
``scan_en``                            1 during shift
``scan_in[14:0]``, ``scan_out[14:0]``  chains 0 to 14, on ``clk``
``scan_in[15]``, ``scan_out[15]``      chain 15, on ``ring_clk``
``mbist_start``                        a rising edge starts BIST, held high 4 cycles
``mbist_done``, ``mbist_fail[9:0]``    results, held until the next start or ``rst_n``
=====================================  =================================================

Both clocks shift at 100 MHz. ``test_mode`` and ``scan_en`` are static in
each mode and 0 in functional use. BIST runs at the full core clock with
``test_mode`` low. It holds the functional logic in reset from its start and
ends 4,484 cycles after the first edge that samples ``mbist_start`` high,
inside the 20,000 that the interface allows. Its results can also be read over
the ring (``STATUS`` and ``MBIST_FAIL``), and they must be read before the
``rst_n`` pulse that ends the hold, since that pulse clears them.

Hand-off views
--------------

``make views`` builds these views from the routed design into
``build/views/``, and reads each one back, so a view that does not load
fails the target. The views document describes how each is written.

==========  ========================================================================
View        Contents
==========  ========================================================================
GDS         The routed block; the macros are empty cells, since the kit has no
            layout for them
LEF         Abstract with pins, obstructions and the supply straps
Liberty     One timing model at the slow corner (SS, 0.63 V, 100 C) and one at the
            fast corner (FF, 0.77 V, 0 C), each written with only its corner loaded
Netlist     The final Verilog netlist with stitched scan chains, with and without
            supply pins
SPEF        Parasitics extracted once from the final layout; the kit has one set of
            extraction rules for both corners
SDC         The functional constraints as the timer wrote them for the views
==========  ========================================================================

The macros have typical-only timing models, so every arc through a macro in
the Liberty views is an estimate, as are the macro power figures.
