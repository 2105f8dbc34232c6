Line scheduler integration notes
================================

``line_scheduler`` is a hard block of 263.52 x 131.76 um in ASAP7, with its
origin at the south-west corner. The controller holds four identical copies.
Each copy serves 24 flash dies, six on each of its four channels, and holds
ten SRAM macros. A copy has the host-side cache to its west and its four
channel sequencers abutting its east edge. The core runs on ``clk`` at 800 MHz
and the register ring on ``ring_clk`` at 100 MHz. The block's grid is fed only
from a bump array on M9, so its placement on the chip is tied to the chip's
bump grid.

These notes give what the chip must provide around each copy. Port behaviour
is defined in *Line scheduler interface*, and the views that the block hands
over are described in *Hand-off views*.

Outline and pins
----------------

The outline was frozen with the RTL, and the abstract has the same size. Pins
sit on three edges, and the south edge has none, since the return buffer
macros are flush with it.

=====  ===========  ================================================  =====  ==========
Edge   Part         Ports                                             Pins   Layers
=====  ===========  ================================================  =====  ==========
West   north half   ``req_*``                                         66     M4, M6
West   south half   ``cpl_*``                                         272    M4, M6
East   north half   ``cmd_*``                                         66     M4, M6
East   south half   ``data_*``                                        267    M4, M6
North  west part    test ports                                        46     M5, M7
North  centre       ``clk``, ``ring_clk``, ``ring_rst_n``, ``rst_n``  4      M5, M7
North  east part    ``ring_*``                                        34     M5, M7
=====  ===========  ================================================  =====  ==========

Pins alternate between the two layers of their edge (*Line scheduler
specification*, section Floorplan, and the abstract). The clock and reset pins
lie in a 21.6 um gap between the north macros, ``clk`` at x = 125.15 um and
``ring_clk`` at x = 129.55 um. Inside the block, signals use M1 to M7, and M8
and M9 carry only the power grid.

Power and bumps
---------------

Bump array
~~~~~~~~~~

The block's bumps form a checkerboard of VDD and VSS on a 50 um pitch in both
directions, centred on the outline with a VDD bump at the centre. A bump is
VDD when its column and row offsets from the centre add up to an even number
of pitches. That gives three rows of five, seven VDD and eight VSS bumps.
The floorplan script (``flow/floorplan.tcl``, with the pitch and the pad in
``flow/settings.tcl``) places them at these positions from the block's
origin, and ``signoff/bumps.toml`` holds the feed points that sign-off takes
from them:

============  =======  =======  ========  ========  ========
Row y (um)    x 31.76  x 81.76  x 131.76  x 181.76  x 231.76
============  =======  =======  ========  ========  ========
115.88        VSS      VDD      VSS       VDD       VSS
65.88         VDD      VSS      VDD       VSS       VDD
15.88         VSS      VDD      VSS       VDD       VSS
============  =======  =======  ========  ========  ========

The chip's bump grid must match this phase. It needs the same 50 um pitch in x
and y, with VDD and VSS alternating in both directions, and a VDD bump at
(131.76, 65.88) um from each copy's origin. A copy whose centre falls on a
chip VDD site at (X, Y) is therefore placed with its origin at (X - 131.76,
Y - 65.88). No other bump of the chip's array falls on the outline. The
nearest ones outside have their pads 10.24 um beyond the west and east edges
and 26.12 um beyond the north and south edges.

The phase constrains how the copies sit relative to each other. Their centres
must be a multiple of 50 um apart in each direction, with an even number of
pitches in total. For example, two copies side by side can have centres
300 um apart (a gap of 36.48 um), while two copies one above the other need
200 um, or 150 um with a 50 um shift east or west. The array is symmetric
about both centre lines of the block, so a mirrored copy keeps the same phase.

An array of another phase does not fit. Shifted by one pitch, it puts VSS
bumps over VDD pins and the reverse. An array started at the block's corner,
at (25, 25) um, leaves only two rows over the block, ten bumps and about
twice the drop.

Bump pins
~~~~~~~~~

The abstract has one supply pin per bump, ``VDD_bump_0`` to ``VDD_bump_6`` and
``VSS_bump_0`` to ``VSS_bump_7``, numbered west to east from the south row.
Each pin is three M9 rectangles of 1.5 x 16 um, the block's straps of that net
under the bump's 16 um pad. The M9 straps alternate between the nets at
2.5 um, so each pad also covers three straps of the other net. The chip's V9
cuts under a bump must land only on the rectangles of that bump's pin. The
VDD pad at the centre, for example, lands on the VDD straps at x = 125.51,
130.51 and 135.51 um and spans the VSS straps at 128.01, 133.01 and
138.01 um. The block has no other supply pin, and the chip's grid connects to
it only through these bumps.

