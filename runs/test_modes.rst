Scan capture and the test-mode paths
====================================

Release 1.0 signed off the functional, scan shift and memory BIST modes. Scan
capture (``test_mode`` high, ``scan_en`` low) had no constraint mode, so the
paths that the reset bypass opens in it were not timed. This record adds the
``capture`` mode, reads the test-mode paths class by class, and lists what a
capture can load as unknown. The layout is release 1.0's, rebuilt from a clean
build folder at ``275187a``. The rebuilt DEF is byte-identical to the release
run's, so every figure here holds for ``bf3bc20`` as well.

The capture mode
----------------

``constraints/capture.sdc`` is the shift mode with ``scan_en`` at 0. Both
clocks run at 100 MHz, every port has 40% of its clock (4 ns) and every
output 10 fF, and the BIST select is left free because it is a scan flop that
the pattern loads. The common constraints keep the resets' bound of one
period and their dropped hold checks. In capture the reset bypass takes
``rst_n`` and ``ring_rst_n`` straight to the synchronous clears and the clock
gates' enables, so the sign-off configuration has a crossing entry of scheme
``other`` for both pins in the ``capture`` mode, which comes ahead of the
functional entries there. Run ``capture_mode``, the sign-off command's timing
and crossing checks (``--only timing,crossings``) on this layout with the new
mode, passed:

.. code-block:: text

   PASS  crossings    14 of 14 items passed, 178 s
           note: listed with a reason, and not verified: other/rst_n, other/rst_n#2
   PASS  parasitics   3 of 3 items passed, 789 s
   PASS  electrical   25 of 25 items passed, 790 s
   PASS  slack        84 of 84 items passed, 793 s
   PASS  corners      17 of 17 items passed, 793 s
   PASS  exceptions   3 of 3 items passed, 2740 s
   PASS  constrained  33 of 33 items passed, 2742 s
   PASS  clocks       32 of 32 items passed, 2742 s
   PASS  sdc          39 of 39 items passed, 2744 s

The capture mode's worst slacks, with 5% OCV and the uncertainty, in ns:

======  =======  =======
Corner  Setup    Hold
======  =======  =======
SS      +4.875   +0.051
TT      +5.151   +0.032
FF      +5.303   +0.018
======  =======  =======

Scan shift gives the same figures. The worst hold path is the functional
mode's too, a shift path between two MSHR file registers
(``u_mshr_file.ports[1].slot_value[14]`` to ``slot_value[17]``), whose scan
input keeps its hold check whatever ``scan_en`` is. The functional figures
did not move (setup +73.5 ps at SS, hold +17.6 ps at FF).

Paths that test mode opens
--------------------------

``make test-paths`` (``scripts/test_paths.tcl``) times the routed layout in the
capture and shift constraints at SS and FF, one corner a session, and reports
the worst path of each class:

- reset bypass: every path from ``rst_n`` and ``ring_rst_n``, split into the
  register data pins (the synchronous clears), the clock gates' ``ENA`` and
  the asynchronous clear pins of the two reset synchronizers
- clock-gate test enables: the ``SE`` pin of every clock gate
- macro BIST inputs: from the BIST controller to every macro input pin,
  through the wrappers' multiplexers
- all paths of the mode

The constraints drop the reset pins' hold checks in every mode. The report
therefore also times the reset bypass for hold as an ordinary test input,
with the exception taken back and a minimum input delay of 0 from the mean
clock arrival, as the other test ports have. ``scan_en`` is held in every
mode, so its own paths are read once more with the hold lifted.

We ran the report twice: on ``4_1_cts``, the built tree before any repair,
with the placement estimate of the wires (``make test-paths
PATHS_ODB=build/flow/4_1_cts.odb PATHS_SPEF=``), and on the routed layout.
Hold slack in ps (shift gives the same figures as capture in every class):

.. list-table::
   :header-rows: 1

   * - Class
     - Before repair, FF
     - Before repair, SS
     - Routed, FF
     - Routed, SS
   * - Reset bypass, as constrained
     - not timed
     - not timed
     - not timed
     - not timed
   * - Reset bypass to synchronous clears, timed as a test input
     - +74.3
     - +137.6
     - +80.9
     - +169.1
   * - Reset bypass to clock-gate enables, timed as a test input
     - +149.2
     - +289.4
     - +142.9
     - +290.1
   * - Reset pins to the synchronizers' clear pins, timed
     - -47.0
     - -75.5
     - -43.5
     - -65.0
   * - Clock-gate test enables
     - not timed
     - not timed
     - not timed
     - not timed
   * - ``scan_en`` to the clock gates' ``SE``, hold lifted
     - +100.1
     - +206.6
     - +101.5
     - +219.3
   * - ``scan_en`` to any pin, hold lifted
     - +38.9
     - +85.3
     - +30.6
     - +66.9
   * - Macro BIST inputs
     - -3.0
     - +65.1
     - +25.4
     - +121.9
   * - All paths of the mode
     - -40.0
     - -63.4
     - +17.9
     - +51.3

