Runs 5 and 6: port buffers kept through repair
==============================================

The first whole sign-off run (run 4) found ``hdr_in_tvalid[0]`` wired straight to two gates. The
port buffering step had given it a buffer, which timing-driven placement turned into an inverter
(``rebuffer11283``), and the setup repair after placement then removed that inverter: its log shows
794 buffers removed in the buffering pass.

Run 5 switched off buffer removal in repair (``SKIP_BUFFER_REMOVAL = 1``). The port was still bare
in the base revision, because the repair after placement is called by the flow's own script
without the option that this setting feeds. Only the repair after the clock tree takes it. By
chance the final revision's port kept its buffer.

Run 6 marks every buffer or inverter that stands alone on a port's net as dont_touch before that
repair and releases it afterwards (``flow/port_buffers.tcl``, 3,939 cells in both revisions). The
inverter on ``hdr_in_tvalid[0]`` now survives to the routed netlist, and no port of either
revision meets logic directly.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5 base
     - run 6 base
     - run 5 final
     - run 6 final
   * - port ``hdr_in_tvalid[0]`` first cell
     - AND3 and AO21 (no buffer)
     - INVx2
     - BUFx2
     - BUFx2
   * - setup at global route (ps)
     - +44.6
     - +38.5
     - +40.4
     - +55.1
   * - global route overflow, derated capacity (tracks)
     - 254
     - 290
     - 488
     - 510
   * - flow's extracted setup (ps)
     - +47.3
     - +42.4
     - +46.2
     - +56.4
   * - flow's extracted hold (ps)
     - +7.6
     - +8.4
     - +6.0
     - +8.9
   * - router markers
     - 0
     - 0
     - 0
     - 0

No gcell edge was short of physical tracks in any of these runs. Slack moves by up to 14 ps from
run to run with no change to the logic, since the held cells steer the repair onto other moves.

Congestion
----------

.. image:: base-congestion.png
   :width: 600
   :alt: overflowed gcell edges of the base revision after global routing

The global router's overflow in run 6 is small and local: 255 tracks over the derated capacity on
236 gcell edges in the base revision, 460 on 438 in the final one (``make pictures``). Both have
their densest spot at the channel between lanes 1 and 2, beside lane 2's VNI and class-map columns,
where the nets of lane 2's access stage and table port cross. The final revision adds a second spot
in lane 0's first channel, level with its SID banks: 209 overflowed edges lie west of x = 45 um,
and most of the nets on them are lane 0's assembler nets, which the third TLV enlarges.
Detailed routing cleared both with no marker.
