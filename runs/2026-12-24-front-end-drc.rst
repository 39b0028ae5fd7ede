Front-end, V0 and M1 rules on the whole die, in tiles
=====================================================

The platform deck's front-end, V0 and M1 rules had never run on the whole die: flat in KLayout's
own tiles they had not ended after 30 minutes, and in the deck's hierarchical mode on five threads
they had reached only the gate and active rules after 44 minutes. This third try cuts the die into
separate jobs (``make drc-front-end``, ``scripts/drc_tiles.py``): each job reads a GDS clipped to its
tile and a border, runs a flat, one-thread copy of the deck's sections from WELL to M1, and a marker
counts only in the tile whose core holds its centre. The border is 31 um, since ACTIVE.LUP.1 sizes
every device by 30 um to find a tap (the other rules reach 0.11 um at most). Tiles are 55.08 um,
6 x 3 on the die, four jobs at a time.

Results
-------

The flow's stock gcd block, one tile, took 16 s: 66 markers, 22 GATE.S.1, 35 LIG.S.4-5 and 9 M1.S.2.
(An earlier reading of its report listed the 9 M1.S.2 markers without a rule name;
``scripts/drc_markers.py`` reads them as M1.S.2.)

The base revision (release 1.0's GDS) ended 17 of its 18 tiles within the 9,000 s time limit; the
last tile (northeast) had not ended. Inner and north tiles took 1,000 to 4,100 s each, at 2 to 4.6 GB.
The final revision's run, five jobs at a time, ended all 18 tiles in 7,937 s,
the tiles taking 836 to 4,611 s at 1.7 to 4.7 GB (``build/drc/front_end/final.summary``).

.. list-table:: Markers by rule (base: the 17 tiles that ended; final: all 18)
   :header-rows: 1

   * - rule
     - base
     - final
     - broken by the flow's gcd
   * - M1.S.2
     - 23,845
     - 26,635
     - yes (9)
   * - LIG.S.4-5
     - 22,648
     - 25,000
     - yes (35)
   * - LIG.LISD.S.7
     - 684
     - 856
     - no
   * - V0.S.1
     - 330
     - 386
     - no
   * - GATE.S.1
     - 55
     - 396
     - yes (22)
   * - in all
     - 47,562
     - 53,273
     -

``make drc-front-end`` (``scripts/drc_markers.py``) then finds 1,014 markers (base, 17 tiles) and
1,242 (final) of the two rules that the stock block keeps, LIG.LISD.S.7 and V0.S.1; the rest are of
the three rules that it breaks. Sign-off's own DRC, which samples 116 of the die's 578 windows, sees
M1.S.2, LIG.LISD.S.7 and V0.S.1 too (8,625, 328 and 129 markers in its run on ECO 1 of base) and
counts them among the rules that stock blocks break, so it judges none of them. Which of the
LIG.LISD.S.7 and V0.S.1 markers are the cells' own, and which the placement's or the router's, was
not worked out. Both revisions stay open in ``signoff/pending`` with these figures: the base run did
not end its last tile, and neither revision is free of the two rules that the stock block keeps.