Power
~~~~~

These figures come from the sign-off power and IR checks of run
``record_1_5`` (run record *Release 1.5*), on the final layout of commit
``4c2445f``. The power check takes the steady part of the testbench's
workload run (``+test=workload``, 3,007 to 15,507 ns), in which a request is
offered every cycle over all dies and lines return at the full rate. It runs
in the functional mode at the typical corner (0.7 V), with switching activity
annotated on all 324,271 pins.

=========================  ===========
Part                       Power (mW)
=========================  ===========
Sequential cells           9.82
Combinational cells        8.98
Clock network              4.83
Macros                     37.60
Total                      61.22
=========================  ===========

By kind, internal power is 42.85 mW, switching power 10.95 mW and leakage
1.32 mW. These add up to the Liberty power of cells and macros. The remaining
6.10 mW is the macros' stated power that sign-off adds to their Liberty
(0.35 mW for each MSHR SRAM and 1.35 mW for each buffer SRAM).

At 0.7 V the total is 87.5 mA per rail, on average about 12.5 mA per VDD bump
and 10.9 mA per VSS bump, and 1.76 W/mm2 over the outline. The figures are
estimates for three reasons. The activity comes from a run without cell
delays, so glitch power is left out. The macros count only what their
Liberty and their stated figures give. Only the functional mode was analysed,
not scan shift or memory BIST.

IR drop
~~~~~~~

The block's limit is a static drop of 3% per rail at 1.25 times the peak
workload's power. Static drop is linear in current, so sign-off checks 2.4%
at the workload's power. The run solves each rail with ideal supplies at
the feed points under the bumps, three on each strap of a pad, which makes 63
for VDD and 72 for VSS.

====  ==========  ========  =====  =======  ==============================================
Rail  Worst drop  Of 0.7 V  Limit  Verdict  Worst place (um)
====  ==========  ========  =====  =======  ==============================================
VDD   8.34 mV     1.19%     2.4%   pass     ``u_table_bank1_low.u_macro`` at (116.78, 115.10)
VSS   8.27 mV     1.18%     2.4%   pass     ``u_table_bank0_low.u_macro`` at (91.42, 114.72)
====  ==========  ========  =====  =======  ==============================================

Both worst places are in the row of register files at the north edge. At 1.25
times the power the drop is about 1.5% on each rail, half of the block's 3%.

The 3% is this block's share alone. It is measured from ideal bumps, so the
drop in the package, in the bumps and in the chip's distribution up to each
bump adds to it. The chip's drop budget must therefore hold a separate share
for these on top of the block's 3%. Dynamic drop was not analysed.

Routing over the block
----------------------

The chip routes no signal over the block. The abstract blocks M1 to M7 over
the whole outline, so chip signals reach the block only at its edge pins on
M4 to M7, and nets between other blocks go around it. On M8 and M9 the
abstract holds the block's supply straps instead of a full blockage.

M8 and M9 hold the block's top grid and must stay free of chip shapes over
the outline. The straps below are those of the routed layout, built from the
part "Power grid" of ``flow/settings.tcl``:

* M8 has 53 horizontal straps, 1.5 um wide, VSS at y = 1.0 + 5k um and VDD at
  y = 3.5 + 5k um. They run the full width, from the west edge to the east
  edge, so chip M8 wiring beside those edges needs the layer's spacing from
  the outline.
* M9 has 104 vertical straps, 1.5 um wide, VSS at x = 3.01 + 5k um (y from
  0.25 to 131.75 um) and VDD at x = 5.51 + 5k um (y from 2.75 to 129.25 um).
  The bump pads land on them as described under Bump pins.

The straps take 60% of each layer over the block. Above M9 the chip places
only the fifteen bump pads with their V9 cuts.

Clocks
------

==============  ===================  ===========================  ========================
Clock           Period               Uncertainty (setup / hold)   Modes
==============  ===================  ===========================  ========================
``clk``         1.25 ns (800 MHz)    35 ps / 10 ps                functional, memory BIST
``clk``         10 ns (100 MHz)      35 ps / 10 ps                scan shift, scan capture
``ring_clk``    10 ns (100 MHz)      300 ps / 10 ps               all modes
==============  ===================  ===========================  ========================

