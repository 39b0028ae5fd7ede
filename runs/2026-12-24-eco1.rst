ECO 1: MPLS unicast from spare cells, on both revisions
=======================================================

Release 1.1 makes Protocol Type 0x8847 (MPLS unicast) give SRH Next Header 137, not 59 and
malformed. The change is made in metal only on each revision's routed release 1.0 database, from
the 1,326 spare cells that both revisions carry. The ECO is routed, proved equal to the patched RTL
and frozen in its base layers on both revisions. With the timing-driven binding of commit ff6e217,
setup at SS is -17.8 ps (base) and -6.6 ps (final) in the flow's final report, and -15.2 and +2.1 ps
by ``scripts/eco_paths.tcl`` on the same extracted parasitics; commit 1f6889f had -41.9 and -49.1 ps.
Base misses on one register only, lane 1's malformed flag. So release 1.1 is not made yet. Figures
are from ``make eco1`` and ``make -j 2 eco-revision-base eco-revision-final`` at commit ff6e217, four
threads a revision (binding 14 min base, 8 min final; routing 5 tries base, 3 final).

The cone
--------

Release 1.0's decode stays in place. The correction cone (``eco/mpls_cone.sv``) takes the window
bits that hold the Protocol Type and the Version, which the scan flops give inverted, and the
complements of the five old decode outputs that change for 0x8847 (Next Header bits 7, 5, 4 and 1,
and the malformed flag). Bits 6, 3, 2 and 0 are the same for 59 and 137. The compare is written as a
kept tree of two-input terms, four deep, because synthesis for area chained it eight deep, and
every level costs a long wire between spare groups. Synthesis against the five spare logic masters
alone gives 23 cells: 12 NOR2x1, 10 NAND2x1 and 1 INVx2.

Each output then takes one of three forms, chosen per lane by the static timer. In the form *nor*
the cone's own last gate, a NOR2 or NAND2, takes the complement of the old output: the input of the
old decode's last gate where that is an inverter, a spare NOR2 or NAND2 twin of a two-input OR or AND
on that gate's inputs, else a spare inverter. In the form *ao22* one spare AO22 takes the old output
itself (``old & ~S`` or ``old | ~S`` for the cone's signal S, from the inputs of S's own gate). In the
form *merge*, for an old two-input OR, one AO22 stands in for that OR and the correction:
``(a | b) & ~S = AO22(a, ~S, b, ~S)``. The cone's gates that no chosen gate reads are left out. The
AO22 spares, which the cone alone never used, are then in use too.

Binding
-------

