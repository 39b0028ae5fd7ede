Runs 7 and 8: a die twice as wide as tall, spare cells, and congestion read by region
======================================================================================

Run 6 signed off in a die of 330.48 x 167.40 um, 1.974 times as wide as tall, while the
requirements fix the outline at twice as wide as tall. Runs 7 and 8 keep the frozen core of
326.16 x 163.08 um and everything in it, and change only the margins. Both revisions were laid out
at four threads each, side by side.

Outline
-------

The die is now 330.48 x 165.24 um (54,608.5 um2): 2.16 um east and west, 1.08 um north and south.
1.08 um is 22.5 M4 pitches, so on the platform's track grid, which counts from the die's corner,
the SRAM pins would have fallen between M4 tracks. ``flow/tracks.tcl`` therefore moves the
horizontal tracks down with the core, and the columns count their 2.16 um grid from the core.
Inside the core the rows, SRAMs, straps and pins keep their places on the tracks.

The floorplan check now holds the die's width to exactly twice its height in database units. On
the frozen outline (``tests/cases/floorplan_old_outline.def``) it reports::

   FAIL  outline            die 330.48 x 167.40 um, 55322.35 um2, width 1.9742 times the height

and on both revisions of run 8::

   PASS  outline            die 330.48 x 165.24 um, 54608.52 um2, width 2.0000 times the height

The north pins stand 2.16 um lower and the west pins 1.08 um lower, in the same order, on the same
layers and edges. ``flow/frozen_pins.txt`` was written once from the routed base revision of run 7
(2,477 of the 4,022 pins moved), and both revisions of run 8 match it. With the shorter M7 straps
the chip's VDD strap at 165 um no longer crosses them, so the feed points are 240 VDD and 248 VSS
(270 and 248 before).

Spare cells
-----------

``flow/spares.tcl`` places 102 groups after the power grid, at places worked out from the columns
alone: four in each lane's south band, twelve in each north band, four up each of the seven
channels and ten in the west strip. A group is a tie-low cell that holds every input of two
inverters, two NAND2, two NOR2, two AO22, two buffers and two flops (clock tied low, outside the
scan chains). The cells are fixed and dont_touch, so repair leaves them alone. Both revisions get
the same 1,326 cells at the same places, listed in ``flow/spare_cells.txt``, which
``make revision-pair`` compares with each revision.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - spare cells, area
     - 1,326, 159.1 um2
     - 1,326, 159.1 um2
   * - share of the cell area
     - 1.10%
     - 1.04%
   * - utilization, spare cells included (run 8)
     - 57.5%
     - 60.7%

No entry was needed for them: the equivalence checker proved both routed netlists of run 8 equal to the RTL with
the spare cells in place, and the floorplan check counts 24,274 (base) and 24,894 (final) scan
flops, every one in a chain.

Congestion by region
--------------------

