Runs 8 and 9: root buffers, and the whole sign-off of the closed layout
========================================================================

Run 8 (the outline, spare cells and pin-face blockages of the record of runs 7 and 8) passed the
whole ``signoff run`` on its base revision::

   SIGNOFF PASS srv6_gateway-base: 30 passed; not applicable: frozen, antenna, levels, record

Its figures showed one target at its edge. Sign-off gives the skew of ``core_clk`` as a figure and
judges only the port-register spread and the clock slew, and the figure read 60.7 ps, over the 60 ps
target; the project's clock report read 58.4 ps. The latest sinks sat behind the lane 1 assembler's
stage 3 gate, whose local tree the tree builder had rooted on a BUFx6f with 61 ps of slew. 82 of the
1,090 tree buffers had over 45 ps of slew, and every one was the root of a local tree, sized by its
load alone (BUFx4f to BUFx8). The final revision's sign-off run was stopped.

Run 9 gives every local root a BUFx12f (``-root_buf`` in ``flow/config.mk``). Nothing else changed,
and the placement is the same as run 8's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8 base
     - run 9 base
     - run 9 final
   * - insertion, skew at SS (clock report)
     - 354.7, 58.4 ps
     - 349.3, 49.0 ps
     - 355.9, 49.7 ps
   * - sign-off's clock latency, skew
     - 313.5, 60.7 ps
     - 308.8, 45.6 ps
     - 315.7, 49.9 ps
   * - port-register spread, SS
     - 30.5 ps
     - 24.4 ps
     - 29.3 ps
   * - setup, func, SS
     - +35.6 ps
     - +54.2 ps
     - +49.7 ps
   * - hold, FF
     - +7.0 ps
     - +6.8 ps
     - +2.5 ps
   * - global-route overflow (tracks)
     - 172
     - 160
     - 198

Whole sign-off of run 9
-----------------------

Run 9 was laid out at four threads a revision and signed off at commit 48ed00e, both revisions one
after the other at eight jobs, with ``--record``::

   SIGNOFF PASS srv6_gateway-base: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS srv6_gateway-final: 30 passed; not applicable: frozen, antenna, levels, record

``goals`` passed with the die at 54,609 um2 against the limit's 54,610, ``faults`` caught all nine
planted faults (each undoes a review fix, and the named bench run failed on it), and ``rebuilt``
found the committed LEF, SDCs and pin table equal to the ones just built. ``record`` wrote
``runs/signoff.csv`` and compared nothing, as a recording run does. The project's own checks pass on
both revisions of run 9: the floorplan check, placed and routed slack, router markers, ``--early``,
sign-off's placement, macro, grid and routing checks, the SLVT share, the clock report at SS and FF,
the SRAM hold report, the port paths, equivalence and the scan shift, the views with their
comparison against flat timing, and the revision pair (pins, spare cells and feed points).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - setup, func, SS (ps)
     - +54.2
     - +49.7
   * - hold, func and shift, FF (ps)
     - +6.8
     - +2.5
   * - setup, shift, SS (ps)
     - +4,044
     - +4,016
   * - IR drop at SS, worse rail
     - 1.39% (8.77 mV)
     - 1.35% (8.48 mV)
   * - power in the workload
     - 231.9 mW
     - 233.6 mW
   * - routed standard cells, synthesized cells
     - 94,486, 73,080
     - 100,380, 77,868
   * - DRC markers judged, stock-rule markers in sign-off's windows
     - 0, 74,258
     - 0, 76,025
   * - lines and branches covered; mutants caught, general and control
     - 100%, 100%; 28 of 30, 17 of 20
     - 100%, 100%; 28 of 30, 17 of 20

Whole-die DRC
-------------

``make drc`` runs the routing-layer rules of the platform's KLayout deck (V1 to V9, M2 to M9, 141
rules) over each revision's whole GDS, flat in 40 um tiles, and compares the rules broken with those
that the platform's gcd, built by the stock flow, breaks under the same rules: V1.S.4, V2.M3.AUX.2,
V4.M5.AUX.2 and V5.M6.AUX.2. The final revision took 31 minutes at three threads beside the sign-off run of base, and the base revision 42 minutes beside that of final.

.. list-table::
   :header-rows: 1

   * - rule
     - base
     - final
     - cause
   * - V6.M7.AUX.2
     - 52,948
     - 52,948
     - each V6 cut on a 0.544 um M7 strap; the rule wants the cut as wide as the wire, which the
       stock block's M5 and M6 straps break too (V4.M5.AUX.2, V5.M6.AUX.2)
   * - M4.S.5, M5.S.5
     - 8,892, 3,322
     - 9,514, 3,330
     - two wires on adjacent tracks that run side by side for less than 44 nm; 40% of the M4
       markers lie in the north band, the busiest routing
   * - M4.S.3, M4.S.4
     - 130, 52
     - 117, 57
     - M4 line ends on adjacent tracks closer than 40 nm
   * - rules that gcd breaks
     - 140,109
     - 139,202
     - the kit's vias on straps and cell pins

The router's technology rules carry none of the four M4 and M5 rules, so it cannot avoid them, and
sign-off's drc counts all five rules among those that stock blocks break. The markers stay open in
``signoff/pending``. The front-end, V0 and M1 rules were left out of the whole-die run: they draw
only the kit's cells, and on this die their gate and well rules had not ended after 30 minutes, flat
or hierarchical. Sign-off's windows cover them.
