Run 4: abutted SRAM columns and the first whole sign-off run
=============================================================

Run 3 left 16 router markers on each revision, all M4 spacing between the two macros of a
back-to-back column pair. The column script snapped both columns of a pair to the 0.054 um site
grid, and 16.72 um is not a whole number of sites, so the second column stood 20 nm off its
partner, under the M4 spacing of the two obstructions. Only the column after a channel is now
snapped, and its partner abuts it exactly (commit 9ac0fa8). Both revisions then routed with no
marker.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3 base
     - run 4 base
     - run 3 final
     - run 4 final
   * - router markers
     - 16
     - 0
     - 16
     - 0
   * - flow's extracted setup (ps)
     - +48.1
     - +48.7
     - +38.0
     - +34.3
   * - flow's extracted hold (ps)
     - +7.8
     - +8.5
     - +7.7
     - +6.9
   * - global route overflow, derated capacity (tracks)
     - 278
     - 265
     - 353
     - 428
   * - utilization, cells over core less SRAMs
     - 56.6%
     - 56.3%
     - 59.7%
     - 59.8%

No gcell edge was short of physical tracks in either revision.

Whole sign-off run, base
------------------------

``signoff run`` with every check, on the run 4 base database with feed points at the chip mesh
crossings (commit 3155e3e), took 40 minutes at 8 cores. It failed on two checks and passed the
other 26::

   FAIL  structure    5 of 6 items passed, 51 s
           fail unread_input: 78 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], ...
   FAIL  electrical   12 of 13 items passed, 342 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: hdr_in_tvalid[0]
   SIGNOFF FAIL srv6_gateway-base (not signed off): 26 passed; failed: structure, electrical

The 78 unread inputs are the two low APB address bits and, in each lane, byte 1 (O, C and
reserved bits), byte 7 (reserved) and bits 7:5 of the first option's Length byte. The header
format gives these bits no function, so they are listed under ``[[allow]]`` with that reason
(commit 983d3af), and the structure check passes on both revisions.

``hdr_in_tvalid[0]`` had an input buffer after the port buffering step, but the setup repair after
placement removed it as one of its moves, leaving the port on two gates. No other port lost its
buffer. Buffer removal is now switched off in repair (``SKIP_BUFFER_REMOVAL``), which run 5 takes
up.

Figures of the passing checks:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack, func
     - setup +44.5 ps at SS (``hdr_out_tready[3]`` to the lane's ``tlast`` register), hold +7.3 ps at FF
   * - slack, shift
     - setup +3,864 ps at SS (``scan_en``), hold +7.3 ps at FF
   * - clocks
     - skew 32.5 ps, port-register spread 12.4 ps of 37.1 allowed, clock slew 29.6 ps
   * - ir
     - VDD 1.36% (8.58 mV), VSS 1.46% (9.17 mV), at SS with the 518 feed points
   * - power
     - 232.2 mW in the workload, 206.7 mW of it in the SRAMs (Liberty's figure plus the stated power)
   * - drc
     - no marker outside the 13 rules that stock blocks break, on 116 of the die's 578 windows
   * - lvs, gatesim, equiv, crossings
     - pass; lvs traces metal and vias only, since the kit has no LVS deck
   * - coverage
     - 99.6% of lines, 99.3% of branches
   * - mutants
     - 28 of 30 general and 15 of 20 control mutants caught

SRAM timing and power rest on the typical-only macro views, so they are estimates. The final
revision was not run in full on this database, because the buffer fix changes both.
