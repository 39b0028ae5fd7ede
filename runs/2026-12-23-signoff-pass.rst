Run 6: whole sign-off on both revisions
=======================================

With the port buffers kept (record of runs 5 and 6), ``signoff run`` with every check passed on
both revisions of run 6, one after the other at 8 cores, 40 and 49 minutes::

   SIGNOFF PASS srv6_gateway-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS srv6_gateway-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that did not apply have nothing to judge here: no ECO freezes anything yet, ASAP7 has
no antenna rules, and the design is one level with no hardened block. The figures below come
from the two reports (``runs/signoff.csv`` holds the ones that ``--record`` writes).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - setup, func, SS (ps)
     - +37.7 (``hdr_in_tdata[644]`` to the input register)
     - +63.6 (``hdr_out_tready[3]`` to the ``tlast`` register)
   * - hold, func, FF (ps)
     - +7.6 (``apb_pwdata[17]`` to the bridge's data register)
     - +8.1 (a scan input pin of the walker)
   * - setup, shift, SS (ps)
     - +4,170
     - +3,814
   * - clock latency, skew, port-register spread (ps)
     - 310.5, 36.9, 20.3
     - 311.9, 39.7, 22.3
   * - IR drop at SS, worse rail
     - 1.29% (8.10 mV)
     - 1.76% (11.06 mV)
   * - power in the workload (mW)
     - 232.3
     - 233.3
   * - router markers, DRC markers judged
     - 0, 0
     - 0, 0
   * - standard cells routed, synthesized cells
     - 93,796, 73,080
     - 98,184, 77,868
   * - lines, branches covered
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, general and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Notes from the reports that bear on the results:

- SRAM paths and power rest on the kit's typical-only SRAM views, so they are estimates.
- The kit has no LVS deck, so lvs traces metal and vias to the cells' pins and extracts no device.
- The DRC deck ran on 116 of the die's 578 windows, a sample that ``--seed`` redraws.
- Equivalence compares with ``scan_en`` at 0. The scan chains are covered by the project's scan
  shift simulation instead.
- The five surviving mutants are those of the mutants record of 2026-12-23.
