=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and were given only
the requirements and the plan. Each finding below has its failing case, the fix now in the
specification, and the test or run that covers it. Rows 12 to 15 come from a second reading of
the plan. Severity is *serious* where the case loses or corrupts a header, hangs a port or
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
     - Bench run ``stalls`` (a one-cycle drop of ``hdr_out_tready`` at each of 20 offsets after an accept, and alternating patterns). Every run checks the pacing rule and the 13-cycle latency.
   * - 2
     - The freeze keeps the synchronous reset out of the lane: with ``hdr_out_tready`` low
       through a reset, every clock gate stays closed and garbage beats leave afterwards.
     - serious
     - The lane reset is ORed into every clock-gate enable, the lane's output is empty after a
       reset, and ``hdr_in_tready`` and ``hdr_out_tvalid`` are low in reset.
     - Bench run ``core_reset`` (``hdr_out_tready`` low through a minimum-length reset in mid-traffic) and the four-state check ``sim-xcheck``.
   * - 3
     - Duplicate selectors and an option running past the window overflow beat 1 (16 + 2 x 30 =
       76 bytes).
     - serious
     - A TLV selector skips an option that a lower selector took, and an option that does not
       end inside the window never matches and flags the header.
     - Bench run ``walker``, both revisions (duplicate selectors, an option crossing the window, Hdr Ext Len against the bytes sent).
   * - 4
     - With macros counted, utilization cannot give 57% and then near 62%: 8% more logic moves
       it by one point.
     - serious
     - Utilization is standard cells over the core less the macros, on the placed design before
       the clock tree. The core is sized from it (about 300 x 150 um).
     - The floorplan check on the placed base and final designs in the one outline. Run 6: 56.7%
       (base) and 60.0% (final) of the core less the SRAMs.
       The final revision's logic is 6.5% more than the base's, not 8%, so it stays below 62%.
   * - 5
     - A frozen header reads a list or policy that software freed and rewrote after the
       header's VNI read.
     - serious
     - Class-map and SID commits wait for the headers that have read the VNI map but not yet
       the class map and SID banks (specification, *Write interlock*).
     - Bench run ``interlock`` (stall after the VNI read, repoint and rewrite, header leaves with the old list and policy), on every lane in turn.
   * - 6
     - A table-access read in the idle slot overwrites a frozen header's captured SRAM data.
     - serious
     - Access reads have their own capture register. Pipeline capture registers load only in
       the cycle after a pipeline read.
     - Bench run ``capture`` (the lane held at every position after a header's lookups while APB reads its three tables).
   * - 7
     - Gated and free-running clock branches are not balanced by the tree builder, so skew and
       the port-register window fail.
     - serious
     - Every sink behind the same gate depth, gates cloned per local tree, free-running sinks
       given a matching delay.
     - The project's clock report on the extracted design, split into gated sinks, free-running
       sinks, SRAM pins and port registers. Run 6: insertion and skew at SS 344.2 / 35.8 ps (base)
       and 350.4 / 42.5 ps (final), at FF 248.6 / 34.2 ps and 249.7 / 32.5 ps. Sign-off's clocks
       check passes on both revisions.
   * - 8
     - IR drop judged at TT while the limit is at SS: 2.7% at TT is near 3.0% at SS.
     - serious
     - Power and drop are analysed at SS, as the specification's limits state.
     - The locked limits set SS as the power corner. Sign-off's ir check at SS, with feed points
       where the M7 straps cross the chip's M8 mesh: 1.29% (base) and 1.76% (final) in run 6.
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
     - The project's SRAM hold report on the routed design. Run 6: 362 hold buffers at SRAM
       inputs (base) and 495 (final), at most 3 on one input, of 8,455 and 7,933 hold buffers in
       all. Worst SS setup slack at the SRAM address pins is +76.4 ps (base) and +88.2 ps (final). The routed base
       design has 93,796 standard cells, over the 72,000 to 78,000 budget, because LANES = 4 is
       kept for the throughput limit.
   * - 12
     - The write interlock either starves APB (at full rate some header is always between its
       reads) or, if it waits only while frozen, lets a commit in during the first unfrozen
       cycle, one cycle before the marked header reads the list.
     - serious
     - A commit marks the headers then between their reads and waits until those have issued
       them, across a freeze. Later headers do not delay it.
     - Bench runs ``interlock`` (commits during full-rate traffic) and ``updates``.
   * - 13
     - A receiver that waits for ``hdr_out_tvalid`` before raising ``hdr_out_tready`` hangs a
       lane that freezes whenever ready is low.
     - serious
     - The lane freezes only when the skid buffer holds a beat, so an empty output never stops
       the pipeline.
     - Bench run ``stalls`` (a receiver that raises ``hdr_out_tready`` only after ``hdr_out_tvalid``).
   * - 14
     - An APB reset leaves a waiting access alive in the core half, and its acknowledge answers
       the next request with the wrong data.
     - serious
     - The core half cancels a waiting access when the synchronized request falls. Command,
       address and data registers have no reset, and the minimum reset length covers the
       cancellation.
     - Bench runs ``apb_reset`` (reset during a waiting commit, then an access in the first cycle) and ``resets``.
   * - 15
     - One stalled lane holds ``apb_pready`` low without limit, so software cannot reach other
       lanes or the registers.
     - serious
     - A commit waits at most 64 core cycles for the interlock, then is dropped with
       ``PSLVERR``. The staging register keeps its words for a repeat.
     - Bench run ``interlock`` (the 64-cycle drop with ``PSLVERR`` and ``TIMEOUTS``, then the repeated write, on every lane, and a commit to the next lane that must not wait).
