ECO 1: MPLS unicast from spare cells, on both revisions
=======================================================

Release 1.1 makes Protocol Type 0x8847 (MPLS unicast) give SRH Next Header 137, not 59 and
malformed. The change is made in metal only on each revision's routed release 1.0 database, from
the 1,326 spare cells that both revisions carry. The ECO is routed, proved equal to the patched RTL
and frozen in its base layers on both revisions, but it misses setup at SS by 41.9 ps (base) and
49.1 ps (final), so release 1.1 is not made yet. Figures are from ``make eco-revision-base`` and
``eco-revision-final`` at commit 1f6889f, four threads each, side by side (9 min 5 s).

The cone
--------

Release 1.0's decode stays in place. The correction cone (``eco/mpls_cone.sv``) takes the window
bits that hold the Protocol Type and the Version, which the scan flops give inverted, and the
complements of the five old decode outputs that change for 0x8847 (Next Header bits 7, 5, 4 and 1,
and the malformed flag). Bits 6, 3, 2 and 0 are the same for 59 and 137. The compare is written as a
kept tree of two-input terms, four deep, because synthesis for area chained it eight deep, and
every level costs a long wire between spare groups. Synthesis against the five spare logic masters
alone gives 23 cells: 12 NOR2x1, 10 NAND2x1 and 1 INVx2.

The script finds by query, in each lane, the stage 1 registers and the leaves of their old cones
(the 18 window bits), and takes each old output's complement from the input of the old decode's
last gate where that is an inverter, else from a spare inverter by the old driver. Each cone gate
first takes the nearest free spare of its master on the die, and then moves and swaps shorten the
cone's longest path, counted in wire with 10 um for each gate and 150 um of lateness for the old
outputs. A cone net with a load more than 40 um from its driver gets a spare buffer by the driver.

Routing
-------

The router moves wires of neighbouring nets to make way, dont_touch or not: in a first try that
routed on the whole database, 249 nets that the ECO does not touch moved, and every signal layer
changed. So the changed nets are routed in a scratch copy in which every other wire is held as
fixed shapes, and ``scripts/eco_splice.py`` puts the new wires into the edited design. A tapped net
(a window bit or an old decode net that gains loads) keeps its own wire, and the router adds a
branch from the old pin nearest the new loads. A try whose router markers or wiring faults the
start design lacks hands their nets to the next try, which routes them anew as a whole. Base
closed in the second try, final in the third (after one pin shut in by its own held wire).

.. list-table:: Spare cells in use, from ``build/eco1/REV/last/eco1_cells.txt``
   :header-rows: 1

   * - revision, lane
     - cells
     - NOR2, NAND2, INV, BUF
     - lane's own, west strip, other lanes
     - distance to target, mean and largest
   * - base 0
     - 27
     - 12, 10, 4, 1
     - 11, 16, 0
     - 13.4, 39.5 um
   * - base 1
     - 29
     - 12, 10, 5, 2
     - 12, 0, 17
     - 14.2, 43.9 um
   * - base 2
     - 31
     - 12, 10, 5, 4
     - 21, 0, 10
     - 16.7, 46.7 um
   * - base 3
     - 34
     - 12, 10, 6, 6
     - 28, 0, 6
     - 19.1, 85.8 um
   * - final 0
     - 28
     - 12, 10, 5, 1
     - 13, 15, 0
     - 13.3, 38.8 um
   * - final 1
     - 30
     - 12, 10, 6, 2
     - 9, 0, 21
     - 20.8, 98.8 um
   * - final 2
     - 31
     - 12, 10, 5, 4
     - 23, 0, 8
     - 20.1, 51.4 um
   * - final 3
     - 32
     - 12, 10, 5, 5
     - 25, 0, 7
     - 16.7, 50.6 um

Lane 1's stage 1 registers stand west of its own span, so it takes spares of lane 0.

