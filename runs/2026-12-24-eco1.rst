ECO 1: MPLS unicast from spare cells, on both revisions
=======================================================

Release 1.1 makes Protocol Type 0x8847 (MPLS unicast) give SRH Next Header 137, not 59 and
malformed. The change is made in metal only on each revision's routed release 1.0 database, from
the 1,326 spare cells that both revisions carry. The ECO is routed, proved equal to the patched RTL
and frozen in its base layers on both revisions. With the binding of commit c761e39, which may push
one correction onto a net inside the old decode and keeps the changed nets' slew in bounds, setup at
SS after routing is +13.1 ps (base) and -9.3 ps (final) in the flow's final report, and +20.8 and
-9.3 ps by ``scripts/eco_paths.tcl`` on the same extracted parasitics; sign-off's own timer passes
the final revision at +2.5 ps. No pin passes its slew limit. Commit ff6e217 had -17.8 and -6.6 ps,
commit 1f6889f -41.9 and -49.1 ps. Figures are from ``make -j 2 eco-revision-base
eco-revision-final`` on commit c761e39's files (four threads a revision; binding 18 min base, 12 min
final; routing closed in the fourth try on base, after one pin without access and two tries with
added markers, and in the third on final, after one pin without access and one try with added
markers).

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

A lane still short of 10 ps also tries a *push*: one correction gate on a net N inside the old
decode, in place of the corrections of every changed output that N reaches. The gate is one output's
correction with N in place of that output (``N & ~S`` as an AO22 on N's old driver, or as the cone's
NOR2 on the input of N's driver where that is an inverter), and it drives N's old loads. Which nets
serve is found by simulation: each net of the old decode is a function of the 18 window bits, held
as an integer of 2^18 bits, one bit per input combination, with each gate's function read from its
Liberty; the patched values are the cone's outputs with the old outputs as inputs. N serves where
every stage 1 register that it reaches then equals the patched value, or keeps its old value for an
output that does not change. Base lanes 1 and 2 take a push at the output of the OA21 whose output
is Next Header bit 1 and one input of the AND2 that gives bit 4, whose output is in turn one input of
the malformed flag's OR2. That one net, as ``N & ~mpls``, corrects all three: bits 1 and 4 are 1 for
59 and 0 for 137, and the OR2's other input, the Version check, is 1 wherever the flag must stay set.
The registers so covered keep release 1.0's decode path to them, gate for gate, and the long path of
base lane 1's malformed flag loses its AO22 and two of its three taps. The equivalence proof (``make
eco1-equiv``) checks the result.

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
     - 33
     - 5, 7, 9, 1, 11
     - 7, 26, 0
     - 6.6, 48.4 um
     - ao22 throughout
   * - base 1
     - 25
     - 2, 8, 8, 0, 7
     - 9, 0, 16
     - 4.0, 25.1 um
     - ao22, nor; bits 4 and 1 and malformed by the push
   * - base 2
     - 18
     - 2, 8, 8, 0, 0
     - 11, 0, 7
     - 3.0, 19.2 um
     - ao22, nor; bits 4 and 1 and malformed by the push
   * - base 3
     - 36
     - 4, 8, 10, 1, 13
     - 34, 0, 2
     - 7.1, 46.4 um
     - ao22, ao22, nor, ao22, ao22
   * - final 0
     - 25
     - 5, 7, 9, 1, 3
     - 4, 21, 0
     - 4.3, 27.5 um
     - ao22 throughout
   * - final 1
     - 36
     - 5, 7, 9, 1, 14
     - 7, 0, 29
     - 8.4, 38.3 um
     - ao22 throughout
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

.. list-table:: ECO figures, commit c761e39
   :header-rows: 1

   * - figure
     - base
     - final
     - from
   * - spare cells used
     - 112
     - 105
     - the ECO script
   * - nets rerouted (new, with other pins, moved only)
     - 230 (112, 116, 2)
     - 223 (105, 118, 0)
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
   * - pins past their max slew at SS
     - 0
     - 0
     - the flow's final report, ``scripts/check_route.py``
   * - equivalence with the patched RTL
     - proved
     - proved
     - ``make eco1-equiv`` (both proofs exit 0)
   * - setup at SS, worst
     - +13.1 ps (release 1.0: +44.6)
     - -9.3 ps (release 1.0: +72.1)
     - the flow's final report; ``scripts/eco_paths.tcl`` gives +20.8 and -9.3; sign-off +2.5 on final
   * - hold at FF, ECO paths and design
     - +72.2, +8.3 ps
     - +64.8, +8.9 ps
     - ``scripts/eco_paths.tcl``

