First synthesis and placement
=============================

The first full-size synthesis and placement of both revisions, at 741 ps with scan flops, clock
gates, 5% derates and uncertainty in, on the SS corner with placement parasitics and ideal clocks.
Both were run side by side with four threads each, with the RTL of commit 764a61b and the layout
scripts later committed in 89737a0.

Cells by unit
-------------

Synthesized cells, summed over the four lanes (36 SRAMs in the total):

.. list-table::
   :header-rows: 1

   * - unit
     - base
     - final
   * - SRH assembler
     - 29,764
     - 34,324
   * - output stage
     - 15,636
     - 15,796
   * - option walker
     - 13,292
     - 13,700
   * - lane's own cells
     - 3,224
     - 3,252
   * - counters
     - 2,575
     - 2,559
   * - table port
     - 2,352
     - 2,356
   * - VNI resolver
     - 2,164
     - 2,184
   * - access stage
     - 1,844
     - 1,845
   * - input stage
     - 1,568
     - 1,580
   * - access control
     - 1,192
     - 1,199
   * - APB bridge
     - 217
     - 216
   * - total
     - 75,333
     - 80,550

The plan estimated 60,000 logic cells. The difference is mostly registers (23,489 in base), since
every stage of the assembler and the output stage holds 512-bit beats, and synthesis keeps every
register by name for the equivalence proofs.

Size and LANES
--------------

Placement gave 86,682 cells in base and 91,789 in final, taps and end caps aside (8,964 more). At
about 21,600 placed cells a lane, ``LANES = 3`` would come nearer 72,000 (about 65,000), but it
would carry 1.5 headers a cycle, 2.02 G headers/s, against the specification's 2.699. We keep
``LANES = 4``, which the throughput limit needs, and take the larger size.

Outline
-------

A trial core of 324.0 x 162.0 um gave 58.9% by the specification's definition, with 14,381 um2
of cells and taps. For 57% the core needs 14,381 / 0.57 + 28,090 = 53,320 um2. We chose 326.16 x
163.08 um (rows and sites divide both sides), die 330.48 x 167.40 um. The channels are then 12.07
um wide and the north band 26 um, against the plan's 8 and 16 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - utilization, cells over core less SRAMs
     - 57.2%
     - 60.1%
   * - utilization with SRAMs
     - 79.8%
     - 81.2%
   * - setup WNS / TNS
     - -43.7 / -70.9 ps
     - -20.2 / -20.2 ps
   * - worst hold before the tree
     - -4.8 ps
     - -5.1 ps
   * - scan chain lengths
     - 725 to 757, and 92 on ``apb_clk``
     - 732 to 770, and 92

The floorplan check passed on both placed designs, and ``signoff run --early`` passed on both.

Failing paths
-------------

::

   base   g_lane[2].u_lane.u_assembler.coarse_rotation_8[7] -> block_9[10]
          BUFx8 driving 45 loads (122 ps), then OA22, OA331, OA332, AND4; 3 endpoints, all block_9
   final  g_lane[0].u_counters.count[0][1] -> count[0][31]
          a 32-bit increment, ten OR levels, 700 ps of logic; 1 endpoint

The rotation select of the assembler's shifter fans out to the whole 512-bit merge, and the
counters increment 32 bits in one cycle. Both are fixed in the RTL: copies of the rotation select
register, each driving one byte group, and a counter split into halves with a registered carry
(a lane counts at most one event every other cycle).

Not run: timing repair (the flow repairs after the clock tree), the clock tree, routing and drop
analysis. The final revision lands at 60.1%, not near 62%, because its extra logic is 5% rather
than 8% of the base.