Setup is no concern at 10 ns. The worst capture setup path on the routed
layout is ``ring_in_valid`` to a ring configuration register with 4.84 ns to
spare at SS, and every reset bypass path has more than 9 ns.

Only two classes miss hold anywhere. Before any repair, the BIST command
registers miss by 3.0 ps into a register file's read enable at FF, and the
routed layout meets it by 25.4 ps. This class is the memory BIST mode's too,
and the flow repairs it (below). The reset pins miss the removal check of
the reset synchronizers' first stage by up to 75.5 ps when the pin is timed
as a test input. That is the asynchronous assertion that the synchronizer
exists for, in every mode, and in test mode its output is bypassed, so it
stays untimed as the crossing entries say. The clock gates' ``SE`` pins are
tied to ``scan_en``, which every mode holds, so no mode times them. With the
hold lifted they meet hold by 100 ps.

Hold repair in more than one mode
---------------------------------

The flow times with the functional constraints, but for repair after the
clock tree it lifts the case analysis of ``test_mode``, ``scan_en`` and the
BIST select, so that one hold repair sees the paths of every mode at once.
Hold does not depend on the period, so the 800 MHz clock serves for the
100 MHz modes too. ``make hold-modes`` (``scripts/hold_modes.tcl``) counts the
endpoints under the flow's hold margin (15 ps) at FF on ``4_1_cts``, before
any repair:

.. code-block:: text

   hold_modes: func constraints                      786 endpoints under 15 ps, worst -40.9 ps
   hold_modes: shift constraints                     789 endpoints under 15 ps, worst -40.9 ps
   hold_modes: capture constraints                   789 endpoints under 15 ps, worst -40.9 ps
   hold_modes: func with every case lifted          1243 endpoints under 15 ps, worst -40.9 ps

The lifted set holds those of every mode. The repair after the tree
(``4_cts``) found 1,215 endpoints with hold misses and inserted 1,389 hold
buffers. The repair on the routed design lifts only the BIST select's cases,
and found 9 endpoints and inserted 892 hold buffers. Capture and shift hold
pass at every corner in sign-off (+17.6 ps at FF, the same path as the
functional mode's), so the flow needed no change, and this release adds no
buffer.

Unknowns in capture
-------------------

``make scan-capture`` loads all sixteen chains of the final netlist from
random patterns, pulses one clock, unloads, and traces every unknown that a
flop captured back to its source (*Gate-level simulations*, section Scan
capture). The macros start unknown, and the random loads write into them
while they shift. From the fifth of the 16 patterns on, the read data of all
ten macros is forced unknown through the capture, since a tester can't rely
on what the loads wrote. Run ``scan_capture`` on the release netlist:

.. code-block:: text

   pattern  capture   macro reads  flops with an unknown
         0  clk       simulated                        1
         4  clk       unknown                        640
         6  clk       unknown                          1
         8  clk       unknown                         49
        10  clk       unknown                        418
        12  clk       unknown                        633
        14  clk       unknown                        309
   (every ring_clk capture: 0; patterns 2 and 3 above: 0)

757 flops captured an unknown in at least one pattern, all from macro read
ports:

.. list-table::
   :header-rows: 1

   * - Source
     - Flops that captured an unknown
     - Scan flops in its fan-out
   * - ``u_buffer0`` to ``u_buffer3`` ``u_macro/rd_out`` (return buffers)
     - 512, 513, 513, 513
     - 513 each
   * - ``u_table_bank1_low.u_macro/rdata_out``
     - 127
     - 249
   * - ``u_table_bank1_high.u_macro/rdata_out``
     - 83
     - 286
   * - ``u_table_bank0_high.u_macro/rdata_out``
     - 82
     - 286
   * - ``u_table_bank0_low.u_macro/rdata_out``
     - 79
     - 249
   * - ``u_entries_high.u_macro/rd_out``
     - 31
     - 181
   * - ``u_entries_low.u_macro/rd_out``
     - 30
     - 181

The return buffers' 512 shared flops are the return path's two 256-bit beat
slots (``u_return_path.g_queue[*].slot_beat``), and buffers 1 to 3 each add
one BIST fail bit. A flop counts under
every source that reaches it, so the column adds up to more than 757. The
sixteen flops without scan (the four of the reset synchronizers and the
twelve of the other synchronizers) were known at every capture edge, and no
unknown came from an input, a constant or a clock-gate latch.

The macros' read ports reach 1,231 scan flops in all, following logic and
clock gates without looking at values. This is the bound to give a tester's
compression. 757 is what 12 patterns reached, and more patterns would
probably raise it towards the bound. The RTL has no bypass or hold of the
macros' read data in test mode. No run showed a failure that such a change
would mend, so the sources stand as a known weakness, listed in the
integration notes.

Left unchecked: the unknown trace follows every unknown input of a cell, so
it can name more sources for a flop than matter. The fan-out bound is counted
for the macros only.