The script (``flow/eco1.tcl``) finds by query, in each lane, the stage 1 registers, the last gates of
the old decode and the leaves of their cones (the 18 window bits), and the free spares of the die.
It binds with the static timer in the loop, at SS with the functional constraints: release 1.0's
extracted parasitics hold for every net that the ECO leaves alone, and the 121 nets that it may
change (window bits, old outputs and the old last gates' inputs) are left out of them
(``scripts/spef_without.py``). Those nets, and the new ones, get a lumped load from their pins'
places: 0.2 fF per micron of spanning tree, or of branch from the nearest old pin for a tapped net,
and for a new net a term for its wire's resistance, ``0.6 * r * c * reach * length / R_drive``. Over
the 255 changed nets of an earlier routed base ECO the spanning tree gave the extracted wire
capacitance within 0.25 fF on average; with those extracted capacitances as lumped loads the
registers' slack read 4 to 42 ps (24 on average) above the extracted timing, and the resistance term, weighted
0.5 and 1.0, left it 5.5 ps above and 14.1 ps below on average. ``set_load`` updates the timer
incrementally, about 7 ms a trial.

Each gate first takes the nearest free spare of its master. Moves to free spares near its other
pins and swaps between gates of one master are then kept while the lane's worst slack, then its
slack short of +40 ps, then its wire improve; a spare buffer is tried at each cone net whose loads
spread over 25 um and kept where it helps, and the search runs again. Each lane tries three sets of
forms (all *ao22*; *nor* where the old last gate is an inverter; *nor* where it is an inverter, OR2 or
AND2), and a lane still short of zero also tries them with *merge*; it keeps the best. The lane with
the least release 1.0 slack into its stage 1 registers binds first. The binding writes the bound
database once; each routing try starts from it.

Routing
-------

The router moves wires of neighbouring nets to make way, dont_touch or not: in a first try that
routed on the whole database, 249 nets that the ECO does not touch moved, and every signal layer
changed. So the changed nets are routed in a scratch copy in which every other wire is held as
fixed shapes, and ``scripts/eco_splice.py`` puts the new wires into the edited design. A tapped net
(a window bit or an old decode net that gains loads) keeps its own wire, and the router adds a
branch from the old pin nearest the new loads. A try whose router markers or wiring faults the
start design lacks hands their nets to the next try, which routes them anew as a whole. Base
closed in the fifth try (after one pin without access and three tries with a marker or a wiring
fault), final in the third.

.. list-table:: Spare cells in use, from ``build/eco1/REV/bind/eco1_cells.txt``; distance from each spare to the nearest other pin of its nets in the routed ECO
   :header-rows: 1

   * - revision, lane
     - cells
     - AO22, NOR2, NAND2, INV, BUF
     - lane's own, west strip, other lanes
     - distance, mean and largest
     - forms (Next Header 7, 5, 4, 1, malformed)
   * - base 0
     - 34
     - 5, 7, 9, 1, 12
     - 7, 27, 0
     - 5.6, 32.9 um
     - ao22 throughout
   * - base 1
     - 39
     - 3, 10, 10, 2, 14
     - 8, 0, 31
     - 7.1, 38.5 um
     - ao22, nor, nor, ao22, merge
   * - base 2
     - 35
     - 2, 12, 10, 1, 10
     - 23, 0, 12
     - 4.5, 26.6 um
     - ao22, nor, nor, ao22, nor
   * - base 3
     - 33
     - 5, 7, 9, 1, 11
     - 31, 0, 2
     - 5.2, 34.6 um
     - ao22 throughout
   * - final 0
     - 33
     - 4, 8, 9, 1, 11
     - 7, 26, 0
     - 3.8, 31.1 um
     - ao22, nor, ao22, ao22, ao22
   * - final 1
     - 40
     - 3, 11, 10, 1, 15
     - 11, 0, 29
     - 8.6, 47.2 um
     - ao22, ao22, nor, ao22, nor
   * - final 2
     - 22
     - 5, 7, 9, 1, 0
     - 17, 0, 5
     - 4.6, 26.1 um
     - ao22 throughout
   * - final 3
     - 22
     - 4, 8, 9, 1, 0
     - 18, 0, 4
     - 2.8, 24.5 um
     - ao22, nor, ao22, ao22, ao22

Lane 1's stage 1 registers stand west of its own span, so it takes spares of lane 0; lane 0 takes
most of its spares from the west strip.

.. list-table:: ECO figures, commit ff6e217
   :header-rows: 1

   * - figure
     - base
     - final
     - from
   * - spare cells used
     - 141
     - 117
     - the ECO script
   * - nets rerouted (new, with other pins, moved only)
     - 270 (141, 125, 4)
     - 240 (117, 123, 0)
     - ``scripts/eco_wire_changes.py``
   * - layers changed
     - M1 to M7, V1 to V6
     - M1 to M7, V1 to V6
     - ``scripts/eco_wire_changes.py``
   * - layers unchanged
     - V7, M8, V8, M9
     - V7, M8, V8, M9
     - sign-off ``frozen`` (10 of 10 items passed, ``--only lock,frozen``)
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
     - -17.8 ps (release 1.0: +44.6)
     - -6.6 ps (release 1.0: +72.1)
     - the flow's final report; ``scripts/eco_paths.tcl`` gives -15.2 and +2.1
   * - hold at FF, ECO paths and design
     - +72.1, +8.3 ps
     - +65.0, +9.2 ps
     - ``scripts/eco_paths.tcl``

Every signal layer changes, because the old decode outputs that fed the stage 1 registers are
two-pin nets that run on M4 to M7 across the lane, and both their ends change: their wires are
removed and routed anew. The supply grid's layers stay.

.. list-table:: Worst setup slack at SS into the 20 changed stage 1 registers, by lane (ps, ``scripts/eco_paths.tcl``)
   :header-rows: 1

   * - lane
     - base, release 1.0
     - base, ECO 1 at 1f6889f
     - base, ECO 1 at ff6e217
     - final, release 1.0
     - final, ECO 1 at 1f6889f
     - final, ECO 1 at ff6e217
   * - 0
     - +124.2
     - -39.0
     - +20.3
     - +153.8
     - -18.4
     - +46.8
   * - 1
     - +99.7
     - -42.0
     - -15.2
     - +162.2
     - -49.1
     - +2.1
   * - 2
     - +180.7
     - -3.0
     - +23.6
     - +191.4
     - -41.1
     - +44.0
   * - 3
     - +162.7
     - -22.5
     - +39.0
     - +245.8
     - +42.3
     - +81.1

The flow's final report reads the final revision's worst path 8.6 ps later than
``scripts/eco_paths.tcl`` (lane 1's Next Header bit 5, whose AO22 drives 10.6 fF), and the base
revision's 2.6 ps later; both read the same extracted parasitics, and why they differ was not
worked out.

Timing attempts
---------------

Each row is one try on both revisions (on base alone for some), from the same start, with the
flow's extracted setup at SS unless the row names the ECO path script. The scripts of the earlier
rows were not committed; the last row is the committed stage.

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
   * - 9
     - the static timer in the loop, lumped loads without wire resistance, form *nor* only
     - -76.5 ps (ECO path script) / not run
   * - 10
     - forms *nor* and *ao22* chosen per lane
     - -18.6 / -32.5 ps (ECO path script); final's lane 1 ran a 150 um cone net that the lumped
       load had priced low
   * - 11
     - the wire-resistance term, weight 0.6, fitted on try 10's base layout
     - -17.9 / +2.1 ps (ECO path script), -17.8 / -6.6 ps (flow)
   * - 12
     - the form *merge* in lanes still short of zero (committed stage, ff6e217)
     - -15.2 / +2.1 ps (ECO path script), -17.8 / -6.6 ps (flow)

Two variants were judged on the binding's own estimate and dropped: spare buffers tried before the
first search rather than after it (base lanes 18 to 62 ps worse), and a buffer tried at every tap
of an old net whatever its reach (lane 1 of base -14.4 ps for -14.0). The set of forms all *nor*
was the best in none of the base revision's lanes, and is not tried.

What limits it
--------------

The base revision misses on one register, lane 1's malformed flag, by 15.2 ps (17.8 in the flow's
report). Release 1.0's path there is its decode's longest: window bit 30 through an OR5, an AND5, an
OR2, an inverter and an AND2 to the last OR2, with 117 ps to spare, and it climbs from the window
registers at the south edge to the stage 1 registers at y = 81 um and back to the flag's register at
y = 25 um. Every correction of lane 1 loads it: window bit 30's first compare gate stands 26 um away
(7.4 fF for 2.2, +35 ps); the Next Header 7, 5 and 4 corrections tap its AND5, OR2 and inverter
outputs (+10, +12 and +23 ps); and the AO22 that takes the last OR2's place is 33 ps slower than
that OR2. Lane 1's stage 1 registers stand outside its own span, in lane 0's second channel, where
each spare group has two cells of each master, 32 um apart up the channel. The final revision's
lane 1 meets by 2.1 ps with the same structure.

What is not done
----------------

- Setup at SS on the base revision's ECO is missed on one register (``signoff/pending``): by 7.6 ps
  in sign-off (``--only slack`` at commit ff6e217, window bit 27 to lane 1's malformed flag, 1 of
  51,497 endpoints), 15.2 ps by the ECO path script and 17.8 ps in the flow's report. Release 1.1
  waits for it.
- Sign-off's whole run of ``srv6_gateway-final-eco1`` at commit ff6e217 (eight jobs, ``--release``,
  55 min 19 s) passed 29 checks, among them ``frozen``, ``faults``, ``equiv``, ``rtl``, ``gatesim``,
  ``bench``, ``drc``, ``lvs``, ``ir`` and ``goals``; it failed ``slack`` only because the pending row
  then named both revisions (the row now names the base revision alone, and ``--only slack`` on the
  final revision passes), and ``record``, since neither ECO has a row in ``runs/signoff.csv``.
  Excerpts are in ``runs/eco1-signoff.txt``. The final revision's ECO meets setup in sign-off and
  in the ECO path script, and misses by 6.6 ps in the flow's own final report, which is listed too.
- ``make signoff-record`` for the ECOs and the release run of 1.1 wait for the base revision's setup.
- The earlier whole run of ``srv6_gateway-base-eco1`` (commit 1f6889f) read -31.5 ps in sign-off
  where the flow read -41.9.
