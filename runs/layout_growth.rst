Cell and area growth through the layout
=======================================

The layout of commit ``f2037ee``, as built from a clean checkout for the
second run of the whole sign-off (*Whole sign-off from a clean checkout*), takes
the 61,692 cells and 9,906.5 um2 that synthesis hands over to 78,378 cells and
12,947.3 um2 in the final database. That is 27% more cells and 31% more area.
We counted the cells of every stage's database to see where they come from.
Hold buffers are the largest group, 10,579 cells, and four in five of them sit
on scan shift paths between flops that the stitch put next to each other and
the clock tree later put on different leaf buffers.

Census
------

``scripts/stage_growth.tcl`` reads one stage's database in the layout tool and
lists every standard cell with its master and the area of its LEF outline.
``scripts/stage_growth.py`` compares each stage with the one before. Tie cells
count as cells. Macros, fill and decap cells (LEF class CORE SPACER) and tap
and row-end cells (CORE WELLTAP) are left out, because their number follows
the free area and the rows and not the logic. The 5,353 tap and end cells stay
the same from the floorplan on, and the last stage adds 417,886 fill cells.

A cell that keeps its name but gets another master counts as swapped, which
changes the area and not the count. An added cell is put in a group by the
name that its stage gives it (``hold*``, ``input*`` and ``output*``,
``clkbuf_*``, ``load_slew*``, ``max_cap*`` and ``wire*``, ``rebuffer*`` and
``remap*``), and tie cells by their master.

The commands below produced every figure of the tables before the trials, with
``PNR`` set to the layout command of the tools' make include and ``OUT`` a
build folder of its own. They take 18 s.

.. code-block:: sh

   for stage in 1_floorplan 2_scan 3_1_place_global 3_2_place_stitch 3_3_place_repair 3_place \
           4_1_cts 4_cts 5_1_grt 5_2_route 5_3_repair; do
       GROWTH_DB=build/flow/$stage.odb GROWTH_CELLS=$OUT/$stage.cells.tsv $PNR scripts/stage_growth.tcl
   done
   GROWTH_DB=build/flow/6_final.odb GROWTH_SPEF=build/flow/6_final.spef GROWTH_CELLS=$OUT/6_final.cells.tsv \
       GROWTH_HOLD=$OUT/6_final.hold.tsv GROWTH_SCAN=$OUT/6_final.scan.tsv \
       FLOW_RESULTS=$OUT FLOW_THREADS=4 FLOW_SDC=constraints/func.sdc $PNR scripts/stage_growth.tcl
   python3 scripts/stage_growth.py $OUT --hold 6_final

Both scripts exit with 1 on an input they can't use. That was seen on a
missing database, on one cut off after 1 MB, on a SPEF that isn't there, on a
hold trace of ``3_1_place_global``, which has no hold buffers, and on a census
file without its last two rows.

.. list-table:: Standard cells by stage
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Cells added
     - Cells removed
     - Cells swapped
     - Change of area (um2)
   * - ``1_floorplan``
     - 61,692
     - 9,906.5
     -
     -
     -
     -
   * - ``2_scan``
     - 61,692
     - 11,214.4
     - 0
     - 0
     - 17,941
     - +1,307.9
   * - ``3_1_place_global``
     - 61,692
     - 11,214.4
     - 0
     - 0
     - 0
     - 0
   * - ``3_2_place_stitch``
     - 61,676
     - 11,213.3
     - 0
     - 16
     - 0
     - -1.2
   * - ``3_3_place_repair``
     - 64,641
     - 11,623.4
     - 3,136
     - 171
     - 7,418
     - +410.2
   * - ``3_place``
     - 64,641
     - 11,623.4
     - 0
     - 0
     - 0
     - 0
   * - ``4_1_cts``
     - 67,040
     - 12,089.8
     - 2,399
     - 0
     - 0
     - +466.4
   * - ``4_cts``
     - 74,694
     - 12,610.6
     - 8,400
     - 746
     - 4,068
     - +520.7
   * - ``5_1_grt``
     - 76,577
     - 12,808.9
     - 1,957
     - 74
     - 2,223
     - +198.3
   * - ``5_2_route``
     - 76,577
     - 12,808.9
     - 0
     - 0
     - 0
     - 0
   * - ``5_3_repair``
     - 78,378
     - 12,947.3
     - 1,801
     - 0
     - 223
     - +138.4
   * - ``6_final``
     - 78,378
     - 12,947.3
     - 0
     - 0
     - 0
     - 0