The periods and uncertainties are those of ``constraints/common.sdc`` and the
mode files. ``clk`` and ``ring_clk`` are asynchronous to each other. The chip
needs no frequency or phase relation between them and need not balance one
against the other. Each synchronous port belongs to one clock, so no path
through a port crosses between them.

Inside the block the only crossings are those of ``config_sync``. The
configuration and status transfers are four-phase request and acknowledge
handshakes, with the data word held stable from before the request until the
acknowledge falls. ``config_sync`` has six two-stage synchronizers: the four
of the two handshakes, one for the core's configuration-valid flag and one
that takes the core reset without the BIST hold into ``ring_clk``. The
constraints bound the data paths to one core period (1.25 ns), shorter than
the two synchronizer stages, and drop their hold checks. ``mbist_start`` and
both resets are synchronized inside as well (see Resets and Memory BIST).

Port budgets count from the mean arrival of each clock at the block's port
registers. The Liberty views give the insertion delay from the ``clk`` and
``ring_clk`` pins to those registers as clock tree paths. At the slow corner
``clk`` reaches its port registers at 252 ps on average and ``ring_clk`` at
164 ps, and the port registers of ``clk`` lie within 28.5 ps of their mean
arrival (run ``record_1_5``, run record *Release 1.5*). The chip's tree must
bring the neighbours' registers into step with the mean arrival, and any skew
between the two sides comes out of the budgets below.

Port budgets
------------

The budget is the external delay in the mode constraints
(``constraints/func.sdc``, ``shift.sdc`` and ``mbist.sdc``, which read
``common.sdc``), and ``signoff/line_scheduler.limits.toml`` states the same
figures for sign-off. For an input it is the
time from the clock at the neighbour's register to the block's pin, and for an
output the time from the pin to the neighbour's register, its setup included.
The minimum external delay is 0 on all ports, so hold at the boundary assumes
no skew between the two registers.

.. list-table::
   :header-rows: 1
   :widths: 44 14 12 10 20

   * - Ports
     - Clock
     - Budget
     - Load (fF)
     - Left inside
   * - West, ``req_*`` and ``cpl_*``
     - ``clk``
     - 600 ps
     - 5
     - 615 ps
   * - East, ``cmd_*`` and ``data_*``
     - ``clk``
     - 450 ps
     - 5
     - 765 ps
   * - North, ``ring_*``
     - ``ring_clk``
     - 4 ns
     - 10
     - 5.7 ns
   * - ``test_mode``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``,
       ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 500 ps
     - 10
     - 715 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 4 ns
     - 10
     - 5.7 ns

The ring and test budgets are 40% of the port's clock. In scan shift and scan
capture all ports get 4 ns (40% of 10 ns) and all outputs a load of 10 fF. Memory BIST
uses the functional budgets. The last column is what the functional budget
leaves for the block's path at the slow corner, after the clock
uncertainty (*Line scheduler specification*, section Clocking). Each port is registered next to its pin, so that part is a
buffer and a short wire.

All inputs, the clocks included, are driven by ``BUFx4_ASAP7_75t_R`` in the
constraints that the block is signed off with. The outputs were signed off at
the loads in the table, so a chip net with more load must be timed with the
Liberty views. The SDC of the views leaves the driving cell out, and the chip
gives its own drivers and loads.

``rst_n``, ``ring_rst_n`` and ``mbist_start`` have no budget. They are
asynchronous, and the constraints bound each from its pin to its synchronizer
within one period of the receiving clock (1.25 ns for ``rst_n`` and
``mbist_start``, 10 ns for ``ring_rst_n``).

Resets
------

=================  ============  ==============================================
Reset              Released on   Clears
=================  ============  ==============================================
``rst_n``          ``clk``       all requests, groups, credits and transfers, the
                                 BIST results and the core's copy of the
                                 configuration
``ring_rst_n``     ``ring_clk``  the ring node and the ring side of both
                                 transfers, while the ring registers keep the
                                 values in use
both               both clocks   all registers, which take their reset values
=================  ============  ==============================================

The rules below are those of *Line scheduler interface*, section Resets,
and *Line scheduler specification*, section Resets. Both resets are active
low. They assert asynchronously and are released
through a two-stage synchronizer on their clock, two edges after the pin
rises. Each must stay low for at least 4 ring cycles (40 ns, 32 core cycles),
with both clocks running. While ``rst_n`` is low, ``req_ready``,
``cpl_valid``, ``cmd_valid`` and ``data_credit`` are low from the moment it
falls, and ``ring_out_valid`` likewise while ``ring_rst_n`` is low.

