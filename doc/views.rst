Hand-off views
==============

Chip integration gets ``line_scheduler`` as a hard block, described by the
views below. ``make views`` writes them into ``build/views/`` from the routed
database, its extracted parasitics and the streamed GDS, and then reads every
view back in a fresh session, so a view that does not load fails the target.
The inputs default to the flow's final results and can be pointed elsewhere
with ``VIEWS_FROM`` (or ``VIEWS_ODB``, ``VIEWS_SPEF`` and ``VIEWS_GDS``).

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``line_scheduler.gds``
     - Layout, a copy of the flow's GDS
   * - ``line_scheduler.lef``
     - Abstract: outline, signal pins on the edges, one supply pin for each
       bump with its M9 straps, and every layer from M1 to M9 blocked over
       the block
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
   * - ``line_scheduler.sdc``
     - The functional constraints as the block is timed

How they are written
--------------------

Each timing model is written by a process of its own that loads only its
corner's libraries. We tried a fast model written in a session that held the
slow corner as well: its arcs came out right, but it carried the slow minimum
periods (1,219 and 1,336 ps in place of 978 and 804 ps for ``clk`` and
``ring_clk``). The read-back check catches that case, since it requires the
fast model's latest clock-to-output and its minimum periods to lie below the
slow model's.

The models and the SDC are written from ``constraints/views.sdc``, which reads
the functional constraints without their ``set_driving_cell`` line. A driving
cell on the clock port can be counted into every arc of a model, which would
make the top's hold checks against the block optimistic. On the routed design
below, models written with and without the driving cell came out identical,
so the filter is a safeguard. The top gives its own drivers and loads.

The kit has one set of extraction rules, so the flow extracts once and the same
SPEF serves both corners.

What a model holds
------------------

The models describe the functional mode only. ``test_mode`` and ``scan_en``
are held at 0 by case analysis, so they have no arcs, and there are no models
for scan shift or memory BIST. Each port has arcs to its own clock only
(``ring_*`` and ``scan_in[15]``/``scan_out[15]`` to ``ring_clk``, the rest to
``clk``), plus the reset arcs of the gated handshake outputs from ``rst_n`` and
``ring_rst_n``.

The model writer leaves out path exceptions that name ``-through`` or ``-to``. In these
constraints those are the bounds and hold waivers between ``clk`` and
``ring_clk``, which act on internal crossings only, so no boundary arc changes.

The arcs count from the block's clock pins, so every clock-to-output delay
holds the block's own clock insertion, which the models also give as clock tree
paths. Setup and hold checks at the inputs and the minimum periods include the
constraints' derates (5% on cells and wires, 10% on the macros). The
clock-to-output arcs and the clock tree paths are written without them, so
the top's own derate applies there.

The SDC refers each port budget to one register clock pin near the mean
clock arrival (``-reference_pin``), as the block is signed off.

The macros have typical timing only, which the flow reads at both corners.
Every figure on a path through a macro is therefore an **estimate**, in the
fast model as much as in the slow one. The GDS holds the three macro masters
as empty cells, because the kit ships no layout for them.

Checks of the target
--------------------

.. list-table::
   :header-rows: 1

   * - Session
     - Reads
     - Fails on
   * - One per corner
     - technology, cell and macro LEF, the block's LEF, that corner's model
     - no block in the LEF, signal pins or directions that differ between
       LEF and model, a fast model not faster than the slow one
   * - Netlists
     - cell Liberty at the slow corner, ``line_scheduler.v``, the SPEF and
       the SDC, then ``line_scheduler.pg.v``
     - a netlist that does not link, any warning while the SDC is read, an
       open supply pin

Each check was seen to fail once on a copy of the views with one fault: a
renamed pin in the fast model, an SDC line that matches no pin, five supply
pins left open in the netlist with supplies, and the fast model written with
both corners loaded. The GDS is copied and not read back.

Results
-------

The figures below come from the views that ``make signoff`` built from a clean
checkout of commit ``f2037ee`` (``runs/signoff_full.rst``), at 24 dies.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Clock-to-output, smallest slew and load (ps)
     - 318 to 731
     - 168 to 404
   * - Minimum period, ``clk`` / ``ring_clk`` (ps)
     - 1,211 / 1,254
     - 804 / 766
   * - Setup / hold WNS of the writing session, no driving cell (ps)
     - 38.9 / 29.4
     - 386.5 / 16.2
   * - Signal pins in LEF and model
     - 755
     - 755

Timing through the macros in these figures is an estimate. The plain netlist
holds 78,388 instances (423,239 fill and tap cells left out) and the netlist
with supplies 501,627.

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
   * - ``line_scheduler.gds``
     - 144,885,062
   * - ``line_scheduler.lef``
     - 122,239
   * - ``line_scheduler_slow.lib``
     - 1,959,241
   * - ``line_scheduler_fast.lib``
     - 2,033,518
   * - ``line_scheduler.v``
     - 10,417,082
   * - ``line_scheduler.pg.v``
     - 39,786,362
   * - ``line_scheduler.spef``
     - 124,404,333
   * - ``line_scheduler.sdc``
     - 285,522

No typical-corner model was written, since the flow times only the slow and
fast corners.