.. list-table:: Growth by kind, floorplan to final
   :header-rows: 1

   * - Kind
     - Stages
     - Cells
     - Area (um2)
     - Share of the area growth
   * - Scan flop swap, DFFHQNx1 to SDFHx1 (17,941 swapped)
     - ``2_scan``
     - 0
     - +1,307.9
     - 43.0%
   * - Hold buffers
     - ``3_3_place_repair`` (24), ``4_cts`` (7,216), ``5_1_grt`` (1,559),
       ``5_3_repair`` (1,780)
     - +10,579
     - +812.7
     - 26.7%
   * - Clock tree buffers, the ten macro clock buffers among them
     - ``4_1_cts``
     - +1,696
     - +404.9
     - 13.3%
   * - Slew, load and wire length buffers (2,887 added, 519 removed)
     - ``3_3_place_repair`` to ``5_3_repair``
     - +2,368
     - +333.0
     - 11.0%
   * - Setup repair (1,499 added, 99 removed)
     - ``3_3_place_repair`` to ``5_1_grt``
     - +1,400
     - +124.4
     - 4.1%
   * - Port buffers
     - ``4_1_cts``
     - +703
     - +61.5
     - 2.0%
   * - Resizing (6,195 swapped) and function swaps (33)
     - ``3_3_place_repair`` to ``5_3_repair``
     - 0
     - +21.0
     - 0.7%
   * - Tie cells, one a load
     - ``3_3_place_repair``
     - +329
     - +14.4
     - 0.5%
   * - Synthesized buffers and gates removed
     - ``3_2_place_stitch`` to ``5_1_grt``
     - -389
     - -39.1
     - -1.3%
   * - Threshold swaps (7,704 swapped)
     - ``3_3_place_repair`` to ``5_3_repair``
     - 0
     - 0
     - 0
   * - All
     -
     - +16,686
     - +3,040.8
     - 100%

The scan swap is the largest item by area. It is the cost of full scan, as
every SDFHx1 takes 0.073 um2 more than the flop it replaces. The hold buffers
are the largest group of added cells, 63% of the net growth in cells, and they
hold 849.6 um2 in the final database once later repairs have resized some of
them.

Hold buffers
------------

The hold trace follows each chain of hold buffers in the final database back
to the first pin that is not a buffer and forward to its loads. It times the
worst hold path at the fast corner into each load on the extracted wires, with
the functional constraints and every case lifted, as the flow's hold repair
has them. The trace also lists every SI pin with the flop that feeds it.

.. list-table:: Hold buffers by the path they serve, final database
   :header-rows: 1

   * - Path
     - Chains of buffers
     - Buffers
     - Share
   * - Scan shift, QN of one scan flop to SI of the next
     - 6,990
     - 8,441
     - 79.8%
   * - Input port to a register (``data_payload`` takes 256 chains)
     - 327
     - 1,248
     - 11.8%
   * - Register to register, into D
     - 442
     - 484
     - 4.6%
   * - Functional, through logic
     - 135
     - 331
     - 3.1%
   * - Into a macro, to an output port, other port paths
     - 49
     - 75
     - 0.7%
   * - All
     - 7,943
     - 10,579
     - 100%

.. list-table:: Scan shift pairs by the clock of their two flops, final database
   :header-rows: 1

   * - Launch and capture flops
     - Pairs
     - Pairs with hold buffers
     - Hold buffers
     - Skew after the common-path credit (ps)
     - Slack without the buffers (ps)
     - Distance (um)
   * - On the same leaf buffer
     - 5,805
     - 0
     - 0
     - 0.3
     - 26.6
     - 1.8
   * - Under the same clock gate, on other leaf buffers
     - 3,186
     - 888
     - 973
     - 7.8
     - 19.6
     - 3.6
   * - Under different clock gates
     - 8,934
     - 6,102
     - 7,468
     - 11.9
     - 12.3
     - 2.9

