Release 1.0 run
===============

Release 1.0 is commit 7f9d8f7, tagged ``v1.0``. Its release run started on 2026-12-23 at 21:57 UTC
from a fresh clone of that commit, whose ``build/`` was a link to a new, empty folder. ``make`` built both revisions side by side at four threads each, and
``make signoff`` then ran ``signoff run --release -j 8`` on each revision in turn, each followed by
the project's layout and netlist checks, then the revision pair, with the whole-die DRC of both
revisions beside them at three threads each.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - time
     - verdict
   * - ``make``: synthesis to GDS, both revisions, then their views and the pin comparison
     - 21:57
     - 10 min (607 s)
     - passed
   * - ``signoff run --release``, base
     - 22:08
     - 47 min
     - ``SIGNOFF PASS``, 31 passed
   * - layout checks and netlist checks, base
     - 22:55
     - 18 min
     - passed
   * - ``signoff run --release``, final
     - 23:13
     - 52 min
     - ``SIGNOFF PASS``, 31 passed
   * - layout checks and netlist checks, final
     - 00:05
     - 17 min
     - passed
   * - revision pair: pins, spare cells, feed points
     - 00:21
     - under 1 min
     - passed
   * - ``make drc``, both revisions, beside the sign-off runs
     - 22:07
     - 45 min
     - passed, 0 markers beyond the stock block's rules
   * - ``make signoff`` in all
     - 22:07
     - 2 h 14 min (8,048 s)
     - passed, exit status 0

Both sign-off runs report::

   SIGNOFF PASS srv6_gateway-base: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS srv6_gateway-final: 31 passed; not applicable: frozen, antenna, levels

With ``--release`` the ``record`` check held 19 figures of each revision to ``runs/signoff.csv``
(recorded from run 10 at commit ea92876) within 2%, and it passed. The figures did not move beyond
the record's rounding: ``make`` gave DEF and routed databases with the SHA-256 of the committed manifests, and the
GDS view too, now that its dates are set to zero. Both manifests that the run wrote equal the
committed ones.

.. list-table:: Main figures of the release run, the same as run 10's
   :header-rows: 1

   * - figure
     - base
     - final
   * - setup, func, SS (ps)
     - +44.6
     - +72.1
   * - hold, func, FF (ps)
     - +7.8
     - +9.0
   * - setup, shift, SS (ps)
     - +4,014
     - +3,996
   * - clock latency, skew, port-register spread at SS, sign-off (ps)
     - 310.3, 43.0, 24.1
     - 311.8, 53.4, 26.8
   * - IR drop at SS, worse rail
     - 1.66% (10.4 mV)
     - 1.76% (11.1 mV)
   * - power in the workload (mW)
     - 232.7
     - 232.8
   * - placed cells, cell area (um2)
     - 95,020, 15,116
     - 101,587, 16,045
   * - router markers, DRC markers judged in sign-off's windows
     - 0, 0
     - 0, 0
   * - whole-die DRC, markers beyond the stock block's four rules
     - 0 (132,386 of those four)
     - 0 (137,598 of those four)
   * - mutants caught, general and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The project's own checks in the run gave the same figures as in the README: utilization 57.5%
and 60.7%, SLVT 2.6% in both, clock insertion and skew at SS of 348.7 and 45.6 ps (base)
and 347.4 and 52.9 ps (final), the worst port edge at +50.3 ps (base, south in) and +71.0 ps (final, north in),
equivalence of the RTL, the synthesized and the routed netlist, and a scan shift through every
chain of both revisions.

What the run did not cover is what the README lists as open: the front-end, V0 and M1 rules of
the deck on the whole die (sign-off's DRC samples 116 of the 578 windows), a device-level LVS (the
kit has no deck), and SRAM timing and power beyond the kit's typical-only views.