Every signal layer changes, because the old decode outputs that fed the stage 1 registers are
two-pin nets that run on M4 to M7 across the lane, and both their ends change: their wires are
removed and routed anew. The supply grid's layers stay.

.. list-table:: Worst setup slack at SS into the 20 stage 1 registers whose function changes, by lane (ps; ``scripts/eco_paths.tcl``, and at c761e39 the same timer's slack at each register's D pin)
   :header-rows: 1

   * - lane
     - base, release 1.0
     - base, ECO 1 at 1f6889f
     - base, ECO 1 at ff6e217
     - base, ECO 1 at c761e39
     - final, release 1.0
     - final, ECO 1 at 1f6889f
     - final, ECO 1 at ff6e217
     - final, ECO 1 at c761e39
   * - 0
     - +124.2
     - -39.0
     - +20.3
     - +20.8
     - +153.8
     - -18.4
     - +46.8
     - +55.4
   * - 1
     - +99.7
     - -42.0
     - -15.2
     - +21.7
     - +162.2
     - -49.1
     - +2.1
     - -9.3
   * - 2
     - +180.7
     - -3.0
     - +23.6
     - +98.1
     - +191.4
     - -41.1
     - +44.0
     - +21.1
   * - 3
     - +162.7
     - -22.5
     - +39.0
     - +23.4
     - +245.8
     - +42.3
     - +81.1
     - +80.9

The flow's final report and ``scripts/eco_paths.tcl`` come from two timers: the flow's report
from the router's own timer, the ECO path script from OpenROAD. At commit ff6e217, with the same
DEF, parasitics, functional constraints and SS Liberty, the router's timer read the falling path into
the final revision's lane 1 Next Header bit 5 at -6.55 ps (the AO22 with its input wire 151.7 ps,
arrival 1,011.1 ps), while OpenROAD read that path at +7.3 ps (arrival 997.5 ps) and its rising path,
+2.1 ps, as the worst. At commit c761e39 the two agree on the final revision (-9.3 ps, lane 1's
malformed flag from window bit 26) and read +13.1 and +20.8 ps on the base revision. Sign-off's own
timer reads the final revision at +2.5 ps (``--only slack`` at c761e39).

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
     - the form *merge* in lanes still short of zero (ff6e217)
     - -15.2 / +2.1 ps (ECO path script), -17.8 / -6.6 ps (flow)
   * - 13
     - a *push* onto a net inside the old decode in lanes short of 10 ps (bfb302b); base lanes 1 and
       2 take it, final's lanes gain nothing from it and bind as before. A whole sign-off run of the
       base ECO (a9e748d) failed ``electrical``: lane 3's window bit 7 read 393 ps at its furthest
       load, past the 320 ps max transition, and the run was stopped
     - +20.3 / +2.1 ps (ECO path script), +17.8 / -6.6 ps (flow); 4 pins past max slew on base
   * - 14
     - a driver of a lane net past 300 ps of slew counts as negative slack
     - +19.9 / -7.1 ps (flow); base lane 3's window bit 6 read 332 ps after routing (estimate 287)
   * - 15
     - the same at 250 ps
     - -0.8 / -18.7 ps (flow), -14.2 ps on final by the ECO path script; no pin past max slew
   * - 16
     - the same at 275 ps, 320 ps over 1.16, try 14's routed-to-estimated slew (committed stage,
       c761e39)
     - +20.8 / -9.3 ps (ECO path script), +13.1 / -9.3 ps (flow); no pin past max slew; sign-off
       reads the final revision at +2.5 ps

Two variants were judged on the binding's own estimate and dropped: spare buffers tried before the
first search rather than after it (base lanes 18 to 62 ps worse), and a buffer tried at every tap
of an old net whatever its reach (lane 1 of base -14.4 ps for -14.0). The set of forms all *nor*
was the best in none of the base revision's lanes, and is not tried.

