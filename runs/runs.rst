Runs
====

Each row is one layout run of one revision. Slack is at SS with 5% derates, in ps; hold before the
clock tree is not repaired. Area is the standard-cell area in um2, with taps at placement and without them after routing. A record of each
run that decided something stands beside this table.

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
