=======================
Zosma-GW hand-off notes
=======================

``srv6_gateway`` is the Geneve-to-SRv6 gateway stage of one switch pipeline, a flat ASAP7 block
with four lanes, 36 SRAMs and two clocks, timed at 741 ps. It comes in two revisions, ``base``
and ``final``, which share one outline and identical pins. The chip can take either without a
change of its own.

Figures are from run 10, the layouts that sign-off passed with the M7 straps at 0.288 um, read
from sign-off's reports and the project's scripts on the layouts that ``make`` builds from the
release commit. Those layouts are the same as run 10's to the byte (their DEF and routed database
have the SHA-256 that the committed manifests give), and the release run of 1.0 (record *Release
1.0 run*) passed sign-off on them with the same figures. The
behaviour at the ports is in the interface description (*Zosma-GW interface*) and the design in
the specification (*Zosma-GW gateway stage: specification*).

Outline and layers
==================

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 330.48 x 165.24 um (54,608.5 um2), origin at the southwest corner
   * - core
     - 326.16 x 163.08 um at (2.16, 1.08)
   * - layers used by the block
     - M1 to M7, signals and supplies
   * - layers left to the chip
     - M8 and M9, for the chip's power mesh
   * - supply pins
     - M7 straps inside the outline (see *Power*)

The abstract blocks every routing layer that the block uses (M1 to M7) over the whole outline,
apart from the pins. M8 and M9 above the block are left to the chip's power mesh, and no chip
signal crosses the block.

Pins
====

Every signal pin lies on the die's edge. The positions are fixed for both revisions and listed,
with their boxes, in ``flow/frozen_pins.txt``, and ``make revision-pair`` holds both routed
revisions to them.

.. list-table:: Pins by edge and layer
   :header-rows: 1

   * - edge
     - ports
     - M4
     - M5
     - M6
     - M7
     - pins
   * - south
     - ``hdr_in_*`` (386 a lane), ``core_clk``
     -
     - 772
     -
     - 773
     - 1,545
   * - north
     - ``hdr_out_*`` (579 a lane)
     -
     - 1,160
     -
     - 1,156
     - 2,316
   * - west
     - scan ports (67) in the lower half, APB and resets (92) in the upper half
     - 80
     -
     - 79
     -
     - 159
   * - inside
     - ``VDD`` (30 straps), ``VSS`` (31 straps)
     -
     -
     -
     - 61
     - 61

Each lane's header pins lie under its own part of the macro block, lane 0 westmost. In a lane
they run west to east in port order (valid, ready, last where there is one, then data and user
from bit 0), alternately on M5 and M7, skipping the tracks that supply straps take.

.. list-table:: Pin positions along the edges (um)
   :header-rows: 1

   * - group
     - edge
     - from
     - to
   * - lane 0, 1, 2, 3 header inputs
     - south, x
     - 8.75, 88.43, 168.11, 247.79
     - 88.27, 167.89, 247.57, 327.25
   * - lane 0, 1, 2, 3 header outputs
     - north, x
     - 8.75, 88.43, 168.06, 247.74
     - 88.28, 167.92, 247.60, 327.28
   * - ``core_clk`` (M7)
     - south, x
     - 329.42
     -
   * - ``scan_en``, then ``scan_in[k]`` beside ``scan_out[k]``
     - west, y
     - 1.72
     - 82.02
   * - resets, APB ports, ``apb_clk`` at 133.59 (M6)
     - west, y
     - 83.08
     - 164.18

Clocks
======

``core_clk`` enters on M7 at the east end of the south edge, where the pipeline's clock spine taps
in, and the insertion limit counts from that pin. ``apb_clk`` enters on the west edge and is
asynchronous to ``core_clk``.

.. list-table:: ``core_clk`` from the corner pin, extracted
   :header-rows: 1

   * - figure
     - limit
     - base SS
     - base FF
     - final SS
     - final FF
   * - insertion delay, latest sink
     - 380 ps
     - 348.7
     - 251.8
     - 347.4
     - 248.6
   * - skew
     - 60 ps
     - 45.6
     - 39.1
     - 52.9
     - 43.6
   * - mean arrival at the registers, sign-off
     -
     - 310.3
     - 220.9
     - 311.8
     - 222.1

