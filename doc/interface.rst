==================
Zosma-GW interface
==================

This is what the block shows at its ports and registers. The behaviour behind them (formats of
the header beats, the walker's rules, the pipeline) is in the specification (*Zosma-GW gateway
stage: specification*). Widths are given for ``LANES = 4``. Lane ``L`` uses slice ``L`` of every
per-lane bus, lane 0 in the lowest bits.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - pipeline clock, 741 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``hdr_in_tvalid``
     - in
     - LANES
     - core
     - header beat valid, one a lane
   * - ``hdr_in_tready``
     - out
     - LANES
     - core
     - lane can accept (independent of valid)
   * - ``hdr_in_tdata``
     - in
     - 320 x LANES
     - core
     - Geneve window, 40 bytes a lane
   * - ``hdr_in_tuser``
     - in
     - 64 x LANES
     - core
     - input metadata
   * - ``hdr_out_tvalid``
     - out
     - LANES
     - core
     - output beat valid
   * - ``hdr_out_tready``
     - in
     - LANES
     - core
     - deparser accepts the beat
   * - ``hdr_out_tlast``
     - out
     - LANES
     - core
     - high on beat 1
   * - ``hdr_out_tdata``
     - out
     - 512 x LANES
     - core
     - outer IPv6 and SRH, 64 bytes a lane
   * - ``hdr_out_tuser``
     - out
     - 64 x LANES
     - core
     - output metadata, the same on both beats
   * - ``apb_clk``
     - in
     - 1
     -
     - register clock, 5 ns, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB domain reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - APB3 control
   * - ``apb_paddr``
     - in
     - 20
     - apb
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - read data, 0 on an error
   * - ``apb_pready``
     - out
     - 1
     - apb
     - end of the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in func mode
   * - ``scan_in``
     - in
     - 8 x LANES + 1
     -
     - chain inputs, the last on ``apb_clk``
   * - ``scan_out``
     - out
     - 8 x LANES + 1
     -
     - chain outputs

Header beats
============

``hdr_in`` carries one beat a header and ``hdr_out`` two, with ``hdr_out_tlast`` high on the
second. Both follow AXI4-Stream: a transfer happens at a rising edge of ``core_clk`` with valid
and ready high, and an output's valid, data, last and user stay unchanged from the rise of valid
to the transfer. ``hdr_in_tready`` never depends on ``hdr_in_tvalid``. It is low while the lane is
in reset or frozen, and low in the cycle after an accept. ``hdr_out_tvalid`` is low in reset and
rises without waiting for ``hdr_out_tready``.

APB
===

The port is APB3 on ``apb_clk``. Every transfer crosses into the core domain, so away from resets
``apb_pready`` stays low for 3 or 4 ``apb_clk`` cycles of the access phase in func mode, and for one
more when the transfer follows another at once. Near a reset the count differs. A transfer during
a core reset, or in the 8 ``apb_clk`` cycles after ``core_rst_n`` rises, can end with no wait
cycles. A transfer that a core reset cuts, or the first after ``apb_rst_n`` rises, waits at most 6
cycles in func mode, and 7 when it is both. An access that the write interlock does not hold
therefore waits at most 5 cycles in func mode away from resets, at most 7 near them, and at most
17 in shift mode.
``apb_pslverr`` is set, with ``apb_prdata`` of 0, and nothing is changed, for:

- an address that no row below maps, or a lane number of ``LANES`` or more,
- a write to a read-only register,
- word 2 or 3 of a 64-bit table,
- any transfer while the core domain is in reset (see the specification, *Clocks and resets*),
- a class-map or SID-bank commit that waited 64 core cycles for the write interlock.

Address map
===========

