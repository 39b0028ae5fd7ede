Placement after the RTL fixes
=============================

The RTL of commit dd2f800 copies the assembler's rotation and beat selects per 32-bit group,
splits the counters into 8-bit segments, and takes ``hdr_out_tvalid`` and ``hdr_in_tready``
straight from registers. Both revisions were synthesized and placed again in the same outline.

Without repair the placed base design still missed by 64.6 ps, now on a single endpoint:

::

   g_lane[2].u_access_stage.word[0] -> reply_word[5]
     SDFHx1 QN   fanout 5  slew 208 ps  164.8 ps
     INVx1       fanout 5               89.9
     INVx3       fanout 30              83.0
     AND2x4      fanout 32             111.8
     AO221x1     slew 222 ps           152.4
     slack -64.6 ps

This is a weak register driving a long wire, not logic depth, and an earlier placement failed the
same way on a walker register (``equal_4[15]``, -71.7 ps). Nothing repaired timing before the clock
tree, so the placed figure depended on single nets like these. The flow now runs the setup repair
step on the detailed placement (commit of the repair step, ``tools: setup repair after detailed
placement``), and the tree starts from the repaired database.

.. list-table::
   :header-rows: 1

   * - figure
     - base before
     - base after
     - final before
     - final after
   * - synthesized cells
     - 75,333
     - 73,116
     - 80,550
     - 77,904
   * - setup WNS at placement
     - -43.7 ps
     - +77.9 ps
     - -20.2 ps
     - +80.5 ps
   * - placed cells, taps aside
     - 86,682
     - 83,276
     - 91,789
     - 88,680
   * - utilization, cells over core less SRAMs
     - 57.2%
     - 56.6%
     - 60.1%
     - 59.7%
   * - utilization with SRAMs
     - 79.8%
     - 79.5%
     - 81.2%
     - 81.0%

The repair took 8 seconds and also inserted 42 hold buffers against ideal clocks. Hold is judged
after the tree. The floorplan check and the early sign-off passed on both placed designs.