What limited base lane 1, and what the push changed
---------------------------------------------------

Up to commit ff6e217 the base revision missed on one register, lane 1's malformed flag, by 15.2 ps
(17.8 in the flow's report). Release 1.0's path there is its decode's longest: window bit 30 through
an OR5, an AND5, an OR2, an inverter and an AND2 to the last OR2, with 117 ps to spare, and it climbs
from the window registers at the south edge to the stage 1 registers at y = 81 um and back to the
flag's register at y = 25 um. Every correction of lane 1 loaded it: window bit 30's first compare
gate stood 26 um away (7.4 fF for 2.2, +35 ps); the Next Header 7, 5 and 4 corrections tapped its
AND5, OR2 and inverter outputs (+10, +12 and +23 ps); and the AO22 that took the last OR2's place was
33 ps slower than that OR2. Lane 1's stage 1 registers stand outside its own span, in lane 0's second
channel, where each spare group has two cells of each master, 32 um apart up the channel.

With the push, the malformed flag, Next Header bit 4 and bit 1 are corrected by one AO22 on the
OA21's output, placed in lane 0's second channel beside the AND2 that it feeds. The last OR2 stays,
the bit 4 correction no longer taps the inverter, and lane 1 uses 25 spares in place of 39 (22 at
bfb302b). At c761e39 base lane 1 meets by 21.7 ps (ECO path script), and the base revision's worst ECO
path is lane 0's Next Header bit 7 at +20.8 ps, through eight gates of the cone in the west strip.

The final revision's lane 1 tried the same pushes and bound better without them. With the slew term
its corrections all take the form *ao22*, and its malformed flag misses by 9.3 ps in the router's
timer and OpenROAD alike: window bit 26 reaches the compare through a spare buffer in lane 0's south
row (101.5 ps into 28.9 fF), then runs six levels of the cone, three of them buffered, up lane 0's
second channel, where lane 1's stage 1 registers stand, to the AO22 on the old flag. Lane 1's
decode and window registers sit at the south edge of its own span, its stage 1 registers 70 um away
in lane 0's channel, and the spares between are two of each master per group, so every level of the
cone is a long wire. Sign-off's timer reads the path at +2.5 ps and passes it.

What is not done
----------------

- The final revision's setup at SS misses by 9.3 ps in the flow's final report (``signoff/pending``,
  ``routed_setup_final-eco1``), and sign-off passes it at +2.5 ps. Four bindings of the final
  revision (tries 12, 14, 15 and 16) read -6.6, -7.1, -18.7 and -9.3 ps in the flow's report; the slew
  term costs the final revision 2.7 ps against try 12, which had no pin past its slew limit there,
  and keeps the base revision within it.
- Sign-off's whole runs of both ECO configurations, made by ``make signoff-record`` at commit c761e39
  (eight jobs, ``--record``; 46 min base, 58 min final), gave ``SIGNOFF PASS`` on
  ``srv6_gateway-base-eco1`` and ``srv6_gateway-final-eco1``: 30 checks passed each, among them
  ``frozen``, ``faults``, ``equiv``, ``electrical``, ``slack``, ``drc``, ``lvs`` and ``ir``, and
  ``antenna``, ``rebuilt``, ``levels`` and ``record`` had nothing to judge (``record`` wrote the
  figures). Sign-off reads setup at SS +32.6 ps (base) and +2.5 ps (final), hold +7.6 and +8.7 ps.
  The rows are in ``runs/signoff.csv`` (commit e49020f); excerpts in ``runs/eco1-signoff.txt``.
- The release run of 1.1 (a clean checkout, ``make`` and ``make signoff`` with all four
  configurations) is not made yet. Sign-off's ``rebuilt`` check of the ECO's committed views was
  added after the record run; ``--only rebuilt`` passed 4 of 4 items on each revision at commit
  47178fd, and no whole run has included it yet.
- The earlier whole run of ``srv6_gateway-base-eco1`` (commit 1f6889f) read -31.5 ps in sign-off
  where the flow read -41.9.
