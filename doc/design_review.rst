=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and were given only
the requirements and the plan. Each finding below has its failing case, the fix now in the
specification, and the test or run that covers it. Rows 12 to 15 come from a second reading of
the plan, and rows 16 to 24 from a reading of the layout signed off in run 6 and its records. For
each serious finding of behaviour, sign-off's ``faults`` check plants a patch that undoes the fix
(``tests/cases/faults``) and requires the named bench run to fail. Severity is *serious* where the case loses or corrupts a header, hangs a port or
misses a limit, and *minor* otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Pacing counted in clock cycles: A is accepted while the output stalls, the frozen cycle
       after it accepts nothing, and B is accepted on the same advance that moves A. A and B
       end one stage apart, an SRAM is read in two cycles running and a beat is lost.
     - serious
     - The pacing register is frozen with the lane: a lane accepts only if its previous unfrozen
       cycle accepted none (specification, *Pacing*).
     - Bench run ``stalls`` (a one-cycle drop of ``hdr_out_tready`` at each of 20 offsets after an accept, and alternating patterns). Every run checks the pacing rule and the 13-cycle latency. Planted fault ``review_01_pacing`` fails it.
   * - 2
     - The freeze keeps the synchronous reset out of the lane: with ``hdr_out_tready`` low
       through a reset, every clock gate stays closed and garbage beats leave afterwards.
     - serious
     - The lane reset is ORed into every clock-gate enable, the lane's output is empty after a
       reset, and ``hdr_in_tready`` and ``hdr_out_tvalid`` are low in reset.
     - Bench run ``core_reset`` (``hdr_out_tready`` low through a minimum-length reset in mid-traffic) and the four-state check ``sim-xcheck``. Planted fault ``review_02_reset_freeze`` fails it.
   * - 3
     - Duplicate selectors and an option running past the window overflow beat 1 (16 + 2 x 30 =
       76 bytes).
     - serious
     - A TLV selector skips an option that a lower selector took, and an option that does not
       end inside the window never matches and flags the header.
     - Bench run ``walker``, both revisions (duplicate selectors, an option crossing the window, Hdr Ext Len against the bytes sent). Planted fault ``review_03_selectors_window`` fails it.
   * - 4
     - With macros counted, utilization cannot give 57% and then near 62%: 8% more logic moves
       it by one point.
     - serious
     - Utilization is standard cells over the core less the macros, on the placed design before
       the clock tree. The core is sized from it (about 300 x 150 um).
     - The floorplan check on the placed base and final designs in the one outline. Run 9: 57.5%
       (base) and 60.7% (final) of the core less the SRAMs, the spare cells included.
       The final revision's logic is 6.5% more than the base's, not 8%, so it stays below 62%.
   * - 5
     - A frozen header reads a list or policy that software freed and rewrote after the
       header's VNI read.
     - serious
     - Class-map and SID commits wait for the headers that have read the VNI map but not yet
       the class map and SID banks (specification, *Write interlock*).
     - Bench run ``interlock`` (stall after the VNI read, repoint and rewrite, header leaves with the old list and policy), on every lane in turn. Planted fault ``review_05_write_interlock`` fails it.
   * - 6
     - A table-access read in the idle slot overwrites a frozen header's captured SRAM data.
     - serious
     - Access reads have their own capture register. Pipeline capture registers load only in
       the cycle after a pipeline read.
     - Bench run ``capture`` (the lane held at every position after a header's lookups while APB reads its three tables). Planted fault ``review_06_access_capture`` fails it.
   * - 7
     - Gated and free-running clock branches are not balanced by the tree builder, so skew and
       the port-register window fail.
     - serious
     - Every sink behind the same gate depth, gates cloned per local tree, free-running sinks
       given a matching delay.
     - The project's clock report on the extracted design, split into gated sinks, free-running
       sinks, SRAM pins and port registers. Run 9: insertion and skew at SS 349.3 / 49.0 ps (base)
       and 355.9 / 49.7 ps (final), at FF 250.2 / 41.2 ps and 252.0 / 38.7 ps, with every local
       tree rooted on a BUFx12f (run 8 had 58.4 ps on base). Sign-off's clocks check passes on both
       revisions.
   * - 8
     - IR drop judged at TT while the limit is at SS: 2.7% at TT is near 3.0% at SS.
     - serious
     - Power and drop are analysed at SS, as the specification's limits state.
     - The locked limits set SS as the power corner. Sign-off's ir check at SS, with feed points
       where the M7 straps cross the chip's M8 mesh: 1.39% (base) and 1.35% (final) in run 9.
   * - 9
     - A class-map selector with a valid bit needs 33 bits, four need 132 of 128.
     - minor
     - No valid bit: TLV type 0 marks an unused selector, and the flow-label selector uses a
       nonzero TLV type byte as its valid.
     - Bench runs ``registers`` (all four selectors at their largest values) and ``walker`` (selectors that differ only in the critical bit).
   * - 10
     - The plan stated three spare stages where the cycle plan leaves two.
     - minor
     - Two spare stages (cycles 10 and 11), stated as such.
     - Bench run ``workload`` prints the latency figure, 13 in both revisions.
   * - 11
     - Hold buffers at the 2,920 SRAM inputs were counted at about 3,000, against up to
       14,600.
     - minor
     - The placed count is budgeted at 72,000 to 78,000. SRAM clock pins may be clocked slightly
       early within the skew limit, and the kit's delay cells may be used for hold.
     - The project's SRAM hold report on the routed design. Run 9: 464 hold buffers at SRAM
       inputs (base) and 326 (final), at most 3 on one input, of 8,315 and 8,474 hold buffers in
       all. Worst SS setup slack at the SRAM address pins is +102.3 ps (base) and +88.0 ps
       (final). The routed base design has 94,486 standard cells, over the 72,000 to 78,000 budget, because LANES = 4 is
       kept for the throughput limit. The margin check (``make margins``) holds every SRAM input
       to 55 ps of setup and hold, and sign-off's worst hold at FF, at a class-map SRAM input, is
       +4.4 ps (base) and +8.4 ps (final) with the constraints of commit a7acf28.
   * - 12
     - The write interlock either starves APB (at full rate some header is always between its
       reads) or, if it waits only while frozen, lets a commit in during the first unfrozen
       cycle, one cycle before the marked header reads the list.
     - serious
     - A commit marks the headers then between their reads and waits until those have issued
       them, across a freeze. Later headers do not delay it.
     - Bench runs ``interlock`` (commits during full-rate traffic) and ``updates``. Planted fault ``review_12_interlock_marking`` fails it.
   * - 13
     - A receiver that waits for ``hdr_out_tvalid`` before raising ``hdr_out_tready`` hangs a
       lane that freezes whenever ready is low.
     - serious
     - The lane freezes only when the skid buffer holds a beat, so an empty output never stops
       the pipeline.
     - Bench run ``stalls`` (a receiver that raises ``hdr_out_tready`` only after ``hdr_out_tvalid``). Planted fault ``review_13_empty_output_freeze`` fails it.
   * - 14
     - An APB reset leaves a waiting access alive in the core half, and its acknowledge answers
       the next request with the wrong data.
     - serious
     - The core half cancels a waiting access when the synchronized request falls. Command,
       address and data registers have no reset, and the minimum reset length covers the
       cancellation.
     - Bench runs ``apb_reset`` (reset during a waiting commit, then an access in the first cycle) and ``resets``. Planted fault ``review_14_apb_reset_cancel`` fails it.
   * - 15
     - One stalled lane holds ``apb_pready`` low without limit, so software cannot reach other
       lanes or the registers.
     - serious
     - A commit waits at most 64 core cycles for the interlock, then is dropped with
       ``PSLVERR``. The staging register keeps its words for a repeat.
     - Bench run ``interlock`` (the 64-cycle drop with ``PSLVERR`` and ``TIMEOUTS``, then the repeated write, on every lane, and a commit to the next lane that must not wait). Planted fault ``review_15_commit_timeout`` fails it.
   * - 16
     - The die of run 6 is 330.48 x 167.40 um, 1.974 times as wide as tall, against an outline
       twice as wide as tall.
     - serious
     - The die is 330.48 x 165.24 um with the frozen core and all inside it unchanged; the
       horizontal tracks move with the core. The pin table was written once again.
     - The floorplan check's outline item (fails on ``tests/cases/floorplan_old_outline.def``),
       and the pin comparison with ``flow/frozen_pins.txt``. Runs 7 and 8.
   * - 17
     - Congestion was read only after global routing, as a picture, not region by region from the
       placed design. The final revision overflowed 510 tracks, twice the base's.
     - serious
     - ``scripts/congestion_regions.py`` reads demand against capacity by region and layer group
       from the placed database. Soft blockages along the SRAM pin faces took the two hot spots
       from 142 and 100 overflowed edges to 1 and 21.
     - ``make congestion``, tables in ``runs/congestion``. Record of runs 7 and 8: final overflow
       378 tracks in run 7, 196 in run 8 and 198 in run 9.
   * - 18
     - The worst base setup path of run 6, ``hdr_in_tdata[644]`` at +37.7 ps, used 383 of the
       421 ps that a port-to-register path has.
     - minor
     - Read: the register is 4.6 um from its pin, and hold cells on the path take 216 ps. Port
       registers keep to their edge, so none was moved.
     - ``scripts/port_paths.tcl`` in every layout check. Run 9: +63.6 ps (base) and +72.7 ps
       (final) on the south inputs.
   * - 19
     - ``make signoff`` always wrote the record, so the ``record`` check never compared a rebuild
       with the committed figures.
     - minor
     - ``make signoff`` runs ``--release``, which compares the record and allows nothing open;
       ``make signoff-record`` writes it.
     - The Makefile; the release run.
   * - 20
     - The layout's thread count differed between targets, so one commit could give two layouts.
     - minor
     - Every path that builds a layout uses four threads.
     - ``tools/flow.mk``, which overrides a count given on the command line. Runs 7 and 8 were
       built so.
   * - 21
     - No fault was planted: nothing showed a bench run failing without the fix it covers.
     - serious
     - A ``[[fault]]`` for each serious finding of behaviour (rows 1, 2, 3, 5, 6, 12 to 15). Row
       13's patch passed every run, so the ``stalls`` run gained a late receiver behind an empty
       output.
     - Sign-off's ``faults`` check, 9 of 9 caught on both revisions in run 9.
   * - 22
     - Sign-off's DRC reads 116 of the die's 578 windows.
     - serious
     - ``make drc`` runs the platform deck's routing-layer rules over each revision's whole GDS,
       judged against the rules that the platform's stock block breaks.
     - ``make drc``. Run 9: 65,344 (base) and 65,966 (final) markers of five rules that the
       stock block keeps (record of runs 8 and 9). Run 10 fixed them at their causes: M7 straps
       as wide as the kit's V6 bars, and the router's M4 and M5 line-end keep-out in
       ``flow/route_rules.lef``; no marker beyond the stock block's rules on either revision
       (record of run 10).
   * - 23
     - No spare cells, so no metal-only change is possible after tape-out.
     - serious
     - 102 groups, 1,326 cells (1.1% of the cell area) at the same places in both revisions,
       inputs tied, fixed and dont_touch, listed in ``flow/spare_cells.txt``.
     - ``make revision-pair`` (fails on ``tests/cases/spare_cells_moved.txt``), the floorplan
       check's spare-cell line. Runs 7 to 9.
   * - 24
     - The specification gave the plan's core (about 300 x 150 um), channels (about 8 um) and
       placed area (9,800 um2), not what was built.
     - minor
     - The Floorplan, Clock tree and Power grid sections give the build beside the estimate,
       and the planned size is corrected to about 73,000 synthesized and 83,000 placed cells.
     - The specification.
