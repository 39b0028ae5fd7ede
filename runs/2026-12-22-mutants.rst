Mutants on both revisions
=========================

``signoff run --only lock,design,bench,mutants`` passed on both revisions with the RTL of commit
dd2f800 (the bench caught enough of the 30 general and 20 control mutants to pass both bars). Seven
mutants survived in each revision. A survivor needs a better test, so these stand as known gaps of
the bench:

::

   2    rtl/output_stage.sv:93      constant in 'skid_select <= 1'b0', lane 2, group 4
   4    rtl/lane_counters.sv:47     segment_full[2] inverted, lane 0, counter 3
   90   rtl/option_walker.sv:70     reset stuck at 0 in the capture gate's enable, lane 3
   100  rtl/lane_access_stage.sv:41 'issue' inverted, lane 0
   103  rtl/lane_table_port.sv:86   header_open stuck at 0, lane 0
   105  rtl/lane_table_port.sv:84   'blocked' stuck at 0 in the drop condition, lane 2
   107  rtl/lane_counters.sv:34     step[1] stuck at 1, lane 2, counter 3

Our reading of each, not yet confirmed by a new test:

- 103 and 105 are the write interlock. The ``interlock`` run holds a header on one lane only, so a
  commit that never marks the held header, or never drops, on another lane goes unseen. The run
  should repeat the held-header and the 64-cycle cases on every lane.
- 100 changes which table a registered access selects on lane 0. The ``registers`` and ``capture``
  runs should read back, on every lane, a word that only the right table holds.
- 4 and 107 sit in the upper counter segments, which no short run reaches. A run could not count
  to 2^24 headers within the bench's time, so these fall under the allowance for long counters.
- 2 holds a skid select in one 32-bit group. A stall that leaves a beat in the skid buffer with
  different data in that group should show it.
- 90 removes the reset from a capture gate's enable. The gate's registers hold captured SRAM data,
  which every header overwrites before use, so this may change no output.