Insertion and skew come from the project's clock report, and the mean arrival from sign-off. The
mean arrival is the point that every port budget counts from, so the parser's and the deparser's
clocks should reach their registers at about the same time. The port registers lie within 20.3 ps
(base) and 16.8 ps (final) of it at SS, against sign-off's 37 ps. The mean ``apb_clk`` arrival is
99.3 ps (base) and 111.7 ps (final) at SS, and 62.1 ps and 68.3 ps at FF.

Port budgets
============

Each budget is the time outside the block, counted from the mean clock arrival at the block's
registers. For an input it covers the neighbour's clock-to-output and the wire up to the pin. For
an output it covers the wire from the pin and the neighbour's setup. The block keeps the rest of
the period, less the setup uncertainty. Every early budget is 0 ps, so the block meets hold with
new data at an input as early as that mean arrival, and its outputs change no earlier than that.

.. list-table:: Port budgets and the block's slack
   :header-rows: 1

   * - ports
     - clock
     - left to the neighbour
     - kept by the block
     - setup slack at SS, base / final
   * - ``hdr_in_tvalid``, ``hdr_in_tdata``, ``hdr_in_tuser`` (in)
     - ``core_clk``
     - 300 ps
     - 421 ps
     - +50.3 / +76.9 ps
   * - ``hdr_in_tready`` (out)
     - ``core_clk``
     - 300 ps
     - 421 ps
     - +151.1 / +131.3 ps
   * - ``hdr_out_tready`` (in)
     - ``core_clk``
     - 370 ps
     - 351 ps
     - +52.8 / +71.0 ps
   * - ``hdr_out_tvalid``, ``hdr_out_tlast``, ``hdr_out_tdata``, ``hdr_out_tuser`` (out)
     - ``core_clk``
     - 370 ps
     - 351 ps
     - +131.4 / +112.7 ps
   * - APB inputs
     - ``apb_clk``
     - 2.0 ns
     - 2.85 ns
     - +2,058.4 / +2,096.3 ps
   * - APB outputs
     - ``apb_clk``
     - 2.0 ns
     - 2.85 ns
     - +2,474.7 / +2,437.7 ps
   * - ``scan_in``, ``scan_en``, ``scan_out``, shift mode only
     - ``core_clk``, and ``apb_clk`` for chain 32 and for ``scan_en``
     - 4.0 ns of 10 ns
     - about 6 ns
     - +3,983 / +3,948 ps, worst shift path in sign-off (from ``scan_en`` on ``apb_clk``, under
       the crossing bound)
   * - ``core_rst_n``, ``apb_rst_n``
     - none
     - no budget
     - one ``core_clk`` period from the pin to the first synchronizer stage
     -

The slack column comes from the project's port path report (``scripts/port_paths.tcl``) on the
routed design with the flow's parasitics. It is the block's own margin, and the
neighbours' budgets stay as stated. The constraints assume that a BUFx4 drives every input and that every output
drives 2 fF, or 4 fF on the header outputs.

Power
=====

The supply pins are the block's M7 straps, 0.288 um wide, running from 1.07 to 164.17 um above
the die's south edge. The 30 VDD straps are centred at x = 5.024 + 10.8k um (k = 0 to 29) and
the 31 VSS straps at x = 4.160 + 10.8k um (k = 0 to 30).

The block's drop analysis assumes a chip mesh with M8 straps running east to west, 20 um apart
for each supply, VDD straps 5 um and VSS straps 15 um above the die's south edge plus multiples
of 20 um. Current enters the block only where an M8 strap crosses an M7 strap of its own supply,
and the chip must connect M8 down to M7 at every such crossing. There are 240 VDD and 248 VSS
crossings. Sign-off reads them from ``signoff/srv6_gateway.power.toml``, which
``scripts/power_sources.py`` writes from the routed DEF of both revisions. The specification
(*Power grid*) shows why another offset of the mesh moves no strap more than 10 um from its
nearest point.

.. list-table:: Power and static IR drop at SS, run 10
   :header-rows: 1

   * - figure
     - limit
     - base
     - final
   * - power in the workload
     -
     - 232.7 mW
     - 232.8 mW
   * - of it in the SRAMs
     -
     - 206.8 mW
     - 206.8 mW
   * - of it in the clock tree, registers and other logic
     -
     - 7.9, 12.7 and 5.3 mW
     - 7.3, 13.0 and 5.7 mW
   * - IR drop, VDD
     - 3% (18.9 mV)
     - 1.66% (10.4 mV)
     - 1.66% (10.4 mV)
   * - IR drop, VSS
     - 3% (18.9 mV)
     - 1.62% (10.2 mV)
     - 1.76% (11.1 mV)

