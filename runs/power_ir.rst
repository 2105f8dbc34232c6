Power and IR drop at the peak workload
======================================

The sign-off command's power and ir checks ran twice on the routed database of
commit ``f2037ee``, both at the typical corner in mode func with clk at
1.25 ns. The first run counted the whole workload run. The second counts only
its steady window, in which a request is offered every cycle over all dies and
lines return at the full rate, and that window is the one the limits now name.

==========================  ================  ========  ==============  ==============
Run                         Window (ns)       Power     VDD drop        VSS drop
==========================  ================  ========  ==============  ==============
Whole workload run          0 to 18,261.9     59.91 mW  8.27 mV, 1.18%  8.21 mV, 1.17%
Peak workload window        3,087 to 15,587   61.19 mW  8.33 mV, 1.19%  8.26 mV, 1.18%
==========================  ================  ========  ==============  ==============

The window adds 1.3 mW, nearly all of it switching and internal power of the
logic. The clock network and the macros stay at 4.9 and 37.6 mW. The report
of the second run reads::

    total        61.19 mW on the run test=workload, mode func, corner TT
    annotated    100 % (at least 95), of 328612 pins
    drop/VDD     1.19 % (at most 2.4), 8.33 mV at u_table_bank1_low.u_macro (116.78, 115.104)
    drop/VSS     1.1794 % (at most 2.4), 8.26 mV at u_table_bank0_low.u_macro (91.42, 114.72)

Of the 61.19 mW, 42.83 are internal, 10.95 switching and 1.31 leakage power,
all from Liberty. The other 6.10 mW are the ``power.macro_mw`` figures, which
lift each macro to at least its stated power.

=======================  =====  =================  =====  =================  ======
Macro                    Count  Liberty (mW)       Added  Counted (mW)       Stated
=======================  =====  =================  =====  =================  ======
``fakeram7_64x256``      4      2.28               1.35   3.63               3.5
``fakeram_256x64``       2      2.29               0.35   2.64               2.5
``fakeregfile_128x64``   4      4.45 to 4.47       0      4.45 to 4.47       2.0
=======================  =====  =================  =====  =================  ======

Comparison with the own estimate
--------------------------------

``make ir`` reported 12.1 mV on VDD and 13.1 mV on VSS at 1.25 x 61.6 mW,
which is 9.7 and 10.5 mV (1.38% and 1.50%) at the workload's own power. That
is 16% above sign-off on VDD and 27% on VSS. Both read the same grid, the same
63 and 72 feed points and nearly the same instance powers, since the estimate
counts each macro as Liberty plus its stated power less its clock pins, which
lands within 0.01 mW of sign-off's figures.

To find the cause we ran the estimate's solver set-up on short diagnostic
runs, changing one input at a time towards sign-off's. Every row below uses
sign-off's own per-instance powers (61.19 mW) at x1.0.

==========================================================  =======  =======
Set-up                                                      VDD      VSS
==========================================================  =======  =======
Estimate's set-up: router's solver, 0.1 um feed points      9.70 mV  10.5 mV
Sign-off's sheet and via resistances set on the layers      9.70 mV  10.5 mV
Feed points as 1.5 um squares                               9.41 mV  10.3 mV
Feed points as pins in place of a source file               9.41 mV  10.3 mV
Grid read from the routed DEF, with no Liberty loaded       9.41 mV  10.3 mV
Same inputs in OpenROAD's solver, which sign-off runs       8.33 mV  8.26 mV
==========================================================  =======  =======

The resistances are not the cause. The kit's per-length values of M1 to M7
and the vias come out as the same sheet values that sign-off sets (M1 1.268,
M7 0.401 ohm per square, V1 17.2 ohm), and our M8 and M9 value equals its
0.401. The 0.1 um feed points add 3% on VDD and 2% on VSS. The rest, 13% on
VDD and 25% on VSS, is the solver. The two agree on the mean drop (2.19
against 2.26 mV on VDD, 2.04 against 2.06 mV on VSS) and in the middle band
of the die, but the router's solver puts more drop at the macros' supply
points and in the 8.6 um channels between the register files. Its worst VSS
point is a filler cell in the channel between ``u_table_bank0_high`` and
``u_table_bank0_low`` at (85.2, 129.6) um, 10.3 mV against sign-off's
8.1 mV there. The own estimate is therefore the more pessimistic of the two,
and we keep it as ``make ir`` for comparison only, since sign-off judges the
drop.

Open points
-----------

- How each solver spreads a macro's current over its supply pins was not
  read from either tool, only inferred from where the maps differ.
- With Liberty loaded before the grid, OpenROAD's solver reported a drop of
  406 mV on VDD on the same inputs. We did not follow this up, because
  sign-off loads no Liberty in its IR step.
- The current files and electromigration were not compared.