.. list-table:: ECO figures
   :header-rows: 1

   * - figure
     - base
     - final
     - from
   * - spare cells used
     - 121
     - 121
     - the ECO script
   * - nets rerouted (new, with other pins, moved only)
     - 248 (121, 125, 2)
     - 245 (121, 123, 1)
     - ``scripts/eco_wire_changes.py``; sign-off's ``frozen`` agrees in count
   * - layers changed
     - M1 to M7, V1 to V6
     - M1 to M7, V1 to V6
     - ``scripts/eco_wire_changes.py``
   * - layers unchanged
     - V7, M8, V8, M9
     - V7, M8, V8, M9
     - sign-off ``frozen`` (10 of 10 items passed)
   * - router markers added
     - 0 (142 level line ends as before)
     - 0 (140 as before)
     - ``scripts/eco_markers.py``, ``scripts/check_route.py``
   * - wiring faults
     - 0
     - 0
     - the router's wiring check
   * - equivalence with the patched RTL
     - proved
     - proved
     - ``make eco1-equiv`` (both proofs exit 0)
   * - setup at SS, worst
     - -41.9 ps (release 1.0: +44.6)
     - -49.1 ps (release 1.0: +72.1)
     - the flow's extracted timing; ``scripts/eco_paths.tcl`` gives -42.0 and -49.1
   * - hold at FF, ECO paths and design
     - +85.3, +8.3 ps
     - +70.0, +9.2 ps
     - ``scripts/eco_paths.tcl``

Every signal layer changes, because the old decode outputs that fed the stage 1 registers are
two-pin nets that run on M4 to M7 across the lane, and both their ends change: their wires are
removed and routed anew. The supply grid's layers stay.

.. list-table:: Worst setup slack at SS into the 20 changed stage 1 registers, by lane (ps)
   :header-rows: 1

   * - lane
     - base, release 1.0
     - base, ECO 1
     - final, release 1.0
     - final, ECO 1
   * - 0
     - +124.2
     - -39.0
     - +153.8
     - -18.4
   * - 1
     - +99.7
     - -42.0
     - +162.2
     - -49.1
   * - 2
     - +180.7
     - -3.0
     - +191.4
     - -41.1
   * - 3
     - +162.7
     - -22.5
     - +245.8
     - +42.3

Timing attempts
---------------

Each row is one try on both revisions (on base alone for the first three), from the same start,
with the flow's extracted setup at SS. The scripts of the earlier rows were not committed; the last
row is the committed stage.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - setup, base / final
   * - 1
     - nearest spare of the lane or the west strip, new wires on M2 and M3
     - -498 ps / not run
   * - 2
     - any free spare on the die, wires on M2 to M7, a buffer on nets whose loads spread over 25 um
     - -281 ps / not run
   * - 3
     - gates at the registers bound first, the cone timed for synthesis (old outputs late)
     - -133 / -60 ps
   * - 4
     - moves and swaps that shorten the cone's longest path
     - -84 / -50 ps
   * - 5
     - the old outputs' complements as inputs, so one gate follows each old output
     - -168 / -198 ps
   * - 6
     - branches from the nearest old pin, branch length weighted into the cost
     - -145 / -156 ps
   * - 7
     - the compare as a kept four-level tree, branch weight 0.5, then 0
     - -96 / -148, then -41.9 / -49.1 ps
   * - 8
     - a spare inverter for every complement, never an old inverter's input
     - -80.5 / -42.3 ps

What limits it
--------------

The worst base path (lane 1's malformed flag) is release 1.0's own decode path, slowed, followed by
a spare inverter and a NOR2 by the register (35 ps). From window bit 28's register to the old
decode's last gate it took 1000 ps where release 1.0 took 880: the register's output now drives
13.0 fF instead of 2.2 (164 ps for 100), since the branch to the cone loads it, and the old decode
nets that the cone taps or that lose the register drive 2 to 4 fF more each. The spare groups stand
15 to 30 um apart, with two cells of each master, so the cone spreads over four to six groups, and
the nearest spare of a master to a register or a window bit is often 15 um or more away.

What is not done
----------------

- Setup at SS is missed on ECO 1's paths, in both revisions (``signoff/pending``), so the ECO's
  whole sign-off and release 1.1 wait for it. A timing-driven binding, with the static timer in the
  loop and the tap points kept off release 1.0's critical nets, is the next try.
- Sign-off's whole run of ``srv6_gateway-base-eco1`` (commit 1f6889f, eight jobs, 50 min 11 s) gave
  ``SIGNOFF FAIL`` with 29 checks passed, ``slack`` open and ``record`` failed::

     OPEN  slack   35 of 36 items passed
           fail setup/func/SS: -0.031548 ns (at least 0), g_lane[1].u_lane.u_input.window[28]$_DFF_P_/QN
           to g_lane[1].u_lane.u_assembler.malformed_1$_DFF_P_/D; 3 of 51497 endpoints miss
     PASS  frozen  10 of 10 items passed
     PASS  faults  1 of 1 items passed
     FAIL  record  (no row of the ECO in runs/signoff.csv)

  Sign-off reads -31.5 ps where the flow reads -41.9. The final revision's ECO had no whole run.