At power-up the chip must:

#. start both clocks,
#. assert ``rst_n`` and ``ring_rst_n`` together and hold both low for at least
   40 ns,
#. release them, in either order, with ``test_mode`` and ``scan_en`` low.

After the core's release the ring side sends its registers again, and
``req_ready`` rises once they have arrived. The interface allows 64 ring cycles
for this, and *Line scheduler specification* (section Units) gives the time
seen in simulation of the RTL. The block then grants its eight data credits,
one a cycle.

Each copy's ``rst_n`` is shared with its four channel sequencers, which
release it through separate synchronizers. Two synchronizers that sample
the same edge can release a cycle apart, and the credits of both channels
allow for it. The block grants data credits only once the configuration is
back, so a sequencer that comes out a cycle later still sees every pulse. A
sequencer must wait 4 cycles after its release before its first
``cmd_credit`` pulse, because the block ignores that pin while it is still in
reset. The rules of both channels are given in *Line scheduler interface*.

Register ring
-------------

Ring nodes are addressed by position (*Line scheduler interface*, section
Register ring). Counting the nodes after the ring master
from 0, node ``k`` takes a frame sent with a hop count of ``k``, so the four
copies need no strap pins and are told apart only by their place in the
chain. Each node adds one ring cycle to the ring's latency, and the six-bit
hop count allows 64 nodes after the master. ``ring_out_*`` of one node feeds
``ring_in_*`` of the next, within the 4 ns budget on each side.

Test access
-----------

=====================================  ======================================================
Ports                                  Use
=====================================  ======================================================
``test_mode``                          1 in scan, which bypasses the reset synchronizers and
                                       makes every macro read bit 1
``scan_en``                            1 during shift, also the clock gates' test enable
``scan_in[14:0]``, ``scan_out[14:0]``  chains 0 to 14, on ``clk``
``scan_in[15]``, ``scan_out[15]``      chain 15, on ``ring_clk``
``mbist_start``                        a rising edge starts BIST
``mbist_done``, ``mbist_fail[9:0]``    BIST results
=====================================  ======================================================

``test_mode`` and ``scan_en`` are static in each mode and 0 in functional use
and in memory BIST. Scan capture has ``test_mode`` high and ``scan_en`` low.
The chip may change ``test_mode`` only while the core is idle or in reset,
because the core runs on the bounded macro reads while it is high (*Line
scheduler interface*, section Test mode).

Scan chains
~~~~~~~~~~~

The block has full scan in sixteen chains, stitched by placement and stitched
again in clock tree order once the tree is built. Chains 0 to
14 hold the ``clk`` flops, balanced by length, and chain 15 holds the
``ring_clk`` flops, so no chain crosses between the clocks. The lengths are
those of the chain list written with the final netlist
(``build/flow/4_1_cts.scan_chains.txt``), and the polarity is the one that the
gate-level scan flush measured (*Gate-level simulations*, section Scan flush).

===================================  ============  ======  ================
Chains                               Clock         Flops   ``scan_out``
===================================  ============  ======  ================
0 to 2, 4 to 6, 8 to 10, 12 and 13   ``clk``       1,163   inverted
3, 7, 11 and 14                      ``clk``       1,164   true
15                                   ``ring_clk``  489     inverted
===================================  ============  ======  ================

That is 17,938 scan flops, as the scan flush of run ``record_1_5`` (run
record *Release 1.5*) measured them. The scan flop ``SDFHx1_ASAP7_75t_R`` has
only an inverted output, so a chain's output is true when its flops and
inverters add up to an even number. An inverted chain shows at ``scan_out``
the inverse of the bit shifted in as many cycles earlier as it has flops.

Both clocks shift at 100 MHz, and since no chain crosses, the two shift clocks
need no phase relation. In test mode the reset synchronizers are bypassed, so
``rst_n`` and ``ring_rst_n`` act directly and scan capture controls the
resets. Eighteen flops stay out of the chains: the four of the two reset
synchronizers, which keep their asynchronous reset, and the fourteen of the
other synchronizers. The RTL drives ``scan_out`` low, because the chains exist
only in the final netlist and the views.

