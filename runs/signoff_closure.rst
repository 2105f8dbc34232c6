Sign-off closure
================

Three whole runs of ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone
with ``build/`` empty led to the signed-off layout. Each rebuilt synthesis,
the layout, the GDS and the views, ran the sign-off command on the three modes
at every corner, and then the project's own checks with their bad inputs.

The first, at ``7bef9ab``, carried the RTL without the flops that served no
function and the chains restitched in clock tree order. It failed
``structure``, ``equiv``, ``rtl`` and ``gatesim``:

.. code-block:: text

   fail constant_output: 14 constant outputs not listed under [[allow]] what = "constant_output": cmd_data[25], ...
   fail registers: 10 of 17709 registers' next states differ from the synthesised netlist: u_group_table.c_group[1], ...
   fail macros: 20 of 1794 macro inputs differ from the synthesised netlist: u_table_bank1_low.u_macro/raddr_in[0], ...
   fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 588: tag 0x036 beat 0: cpl_data differs ...

The command port now drives the command word's fixed bits from a tie cell, so
those 14 outputs are listed as constant with their reason. The equivalence
misses came from the restitch: the equivalence job on the netlist of
``4_1_cts`` failed, and on ``3_place`` passed. A chain's last flop can reach
``scan_out`` through a functional inverter, and the restitch had moved that
inverter's input to the chain's new last flop. It now cuts a chain over at the
scan port's buffer, and the ``4_1_cts`` netlist is equivalent again.

The second, at ``700fe03``, ended with **SIGNOFF PASS** (28 checks pass, six
not applicable) in 51 minutes. Of the own checks, only the views' timing-model
check failed. The 14 constant outputs have no arc in either view, and the
check asked for one. Outputs that a tie cell drives are now exempt, and the
check passes at both corners (``bea93a3``).

The third, at ``bea93a3``, is the run of record. Its sign-off lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 44 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  grid         7 of 7 items passed, 120 s
   PASS  crossings    11 of 11 items passed, 128 s
   PASS  lvs          7 of 7 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 358 s
   PASS  rtl          6 of 6 items passed, 1552 s
   PASS  routing      6 of 6 items passed, 1702 s
   PASS  macros       15 of 15 items passed, 1741 s
   PASS  coverage     4 of 4 items passed, 1748 s
   PASS  bench        16 of 16 items passed, 1787 s
   PASS  parasitics   3 of 3 items passed, 1916 s
   PASS  electrical   19 of 19 items passed, 1916 s
   PASS  slack        63 of 63 items passed, 1919 s
   PASS  corners      14 of 14 items passed, 1919 s
   PASS  power        4 of 4 items passed, 1994 s
   PASS  ir           2 of 2 items passed, 2164 s
   PASS  gatesim      24 of 24 items passed, 2435 s
   PASS  drc          3 of 3 items passed, 2566 s
   PASS  exceptions   3 of 3 items passed, 2661 s
   PASS  clocks       24 of 24 items passed, 2662 s
   PASS  constrained  26 of 26 items passed, 2662 s
   PASS  sdc          30 of 30 items passed, 2663 s
   PASS  mutants      2 of 2 items passed, 2762 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS line_scheduler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items of the run, from its report:

.. code-block:: text

   slack setup/func/SS :: 0.07346 ns (at least 0), cpl_ready to u_return_path.u_output_gate.u_cell/ENA
   slack hold/func/FF :: 0.017604 ns (at least 0), u_mshr_file.ports[1].slot_value[14]$_DFF_P_/QN to u_mshr_file.ports[1].slot_value[17]$_DFF_P_/SI
   clocks slew/func/TT :: 42.222 ps (at most 60), u_issue_picker.u_tree.u_first.winner_key[51]$_DFF_P_/CLK; 0 of 17709 pins over
   clocks port_skew/func/SS/clk :: 0.024684 ns (at most 0.0625); 0 of 699 port registers over
   power total :: 60.55 mW on the run test=workload, mode func, corner TT
   ir drop/VDD :: 1.1866 % (at most 2.4), 8.31 mV at u_table_bank1_low.u_macro (116.78, 115.104)
   ir drop/VSS :: 1.1817 % (at most 2.4), 8.27 mV at u_table_bank0_low.u_macro (91.42, 114.72)

The own checks that followed, all passing:

.. code-block:: text

   check_floorplan: all items met
   PASS cell_share SLVT 0.01% of 69989 cells (at most 25%)
   PASS utilization 60.8% of the core, cells and macros, within the bound of 66% (start 54% plus 12%)
   PASS liberty slow: 1473 figures compared, 0 past 10 ps, 0 other problems, 5 asynchronous input checks not compared
   PASS liberty fast: 1473 figures compared, 0 past 10 ps, 0 other problems, 5 asynchronous input checks not compared
   scan-flush: PASS, 16 chains, 2356 shifts
   reset-x: PASS
   SUMMARY test reset_skew_ring: 96 trials, 1472 status captures, 1321 ring frames, 72953 cycles, 286062 checks, 0 errors
   SUMMARY test reset_skew_core: 600 trials, 3744 status captures, 2533 ring frames, 187989 cycles, 538084 checks, 0 errors
   index-cases: all 6 edits were caught

Every bad-input case was rejected as it must be (floorplan, cells, views,
gate-level, reset-skew and index cases). The target exited with 0 after 53
minutes (243 CPU minutes). The flow's final timing equalled the second run's
exactly, so the layout repeats at its fixed thread counts.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``f2037ee``
     - ``bea93a3``
   * - Verdict
     - SIGNOFF OPEN (power, ir)
     - SIGNOFF PASS
   * - Setup slack, SS (ps)
     - +55.9
     - +73.5
   * - Hold slack, FF (ps)
     - +15.4
     - +17.6
   * - Clock-pin slew, TT (ps)
     - 38.7
     - 42.2
   * - Port register skew (ps)
     - 23.9
     - 24.7
   * - Power at the peak workload (mW)
     - 61.19 (separate run)
     - 60.55
   * - Worst static drop, VDD and VSS
     - 1.19%, 1.18% (separate run)
     - 1.19%, 1.18%
   * - Synthesized cells, flops
     - 61,692, 17,957
     - 60,760, 17,709
   * - Final cells, cell area (um2)
     - 78,378, 12,947
     - 69,989, 12,186
   * - Wire length (um)
     - 789,950
     - 794,546

Left unchecked: DRC ran on 76 of the die's 378 windows as sign-off draws
them, and ASAP7 has no LVS deck. A full ``bash .ci/run`` was not repeated at
this commit.
