Hand-off views
==============

Chip integration gets ``line_scheduler`` as a hard block, described by the
views below. ``make views`` writes them into ``build/views/`` from the flow's
routed database in ``build/flow/``, its extracted parasitics and the streamed
GDS, and then reads each view other than the GDS back in a fresh process, so a
view that does not load fails the target.
The inputs default to the flow's final results and can be pointed elsewhere
with ``VIEWS_FROM`` (or ``VIEWS_ODB``, ``VIEWS_SPEF`` and ``VIEWS_GDS``).
``make check-views`` then compares the timing models with the routed block.
The views in ``build/views/`` are the ones handed over, and the project's own
checks read them there.

The 900 MHz grade gets the same views and checks from its own routed layout
with ``make grade-views``, which writes them into ``build/grade_900/views/``.
Its functional and BIST constraints are those in ``constraints/grade_900/``,
whose views files set ``views_mode_dir`` to their folder before they read
``constraints/views.sdc``. Shift and capture are the block's. The read-back
compares slack only, so the target also requires the func and mbist SDC to
time ``clk`` at the grade's 1,111 ps.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``line_scheduler.gds``
     - Layout, a copy of the flow's GDS
   * - ``line_scheduler.lef``
     - Abstract for the chip floorplan: outline, signal pins on the edges,
       one supply pin for each bump, M1 to M7 blocked over the block, and the
       supply straps on M8 and M9
   * - ``line_scheduler_slow.lib``
     - Timing model at the slow corner (SS, 0.63 V, 100 C)
   * - ``line_scheduler_fast.lib``
     - Timing model at the fast corner (FF, 0.77 V, 0 C)
   * - ``line_scheduler.v``
     - Netlist for timing and simulation, without fill, decap and tap cells
   * - ``line_scheduler.pg.v``
     - Netlist with supply connections and every instance, for LVS at the top
   * - ``line_scheduler.spef``
     - Parasitics of the routed block
   * - ``line_scheduler_func.sdc``
     - Functional constraints as the block is timed
   * - ``line_scheduler_shift.sdc``
     - Scan shift constraints as the block is timed
   * - ``line_scheduler_mbist.sdc``
     - Memory BIST constraints as the block is timed
   * - ``line_scheduler_capture.sdc``
     - Scan capture constraints as the block is timed

The abstract
------------

The abstract gives the chip what it needs to place the block and route over
it. Signals inside the block use M1 to M7, so these layers are blocked over
the whole outline (263.52 x 131.76 um). M8 and M9 carry only the power grid,
and there the abstract holds the straps' shapes as obstructions, so the
chip can route in the gaps between them.

=====  ============================================  ============================
Layer  Pins                                          Obstructions
=====  ============================================  ============================
M1-M3  none                                          whole outline
M4     west and east signal pins                     whole outline
M5     north signal pins                             whole outline
M6     west and east signal pins                     whole outline
M7     north signal pins                             whole outline
M8     none                                          53 straps, 1.5 um wide
M9     15 bump pins, three 1.5 x 16 um shapes each   104 straps, 1.5 um wide
=====  ============================================  ============================

The M8 straps run east to west and the M9 straps north to south, a VSS and a
VDD strap every 5 um, which leaves a 1 um gap between neighbouring straps.
Each bump pin (``VDD_bump_0`` to ``_6``, ``VSS_bump_0`` to ``_7``) is the part
of the M9 straps under its 16 um pad, as the floorplan makes it, so the pins
lie inside the M9 obstructions. The bump positions are tabled in *Line
scheduler integration notes*, section Power and bumps.

How they are written
--------------------

Each timing model is written by a separate process that loads only its
corner's libraries. On the layout of the first routing run (``route_24``) we
tried a fast model written in a process that held the slow corner as well. Its
arcs came out right, but it carried the slow minimum periods (1,219 and 1,336
ps in place of 978 and 804 ps for ``clk`` and ``ring_clk``). The trial was not
repeated on the current layout. The read-back check catches that case, since
it requires the fast model's latest clock-to-output and its minimum periods to
lie below the slow model's.

