Power grid
==========

The grid of ``line_scheduler`` is fed only from its VDD and VSS bumps. Rails
on M1 and M2 run along every cell row, M5 to M7 straps collect them, and wide
M8 and M9 straps spread the current between the bumps. Every strap is a VSS
and VDD pair, built by ``flow/floorplan.tcl`` from the values in
``flow/settings.tcl`` (part "Power grid").

Layers
------

Pitch is the distance from one strap of a net to its next, and share is the
part of the layer that both nets take together. The widths and pitches below
are those of the routed DEF of ``bea93a3``.

=====  ==========  ========  ========  ========  =====  ==========
Layer  Direction   Width     Pitch     Offset    Share  Joined to
=====  ==========  ========  ========  ========  =====  ==========
M1     vertical    0.018 um  rows      rows             M2
M2     horizontal  0.018 um  rows      rows             M1, M5
M5     vertical    0.12 um   2.7 um    0.3 um    8.9%   M2, M6
M6     horizontal  0.288 um  5.4 um    0.513 um  10.7%  M5, M7
M7     vertical    0.288 um  5.4 um    1.35 um   10.7%  M6, M8
M8     horizontal  1.5 um    5.0 um    1.0 um    60%    M7, M9
M9     vertical    1.5 um    5.0 um    bumps     60%    M8, bumps
=====  ==========  ========  ========  ========  =====  ==========

The macros' supply pins are on M4. Each macro gets M5 straps every 1.35 um
and M6 straps every 2.7 um, except the return buffers, whose M6 straps are
16.2 um apart because the 256-bit return path crosses them on M6.

Bumps and feed points
---------------------

Seven VDD and eight VSS bumps alternate in a checkerboard on a 50 um array,
with a VDD bump on the die centre. The M9 straps are phased to it, with a
VDD strap 1.25 um west of each bump column and a VSS strap 1.25 um east,
and each 16 um pad covers three straps of its net. Each bump feeds the grid
at three points on each of those straps, 6 um apart, which gives 63 VDD and
72 VSS feed points in ``signoff/bumps.toml``.

How the sizes follow from the current
-------------------------------------

The limit is 3% per rail at 1.25 times the peak workload's power, which is
the same as 2.4% at the workload's power. At 1.25 x 61.22 mW each rail
carries 109 mA, so a VDD bump carries 15.6 mA and a VSS bump 13.7 mA. We give
M8 and M9 M7's 0.401 ohm per square, because the kit gives them none. One
net's M8 straps then act as a sheet of 0.401 x 5.0 / 1.5 = 1.34 ohm per
square, against 7.5 ohm per square for its M7 straps, so M8 and M9 carry the
current sideways and M7 only brings it down.

Power at the peak workload
--------------------------

The figures come from the sign-off power and IR run of release 1.5's layout
(run ``record_1_5``, run record *Release 1.5*), at the peak workload window.
That is the steady part of the workload run (3,007 to 15,507 ns, 10,000 cycles
of clk at 1.25 ns), in which a request is offered every cycle over all dies
and lines return at the full rate. Activity covers every one of the 324,271
pins.

=========================  ========
Group                      mW
=========================  ========
Registers (sequential)     9.82
Logic (combinational)      8.98
Clock network              4.83
Macros, as counted         37.60
Total                      61.22
Of it leakage              1.32
=========================  ========

Each macro counts its Liberty power plus the ``power.macro_mw`` figure of
``signoff/line_scheduler.limits.toml``, so that it carries at least its
stated power. The register files' Liberty power already exceeds theirs. The
IR check applies the same per-instance figures.

=======================  =====  =========  =====  ===========  ======
Macro                    Count  Liberty    Added  Counted      Stated
=======================  =====  =========  =====  ===========  ======
``fakeram7_64x256``      4      2.28       1.35   3.63         3.5
``fakeram_256x64``       2      2.29       0.35   2.64         2.5
``fakeregfile_128x64``   4      4.45-4.47  0      4.45-4.47    2.0
=======================  =====  =========  =====  ===========  ======

All figures are in mW per instance.

Static drop
-----------

====  ==========  ========  =====  =======  ==================================
Rail  Worst drop  Of 0.7 V  Limit  Verdict  Worst place
====  ==========  ========  =====  =======  ==================================
VDD   8.34 mV     1.19%     2.4%   pass     ``u_table_bank1_low.u_macro``
VSS   8.27 mV     1.18%     2.4%   pass     ``u_table_bank0_low.u_macro``
====  ==========  ========  =====  =======  ==================================

The worst drop sits in the row of register files at the north edge, which
draw 4.5 mW each through 8.36 um wide macros. The result is an estimate,
because the macros' power is a stated figure and the drop is static at the
typical corner only.

On the routed design of ``f2037ee``, our estimate (``make ir``) gave 9.7 mV
on VDD and 10.5 mV on VSS, where sign-off's ir check gave 8.33 and 8.26 mV. Both solve the same grid with the same resistances and the same
instance powers. The difference comes from the two grid solvers, which agree
within 5% on the mean drop but put more drop at the macro pins and in the
channels between the register files, and to a small part from our 0.1 um feed
points. The run record *Power and IR drop at the peak workload* gives the
figures.

The maps show each cell's drop in 1 um bins, with the macro outlines, the
feed points and the worst place. ``make ir-maps`` draws them from the voltage
files of a sign-off run.

.. image:: ir_vdd.png
   :alt: VDD static drop over the die at the peak workload power

.. image:: ir_vss.png
   :alt: VSS static drop over the die at the peak workload power
