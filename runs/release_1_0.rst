Release 1.0
===========

Release 1.0 is commit ``bf3bc20``. Its run, ``release_1_0``, was
``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of that commit with
``build/`` empty. It rebuilt synthesis, the layout to GDS and the hand-off
views, ran the sign-off command with ``--release`` on the three modes at
every corner, and then ran the project's own checks with their bad inputs.
The signoff/pending list is empty, so nothing was open.

Sign-off's lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 95 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 109 s
   PASS  placement    4 of 4 items passed, 152 s
   PASS  design       14 of 14 items passed, 157 s
   PASS  crossings    11 of 11 items passed, 256 s
   PASS  lvs          7 of 7 items passed, 610 s
   PASS  grid         7 of 7 items passed, 959 s
   PASS  rtl          6 of 6 items passed, 1312 s
   PASS  equiv        6 of 6 items passed, 1366 s
   PASS  parasitics   3 of 3 items passed, 2062 s
   PASS  electrical   19 of 19 items passed, 2062 s
   PASS  slack        63 of 63 items passed, 2070 s
   PASS  corners      14 of 14 items passed, 2070 s
   PASS  bench        16 of 16 items passed, 2206 s
   PASS  coverage     4 of 4 items passed, 2216 s
   PASS  macros       15 of 15 items passed, 3862 s
   PASS  routing      6 of 6 items passed, 4044 s
   PASS  exceptions   3 of 3 items passed, 4180 s
   PASS  constrained  26 of 26 items passed, 4182 s
   PASS  clocks       24 of 24 items passed, 4182 s
   PASS  sdc          30 of 30 items passed, 4184 s
   PASS  gatesim      24 of 24 items passed, 4247 s
   PASS  power        4 of 4 items passed, 4283 s
   PASS  drc          3 of 3 items passed, 4448 s
   PASS  ir           2 of 2 items passed, 4607 s
   PASS  mutants      2 of 2 items passed, 4614 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS line_scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the run's 21 figures with those in
``runs/signoff.csv``, which the run at ``bea93a3`` wrote, and found each
within its tolerance. Items of the run, from its report:

.. code-block:: text

   slack setup/func/SS :: 0.07346 ns (at least 0), cpl_ready to u_return_path.u_output_gate.u_cell/ENA
   slack hold/func/FF :: 0.017604 ns (at least 0), u_mshr_file.ports[1].slot_value[14]$_DFF_P_/QN to u_mshr_file.ports[1].slot_value[17]$_DFF_P_/SI
   clocks slew/func/TT :: 42.222 ps (at most 60), u_issue_picker.u_tree.u_first.winner_key[51]$_DFF_P_/CLK; 0 of 17709 pins over
   clocks port_skew/func/SS/clk :: 0.024684 ns (at most 0.0625), ...; 0 of 699 port registers over
   power total :: 60.55 mW on the run test=workload, mode func, corner TT
   ir drop/VDD :: 1.1866 % (at most 2.4), 8.31 mV at u_table_bank1_low.u_macro (116.78, 115.104)
   ir drop/VSS :: 1.1817 % (at most 2.4), 8.27 mV at u_table_bank0_low.u_macro (91.42, 114.72)
   mutants: survivor 8 (all), rtl/mbist_controller.sv:176; survivor 95 (control), rtl/return_path.sv:329

The own checks that followed all passed:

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
   check-cells-cases: all four bad inputs were rejected
   check-views-cases: the edited model and all three abstracts were rejected
   ci-place-cases: all four bad inputs were rejected

The target exited with 0 after 90 minutes (5,377 s): synthesis, the layout
and the views took 7 minutes, the sign-off command 77, and the own checks 5.
The same target at ``bea93a3`` took 53 minutes on the machine of that time.
The difference lies in the sign-off command, whose ``macros`` check ended at
3,862 s into its run here and at 1,741 s there; the figures
are the same. ``make picture`` on this run's final layout drew a picture
byte-identical to the committed ``doc/layout.png``, which was drawn from
``bea93a3``'s.

.. list-table:: The run of record and the release
   :header-rows: 1

   * - Figure
     - ``bea93a3``
     - ``bf3bc20`` (release 1.0)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release``
   * - Setup slack, SS (ps)
     - +73.5
     - +73.5
   * - Hold slack, FF (ps)
     - +17.6
     - +17.6
   * - Clock-pin slew, TT (ps)
     - 42.2
     - 42.2
   * - Port register skew (ps)
     - 24.7
     - 24.7
   * - Power at the peak workload (mW)
     - 60.55
     - 60.55
   * - Worst static drop, VDD and VSS
     - 1.19%, 1.18%
     - 1.19%, 1.18%
   * - Synthesized cells, flops
     - 60,760, 17,709
     - 60,760, 17,709
   * - Final cells, cell area (um2)
     - 69,989, 12,186
     - 69,989, 12,186
   * - Wire length (um)
     - 794,546
     - 794,546
   * - Mutants killed, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Left unchecked: DRC ran on 76 of the die's 378 windows as sign-off draws
them, and ASAP7 has no LVS deck, so LVS traced metal and vias to the cells'
pins only. The open items of the README stand as they were.
