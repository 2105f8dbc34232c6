First placements of the whole design
====================================

The first placement ran the synthesized netlist of the 32-die RTL (commit
``0a1c0c7``, 68,027 cells) through the floorplan, scan swap, first global
placement, stitching of sixteen chains, timing repair with the slow and fast
corners and detailed placement, in about 50 s on 8 threads. Synthesis's own
timing report had shown -752 ps on the dequeue broadcast from the issue picker
into every queue of the die tracker, with nets of 132 loads left unbuffered.
Placement repair buffered them and the run ended at +59.7 ps of setup slack.

Two things in that run were wrong and were fixed before the next. The first
electrical repair ran before the constraints were read, so it buffered the
clock net. The repair now reads the constraints first and lifts the case
analysis only on the held test ports, so ``scan_en`` gets its buffer tree and
the clocks are left to the clock tree. The grid was also too thin: an
estimate of the static drop on the placed design at 126 mW, with the bumps as
the only feed, gave 24.9 mV on VDD (3.6%, against 2.4%), and a wide M7 pitch
left some register file macros without a VDD strap. M7 moved to a 5.4 um
pitch and M8 and M9 to 1.5 um straps at 5 um, which brought the estimate to
10.8 mV on VDD and 11.4 mV on VSS (at most 1.6%). These drop figures are the
project's estimates on a placed design with default activity and typical-only
macro views. Sign-off's ir check on the routed design decides.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Edges over 75% capacity
     - Drop VDD / VSS (mV)
   * - first grid, repair before constraints
     - +59.7
     - 895
     - 24.9 / 17.3
   * - dense M6 over every macro
     - +59.9
     - 2,963
     - 11.3 / 11.5
   * - M6 kept sparse over the return buffers
     - +59.2
     - 2,113
     - 11.3 / 11.5
   * - repair reads the constraints first
     - +72.5
     - 2,156
     - 10.8 / 11.4

The 24-die RTL with the core units' timing fixes (commit ``90d46a8``, 60,330
cells, 17,854 flops, 859 clock gates) placed at +148.1 ps of setup slack and 0
TNS in a 263.52 x 131.76 um outline, 58.9% used after repair. The fast-corner
hold slack before any hold repair is -12.2 ps, on scan inputs; hold is
repaired after the clock tree. The congestion estimate has no grid edge over
its real capacity.

Not run yet: clock tree, routing, hold repair, and sign-off's timing on
extracted parasitics.