Skew, slack and distance are means over the pairs. The slack without the
buffers is the path's slack less the delay of its hold buffers, so it ignores
the load that the buffers take off the launch pin.

The stitch runs after the first global placement, before there is a clock
tree, and orders each chain by location alone, down and up 10 um columns.
Consecutive flops lie close together and a shift path is a bare wire from QN
to SI. Its hold slack is what the launch flop's clock-to-QN delay leaves after
the clock skew between the two flops, the constraints' 10 ps hold uncertainty
and the capture flop's hold time. The design has 859 clock gates, most of them
over a register of 8 flops, and the tree gives each gate, and each cluster of
the 6,298 ungated flops, leaf buffers of their own. So 12,120 of the 17,925
pairs in the chains end up on different leaf buffers.

On one leaf buffer a pair sees no skew and keeps 26.6 ps without any buffer,
so none of the 5,805 such pairs got one. Under different clock gates the skew
is 11.9 ps and the slack without buffers 12.3 ps, under the 15 ps that the
flow's hold repair aims for (``repair_hold_margin`` in the layout settings),
and two pairs in three got buffers. For example,
``u_mshr_file.incoming[23]`` feeds ``u_column_sequencer.fetch_critical[20]``
1.4 um away. At the fast corner the capture clock arrives 33.1 ps after the
launch clock and 22.7 ps after the common-path credit. With the uncertainty and
a hold time of 9.9 ps, the shift path keeps 7.0 ps. One hold buffer adds
19.6 ps, and the path ends at 26.6 ps.

Each of the three hold repairs (after the tree, on the global routes and on
the extracted routed design) aims for the same 15 ps, so pairs that cleared it
narrowly on placement estimates fell under it on routed wires. After the tree,
2,573 scan pairs gained buffers, 1,646 of them from none, and they took 2,596
of the 3,339 hold buffers that the two later repairs added. A buffer adds 15
to 20 ps at the fast corner, more than most pairs lack, so the buffered pairs
end between 27 and 42 ps on average.

The buffers on input ports serve the ports' minimum input delay of 0 ps from
the mean clock arrival, which the interface constraints set, and we left them
alone.

Trials
------

We tried two changes on copies of the databases, with the flow's own stage
scripts from the repair after the tree on, at 4 threads. The unchanged flow
rerun this way gave a final DEF identical to the sign-off build's, so the
rows compare directly.

- A lower hold margin, with ``repair_hold_margin`` set to 10 or 5 ps in a copy
  of the layout settings.
- Leaf order. On a copy of ``4_1_cts.odb`` every chain kept its flops and its
  scan ports and was stitched again in the order of its clock gates, then of
  the leaf buffers under each gate, each taken as a serpentine over the group
  centres, then of the flops of each leaf in the serpentine that the stitch
  uses now. The changes of leaf buffer along the chains fell from 12,120 to
  2,093.

.. list-table:: Trials, final database
   :header-rows: 1

   * - Trial
     - Hold buffers after the tree
     - Hold buffers
     - Cells
     - Area (um2)
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Router markers
     - Wire length (um)
   * - As built, 15 ps
     - 7,240
     - 10,579
     - 78,378
     - 12,947.3
     - +39.0
     - +16.2
     - 0
     - 790,970
   * - 10 ps
     - 4,179
     - 7,650
     - 75,359
     - 12,712.6
     - +63.0
     - +12.6
     - 0
     - 785,235
   * - 5 ps
     - 3,626
     - 6,184
     - 73,785
     - 12,578.0
     - +34.5
     - +10.4
     - 3
     - 788,720
   * - Leaf order, 15 ps
     - 2,158
     - 3,975
     - 71,600
     - 12,466.2
     - +35.6
     - +18.5
     - 0
     - 802,477
   * - Leaf order, 10 ps
     - 1,701
     - 3,303
     - 70,882
     - 12,414.2
     - +63.1
     - +16.1
     - 0
     - 801,672