``apb_paddr[19:16]`` selects the region: 0 for registers, ``1 + L`` for the tables of lane ``L``.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00000
     - ``ID``
     - RO
     - see text
     - bits 31:16 = 0x5336, 15:8 = revision (0 base, 1 final), 7:0 = ``LANES``
   * - 0x00004
     - ``HOP_LIMIT``
     - RW
     - 64
     - bits 7:0, Hop Limit of the outer header; bits 31:8 read 0
   * - 0x00010 + 4k, k = 0 to 3
     - ``SRC_ADDR``\ k
     - RW
     - 0
     - bytes 4k to 4k+3 of the outer Source Address, byte 4k in bits 31:24
   * - 0x00100 + 16L
     - ``HEADERS``\ L
     - RO
     - 0
     - headers accepted by lane L, wraps at 2^32
   * - 0x00104 + 16L
     - ``MISSES``\ L
     - RO
     - 0
     - VNI misses of lane L
   * - 0x00108 + 16L
     - ``FLAGGED``\ L
     - RO
     - 0
     - headers of lane L with malformed, truncated or critical option unknown set
   * - 0x0010C + 16L
     - ``TIMEOUTS``\ L
     - RO
     - 0
     - commits of lane L dropped by the write interlock

The counters count a header when its output metadata is decided, before it leaves, and are
cleared by the core reset. A read returns a value that may or may not include headers still in
the lane. Writes to ``HOP_LIMIT`` and ``SRC_ADDR`` take effect for headers whose beat 0 is
assembled after the write, and a header in flight may carry either value.

Tables
------

A table address is ``(1 + L) << 16 | table << 12 | index << 4 | word << 2``.

.. list-table::
   :header-rows: 1

   * - table
     - contents
     - entry
     - words
   * - 0 to 3
     - VNI map, way 0 to 3
     - 64 bits
     - 0, 1
   * - 4 to 7
     - SID bank 0 to 3
     - 64 bits
     - 0, 1
   * - 8
     - option class map
     - 128 bits
     - 0 to 3
   * - 9 to 15
     - unmapped
     -
     -

Word ``k`` holds entry bits ``[32k+31:32k]``. A read of any word reads the SRAM and returns that
word. A write of a word below the entry's last goes to the staging register, slot ``k``, and
changes no table. A write of the last word (1 for 64-bit tables, 3 for the class map) commits
``{pwdata, staging slots}`` to the entry in one SRAM write. There is one staging register for the
whole block, so its slots hold whatever the last lower-word writes to any table left there. The
staging register is cleared by the core reset, and kept by an APB reset and by a commit, dropped
or not.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB commit and a lookup of the same entry
     - The lookup sees the whole old or the whole new entry. The order is free. A header accepted
       after the transfer has ended sees the new entry.
   * - Class-map or SID commit while a header of that lane has read the VNI map but not yet the class map and SID banks
     - The commit waits until that header has issued its reads, so the header sees the old entry.
       Later headers do not delay it.
   * - The same, with the lane frozen for more than 64 core cycles
     - The commit is dropped, ``PSLVERR``, ``TIMEOUTS``\ L counts it, staging kept.
   * - APB access to a frozen lane otherwise
     - Served in the idle slots. VNI-map commits and all reads never wait for the interlock.
   * - APB access while the core domain is in reset
     - ``PSLVERR``, no effect, tables kept.
   * - Core reset during a transfer
     - ``PSLVERR``, or a normal end with the access made when the core half answered before the
       reset reached it (up to 4 ``apb_clk`` cycles after ``core_rst_n`` falls in func mode, and 7
       in shift mode). A table entry
       holds the whole old or the whole new word, and the registers hold their reset values after
       the reset.
   * - APB access in the first cycle after ``apb_rst_n`` rises
     - Served normally once the core half has dropped the acknowledge of an access that the reset
       cut off.
   * - ``apb_rst_n`` during a waiting commit
     - The commit completes, or is dropped by the 64-cycle wait and counted in ``TIMEOUTS``,
       before the core half sees the request fall. Otherwise it is cancelled, uncounted, and
       leaves the entry unchanged. The entry is never half written.
   * - Access to lane ``LANES`` or beyond, or to table 9 to 15
     - ``PSLVERR``, no effect.
   * - Lower-word writes to two tables before one commit
     - The commit takes the last value written to each slot, whichever table it was written for.

Release 1.1
===========

Release 1.1 has the same ports, registers and timing. One outcome at the header output changes: a
header with Protocol Type 0x8847 (MPLS unicast) and Version 0 leaves with SRH Next Header 137 in
byte 40 of beat 0 and with ``hdr_out_tuser`` bit 29 (malformed) clear, where release 1.0 gave 59 and
set the bit. The specification's SRH assembler section gives the whole mapping.
