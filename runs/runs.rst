Runs
====

Each row is one layout run of one revision. Setup slack is at SS with 5% derates, in ps, and hold
is the worse of SS and FF (before the clock tree, hold is not repaired). Overflow is the global
router's count of tracks over the derated capacity, and from run 3 on no gcell edge was short of
physical tracks. Area is the standard-cell area in um2, with taps at placement and without them
after routing. The record column names the record of the run, and whether the figures are the
flow's or sign-off's. The sign-off figures of each whole run are also in ``runs/signoff.csv``, which
``signoff run --record`` writes; those of run 10 come from commit ea92876. Runs 1 to 6 were built at four or eight threads, depending on the
make target; from run 7 on every layout is built at four threads, whichever target starts it.

.. list-table::
   :header-rows: 1

   * - run
     - revision
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - 1
     - base
     - placement
     - -43.7
     - -70.9
     - -4.8
     - not routed
     - not routed
     - 14,368
     - first placement
   * - 1
     - final
     - placement
     - -20.2
     - -20.2
     - -5.1
     - not routed
     - not routed
     - 15,092
     - first placement
   * - 2
     - base
     - placement, repaired
     - +77.9
     - 0
     - +2.7
     - not routed
     - not routed
     - 14,202
     - placement after the RTL fixes
   * - 2
     - final
     - placement, repaired
     - +80.5
     - 0
     - +1.8
     - not routed
     - not routed
     - 14,996
     - placement after the RTL fixes
   * - 3
     - base
     - GDS
     - +48.1
     - 0
     - +7.8
     - none short of tracks
     - 16
     - 14,830
     - clock tree and routing
   * - 3
     - final
     - GDS
     - +38.0
     - 0
     - +7.7
     - none short of tracks
     - 16
     - not read
     - clock tree and routing
   * - 4
     - base
     - GDS, whole sign-off
     - +44.5
     - 0
     - +7.3
     - 265
     - 0
     - 14,796
     - first whole sign-off (sign-off's slack and area)
   * - 4
     - final
     - GDS
     - +34.3
     - 0
     - +6.9
     - 428
     - 0
     - not read
     - first whole sign-off (flow's slack)
   * - 5
     - base
     - GDS
     - +47.3
     - 0
     - +7.6
     - 254
     - 0
     - not read
     - port buffers (flow's slack)
   * - 5
     - final
     - GDS
     - +46.2
     - 0
     - +6.0
     - 488
     - 0
     - not read
     - port buffers (flow's slack)
   * - 6
     - base
     - GDS, SIGNOFF PASS
     - +37.7
     - 0
     - +7.6
     - 290
     - 0
     - 14,907
     - whole sign-off (sign-off's slack and area)
   * - 6
     - final
     - GDS, SIGNOFF PASS
     - +63.6
     - 0
     - +8.1
     - 510
     - 0
     - 15,770
     - whole sign-off (sign-off's slack and area)
   * - 7
     - base
     - GDS
     - +51.8
     - 0
     - +6.7
     - 205
     - 0
     - not read
     - outline, spare cells (flow's slack)
   * - 7
     - final
     - GDS
     - +33.6
     - 0
     - +7.9
     - 378
     - 0
     - not read
     - outline, spare cells (flow's slack)
   * - trial
     - final
     - routed
     - +48.8 at global route
     - 0
     - +8.1
     - 524
     - not read
     - not read
     - west strip blockage, rejected (outline, spare cells and congestion)
   * - trial
     - final
     - routed
     - +36.8 at global route
     - 0
     - +8.1
     - 186
     - not read
     - not read
     - pin-face blockages kept through every stage (outline, spare cells and congestion)
   * - 8
     - base
     - GDS, SIGNOFF PASS
     - +35.6
     - 0
     - +7.0
     - 172
     - 0
     - 15,146
     - outline, spare cells and congestion; root buffers (sign-off's slack and area)
   * - 8
     - final
     - GDS
     - +32.6
     - 0
     - +7.0
     - 196
     - 0
     - not read
     - outline, spare cells and congestion (flow's slack; sign-off stopped for run 9)
   * - 9
     - base
     - GDS, SIGNOFF PASS
     - +54.2
     - 0
     - +6.8
     - 160
     - 0
     - 15,138
     - root buffers and the whole sign-off (sign-off's slack and area)
   * - 9
     - final
     - GDS, SIGNOFF PASS
     - +49.7
     - 0
     - +2.5
     - 198
     - 0
     - 16,024
     - root buffers and the whole sign-off (sign-off's slack and area)
   * - 10
     - base
     - GDS, SIGNOFF PASS
     - +44.6
     - 0
     - +7.8
     - 196
     - 0
     - 15,116
     - whole-die DRC markers at their causes (sign-off's slack and area)
   * - 10
     - final
     - GDS, SIGNOFF PASS
     - +72.1
     - 0
     - +9.0
     - 189
     - 0
     - 16,045
     - whole-die DRC markers at their causes (sign-off's slack and area)
   * - release 1.0
     - base
     - GDS, SIGNOFF PASS
     - +44.6
     - 0
     - +7.8
     - 196
     - 0
     - 15,116
     - release 1.0 run, run 10 rebuilt from a clean checkout of 7f9d8f7 (sign-off's slack and area)
   * - release 1.0
     - final
     - GDS, SIGNOFF PASS
     - +72.1
     - 0
     - +9.0
     - 189
     - 0
     - 16,045
     - release 1.0 run, run 10 rebuilt from a clean checkout of 7f9d8f7 (sign-off's slack and area)
   * - ECO 1
     - base
     - metal-only ECO routed, GDS; setup open
     - -41.9
     - -110.7
     - +8.3
     - not global routed
     - 0 added
     - 15,116 (cells unchanged)
     - ECO 1 (the flow's extracted timing, at commit 1f6889f)
   * - ECO 1
     - final
     - metal-only ECO routed, GDS; setup open
     - -49.1
     - -110.5
     - +8.9
     - not global routed
     - 0 added
     - 16,045 (cells unchanged)
     - ECO 1 (the flow's extracted timing, at commit 1f6889f)
   * - ECO 1, timing-driven
     - base
     - metal-only ECO routed, GDS; setup open on one register
     - -17.8
     - -21.7
     - +8.3
     - not global routed
     - 0 added
     - 15,116 (cells unchanged)
     - ECO 1 (the flow's extracted timing, at commit ff6e217)
   * - ECO 1, timing-driven
     - final
     - metal-only ECO routed, GDS; sign-off 29 passed, record open
     - -6.6
     - -6.6
     - +8.9
     - not global routed
     - 0 added
     - 16,045 (cells unchanged)
     - ECO 1 (the flow's extracted timing, at commit ff6e217)
   * - ECO 1, push and slew term
     - base
     - metal-only ECO routed, GDS; SIGNOFF PASS (whole run, record)
     - +13.1
     - 0
     - +8.3
     - not global routed
     - 0 added
     - 15,116 (cells unchanged)
     - ECO 1 (the flow's extracted timing, at commit c761e39)
   * - ECO 1, push and slew term
     - final
     - metal-only ECO routed, GDS; SIGNOFF PASS (whole run, record); flow report listed
     - -9.3
     - -18.1
     - +9.0
     - not global routed
     - 0 added
     - 16,045 (cells unchanged)
     - ECO 1 (the flow's extracted timing, at commit c761e39)
   * - release 1.0, constraints of a7acf28
     - base
     - GDS, SIGNOFF PASS (same layout)
     - +44.6
     - 0
     - +4.4
     - 196
     - 0
     - 15,116
     - SRAM check margin and scan_en hold (sign-off's slack and area)
   * - release 1.0, constraints of a7acf28
     - final
     - GDS, SIGNOFF PASS (same layout)
     - +72.1
     - 0
     - +8.4
     - 189
     - 0
     - 16,045
     - SRAM check margin and scan_en hold (sign-off's slack and area)
   * - ECO 1, constraints of a7acf28
     - base
     - metal-only ECO routed, GDS; SIGNOFF PASS (same layout)
     - +32.6
     - 0
     - +4.4
     - not global routed
     - 0 added
     - 15,116 (cells unchanged)
     - SRAM check margin and scan_en hold (sign-off's slack and area)
   * - ECO 1, constraints of a7acf28
     - final
     - metal-only ECO routed, GDS; SIGNOFF PASS (same layout); flow report listed
     - +2.5
     - 0
     - +8.4
     - not global routed
     - 0 added
     - 16,045 (cells unchanged)
     - SRAM check margin and scan_en hold (sign-off's slack and area)
   * - release 1.1
     - base
     - GDS, SIGNOFF PASS (release run, same layout)
     - +44.6
     - 0
     - +4.4
     - 196
     - 0
     - 15,116
     - release 1.1 run, rebuilt from a clean checkout of a766d69 (sign-off's slack and area)
   * - release 1.1
     - final
     - GDS, SIGNOFF PASS (release run, same layout)
     - +72.1
     - 0
     - +8.4
     - 189
     - 0
     - 16,045
     - release 1.1 run, rebuilt from a clean checkout of a766d69 (sign-off's slack and area)
   * - release 1.1, ECO 1
     - base
     - metal-only ECO routed, GDS; SIGNOFF PASS (release run, same layout)
     - +32.6
     - 0
     - +4.4
     - not global routed
     - 0 added
     - 15,116 (cells unchanged)
     - release 1.1 run, rebuilt from a clean checkout of a766d69 (sign-off's slack and area)
   * - release 1.1, ECO 1
     - final
     - metal-only ECO routed, GDS; SIGNOFF PASS (release run, same layout); flow report listed
     - +2.5
     - 0
     - +8.4
     - not global routed
     - 0 added
     - 16,045 (cells unchanged)
     - release 1.1 run, rebuilt from a clean checkout of a766d69 (sign-off's slack and area)