Scan shift and scan capture are both signed off at 100 MHz. In capture the
reset bypass takes ``rst_n`` and ``ring_rst_n`` straight to the synchronous
clears and to the clock gates' enables. The constraints bound these paths to
one period and drop their hold checks, as for the resets in every mode, so
the tester must set the reset pins during the load and hold them through the
capture pulse. Timed as ordinary test inputs instead (40% budget, minimum
delay 0 from the mean clock arrival), those paths kept at least 80.9 ps of
hold slack at FF on release 1.0's layout (``make test-paths``, run record
*Scan capture and the test-mode paths*). That report is not part of the
sign-off or the own checks, and it has not been run again on the current
layout.

Unknowns in scan capture
~~~~~~~~~~~~~~~~~~~~~~~~

The ten macros are not in the chains, so their read data is unknown to a
tester. Every read bit passes an OR cell with ``test_mode`` and reads 1 in
test mode (*Line scheduler specification*, section Read bound in test mode).
In the gate-level scan capture run on the final netlist of run
``record_1_5``, with the macro reads forced unknown at 12 capture edges, no
flop captured an unknown. The 1,408 unknown read nets all stopped at the bound
cells, and no other source (input, constant, flop without scan or clock-gate
latch) brought an unknown in. ``make scan-capture`` fails on any unknown
captured. One of its bad inputs (``make gate-cases``) is the same netlist with
every read bound held off, in which 721 of the 17,938 scan flops take an
unknown from all ten read ports.

Without the bound, the read ports can reach these numbers of scan flops
through logic, whatever the values:

================================================  ==================================
Source                                            Scan flops it can reach
================================================  ==================================
each return buffer, ``u_buffer0`` to ``3``        513
each group table register file                    249 (low half), 286 (high half)
each MSHR SRAM, ``u_entries_low`` and ``_high``   181
all ten together                                  1,231
================================================  ==================================

The constant leaves some stuck-at faults untested. These follow from the
logic, since no ATPG was run:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Why it is not tested
   * - Stuck-at-0 on the ``test_mode`` input of each OR cell, and on each
       buffer of the ``test_mode`` tree
     - It lets the macro's unknown back into capture, and BIST, which runs
       with ``test_mode`` low, cannot see it
   * - Stuck-at-1 on the functional branches of the 1,408 read nets
     - The nets are 1 in test mode, and BIST reads only its own branch
   * - Stuck-at-0 on a single XOR output of the BIST compare
     - In test mode the other XOR outputs of the compare equal it and mask
       it, and in BIST a good macro holds it at 0

