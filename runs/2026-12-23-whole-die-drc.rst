Run 10: the whole-die DRC markers at their causes
==================================================

Run 9 signed off on both revisions, but the flow's DRC of the whole die (``make drc``: the platform
deck's routing-layer rules on each revision's GDS, against the rules that the platform's stock gcd
block breaks) found 65,344 (base) and 65,966 (final) markers of five rules that the stock block keeps.
This record gives their causes, the trial layouts that were judged on the way, and run 10, which
carries every fix.

Causes
------

V6.M7.AUX.2 (52,948 markers in each revision)
   The deck wants every V6 cut to reach both edges of its M7 wire. A test layout of four cases,
   run through the same deck, showed what passes: a 32 nm cut on a 32 nm wire, a 0.288 um V6 bar
   across a 0.288 um wire, and a cut flush with one edge of a wide strap; a cut inside a wide strap
   fails. Run 9's grid joined M6 to its 0.544 um M7 straps with arrays of square cuts inside them.

M4.S.3 to M4.S.5 and M5.S.5 (13,018 markers on the final revision)
   The deck wants two wires on adjacent tracks either not to overlap or to run side by side for 44
   nm (M4.S.5, M5.S.5), and their tips on adjacent tracks 40 nm apart (M4.S.3, M4.S.4). The
   technology LEF has a line-end keep-out on M4 and M5 that asks for this (0.048 um back and
   forward, 0.02425 um to the side), but the router and its checker do not read it as reaching the
   wire on the next track, 24 nm away: its ``drt::check_drc`` found no violation on run 9's final
   revision. Read with the side reach widened to 0.030 um, the same check found 11,054 (7,775 on
   M4, 3,279 on M5). The markers that stayed after that sat between a signal wire's tip and an M4
   pad of the grid's M2-to-M5 stacked vias, which lies off the tracks, 42 nm from the wire.

Trial layouts
-------------

Each trial is both revisions to GDS at four threads from the same netlists, with the deck's rules
for the named layers run on the GDS (a copy of the routing deck that keeps only those outputs).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 10a
     - V6 cut pitch of 0.512 um in the 0.544 um straps, meant to put two columns on the edges; the
       router reads a keep-out with a side reach of 0.030 um
     - pdngen keeps cuts 11 nm inside a strap, so it made one centred column: V6.M7.AUX.2 7,564
       (base). M4.S.5 and M5.S.5 0, M4.S.3 103 and M4.S.4 47. The final revision's route ended
       with 1,642 violations and two shorts, and extraction refused it; flow hold at FF -4.1 ps.
   * - 10b
     - M7 straps 0.288 um wide, joined to M6 by the kit's wide V6 bars; the router is called again
       while its count falls
     - V6.M7.AUX.2, M4.S.5 and M5.S.5 0 on both revisions; M4.S.3 118 and M4.S.4 62 (base) and 46
       (final), all at the off-track pads
   * - 10c
     - side reach 0.048 um; timing repaired on the extracted routed design to 10 ps of setup
     - flow setup +15.9 ps (base): the north input path from ``hdr_out_tready[0]`` read 8 ps in a
       flat timing run without derates, where run 9 had 54 ps
   * - 10d
     - setup repaired to 40 ps
     - flow setup +46.2 ps (base). The strap centres had moved by 0.128 um, since pdngen keeps a
       strap's centre whatever its width. The whole routing deck on base: V6.S.1-2-3 5,766 (bars
       32 nm apart), and no other rule beyond the stock ones
   * - 10e
     - offset as before, centres and feed points as in run 9
     - M4, M5 and V6.M7 rules: only the stock V4.M5.AUX.2 on both revisions
   * - 10f
     - V6 bars on a 0.096 um pitch (64 nm apart)
     - V5, V6, M6, M7, M4 and M5 rules on base: only the stock V5.M6.AUX.2. The final revision's
       router left two M4 keep-out markers, which further calls did not clear
   * - 10
     - the nets of any marker left lose their wires and are routed anew
     - both revisions: the router's 67 markers are all between level pin ends (below)

The keep-out marks two line ends that are level as well, which the kit's rules allow. Frozen pins on
adjacent M5 tracks end level on the die's edge and at their inner ends, so 67 such markers stay in
each revision. ``scripts/check_route.py`` counts them apart from the router's report and fails on any
other marker; the whole-die DRC judges the kit's rules there.

Run 10
------

Run 10 was laid out at commit dd31fde at four threads a revision, and at 570ff7f once more after the
pin script was made to skip the M7 tracks of the frozen 0.544 um straps: with narrower straps it had
found more free tracks and moved pins, which the committed views showed. The frozen supply pins were
written again for the 0.288 um straps (bc1c2d7); all 4,020 signal pins are as before.

Its whole sign-off ran at commit ea92876, eight jobs, with ``--record``, base then final. The
``make signoff-record`` run was stopped after base's sign-off run, while base's project checks ran,
so that the final revision's sign-off run could end in time; the final revision was then signed off
on its own with the same options::

   SIGNOFF PASS srv6_gateway-base: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS srv6_gateway-final: 30 passed; not applicable: frozen, antenna, levels, record

The flow's whole-die DRC (``make drc``, beside the sign-off run, three threads a revision)::

   PASS build/drc/base.lyrdb: 0 markers of rules that the stock block keeps, 132386 of the 4 rules
   that it breaks (V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2); 141 rules in the deck
   PASS build/drc/final.lyrdb: 0 markers of rules that the stock block keeps, 137598 of the 4 rules
   that it breaks (V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2); 141 rules in the deck

.. list-table::
   :header-rows: 1

   * - figure
     - run 9 base
     - run 10 base
     - run 9 final
     - run 10 final
   * - setup, func, SS (sign-off)
     - +54.2 ps
     - +44.6 ps
     - +49.7 ps
     - +72.1 ps
   * - hold, FF (sign-off)
     - +6.8 ps
     - +7.8 ps
     - +2.5 ps
     - +9.0 ps
   * - static drop at SS, worse rail (sign-off)
     - 1.39%
     - 1.66%
     - 1.35%
     - 1.76%
   * - power in the workload (sign-off)
     - 231.9 mW
     - 232.7 mW
     - 233.6 mW
     - 232.8 mW
   * - clock latency, skew, port-register spread (sign-off)
     - 308.8, 45.6, 24.4 ps
     - 310.3, 43.0, 24.1 ps
     - 315.7, 49.9, 29.3 ps
     - 311.8, 53.4, 26.8 ps
   * - insertion, skew at SS (clock report)
     - 349.3, 49.0 ps
     - 348.7, 45.6 ps
     - 355.9, 49.7 ps
     - 347.4, 52.9 ps
   * - worst port edge (port paths)
     - +54.3 ps
     - +50.3 ps (south in)
     - +40.6 ps
     - +71.0 ps (north in)
   * - placed cells (sign-off)
     - 94,486
     - 95,020
     - 100,380
     - 101,587
   * - global-route overflow
     - 160 tracks
     - 196 tracks
     - 198 tracks
     - 189 tracks
   * - whole-die DRC markers beyond the stock block's rules
     - 65,344
     - 0
     - 65,966
     - 0

The drop rose by 0.27 points (base) with straps of about half the width, and stays under half the
3% limit. The base revision's worst port edge is now a south input, 50.3 ps inside its budget.
