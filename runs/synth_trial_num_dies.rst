Trial synthesis and the choice of NUM_DIES
==========================================

The first synthesis of the whole RTL (commit ``0a1c0c7``) at the slow corner
gave far more cells than the requirements' estimate of about 48,000, almost all
of it in registers. We synthesized the same RTL at three die counts with the
project's synthesis script, everything else equal:

.. list-table::
   :header-rows: 1

   * - ``NUM_DIES``
     - Cells
     - Without buffers and ties
     - Flops
     - Cell area (um2)
     - SLVT
   * - 32
     - 68,027
     - 67,851
     - 19,635
     - 10,926
     - 2.0%
   * - 28
     - 65,032
     - 64,849
     - 18,641
     - 10,351
     - 1.8%
   * - 24
     - 60,944
     - 60,812
     - 17,647
     - 9,724
     - 1.4%

Each die costs about 1,000 cells. The die tracker holds 9,501 of the flops at
32 dies, about 297 per die against the 170 planned, because the per-group
queue links, their valid and sticky overdue bits and the joined groups of each
die sit in flops. The return path holds 4,952 flops and the group table 2,044.

We set ``NUM_DIES`` to 24, the value within 24 to 48 that comes nearest to
48,000 cells. The size target stays open at about 61,000 cells (27% over),
listed in ``signoff/pending``. The sign-off size check, whose ceiling is 1.5
times the limits' 96,000 cells, passes with a wide margin.

The synthesis timing report at 32 dies also showed the first long paths, with
high-fanout nets left unbuffered for the layout: the dequeue broadcast from the
issue picker into every queue of the die tracker (-752 ps, 2,320 endpoints,
23 levels), the die tracker's ready-time adder (-571 ps) and the dequeue into
the group table's open pointers (-177 ps). These go back to the RTL.