``make congestion`` gives, for each floorplan region, demand against capacity by layer group from
the global router's own estimate on the placed database, and bins the flow's global-route overflow
by the same regions (``runs/congestion/`` holds the tables of run 9, whose placement is run 8's). In run 7 the final revision overflowed 331 gcell edges
after global routing. Two regions held most of it:

- lane 0, channel 1 and the SRAM column west of it: 142 edges, horizontal, from the lane 0
  assembler's nets (83% of the nets on those edges). Over the SRAM only M6 runs east to west.
- lane 2, channel 5: 100 edges, on its two pin faces (class map and VNI way 1 to the west,
  VNI way 0 and SID bank 0 to the east), with the walker's and table port's nets.

The cell density was 65% to 71% in every region, so density alone did not explain either spot.
Two changes were tried on the final revision and judged at global route:

1. A partial blockage on the west strip beside the SRAMs, to keep lane 0's logic off the far side
   of column 0. Lane 0 improved, but the displaced cells pushed lane 2 up, and the overflow rose
   to 434 edges (524 tracks). Rejected.
2. Soft blockages at 40% in a 2.16 um strip along every SRAM pin face, past the halo, for global
   placement only (``flow/blockages.tcl``; removed before any DEF is written). Full rows there had
   taken the tracks that the SRAM pins' wires need to leave the face. Taken.

.. list-table:: Global-route overflow, gcell edges, final revision
   :header-rows: 1

   * - region
     - run 7
     - west strip trial
     - run 8 (pin faces)
   * - lane 0 SRAM columns
     - 83
     - 25
     - 1
   * - lane 0 channel 1
     - 59
     - 51
     - 0
   * - lane 2 SRAM columns
     - 33
     - 81
     - 24
   * - lane 2 channel 5
     - 100
     - 166
     - 21
   * - lane 2 north band
     - 26
     - 78
     - 54
   * - lane 1 north band
     - 6
     - 8
     - 25
   * - channel 4 between lanes 1 and 2
     - 6
     - 0
     - 4
   * - west strip
     - 0
     - 0
     - 14
   * - every region
     - 331
     - 434
     - 156

The router's own totals over the derated capacity, in tracks, with no gcell edge short of
physical tracks in any run:

.. list-table::
   :header-rows: 1

   * - revision
     - run 6
     - run 7
     - run 8
   * - base
     - 290
     - 205
     - 172
   * - final
     - 510
     - 378
     - 196

The final revision's worst region is now lane 2's north band (54 edges), where the assembler meets
the output registers, and that is where a later metal-only change has least room.

Port paths
----------

The worst base setup path of run 6 (+37.7 ps, ``hdr_in_tdata[644]``) had its register 4.6 um from
its pin and 2.5 um of wire on the port net. Two hold cells (HB4xp67, 216 ps at SS) and two buffers
took the time, added by hold repair against the 0 ps early budget at FF. The registers do not
wander, so no placement constraint was added. ``scripts/port_paths.tcl`` reports each edge in
every layout check; run 8 at SS:

.. list-table::
   :header-rows: 1

   * - edge
     - base slack, register from pin, wire
     - final slack, register from pin, wire
     - port registers within (95%), base and final
   * - south in (421 ps in the block)
     - +53.8 ps, 5.1 um, 6.8 um
     - +65.2 ps, 3.8 um, 13.2 um
     - 7.2 and 5.5 um of the edge
   * - south out, ``hdr_in_tready``
     - +164.9 ps, 132.5 um, 151.7 um
     - +156.6 ps, 125.3 um, 129.5 um
     - 4 registers
   * - north in, ``hdr_out_tready`` (351 ps)
     - +50.5 ps, 93.5 um, 95.3 um
     - +28.7 ps, 5.1 um, 72.7 um
     - fans out to the lane's freeze
   * - north out (351 ps)
     - +130.5 ps, 76.5 um, 84.9 um
     - +100.2 ps, 81.0 um, 94.0 um
     - 18.5 and 20.7 um of the edge
   * - west in, APB (2,850 ps)
     - +2,143 ps, 193.4 um, 247.4 um
     - +1,944 ps, 25.5 um, 408.8 um
     - the bridge sits mid-die
   * - west out, APB
     - +2,462 ps, 144.7 um, 159.5 um
     - +2,436 ps, 145.9 um, 154.8 um
     - the bridge sits mid-die

The tightest edge is the final revision's ``hdr_out_tready``, whose net reaches every freeze
register of its lane, not a register far from its pin.

Flow figures of run 8
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - setup at global route, routed (flow), ps
     - +37.5, +51.2
     - +31.0, +32.6
   * - hold routed (flow), ps
     - +7.8
     - +7.0
   * - router markers
     - 0
     - 0
   * - insertion, skew at SS (clock report)
     - 354.7, 58.4 ps
     - 352.4, 50.0 ps
   * - SLVT share
     - 2.1%
     - 2.4%

The skew rose from 35.8 ps (run 6) to 58.4 ps on base. The latest sinks are the lane 1
assembler's stage 3 registers: the tree builder gave that gate's tree a BUFx6f root with 61 ps of
slew, and the leaf after it takes 50 ps. The earliest are lane 3's input registers. It stays
within the 60 ps limit.