Timing is the flow's own on the extracted final wires, and the wire length is
the detailed route's sum over the layers. The flow printed, for the build and
the leaf order at 15 ps:

.. code-block:: text

   6_final: WNS / TNS in ps, slow setup 39.0 / 0.0, hold 42.0 / 0.0; fast setup 382.2 / 0.0, hold 16.2 / 0.0; BIST select free setup 38.4
   6_final: WNS / TNS in ps, slow setup 35.6 / 0.0, hold 42.7 / 0.0; fast setup 394.0 / 0.0, hold 18.5 / 0.0; BIST select free setup 35.0

Proposed change
---------------

We propose to stitch the chains again in leaf order as a step of the clock
tree stage, after the macro clock buffers and before ``4_1_cts`` is saved, and
to keep the 15 ps margin. In the trial this removed 6,604 hold buffers, 6,778
cells and 481.1 um2 (3.7% of the cell area), and the utilization with the
macros fell from 62.9% to 61.6%. The shift paths kept 1,321 hold buffers,
on the 2,093 pairs that still change leaf. Scan wires get longer, and the
routed length rose by 11.5 mm (1.5%). The first and last flops of most chains
change, so the step must write the chain list again, because the scan flush
simulation and the chain trace read it.

A lower margin alone cuts less. At 10 ps it removed 2,929 hold buffers and
234.7 um2, and at 5 ps detailed routing left 3 markers. With the leaf order a
10 ps margin saved only 672 more buffers, and the global routes then missed
setup by 136.6 ps before the routed repair recovered it, so we would keep
15 ps. Note that the margin comes on top of the 10 ps hold uncertainty, and
the flow's final hold slack of the build lay within 1 ps of sign-off's
(+16.2 against +15.4 ps), so it remains a reserve to give up later if area
runs short.

After the change
----------------

The restitch became a step of the clock tree stage (``flow/scan_restitch.tcl``).
Its first version moved the input of the cell behind each chain's last flop,
which can be a functional inverter that the shift path runs through, and the
first whole sign-off run on that layout failed equivalence and the
final-netlist simulations. The step now cuts a chain over at the scan port's
buffer. The layout of commit ``700fe03``, built from a clean checkout for the
whole sign-off run recorded in *Sign-off closure*, also carries the RTL
without the 248 flops that served no function, so it starts from 60,760 cells
and 9,767.9 um2. The census of its stages, with the same scripts:

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``f2037ee``
     - ``700fe03``
   * - Cells at synthesis
     - 61,692
     - 60,760
   * - Cells in the final database
     - 78,378
     - 69,989
   * - Cell area, final (um2)
     - 12,947.3
     - 12,186.3
   * - Growth of the cell area from synthesis
     - +31%
     - +24.8%
   * - Hold buffers
     - 10,579
     - 2,946
   * - Hold buffers on scan shift paths
     - 8,441
     - 1,154
   * - Shift pairs on one leaf buffer
     - 5,805 of 17,925
     - 15,752 of 17,677

The flow's final timing on the extracted wires of ``700fe03``:

.. code-block:: text

   6_final: WNS / TNS in ps, slow setup 65.6 / 0.0, hold 51.9 / 0.0; fast setup 316.7 / 0.0, hold 17.9 / 0.0; BIST select free setup 65.6

The largest groups now are the scan flop swap (1,289.8 um2), the clock tree
(399.5 um2), slew and load repair (307.3 um2) and hold buffers (232.2 um2).
The hold buffers sit mostly on paths from input ports (1,217), which were not
examined further, and on the 1,226 shift pairs that still change clock gate
(1,022 buffers).

Open
----

Sign-off was not run on the trial layouts themselves. A stitch
in clock gate order before the tree, when the gates are known but the leaves
are not, was not tried. The hold buffers on input ports and on functional
paths (2,138 in all) were not examined past their class.