The workload is the testbench's sustained run at full rate on every lane. The SRAMs are taken at
their Liberty power plus 1.8 mW for each 256x64 and 3.0 mW for each 256x128, so both power and
drop are estimates. The drop is computed with ideal supplies at the crossings, and the block
takes the whole 3% by itself. The drop in the chip's mesh down to the crossings therefore comes
on top and must be budgeted at the chip level.

Resets
======

Both resets are active low, may be asserted at any time, and are synchronized in their own
domain. Each must stay low for at least 4 ``apb_clk`` cycles and at least 32 ``core_clk`` cycles,
with both clocks running. A power-on sequence is then:

#. Start ``core_clk`` and ``apb_clk``, hold ``scan_en`` at 0 and pull both resets low.
#. Keep both low for the minimum length above, then release them in either order.
#. Expect ``hdr_in_tready`` 3 to 5 ``core_clk`` cycles after ``core_rst_n`` rises. A header offered
   earlier waits for it.
#. Start APB transfers at least 8 ``apb_clk`` cycles after ``core_rst_n`` rises. An earlier one
   may end with ``PSLVERR`` and no effect.
#. Write the tables before sending traffic, since no reset clears them.

Either reset may also be used alone. ``core_rst_n`` empties the lanes, clears the registers and
counters and keeps the tables, and APB transfers during it end with ``PSLVERR``. ``apb_rst_n``
leaves the core domain and its traffic running, and a class-map or SID commit that is still
waiting may be dropped. The specification (*Clocks and resets*) and the interface description
(*Where requests meet*) give the full outcome of each case.

Scan
====

Every functional flop is a scan flop. There are 33 chains, eight a lane on ``core_clk`` and one on
``apb_clk``, with every head and tail on the west edge. The chains are stitched by placement in
each revision, and their order and lengths differ between the revisions.

.. list-table:: Scan chains, flops in each
   :header-rows: 1

   * - chains
     - clock
     - base
     - final
   * - 0 to 7 (lane 0)
     - ``core_clk``
     - 748 to 749
     - 768 to 769
   * - 8 to 15 (lane 1)
     - ``core_clk``
     - 782 to 783
     - 802 to 803
   * - 16 to 23 (lane 2)
     - ``core_clk``
     - 746 to 747
     - 765 to 766
   * - 24 to 31 (lane 3)
     - ``core_clk``
     - 744 to 745
     - 763 to 764
   * - 32
     - ``apb_clk``
     - 92
     - 92
   * - all
     -
     - 24,274
     - 24,894

In shift mode ``scan_en`` is high and both clocks run at 10 ns. ``constraints/shift.sdc`` sets that
mode, with the scan budgets above and ``scan_en`` timed on both clocks, since it also switches the
``apb_clk`` chain. In functional mode
``scan_en`` must stay at 0, which the functional constraints assume. The ASAP7 scan flop has only
an inverted output, so a chain may invert between flops. The order and inversions of every chain
come from the chain listing of the routed database (``make scan-chains REV=...`` writes
``build/scan/REV/chains.txt``), and the test patterns must be built from it. The shift timing
models and the shift SDC view (see *Hand-off views*) carry the same mode for the chip.

Spare cells
===========

Each revision carries 102 groups of spare cells at the same places, for metal-only changes after
tape-out. Each lane has 4 groups in the south band and 12 in the north band, and 4 more groups
stand up each of the seven channels between the SRAM columns and 10 up the west strip. A group
is a tie-low cell followed by two each of INVx2, NAND2x1, NOR2x1, AO22x1, BUFx4 and DFFHQNx1,
1,326 cells and 159.1 um2 in all.

The tie cell's output net (the group's name followed by ``_low``, such as ``spare_west7_low``)
holds every input of its group low, the clock inputs of the spare flops included. The cells are
named after their group and their place in it, for example ``spare_lane2_channel4_1_3_nand2x1``
or ``spare_west7_11_dffhqnx1``. ``flow/spare_cells.txt`` lists every one with its master,
lower-left corner and orientation, and ``make revision-pair`` holds both revisions to that list.
The cells are fixed and marked dont_touch, and no step of the flow moves or removes them.

