Power grid
==========

The grid of ``line_scheduler`` is fed only from its VDD and VSS bumps. Rails
on M1 and M2 run along every cell row, M5 and M6 straps collect them over the
logic, and M7, M8 and M9 straps carry the current up to the bumps. M8 and M9
hold power only, so we make their straps wide. The macros get denser M5 and
M6 straps of their own. Every strap is a VSS and VDD pair, and the scripts
that build it are ``flow/settings.tcl`` (part "Power grid") and
``flow/floorplan.tcl``.

Layers
------

Pitch is the distance from one strap of a net to its next. Share is the part
of the layer that both nets take together.

=====  ===========  =========  ==========  ===========  =====  ===================
Layer  Direction    Width      Pitch       Offset       Share  Joined to
=====  ===========  =========  ==========  ===========  =====  ===================
M1     vertical     0.018 um   rows        rows                M2
M2     horizontal   0.018 um   rows        rows                M1, M5
M5     vertical     0.12 um    2.7 um      0.3 um       8.9%   M2, M6
M6     horizontal   0.288 um   5.4 um      0.513 um     10.7%  M5, M7
M7     vertical     0.288 um   5.4 um      1.35 um      10.7%  M6, M8
M8     horizontal   1.5 um     5.0 um      1.0 um       60%    M7, M9
M9     vertical     1.5 um     5.0 um      bumps        60%    M8, bumps
=====  ===========  =========  ==========  ===========  =====  ===================

The M1 and M2 rails follow the 0.27 um rows, so each net has a rail every
0.54 um, and a cell is never more than 1.35 um from an M5 strap of either net.
The via arrays at the M6 to M7 and M8 to M9 crossings use a cut pitch of
0.078 um and 0.114 um.

The main sizes follow from the current. At 1.25 times the workload's power
(77.0 mW, below) each rail carries 77.0 mW / 0.7 V = 110 mA, which is 15.7 mA
for each of the seven VDD bumps and 13.8 mA for each of the eight VSS bumps.
The kit gives M8 and M9 no resistance, so we take M7's 0.401 ohm per square
for them. One net's straps on M8 then act as a sheet of 0.401 x 5.0 / 1.5 =
1.34 ohm per square in the east-west direction, and M9 the same north to
south. For comparison, one net's M7 straps give 0.401 x 5.4 / 0.288 = 7.5 ohm
per square, so M8 and M9 spread the current between the bumps and M7 only
carries it down.

The M9 straps repeat every 5 um from the die centre. A VDD strap lies 1.25 um
west of each bump column and a VSS strap 1.25 um east of it, so every 16 um
bump pad covers three straps of its own net.

Macro grids
-----------

The macros' supply pins are on M4. Their grids join M4 to M5, M5 to M6 and
M6 to M7, and the core's M7, M8 and M9 straps pass over them.

======================  =====  ===============  ===========  ===========
Macro                   Count  Size (um)        M5 straps    M6 straps
======================  =====  ===============  ===========  ===========
``fakeregfile_128x64``  4      8.36 x 33.6      0.12 / 1.35  0.288 / 2.7
``fakeram_256x64``      2      16.72 x 42.0     0.12 / 1.35  0.288 / 2.7
``fakeram7_64x256``     4      33.25 x 46.8     0.12 / 1.35  0.288 / 16.2
======================  =====  ===============  ===========  ===========

Straps are given as width / pitch in um. The M5 straps are twice as dense as
the core's, since each macro draws its current through a few pins. Over the
return buffer macros M6 has one strap pair every 16.2 um only, three times
the core's pitch, because M6 is the only horizontal routing layer over them
and the 256-bit return path crosses them on it. Each buffer draws about 5 mA
at its stated 3.5 mW.

Bumps and feed points
---------------------

Fifteen bumps, seven VDD and eight VSS, alternate in a checkerboard on a
50 um array centred on the outline, with a VDD bump at the centre. Their
positions are tabled in *Line scheduler integration notes*, section Power and
bumps. Each bump is modelled as feed points on the M9 straps under its pad,
three on each of the three straps of its net, 6 um apart. That gives 63 VDD
and 72 VSS feed points. ``make bumps`` writes them into
``signoff/bumps.toml`` from the bump pins of the floorplan, and both the
sign-off command and our estimate read them from there.