Each mode's SDC is also written by a separate process, at the slow corner,
with the tree marked built. The SDC then refers each port budget to one
register clock pin near the mean clock arrival (``-reference_pin``), as the
block is signed off. ``constraints/views.sdc`` reads the functional
constraints without their ``set_driving_cell`` line, and
``constraints/views_shift.sdc``, ``views_mbist.sdc`` and ``views_capture.sdc``
do the same for the other three modes. A driving cell on the clock port can be
counted into every arc of a model, which would make the top's hold checks
against the block optimistic. On the layout of ``route_24``, models written
with and without the driving cell came out identical, so the filter is a
safeguard. The top gives its own drivers and loads.

The abstract is written with every layer in use blocked over the die, and the
M8 and M9 blockages are then replaced with the supply nets' shapes on those
layers, taken from the routed database.

The kit has one set of extraction rules, so the flow extracts once and the same
SPEF serves both corners.

What a model holds
------------------

The models describe the functional mode only. ``test_mode`` and ``scan_en``
are held at 0 by case analysis, so they have no arcs, and there are no models
for scan shift, scan capture or memory BIST. Each port has arcs to its clock only
(``ring_*`` and ``scan_in[15]``/``scan_out[15]`` to ``ring_clk``, the rest to
``clk``), plus the reset arcs of the gated handshake outputs from ``rst_n`` and
``ring_rst_n``.

The model writer leaves out path exceptions that name ``-through`` or ``-to``.
In these constraints those are the bounds and hold waivers between ``clk`` and
``ring_clk``, which act on internal crossings only, so no boundary arc changes.

The arcs count from the block's clock pins, so each clock-to-output delay
holds the block's clock insertion, which the models also give as clock tree
paths. Setup and hold checks at the inputs and the minimum periods include the
constraints' derates (5% on cells and wires, 10% on the macros). The
clock-to-output arcs and the clock tree paths are written without them, so
the top's derate applies there.

The asynchronous inputs (``rst_n``, ``ring_rst_n`` and ``mbist_start``) are
bounded inside the block to one period without clock latency. A model folds
the clock insertion into every check, so it cannot state such a bound. Each
of these inputs gets one setup arc, which at the slow corner comes out
looser than the bound by the insertion of its registers (160 ps for
``rst_n``, 141 ps for ``ring_rst_n`` and 185 ps for ``mbist_start`` on the
older layout of ``f2037ee``, not measured again on the current one), and the
resets' recovery checks at their synchronizers have no arc. The
block's sign-off holds these bounds, so the top must not read them from
the model.

The macros have typical timing only, which the flow reads at both corners.
Every figure on a path through a macro is therefore an **estimate**, in the
fast model as much as in the slow one. The Liberty check below cannot see an
error there, because both of its sides read the same typical macro views. The
GDS holds the three macro masters as empty cells, because the kit ships no
layout for them.

Liberty check
-------------

``make check-views`` times each corner's model against the routed block,
each side in a separate process that loads only that corner. The block side
reads ``line_scheduler.v``, its SPEF and the cells' and macros' Liberty of the
corner. The model side reads the model alone and instantiates it as
``u_block`` in a wrapper whose ports join its pins one to one. Both read
``line_scheduler_func.sdc``, with two changes, because the wrapper holds no
register pins, cells or nets of the block:

- every ``-reference_pin`` is left out on both sides, so the port budgets
  count from the clock port's edge.
