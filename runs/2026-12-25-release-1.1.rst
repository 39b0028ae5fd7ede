Release 1.1 run
===============

Release 1.1 is commit a766d69, tagged ``v1.1``: release 1.0's layouts, ECO 1 on each revision,
and the constraints of commit a7acf28. Its release run started on 2026-12-25 at 17:03 UTC from a
fresh clone of that commit, whose ``build/`` was a link to a new, empty folder. ``make`` built both
revisions side by side at four threads each, their views, then ECO 1 of each revision and its
views. ``make signoff`` then ran ``signoff run --release -j 8`` on each revision in turn, each
followed by the project's layout and netlist checks, then on ECO 1 of each revision after its own
checks, then the revision pair, with the whole-die DRC of both revisions beside them.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - time
     - verdict
   * - ``make``: synthesis to GDS, both revisions, their views, ECO 1 on each and its views
     - 17:03
     - 36 min (2,182 s)
     - passed
   * - ``signoff run --release``, base
     - 17:40
     - 51 min
     - ``SIGNOFF PASS``, 31 passed
   * - layout checks and netlist checks, base
     - 18:31
     - 15 min
     - passed
   * - ``signoff run --release``, final
     - 18:46
     - 48 min
     - ``SIGNOFF PASS``, 31 passed
   * - layout checks and netlist checks, final
     - 19:34
     - 16 min
     - passed
   * - ECO 1 checks, base
     - 19:50
     - 7 min
     - passed
   * - ``signoff run --release``, base-eco1
     - 19:57
     - 43 min
     - ``SIGNOFF PASS``, 32 passed
   * - ECO 1 checks, final
     - 20:40
     - 8 min
     - passed
   * - ``signoff run --release``, final-eco1
     - 20:48
     - 47 min
     - ``SIGNOFF PASS``, 32 passed
   * - revision pair: pins, spare cells, feed points
     - 21:34
     - under 1 min
     - passed
   * - ``make drc``, both revisions, beside the sign-off runs
     - 17:40
     - 42 min
     - passed, 0 markers beyond the stock block's rules
   * - ``make signoff`` in all
     - 17:40
     - 3 h 55 min (14,084 s)
     - passed, exit status 0

The sign-off runs report::

   SIGNOFF PASS srv6_gateway-base: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS srv6_gateway-final: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS srv6_gateway-base-eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS srv6_gateway-final-eco1: 32 passed; not applicable: antenna, levels

With ``--release`` the ``record`` check held 19 figures of each configuration to
``runs/signoff.csv`` (rows written by the whole runs with the constraints of commit a7acf28) within
2%, and it passed on every configuration. ``make`` gave views whose manifests equal the committed
ones on all four configurations, so the routed DEFs, databases and GDS of release 1.0 and of ECO 1
were rebuilt byte for byte.

.. list-table:: Main figures of the release run, the same as those of the whole runs recorded in *SRAM check margin and scan_en hold*
   :header-rows: 1

   * - figure
     - base
     - final
     - base-eco1
     - final-eco1
   * - setup, func, SS (ps)
     - +44.6
     - +72.1
     - +32.6
     - +2.5
   * - hold, func, FF (ps)
     - +4.4
     - +8.4
     - +4.4
     - +8.4
   * - setup, shift, SS (ps)
     - +3,983
     - +3,948
     - +3,983
     - +3,946
   * - router markers, DRC markers judged in sign-off's windows
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - IR drop at SS, worse rail
     - 1.66% (10.4 mV)
     - 1.76% (11.1 mV)
     - 1.66% (10.4 mV)
     - 1.76% (11.1 mV)
   * - power in the workload (mW)
     - 232.7
     - 232.8
     - 232.8
     - 232.9

The project's own checks in the run passed: the flow's routed figures (setup +40.8 and +68.7 ps,
hold +8.3 and +9.3 ps at the flow's corners, no router marker and no pin past its max slew), the
SRAM check margin and the ``scan_en`` hold at the ``apb_clk`` chain, equivalence of the RTL, the
synthesized and the routed netlist on both revisions and of ECO 1 with its patched RTL, a scan
shift through every chain, the view comparisons with flat timing, and the identical pins of the
two revisions. ECO 1 of the final revision reads -9.3 ps of setup in the flow's report, as
``signoff/pending`` lists, where sign-off reads +2.5 ps.

What the run did not cover is what the README lists as open: the front-end, V0 and M1 rules of
the deck on the whole die (sign-off's DRC samples 116 of the 578 windows), a device-level LVS (the
kit has no deck), and SRAM timing and power beyond the kit's typical-only views.