IR estimate
-----------

The sign-off command's own power and ir checks cannot run on this design yet
(``signoff/pending`` gives the reason), so ``make ir`` runs the project's
estimate on the routed database. It runs the
testbench's workload (``+test=workload``) on the final netlist and takes every
net's toggle count and high time over the workload's steady state, the
10,000 cycles in which the bench measures 500 lines per 1,000 cycles with a
request offered every cycle. The power is computed at the typical corner
(0.7 V, 25 C) with the extracted parasitics. Each macro counts its Liberty
power plus its stated figure (2, 2.5 and 3.5 mW) less the Liberty power of
its clock pins, which is what sign-off counts. The register file's two clock
pins give 4.3 mW, above its 2 mW, so it keeps its Liberty power. Every
instance's power is then scaled by 1.25, and the drop of each rail is solved
with the feed points as its only sources and compared with 3%. Static drop is
linear in current, so this is the same test as 2.4% at the workload's own
power, the bar of sign-off's ir check.

The target writes the map of every cell's supply voltage to
``build/ir/VDD.voltage.csv`` and ``VSS.voltage.csv``, the summary to
``build/ir/ir.rpt`` and a picture of each rail. It fails on a miss and on any
input, figure or step that is missing. ``make ir-cases`` runs the estimate
with the feed points of one bump of each net and passes only when that is
reported as a miss, and ``make ir-doc`` copies the pictures here.

Results
-------

These figures come from ``make ir`` in the clean-checkout ``make signoff`` of
commit ``f2037ee`` (``runs/signoff_full.rst``), on the routed design of the
frozen RTL. They are estimates, since the macros' power is
a stated figure and their views are typical only.

=======================================  ==============
Power at the workload                    mW
=======================================  ==============
Registers (sequential)                   9.6
Logic (combinational)                    9.4
Clock network                            5.0
Macros, Liberty                          31.6
Macros, as counted                       37.6
Total, as counted                        61.6
Analysed, 1.25 x total                   77.0
=======================================  ==============

====  ==========  ============  =====  =======  ==================================================
Rail  Worst drop  Of 0.7 V      Limit  Verdict  Worst place
====  ==========  ============  =====  =======  ==================================================
VDD   12.1 mV     1.73%         3%     PASS     ``u_table_bank1_low.u_macro`` at (116.8, 115.1) um
VSS   13.1 mV     1.87%         3%     PASS     clock buffer of ``u_table_bank0_low`` at (85.2, 129.6) um
====  ==========  ============  =====  =======  ==================================================

At the workload's own power the drops are 9.7 and 10.5 mV (1.38% and 1.50%)
against sign-off's 2.4%. The average drop is 3.0 mV on VDD and 2.7 mV on VSS.
The worst drop is local, in the row of register files at the north edge,
which draw 4.5 mW each on 8.36 um wide macros. With one bump of each net left,
the same design reports 93.1 mV on VDD and 134.0 mV on VSS, a miss.

The pictures show each cell's drop in 1 um bins over the die, with the macro
outlines and the feed points. The macros stay blank, except for one point at
each macro's centre, where the voltage file reports its supply pin.

.. image:: ir_vdd.png
   :alt: VDD static drop over the die

.. image:: ir_vss.png
   :alt: VSS static drop over the die

What the estimate leaves out
----------------------------

- The macros' internal grids. Their abstracts carry supply pins but no grid,
  so each macro counts as one load of its stated power.
- The return buffer macros are not accessed in the workload's steady state,
  because every beat takes the bypass while the buffer is empty. They count
  with their stated 3.5 mW all the same.
- Glitches, since the netlist run has no delays. 2,868 nets stay unknown for
  the whole window (registers never written and the unread buffer outputs),
  and they count as still.
- Other corners, the shift and memory BIST modes, and dynamic drop.
- The package, the bumps and the chip's own distribution, whose drop comes on
  top of this block's 3%.
- The real resistance of M8 and M9, which are thicker than M7 in the
  process, so their share is overstated here. Current density is not checked.
