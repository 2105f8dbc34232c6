First clock tree, route and GDS
===============================

The placed 24-die design (RTL commit ``90d46a8``) went through the clock
tree, repair on the tree, global and detailed routing, fill and the GDS
stream in about three minutes on 8 threads.

Four runs decided the stages as committed. The first tree gave each macro's
clock buffer the size of its nearest leaf, and a register file's clock pin
(two pins of 25 fF) reached 83.5 ps of slew. A fixed BUFx12f buffer per macro
brought the worst clock pin to 59.6 ps at the slow corner. Without buffers at
the ports the outputs had 538 ps of slew and setup read -359 ps at global
route. Buffering every switching port at the start of the tree stage took it
to -20 ps before repair. Detailed routing left three markers at
``rdata_out[0]`` of ``u_table_bank0_high``, where a via from M5 landed 24 nm
from the end of the macro's supply stripe. A blockage over each macro's pin
column on M5 during detailed routing, removed afterwards, leaves none. The
first sign-off subset found -386.6 ps of setup in the ``mbist`` mode from the
BIST select's fanout into ``u_buffer0``'s write data, which repair had never
seen because the functional case analysis held the select. Repair now runs
with that case lifted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ps)
     - Hold WNS slow / fast (ps)
     - Notes
   * - tree
     - n/a
     - n/a
     - latency 260 to 296 ps, skew 36 ps
   * - repair on the tree
     - +54.9 / 0
     - 31.8 / 15.0
     - 7,004 hold buffers, mostly on scan-in paths
   * - global route, before repair
     - -228.7 / -5,798
     - 22.7 / 5.0
     -
   * - global route
     - +15.0 / 0
     - 40.5 / 15.0
     - no edge over its real capacity
   * - final, extracted
     - +25.1 / 0
     - 37.9 / 12.5
     - 0 router markers, 816,527 um of wire, 62% used

Sign-off's slack, clocks and electrical checks on the final layout (flow
commit ``4009a31``, all three modes, slow, typical and fast corners) gave:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   FAIL  electrical   slew/func/SS: 24 pins over (at most 0.32 ns)
   figures: setup_slack_ns=+0.0562 hold_slack_ns=+0.0119, clock_slew_ps=43.9 (typical), port_skew_ns=0.0286

The slew misses sit on nets that run between the pin channels of the return
buffer macros, across the macros, where no buffer can stand; detailed routing
detours them to about 300 um on low metal. A wider margin on slew and
capacitance only lowered the worst pin from 532 to 396 ps. The fix belongs in
the floorplan or placement (keep that logic in one channel, or widen the
channels), and is open. Drc, lvs, grid, ir and power were not run in this
pass. A later run of the whole command on the same layout passed drc, lvs and
grid, and could not run power and ir (*Design review*, finding P10). Its
lines are in ``signoff_first_pass.txt`` beside this record.