A metal-only change takes the cells nearest the logic that it mends. For each cell it uses, the
change releases the dont_touch mark, disconnects the inputs from the group's tie net, and wires
the inputs and the output to the nets of the fix on M1 to M7. Unused cells stay tied low. A spare
flop also needs a clock, taken from a clock-gate output or tap net of its region. Because the
clock tree was balanced without it, skew must be checked again. The spare flops are outside the
scan chains, and logic that they add is not tested by scan.

ECO 1 (release 1.1)
===================

Release 1.1 adds MPLS unicast as an inner protocol (see the specification's SRH assembler section)
by a metal-only change of release 1.0's routed layouts, from the spare cells. The base layers are
release 1.0's: no cell is added, removed, moved or resized, and the pins, outline and clock tree
are the same. The masks that change are M1 to M7 and V1 to V6. M8, M9, V7 and V8 (the supply grid)
do not change.

In the base revision 112 spare cells become the correction cone and its buffers (18 to 36 a lane)
and 230 nets are routed anew; in the final revision 105 cells (22 to 36 a lane) and 223 nets: the
cone's own nets, the window and old decode nets that it reconnects, and the tie nets of the groups
whose cells it takes. In lanes 1 and 2 of the base revision one AO22 on the output of the old
decode's OA21 corrects Next Header bits 1 and 4 and the malformed flag together, and those three
registers keep their old inputs. The old decode outputs that fed the other stage 1 registers run on
M4 to M7 across the lane, and both their ends change, so their wires are removed and routed anew,
and with them every signal layer changes. ``make eco1-views REV=...`` writes the ECO's hand-off
views, with the same file names, under ``build/views/REV-eco1``; its pins are held to the frozen pin
table.

ECO 1 passes sign-off on both revisions in whole runs at commit c761e39 (record *ECO 1: MPLS unicast
from spare cells, on both revisions*), and again with the constraints of commit a7acf28 (record *SRAM
check margin and scan_en hold*). Its small views are committed under ``views/REV-eco1``.
The release run of 1.1 (commit a766d69, record *Release 1.1 run*) rebuilt these views from a clean
checkout with the SHA-256 of the committed manifests and passed sign-off on all four
configurations, so they are for the chip's sign-off.

Hand-off views
==============

``make views REV=base`` (or ``final``) writes every view of a revision from the flow's routed
database into ``build/views/REV``, checks them, and writes ``MANIFEST.txt`` with each file's size
and SHA-256. ``make views-commit REV=...`` copies the small views (the abstract, both SDC views,
the pin table and the manifest) into ``views/REV`` in the repository, where those of run 10 stand
now, with the SDC views and timing models written from the constraints of commit a7acf28. ``make handoff`` does both revisions and compares their pins.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``srv6_gateway.gds``
     - layout, with the SRAMs as empty cells named after their masters
   * - ``srv6_gateway.odb``
     - routed database in the router's own format, fill included, for ECOs
   * - ``srv6_gateway.def``
     - routed DEF, fill included, for tools that cannot read the router's database
   * - ``srv6_gateway.lef``
     - abstract, M1 to M7 blocked over the outline
   * - ``srv6_gateway.v``, ``srv6_gateway.pg.v``
     - netlist of the logic, and netlist with taps, fill, decap and supplies
   * - ``srv6_gateway_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, functional mode
   * - ``srv6_gateway_shift_SS.lib``, ``_shift_FF.lib``
     - timing models, shift mode
   * - ``srv6_gateway_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics, one file under three names, since the kit has one set of extraction rules
   * - ``srv6_gateway.func.sdc``, ``srv6_gateway.shift.sdc``
     - each mode's constraints as read on the routed block, without the clock ports' driver
   * - ``srv6_gateway.pins.txt``
     - pin table, centre and box of every pin in um

The GDS leaves the SRAMs empty because the kit gives them as abstracts only, so the chip merges
their layout. Its library and structure dates are set to zero, since the merge stamps the time it
ran, so every rebuild of a revision gives the SHA-256 of the committed manifest. Each timing model states in its header what it carries:

- The setup and hold checks include the 5% OCV derates, and the delay and clock tree arcs include
  none. The chip must derate the block's delays by 0.95 early and 1.05 late and leave its checks
  as they are.
- The clock ports have no driving cell.
- The port budgets count from the mean clock arrival, whose value at that corner the header
  gives.
- Exceptions with ``-to`` or ``-through`` are left out, and the chip takes them from the SDC view.
  The reset ports' checks are optimistic by the clock insertion, because their bound ignores
  clock latency. So is ``scan_en``'s setup in shift mode, whose ``apb_clk`` budget the crossing's
  bound also applies to the ``core_clk`` flops.
- SRAM paths rest on typical-only views (see *SRAM views*).

``make views`` then compares every port's worst setup and hold slack in each model with flat
timing of the routed block at the same corner (``make view-timing``). A model passes when each
slack agrees within 10 ps plus 2% of the path's delay inside the block. The reset ports, and the
setup of ``scan_en``, are left out of the comparison, for the reason above.

SRAM views
==========

The kit has typical views only (0.70 V, 25 C) for both SRAMs, ``fakeram_256x64`` and
``fakeram_256x128``. They serve at every corner with a further 10% derate on every macro arc
(the 218 ps read becomes 240 ps), and every macro input is held to 55 ps of setup and 55 ps of
hold, the views' 50 ps with the same 10%. Every timing and
power figure that involves an SRAM is therefore an estimate, in these notes and in the models.

Sign-off
========

Both revisions of run 10 pass the whole sign-off run with the constraints of commit a7acf28,
which time every SRAM input against 55 ps of setup and hold. Its worst slack in each mode and
corner, with extracted parasitics and the 5% derates, is:

.. list-table:: Worst slack in sign-off, ps, base / final
   :header-rows: 1

   * - mode
     - check
     - SS
     - TT
     - FF
   * - functional
     - setup
     - +44.6 / +72.1
     - +130.4 / +151.4
     - +176.1 / +189.4
   * - functional
     - hold
     - +25.1 / +34.0
     - +15.3 / +17.6
     - +4.4 / +8.4
   * - shift
     - setup
     - +3,982.9 / +3,947.9
     - +4,613.0 / +4,584.4
     - +4,916.1 / +4,915.3
   * - shift
     - hold
     - +25.1 / +34.0
     - +15.3 / +17.6
     - +4.4 / +8.4

The worst setup path at SS starts at ``hdr_out_tready``, the deparser's ready, and ends at an
input register's ready (base) or a ``tlast`` register (final). The worst hold path at FF ends at an
input of a class-map SRAM, against its 55 ps hold check. The worst clock slew at TT is 36.9 ps
(base) and 41.8 ps (final), against 60 ps.

What sign-off estimated, sampled or could not check
===================================================

- DRC in sign-off runs on a sample of windows (116 of the die's 578), which its seed redraws. It
  judges no marker in the 14 rules that stock blocks also break (74,258 markers in the base
  revision and 76,025 in the final one). The flow's whole-die DRC (``make drc``) covers the
  routing layers and is judged against the platform's stock example block (see *Open items*).
- LVS traces the metal and vias of the GDS to the cells' pins and extracts no device, since the
  kit has no LVS deck. The SRAMs are black boxes taken as their LEF pins.
- SRAM timing and power are estimates, from the typical-only views.
- The timing models carry no derates in their arcs, so the chip applies them.
- Equivalence is proved with ``scan_en`` at 0 and without the scan outputs. The chains are
  covered by the project's scan shift simulation through every chain.
- The crossing check covers structure only. Gray coding, pulse widths and the stability of held
  words are left to the testbench.
- The workload's activity comes from a run without cell delays, so glitch power is left out.
- One set of extraction rules serves every corner, and the kit has no antenna rules.

Open items
==========

- The whole-die DRC of the routing layers finds no marker beyond the rules that the platform's
  stock example block breaks, in either revision (run 10; record *Run 10: the whole-die DRC markers
  at their causes*). Run 9 had 65,344 (base) and 65,966 (final) markers of five further rules: V6
  cuts inside the 0.544 um M7 straps, and M4 and M5 line ends on adjacent tracks, which the router
  did not read from the technology LEF. The M7 straps are now 0.288 um wide with the kit's V6 bars,
  and the router keeps a line-end keep-out of its own (``flow/route_rules.lef``). The four rules
  that the stock block breaks (V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2) stay broken, as
  there.
- The front-end, V0 and M1 rules of the kit's deck were not run on the whole die, because on this
  die their gate and well rules had not ended after 30 minutes. Sign-off's sampled windows cover
  them.
- Five mutants survive the testbench in each revision, two of the whole set and three of the
  control set. They are known gaps of the bench, listed in the run record *Mutant survivors
  answered, and coverage*.