- on the model side, the commands that name the block's pins, cells or nets
  (the BIST select's case analysis and the macro derates) and
  ``current_design`` are left out. The model has them built in.

For every input the check takes the worst setup and hold slack of its checks,
and for every output the latest and earliest arrival, each by path group. A
figure may differ by **10 ps** between the two sides. That is the hold
uncertainty of both clocks, the smallest margin in the constraints, and a
model that is off by more would use it up. The check fails on any figure past
that, on a port or a figure that one side lacks, on a port that neither side
times unless it is a clock or held by case analysis, and on any report line,
constraint warning or figure that it cannot read. The input checks of the
asynchronous inputs are not compared, for the reason given above. Their reset
arcs to the outputs are.

Note that the slacks in these tables are not sign-off slacks. With the budgets
counted from the clock port, the clock insertion counts against an input's
hold slack, which comes out negative on nearly every input, on both sides
alike.

The largest differences below come from run ``record_1_5`` (run record
*Release 1.5*), in ps, model minus block. Each corner compares 1,473 figures:
366 setup and 366 hold slacks, and 373 late and 368 early arrivals.

========  ======  =====================  ==========  ==========  ==========
Corner    Figure  Port                   Block       Model       Difference
========  ======  =====================  ==========  ==========  ==========
slow      setup   ``ring_in_data[8]``    5,332.492   5,332.190   -0.302
slow      hold    ``data_payload[138]``  -78.865     -78.870     -0.005
slow      late    ``cpl_data[175]``      655.966     656.925     0.959
slow      early   ``scan_out[13]``       587.705     587.193     -0.512
fast      setup   ``ring_in_data[8]``    5,537.339   5,537.210   -0.129
fast      hold    ``data_id[5]``         -84.475     -84.480     -0.005
fast      late    ``cpl_error``          441.626     442.162     0.536
fast      early   ``scan_out[10]``       360.775     360.506     -0.269
========  ======  =====================  ==========  ==========  ==========

The full tables are ``build/views/liberty/liberty_slow.rpt`` and
``liberty_fast.rpt``.

Checks of the target
--------------------

.. list-table::
   :header-rows: 1

   * - Process
     - Reads
     - Fails on
   * - Abstract
     - the routed database, then in a fresh database the technology LEF and
       the block's LEF alone
     - an outline other than the routed die and the frozen 263.52 x
       131.76 um, any pin missing, added or differing in direction, use,
       layer or shape, a layer up to M7 not blocked over the outline, M8 or
       M9 obstructions other than the supply shapes of the layout
   * - One per corner
     - technology, cell and macro LEF, the block's LEF, that corner's model
     - no block in the LEF, signal pins or directions that differ between
       LEF and model, a fast model not faster than the slow one
   * - One per mode
     - cell Liberty at the slow corner, ``line_scheduler.v``, the SPEF and
       that mode's SDC
     - any warning while the SDC is read, a setup or hold WNS other than
       that of the writing process
   * - Netlists
     - cell Liberty at the slow corner, ``line_scheduler.v`` and the SPEF,
       then ``line_scheduler.pg.v``
     - a netlist that does not link, an open supply pin

Each check was seen to fail once on a copy of the views with one fault: a
renamed pin in the fast model, an SDC line that matches no pin, five supply
pins left open in the netlist with supplies, and the fast model written with
both corners loaded. ``make check-views-cases`` repeats four more: the slow
model with the setup arc of ``req_valid`` raised by 150 ps, which the Liberty
check reports as a miss of -150.0 ps, and abstracts with ``cmd_credit``
removed, with ``cmd_credit`` moved 1 um north, and with the outline 0.54 um
higher, each of which the abstract check rejects. The GDS is copied and not
read back.

Results
-------

The figures below come from ``make views`` in run ``record_1_5`` (run record
*Release 1.5*), on the routed design of commit ``4c2445f`` at 24 dies.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Clock-to-output, smallest slew and load (ps)
     - 252 to 723
     - 136 to 449
   * - Minimum period, ``clk`` / ``ring_clk`` (ps)
     - 1,164 / 1,206
     - 799 / 752
   * - Setup / hold WNS of the writing process, no driving cell (ps)
     - 27.5 / 24.9
     - 256.9 / 8.5
   * - Signal pins in LEF and model
     - 755
     - 755

Timing through the macros in these figures is an estimate. The plain netlist
holds 73,860 instances (433,045 fill and tap cells left out) and the netlist
with supplies 506,905.

Each mode's SDC reads back on the plain netlist with the WNS of its writing
process, at the slow corner and without the driving cell:

=======  ===============  ==============
Mode     Setup WNS (ps)   Hold WNS (ps)
=======  ===============  ==============
func     27.51            24.90
shift    5,063.82         24.90
mbist    27.51            24.90
capture  5,063.82         24.90
=======  ===============  ==============

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
   * - ``line_scheduler.gds``
     - 149,644,456
   * - ``line_scheduler.lef``
     - 127,955
   * - ``line_scheduler_slow.lib``
     - 1,890,559
   * - ``line_scheduler_fast.lib``
     - 1,961,442
   * - ``line_scheduler.v``
     - 10,192,944
   * - ``line_scheduler.pg.v``
     - 40,038,924
   * - ``line_scheduler.spef``
     - 129,533,176
   * - ``line_scheduler_func.sdc``
     - 282,594
   * - ``line_scheduler_shift.sdc``
     - 283,524
   * - ``line_scheduler_mbist.sdc``
     - 282,514
   * - ``line_scheduler_capture.sdc``
     - 283,524

No typical-corner model was written, since the flow times only the slow and
fast corners.
