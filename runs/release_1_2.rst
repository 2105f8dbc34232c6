Release 1.2
===========

Release 1.2 is commit ``81558bf``. It is release 1.1's routed layout with the
read-bound ECO (*Release 1.2 ECO*). Its run, ``release_1_2``, was ``make
signoff SIGNOFF_ARGS=--release`` on a fresh clone of that commit with
``build/`` empty. It rebuilt synthesis and release 1.1's layout to GDS and
its views, synthesized the patched RTL, made the ECO on the rebuilt layout,
wrote the ECO's GDS and views, ran the sign-off command with ``--release`` on
``signoff/line_scheduler_eco.toml``, and then ran the project's own checks on
the ECO's layout, netlist, views and patched RTL. The signoff/pending list is
empty, so nothing was open.

A first release run on ``58e65f3`` was stopped after its design check failed:
``make signoff`` did not build the patched copy of the testbench, which
existed only in the working build (``fail files: 1 named files do not exist:
build/eco/tb/reference_model.sv``). ``81558bf`` adds it to the target's
prerequisites and changes nothing else.

The sign-off command ended with **SIGNOFF PASS** (30 checks passed, among
them ``frozen``, ``goals`` with the four goals on the frozen figures, and
``record``, which compared 21 figures with ``runs/signoff.csv``; antenna,
rebuilt, levels and faults do not apply):

.. code-block:: text

   PASS  design       14 of 14 items passed, 292 s
   PASS  equiv        6 of 6 items passed, 360 s
   PASS  frozen       6 of 6 items passed, 390 s
   PASS  slack        84 of 84 items passed, 2766 s
   PASS  gatesim      24 of 24 items passed, 5095 s
   PASS  drc          3 of 3 items passed, 5106 s
   PASS  mutants      2 of 2 items passed, 5371 s
   PASS  exceptions   3 of 3 items passed, 5768 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS line_scheduler_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1's layout
--------------------

The rebuilt DEF, GDS and netlist of release 1.1 matched the hashes of the
``release_1_1`` run (``make base-unchanged``)::

   build/flow/6_final.def: OK
   build/flow/6_final.gds: OK
   build/flow/6_final.v: OK

The configuration of release 1.1 (``make signoff-base``) was not run whole in
this session. Its lock, design, size, structure and placement checks passed
on the rebuilt layout (``--only``, SIGNOFF PARTIAL), and its last whole run
is ``release_1_1`` on the same layout.

Figures
-------

.. list-table:: Release 1.1 (``release_1_1``) and release 1.2 (``release_1_2``)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup in func and mbist, SS and FF
     - +73.5 ps, +320.1 ps
     - +77.5 ps, +322.5 ps
   * - Setup in shift and capture, SS and FF
     - +4.875 ns, +5.303 ns
     - +4.875 ns, +5.303 ns
   * - Hold in every mode, SS and FF
     - +50.9 ps, +17.6 ps
     - +50.9 ps, +17.6 ps
   * - Synthesized and final cells
     - 60,760 and 69,989
     - 62,350 and 71,962
   * - Cell area, utilization
     - 12,186 um2, 60.8%
     - 12,365 um2, 61.3%
   * - Power, worst static drop
     - 60.55 mW, 1.19% (8.31 mV)
     - 60.64 mW, 1.19% (8.31 mV)
   * - Clock-pin slew, port skew
     - 42.2 ps, 24.7 ps
     - 42.3 ps, 24.4 ps
   * - Flops capturing an unknown in scan capture
     - 757
     - 0
   * - Cells added, removed, resized, moved; nets rerouted
     - n/a
     - 1,973, 9, 0, 0; 5,144
   * - Mutants killed, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20

The release's figures equal those of ``eco_signoff`` (*Release 1.2 ECO*) to the
precision shown, but for the wire length (810,965 um against 810,923) and nets rerouted
(5,144 against 5,136), which the final stage's extra route changed.

Own checks and time
-------------------

Every own check passed on the ECO's layout, netlist, views and patched RTL,
each with its bad inputs, among them ``make scan-capture`` with no unknown
captured in 16 patterns (``scan-capture: simulation complete, 16 patterns,
1146 shifts each, 0 unknown captures in all``), ``gate-cases`` with release
1.1's netlist as its fifth bad input, and ``base-unchanged``. The target
exited with 0 after 130 minutes: 15 for synthesis, release 1.1's layout, the
ECO and both sets of views, 96 for the sign-off command and 18 for the own
checks. The own checks took 5 minutes more than at release 1.1, mostly in the
scan capture of release 1.1's netlist as a bad input.

``make eco-picture`` on the release run's ECO layout drew the README's
picture.