BIST covers the other faults of the OR cells (the read input, the output and
the ``test_mode`` input stuck at 1). None of these classes is a loss against
a block without the bound, in which the whole fan-out of the read ports would
sit behind an unknown.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all ten macros at the full core clock (1.25 ns), with
``test_mode`` low. A run with ``test_mode`` high reports every macro failed
(``mbist_fail`` = 10'h3FF), because the macros then read all ones.
``mbist_start`` is asynchronous and synchronized to ``clk`` inside, and it
must be held high for at least 4 cycles. From the start
the functional logic is held in reset, so all ports close and outstanding
requests are lost without completions. ``mbist_done`` rises 4,484 cycles after
the first edge that samples ``mbist_start`` high, well within the 20,000 that
the interface allows. The count is derived in *Line scheduler
specification*, section mbist_controller, and the gate-level BIST run
measured the same (*Gate-level simulations*, section Reset and BIST). A start held high through a reset does not start a run.

==================  ======================================================
``mbist_fail`` bit  Macro
==================  ======================================================
0, 1                group table bank 0, low and high half
                    (``fakeregfile_128x64``)
2, 3                group table bank 1, low and high half
                    (``fakeregfile_128x64``)
4, 5                MSHR entries 0 to 255 and 256 to 511 (``fakeram_256x64``)
6 to 9              return buffer macros 0 to 3 (``fakeram7_64x256``)
==================  ======================================================

``mbist_done`` and ``mbist_fail`` are valid together and hold until the next
start or the next ``rst_n``. The results can also be read over the ring, in
``STATUS`` (bit 3 done, bit 4 failed) and ``MBIST_FAIL`` (address 0x13). After
BIST the core stays in reset until the next ``rst_n`` pulse, which the
sequencers share, so the credits of both sides start again together. That
pulse clears the results, so they must be read before it. A
``ring_rst_n`` pulse during this hold acts as both resets, so the ring
registers take their reset values (*Line scheduler interface*, section
Resets).

Hand-off views
--------------

The views are the GDS, the abstract, Liberty models at the slow corner (SS,
0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C), the netlist with and
without supply pins, the SPEF and an SDC for each mode (``func``, ``shift``,
``mbist`` and ``capture``), as described in *Hand-off views*. ``make
views`` writes them from the flow's final layout in ``build/flow/`` into
``build/views/``. The Liberty models cover the functional mode only, with
``test_mode`` and ``scan_en`` held at 0, and there is no typical model.
The macros have typical-only timing and no layout in the kit, so each arc
through a macro is an estimate and the GDS holds the macros as empty cells.

900 MHz grade
-------------

The 900 MHz grade is a second speed grade of the same block, for the faster
fabric. It has the same outline, the same ports with the same pin shapes,
layers and order on the same edges, the same ten macros in the same places and
the same grid and bumps, so it drops into the 800 MHz block's place on the
chip. Sign-off checks the ports, pins, pin order and outline against the 800
MHz block's layout. The grade's RTL is ``rtl/`` with the grade's own patch
(``grade_900/rtl.patch``) applied, and the units that the patch changes keep
the block's behaviour at the pins. Everything above holds for the grade but
for what this section gives.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

``clk`` runs at 1.111 ns (900 MHz) in the functional and memory BIST modes.
``ring_clk``, scan shift and scan capture stay at 10 ns, and so do the
uncertainties. The port budgets stay the same in absolute time (west 600 ps,
east 450 ps, ring 4 ns), so the neighbours keep their own delays and what is
left inside the block is 139 ps shorter. The test ports get 40% of the period
in the functional mode, 444 ps. The crossings' data paths are bounded to one
core period, 1.111 ns. The constraints are ``constraints/grade_900/func.sdc``
and ``mbist.sdc``, which read the period from ``grade_900/design.json``, and
the block's ``shift.sdc`` and ``capture.sdc``.

Behaviour
~~~~~~~~~

Every port behaves cycle for cycle as in the 800 MHz block, and the register
ring, its addresses and its reset values are the same. The grade cannot be
told from the 800 MHz block through the ring, since the ``ID`` register is
part of the interface and stays 0x4C53. The chip must know which grade sits
in each place from its own build.

Figures that the interface gives in cycles scale with the period:

* ``TICK_DIVIDER`` resets to 79, which gives a tick of 88.9 ns at 900 MHz.
  Firmware that wants 100 ns ticks writes 89.
* ``READ_TIME`` counts core cycles, so a page read time must be written as
  its length in ns divided by 1.111.
* The 128 transfer ids carry a line every two cycles while a line's round
  trip, from its column read to its completion, stays under 256 cycles. At
  900 MHz that is 284 ns, so the channels may take about 272 ns from a
  column read to the second beat on average, against 300 ns at 800 MHz.
* The interface's limits in ring cycles (the configuration's effect, the
  first ``req_ready`` after a reset, the minimum reset of 4 ring cycles) are
  the same in ns. In core cycles the minimum reset is 37.

Power, SLVT and views
~~~~~~~~~~~~~~~~~~~~~

The grade's figures in this section come from run ``grade_full``, whose
layout was built from the grade's RTL at ``585ead7``. That RTL predates
release 1.5's corrections at the pins, and the grade has not been laid out or
measured again since, so these figures are of the older layout.

The grade's repair may use SLVT cells on the paths that need them, 2.74% of
the cells of that layout. The output register of the completion channel
clocks while a beat is stalled, because ``cpl_ready`` selects a hold
multiplexer instead of gating the clock. At the peak workload the grade draws
68.92 mW at the typical corner (42.13 mW of it in the macros, against 60.64
and 37.59 mW for release 1.4's 800 MHz layout), and its worst rail drops
1.32% (9.26 mV) against the limit of 2.4%. Its maps are
``doc/ir_vdd_900.png`` and ``doc/ir_vss_900.png``. The macros' power is an
estimate, as at 800 MHz, and the grade's limits add 0.39 and 1.52 mW to each
``fakeram_256x64`` and ``fakeram7_64x256`` for their power at 900 MHz.

The grade's views are written by ``make grade-views`` into
``build/grade_900/views/``, with the same files and conventions as the 800
MHz block's, and its SDC files time ``clk`` at 1.111 ns in ``func`` and
``mbist``. On the layout of ``grade_full`` the slow model's
clock-to-output lies between 251 and 667 ps, and its minimum periods are
1,054 and 1,414 ps. A chip that holds both grades uses each grade's own
views.
