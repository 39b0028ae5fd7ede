Mutant survivors answered, and coverage
=======================================

The seven survivors of the first mutants run (see the record of 2026-12-22) were taken one by one.
The bench now runs the write interlock on every lane in turn, with full-rate traffic on the others,
and reads back on every lane a word that only the right table holds (commit 909c12c). The draw did
not change, so the same 50 mutants were judged again.

.. list-table::
   :header-rows: 1

   * - revision
     - general caught (bar 26 of 30)
     - control caught (bar 14 of 20)
     - survivors
   * - base, before
     - 28
     - 15
     - 2, 4, 90, 100, 103, 105, 107
   * - base, after
     - 28
     - 17
     - 2, 4, 90, 100, 107
   * - final, before
     - 28
     - 15
     - the same seven
   * - final, after
     - 28
     - 17
     - 2, 4, 90, 100, 107

Mutants 103 and 105 (the interlock's ``header_open`` and ``blocked`` stuck at 0) are caught on the
lanes where they sit: a held header leaves with the new policy, or a commit that should be dropped
hangs. The five that survive were each compared with the unmutated design at every output in
every cycle of all runs:

- 100 (``issue`` inverted in the access stage) loads the access's table one edge earlier, in the
  decode cycle. The lane reads that register only while its request is high, so no output differs.
- 2 (``skid_select`` of one 32-bit group reset to 1) only reloads that group during reset, and the
  value is gone before the first beat. A select stuck at 0 in the same group is caught by 9 runs.
- 90 (no reset in a capture gate's enable) changes ``hdr_out_tuser`` of lane 3 only while
  ``hdr_out_tvalid`` is low, a few cycles after a core reset. The specification leaves data free
  while valid is low, so no test may check it.
- 4 and 107 sit in the upper segments of the read-only ``TIMEOUTS`` counter, which move only after
  65,280 dropped commits, over 4.2 M core cycles, against the 40 s that all runs may take together.

These stand as known survivors, within the bars.

Coverage
--------

Before the new run, two lines of ``rtl/access_control.sv`` were never reached (lines 99.6%,
branches 99.3%): the core side cancelling an access whose request falls while it runs. With the
APB clock at 5 ns the request stays up for at least 6.75 core cycles, so the cancel cannot happen
in functional timing. An eleventh run repeats ``resets`` with both clocks at the 10 ns shift period,
which reaches it. Line and branch coverage are now 100% on both revisions, with no exclusion, in
the whole sign-off runs of run 6.
