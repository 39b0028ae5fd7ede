=====================================
Zosma-GW gateway stage: specification
=====================================

Zosma-GW (`srv6_gateway`) is the Geneve-to-SRv6 stage of one switch pipeline. Each lane takes the
first 40 bytes of a Geneve header (the 8-byte base header and up to 32 option bytes) with 64 bits
of metadata, looks the VNI up in a four-way hashed map, walks the option chain against the
policy's selectors, and sends out an outer IPv6 header and a Segment Routing Header (SRH) in two
512-bit beats. The parser abuts the south edge and the deparser sits across a channel to the
north. The deparser's payload delay line fixes the header latency at 13 cycles.

The block is one flat level in ASAP7 at 741 ps (1.35 GHz). It is built in two revisions from one
RTL tree. The ``base`` revision copies up to two matched options into SRH TLVs. The ``final``
revision adds a third TLV through the fourth selector and is chosen by the define
``SRH_THIRD_TLV``. Ports, pins, outline, latency and limits are the same in both.

The ports and registers are listed in the interface description (*Zosma-GW interface*). This
document gives the behaviour behind them, the floorplan and the clocking.

Size and throughput
===================

The parameter ``LANES`` sets the number of lanes (default 4, legal 2 to 5). Each lane accepts at
most one header every two cycles, so four lanes carry 2 x 1.35 G = 2.7 G headers/s. A minimum
Geneve-over-IPv6 frame on a 3.2 Tb/s pipeline arrives at about 2.6 G frames/s, so the block keeps
up with line rate with a small margin.

The requirements estimate about 72,000 placed cells, and the plan counted about 60,000 logic
cells. At ``LANES = 4`` the block is larger. Synthesis gives about 73,000 cells and placement
about 83,000 before the clock tree, taps and spare cells aside, and these are the sizes that the
floorplan is built for. Most of the difference is registers (24,274 in the base revision),
because every stage of the assembler and the output stage holds 512-bit beats and synthesis keeps
every register by name for the equivalence proofs. Placement then adds about 10,500 cells, mostly
buffers, 3,939 of them on the ports. Three lanes would come near 65,000 placed cells but carry
only 1.5 headers a cycle (2.02 G headers/s), so ``LANES`` stays at 4.

.. list-table:: Size at ``LANES = 4`` (run 9)
   :header-rows: 1

   * - figure
     - estimate
     - base
     - final
   * - synthesized standard cells, with the 36 SRAMs besides
     - 60,000 logic cells
     - 73,080
     - 77,868
   * - registers
     -
     - 24,274
     - 24,894
   * - placed cells before the clock tree, taps and spare cells aside
     - 72,000
     - 83,561
     - 88,633
   * - routed standard cells, taps, fill and decap aside
     -
     - 94,486 with 1,326 spare cells
     - 100,380 with 1,326 spare cells

Run 9 is the signed-off layout of both revisions. Runs 6 to 9 share one synthesized netlist for
each revision.

Every accepted header gives exactly one two-beat output, in order. A header whose VNI misses, or
whose options are malformed, is flagged in the output metadata and never dropped, so the
deparser's delay line stays aligned.

Header input
============

One beat carries one header. ``hdr_in_tdata`` holds the window with byte ``i`` in bits
``[8i+7:8i]`` (AXI4-Stream byte order, byte 0 first on the wire). Multi-byte fields are
big-endian within the byte sequence.

.. list-table:: Geneve window (bytes)
   :header-rows: 1

   * - bytes
     - field
   * - 0
     - Ver (bits 7:6), Opt Len (bits 5:0, in 4-byte units)
   * - 1
     - O, C, reserved (ignored)
   * - 2, 3
     - Protocol Type
   * - 4 to 6
     - VNI
   * - 7
     - reserved (ignored)
   * - 8 to 39
     - option bytes, then any payload bytes

Each option starts with a 4-byte header: Option Class (bytes 0 and 1), Type (byte 2, bit 7 is the
critical bit) and Length (byte 3, bits 4:0, data length in 4-byte units; bits 7:5 are ignored).
The option's data follows the header.

.. list-table:: Input metadata (``hdr_in_tuser``, 64 bits a lane)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - inner length: bytes that follow the Geneve header in the frame
   * - 23:16
     - traffic class for the outer header
   * - 43:24
     - flow hash, the flow label when no option gives one
   * - 63:44
     - context, passed to the output unchanged

Option walker
=============

The walker follows the option chain from byte 8. Let ``L = 4 x Opt Len`` be the length of the
options area. Options are examined in chain order, at most eight of them, while the next option
starts before byte ``8 + min(L, 32)``. An option of length field ``n`` occupies ``4 + 4n`` bytes
starting at offset ``p``.

- If ``p + 4 + 4n > 8 + L`` the option overruns the options area. The header is flagged
  *malformed*, the option never matches, and the walk stops.
- Otherwise, if ``p + 4 + 4n > 40`` the option crosses the end of the window. The header is
  flagged *truncated*, the option never matches, and the walk stops.
- Otherwise the option is *complete* and the walk goes on at ``p + 4 + 4n``.

A header with ``L > 32`` is flagged truncated, since options lie beyond the window. A header with
``Ver`` other than 0 is flagged malformed and is otherwise processed as usual. Bytes after the
options area are not read. A zero-length option (``n = 0``) is a complete option of four bytes.

Example: Opt Len = 6 (``L = 24``). An option of length 2 at byte 8 ends at 20, one of length 0
at 20 ends at 24, and an option of length 3 at 24 would end at 40 > 32, so it is malformed and
the header carries two complete options.

Selectors
---------

The policy's class-map entry holds four 32-bit selectors. A selector is *valid* when its TLV type
byte is not zero. A complete option *matches* a valid selector when its Option Class and its
whole Type byte (critical bit included) equal the selector's.

.. list-table:: Selector roles
   :header-rows: 1

   * - selector
     - base
     - final
   * - 0
     - first SRH TLV
     - first SRH TLV
   * - 1
     - second SRH TLV
     - second SRH TLV
   * - 2
     - flow label
     - flow label
   * - 3
     - recognition only
     - third SRH TLV

TLV selectors take options in the order 0, 1, 3. Each takes the first matching complete option
in chain order that no lower TLV selector has taken, so one option never fills two TLVs. The
flow-label selector takes the first matching complete option with a length of at least one
(four data bytes); it is independent of the TLV selectors. The flow label is then bits 19:0 of
the option's first data word (big-endian), otherwise the flow hash of the metadata.

A complete option with the critical bit set whose class and type match no valid selector (all
four count, whatever the revision) flags the header *critical option unknown*. A header whose
VNI misses has no policy, so it has no valid selector and any complete critical option flags
it.

VNI resolver
============

The VNI map has four ways of 256 entries. Way ``w`` is indexed by a hash of the 24-bit VNI
``v``:

``h_w(v) = v[7:0] ^ rotl8(v[15:8], w + 1) ^ rotl8(v[23:16], (2w + 3) mod 8)``

where ``rotl8(x, k)`` rotates a byte left by ``k`` bits. For example, ``v = 0x000100`` gives
``h_0 = 0x02``, ``h_1 = 0x04``, ``h_2 = 0x08`` and ``h_3 = 0x10``.

.. list-table:: VNI map entry (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62:39
     - VNI tag
   * - 38:31
     - VRF
   * - 30:23
     - policy (class-map index)
   * - 22:15
     - SID list (index of the four SID banks)
   * - 14
     - two carriers (0: one segment, 1: two segments)
   * - 13:0
     - reserved, stored and read back, not used

A way hits when its entry is valid and its tag equals the VNI. If several ways hit, the lowest
way wins. A header that hits no way is a *VNI miss*.

The policy indexes the class map (one 128-bit entry, selector ``s`` in bits ``[32s+31:32s]``:
class in 31:16, type in 15:8, TLV type in 7:0). The SID list indexes the four SID banks together.
Banks 0 and 1 give carrier A as the 128-bit big-endian value ``{bank0, bank1}``, and banks 2 and
3 give carrier B as ``{bank2, bank3}``. Carrier A is the first segment to visit.

SRH assembler
=============

The output header is the outer IPv6 header (40 bytes) followed by the SRH. With ``n`` segments
(1 or 2), ``T`` bytes of option TLVs and ``P`` bytes of padding, the SRH has ``8 + 16n + T + P``
bytes, where ``P`` brings ``T + P`` to a multiple of 8.

Beat 0 has a fixed layout, so every variable offset lies in beat 1:

.. list-table:: Beat 0 (bytes)
   :header-rows: 1

   * - bytes
     - field
     - value
   * - 0 to 3
     - Version, Traffic Class, Flow Label
     - 6, metadata traffic class, flow label from the walker
   * - 4, 5
     - Payload Length
     - SRH length plus inner length, modulo 65,536
   * - 6
     - Next Header
     - 43 (Routing)
   * - 7
     - Hop Limit
     - ``HOP_LIMIT`` register
   * - 8 to 23
     - Source Address
     - ``SRC_ADDR`` registers
   * - 24 to 39
     - Destination Address
     - carrier A
   * - 40
     - SRH Next Header
     - 143 for Protocol Type 0x6558, 4 for 0x0800, 41 for 0x86DD, otherwise 59 and the header is flagged malformed
   * - 41
     - Hdr Ext Len
     - SRH length / 8 - 1
   * - 42
     - Routing Type
     - 4
   * - 43, 44
     - Segments Left, Last Entry
     - ``n - 1``
   * - 45
     - Flags
     - 0
   * - 46, 47
     - Tag
     - 0
   * - 48 to 63
     - Segment List[0]
     - carrier A if ``n = 1``, carrier B if ``n = 2``

Beat 1 holds, from byte 0: Segment List[1] (carrier A) when ``n = 2``, then the TLVs back to back,
then the padding, then zeros. The TLVs stand in selector order (0, 1, then 3 in the final
revision), whatever the order of their options in the chain. Each TLV is its selector's TLV type (1 byte), the option's data
length ``4n`` in bytes (1 byte), and the option's data bytes in order. Every TLV is ``2 + 4n``
bytes long, so the padding is 0, 2, 4 or 6 bytes and is always a PadN: type 4, length ``P - 2``,
then ``P - 2`` zero bytes. A Pad1 never occurs.

The TLVs fit in beat 1. Two complete options hold at most 24 data bytes between them (the 32
option bytes less two headers), a single one 28, so the TLVs need at most 30 bytes. With
Segment List[1] and two bytes of padding, beat 1 then needs 48 of its 64 bytes. Three options in
the final revision hold at most 20 data bytes, so 26 bytes of TLVs.

A VNI miss gives two beats of zero data, and its flags are set as for any other header (an
unknown Protocol Type still flags it malformed). The valid-byte count of beat 1 includes the
padding. The metadata of both beats of a header is the same:

.. list-table:: Output metadata (``hdr_out_tuser``, 64 bits a lane)
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - context from the input metadata
   * - 27:20
     - VRF (0 on a miss)
   * - 28
     - VNI miss
   * - 29
     - malformed
   * - 30
     - truncated
   * - 31
     - critical option unknown
   * - 38:32
     - valid bytes in beat 1 (0 to 64; 0 on a miss)
   * - 39
     - 0
   * - 55:40
     - inner length from the input metadata
   * - 63:56
     - 0

Release 1.1: MPLS as an inner protocol
--------------------------------------

Release 1.1 adds one Protocol Type to the table above. Protocol Type 0x8847 (MPLS unicast) gives
SRH Next Header 137 (MPLS-in-IP), and such a header is not flagged malformed for its Protocol Type.
Every other Protocol Type keeps its release 1.0 value, 0x8848 included (59, malformed), and a
header with a nonzero Version is still flagged malformed whatever its Protocol Type. No register,
port, latency or table changes. Release 1.1 is made as a metal-only ECO of release 1.0's layouts
(see the hand-off notes), and its RTL is release 1.0's with the patches of ``eco/`` applied.

Pipeline and flow control
=========================

A header is accepted at the rising edge at which ``hdr_in_tvalid`` and ``hdr_in_tready`` of its
lane are both high (cycle 0 ends with that edge). Beat 0 is offered 12 cycles later and, with
``hdr_out_tready`` high, is transferred at the 13th edge after acceptance. Beat 1 follows at the
next edge. A header that meets no back-pressure on the way therefore has a latency of exactly 13
cycles.

.. list-table:: Cycle plan (one lane)
   :header-rows: 1

   * - cycle
     - walker
     - resolver
     - assembler
   * - 0
     - input register
     -
     -
   * - 1
     - option ends, overrun and crossing flags at every start word, chain words 0 to 3
     - hashes drive the four VNI way addresses
     - SRH Next Header, protocol and version flags
   * - 2
     - rest of the chain, complete and critical options
     - way data captured and compared
     -
   * - 3
     - option area and flags carried
     - lowest hitting way, policy drives the class map, list drives the SID banks
     -
   * - 4
     - class and type compared against the four selectors as the class map is captured
     - SID data captured
     -
   * - 5
     - first match per selector with the skip rule, flow-label pick
     -
     - carriers A and B
   * - 6
     - start word, length and TLV type of each option taken, flow label
     -
     -
   * - 7
     -
     -
     - TLV offsets by prefix sum, padding, flags, counter events
   * - 8
     -
     -
     - byte masks, rotation decoded
   * - 9
     -
     -
     - TLV shift and merge, Payload Length
   * - 10, 11
     - spare stages, data carried only
     -
     -
   * - 12
     -
     -
     - beat 0 into the output register
   * - 13
     -
     -
     - beat 0 on ``hdr_out``, beat 1 into the output register

Pacing
------

A lane accepts a header only if its previous unfrozen cycle accepted none. ``hdr_in_tready`` is
high exactly when the lane is out of reset, not frozen, and that rule allows an accept. It does
not depend on ``hdr_in_tvalid``. Because the pacing register is frozen with the lane, two
headers are always two advances apart: they never meet in one stage, and every SRAM is read by
the pipeline at most every other cycle.

Back-pressure
-------------

The output stage has an output register, which drives ``hdr_out``, and a one-entry skid buffer.
The lane freezes (no stage advances and ``hdr_in_tready`` is low) only when the skid buffer
holds a beat. A frozen lane sends no beat to the output stage, so one entry is enough, and the
freeze comes straight from the skid entry's valid register. A lane whose output is empty
keeps advancing whatever ``hdr_out_tready`` does, and a receiver that waits for
``hdr_out_tvalid`` before it raises ``hdr_out_tready`` is served. The freeze acts through the clock-gate enables of the lane. ``hdr_out_tvalid``,
``hdr_out_tdata``, ``hdr_out_tlast`` and ``hdr_out_tuser`` follow the AXI4-Stream rules: once
valid is high, all stay unchanged until the transfer.

No pipeline SRAM read is issued in a frozen cycle. The register that captures a pipeline read
loads in the cycle after the read, frozen or not, because the macro's output is undefined in the
following cycle. It loads after no other read: table-access reads have their own capture
register.

Table access
============

The APB port reaches every table of every lane in the cycles that the pipeline leaves idle.
Since the pipeline reads an SRAM at most every other cycle, an access waits at most one cycle for
its slot. The register map and address decoding are in the interface description.

Tables are written one SRAM word at a time. Writes to the lower 32-bit words of an entry go to a
staging register, and the write of the entry's last word commits the whole word, so a lookup
sees either the old or the new entry, never a mix. A lookup and a write of the same entry may
come in either order. A SID list spans four macros and is not updated atomically: software
writes a list that no VNI entry uses, then points the VNI entry at it.

Write interlock
---------------

Every header, a VNI miss too, reads the VNI map in cycle 1 and the class map and SID banks in
cycle 3. Software that
repoints a VNI entry and then rewrites the old list or policy must not let a header that read
the old VNI entry see the rewritten list. When a class-map or SID-bank commit reaches a lane,
the lane marks the headers that have read the VNI map but not yet issued their class-map and SID
reads, and the commit waits until every marked header has issued them, also across a freeze.
Headers accepted later do not delay it. At full rate this wait is at most two cycles.

A frozen lane can hold a marked header for as long as the deparser stalls. The commit then waits
at most 64 core cycles, counted from its arrival in the lane at the fifth ``core_clk`` edge after
the APB half raises its request. The request rises at the latest of these ``apb_clk`` edges: the
one that ends the setup phase, the second after the one at which the previous transfer ended (the
fourth in shift mode, the fifth where the two clocks' edges coincide), and the third after
``apb_rst_n`` rises. A transfer refused during a core reset does not count as the previous one.
After that wait the commit is dropped, counted in ``TIMEOUTS`` and the transfer ends with
``PSLVERR``. A commit cancelled by an APB reset is not counted. The staging register keeps its
words, so software can repeat the last write. Other lanes, the registers and VNI-map accesses are
never held up by this wait.

Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period (func)
     - period (shift)
     - domain
   * - ``core_clk``
     - 741 ps
     - 10 ns
     - lanes, tables, registers, counters, staging register, core half of the crossing
   * - ``apb_clk``
     - 5 ns
     - 10 ns
     - APB bridge, APB half of the crossing

The clocks are asynchronous to each other. APB requests cross to ``core_clk`` by a four-phase
request and acknowledge pair through two-flop synchronizers. Command, address and write data are
held in registers on the APB side while the request is high, and read data and the error bit are
held on the core side while the acknowledge is high. These registers have no reset, so they
stay stable through a reset of either side.

Both resets are active low, asynchronous at the port and synchronized in their own domain. All
logic uses synchronous resets. The core reset reaches each lane through a registered
distribution and is ORed into every clock-gate enable of the lane, so a reset clears a lane even
when the deparser holds ``hdr_out_tready`` low.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - Lanes empty, ``hdr_in_tready`` and ``hdr_out_tvalid`` low while in reset. A header whose
       beat 0 has been transferred loses its beat 1. Registers and
       counters to their reset values, staging register cleared, core half of the crossing idle.
       Table contents are kept. APB transfers during the reset end with ``PSLVERR`` and touch
       nothing. After the reset the core half acts on a request only once it has seen the
       request low.
   * - ``apb_rst_n``
     - APB half of the crossing idle, request low. The core half cancels an access that is still
       waiting when the synchronized request falls, so a held class-map or SID commit that the
       64-cycle wait has not yet dropped is cancelled. After the reset the APB half starts a new request only once the acknowledge is
       low. The core domain, its tables and its traffic are not affected.

Minimum reset length. Each reset must stay low for at least 4 ``apb_clk`` cycles and at least 32
``core_clk`` cycles, with both clocks running. The core side needs 2 cycles of synchronizer, 2 of
distribution and 1 to clear the lanes. The APB side needs 3 ``apb_clk`` cycles to see the core
reset through its synchronizer and end a transfer with ``PSLVERR``, and the core half needs 3
``core_clk`` cycles to see a request fall and cancel its access. Four APB cycles (20 ns, 27 core
cycles in func) cover the slowest of these; 32 core cycles cover them in shift mode, where both
clocks run at 10 ns.

An APB transfer that starts within 8 ``apb_clk`` cycles after ``core_rst_n`` rises may still end
with ``PSLVERR`` and no effect, because the APB half sees the end of the core reset through a
synchronizer (4 cycles were measured in func mode and 6 in shift mode). A transfer that is cut by a
core reset ends with ``PSLVERR``, or ends normally with the access made when the core half
answered before the reset reached it (up to 4 ``apb_clk`` cycles after ``core_rst_n`` falls in func
mode, and 7 in shift mode). A transfer that ends with ``PSLVERR`` may already have written its
entry, because the reset clears the acknowledge on its way back. A table entry is then either the
old or the new one, never a mix, and the registers hold their reset values after the reset. A
header offered in the first cycle after ``core_rst_n`` rises is accepted once ``hdr_in_tready``
rises, 3 to 5 cycles later.

Test
====

Every flop of the design is a scan flop; only the spare cells' flops, whose clock is tied low,
stay out of the chains. There are eight chains a lane on ``core_clk`` (chains ``8L`` to
``8L + 7`` of ``scan_in`` and ``scan_out``) and one chain on ``apb_clk`` (the last). Chains are
stitched by placement, with heads and tails on the west edge. No chain mixes clocks or ends on a
synchronizer's first stage. The ASAP7 scan flop has only an inverted output, so a chain may
invert. Clock gates take ``scan_en`` as their test enable. In func mode ``scan_en`` is 0. In
shift mode both clocks run at 10 ns and ``scan_en`` is free. With ``scan_en`` at 0 the block
works at these clocks as in func mode. A scan shift can write the tables, so they are written
again after a scan test.

Timing budgets
==============

All timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates on cells and nets, early and
late, and hold also at the fast corner. The macro views are typical only, so every macro arc gets
a further 10% (the 218 ps read becomes 240 ps). Their setup and hold checks grow by the same 10%,
so every macro input needs 55 ps of setup and 55 ps of hold at every corner.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - what is left inside the block
   * - register to register, ``core_clk``
     - 741 ps less 20 ps of uncertainty
     - 721 ps less clock-to-output, setup and the 5% derate, about 600 ps of logic and wire
   * - ``hdr_in`` to the input register
     - 300 ps outside
     - 421 ps, so the window goes straight into a register with no logic ahead of it
   * - output register to ``hdr_out``
     - 370 ps outside
     - 351 ps for clock-to-output and the wire to the north edge, so the output registers
       line the north edge
   * - SRAM read to capture register
     - 240 ps of read
     - about 480 ps of wire and mux to a register beside the macro
   * - APB ports
     - 2.0 ns of 5 ns outside
     - 2.85 ns on ``apb_clk``
   * - ``core_clk`` to ``apb_clk`` crossings
     - one ``core_clk`` period
     - bounded by ``set_max_delay -ignore_clock_latency``, no hold check
   * - scan ports (shift)
     - 4.0 ns of 10 ns outside
     - 6 ns, with ``scan_en`` timed on ``core_clk`` at the core chains and on ``apb_clk`` at the
       ``apb_clk`` chain, hold included

Port budgets count from the mean clock arrival at the registers, so the port registers are
placed and clocked within 5% of the period (37 ps) of the mean arrival.

Latency is fixed by the cycle plan at 13 cycles, with two spare stages (cycles 10 and 11). The
final revision's third TLV uses them, so no stage can be added to either revision.

Floorplan
=========

We size the core from the standard-cell utilization, defined as the standard-cell area (logic,
scan flops, buffers, taps and spare cells, no fill or decap) over the core area less the macros'
footprints, read on the placed base design before the clock tree. Counting the macros would leave
the channels a quarter full, and 8% more logic would then move the figure by only one point.

The 36 macros cover 32 x 702.2 um2 (256x64, 16.72 x 42 um) plus 4 x 1,404.5 um2 (256x128, 16.72
x 84 um), 28,090 um2 in all. The plan took about 9,800 um2 of placed cells at 57%, which leaves
17,200 um2 free and a core of about 45,300 um2. At twice as wide as tall that is about 300 x 150
um, with the macros covering 62% of the core. The final revision, with 8% more logic in the same
outline, would then land near 57% x 1.08 = 62%.

The first placed base netlist held 14,381 um2 of standard cells and taps instead, because the
design has far more placed cells than the 72,000 estimated (see *Size and throughput*). For 57% the
core then needs 14,381 / 0.57 + 28,090 = 53,320 um2. We chose 326.16 x 163.08 um, since rows (0.27
um) and sites (0.054 um) divide both sides, and the extra width went into the channels (12.07 um)
and the extra height into the north band (26.04 um). The core was fixed at base RTL freeze and has
not changed since. Up to run 6 the die had 2.16 um margins all round (330.48 x 167.40 um). From run
7 the north and south margins are 1.08 um, so that the die is exactly twice as wide as tall, and
the horizontal routing tracks move down with the core. The SRAM pins, the straps and the rows
therefore keep their places on the tracks.

.. list-table:: Floorplan as estimated and as built (run 9, both revisions)
   :header-rows: 1

   * - item
     - estimate
     - built
   * - die
     - twice as wide as tall
     - 330.48 x 165.24 um, 54,608.5 um2 (run 6: 330.48 x 167.40 um, 55,322.4 um2)
   * - core
     - about 300 x 150 um, 45,300 um2
     - 326.16 x 163.08 um at (2.16, 1.08), 53,190.2 um2
   * - margins
     -
     - 2.16 um east and west, 1.08 um north and south (run 6: 2.16 um all round)
   * - south band
     - about 8 um
     - 8.64 um
   * - north band
     - about 16 um
     - 26.04 um
   * - west strip
     - about 6 um
     - 6.48 um
   * - east strip
     -
     - 0.99 um (1.08 um before the columns snap to the site grid)
   * - channels
     - seven of about 8 um
     - seven of 12.07 um before the columns snap to the site grid, 12.08 to 12.12 um after
   * - SRAM slots
     - 14 columns three high (126 um)
     - 14 columns of three 42 um slots at a 43.2 um pitch, from 9.72 to 138.12 um above the die's
       south edge. The 36 SRAMs take 40 slots, and the top slots of columns 3 and 10 stay empty.
   * - placed standard-cell area
     - 9,800 um2
     - 14,420 um2 (base), 15,229 um2 (final)
   * - utilization, cells over core less SRAMs
     - 57% (base), near 62% (final)
     - 57.5% (base), 60.7% (final)
   * - utilization with the SRAMs
     -
     - 79.9% (base), 81.4% (final)
   * - cells placed before the clock tree
     - 72,000
     - 83,561 (base), 88,633 (final), with 8,964 taps and 1,326 spare cells besides
   * - spare cells
     - none
     - 102 groups, 1,326 cells, 159.1 um2 (1.10% of the base revision's cell area, 0.63 points of
       utilization)
   * - pin-face blockages
     - none
     - 14 partial placement blockages, 2.16 um wide and at most 40% full, from 8.64 to 139.20 um
       above the die's south edge, for global placement only

The final revision lands at 60.7%, not near 62%, because its third TLV adds 6.5% to the
synthesized cells rather than 8%. The spare cells take 0.63 points of each figure.

The macros stand in 14 columns of three slots. The slot pitch of 43.2 um is a whole number of
2.16 um grid steps, so every macro lands on the row and M4 grid. There are six back-to-back pairs,
with a single column at each end facing inward, so that every pin face looks into one of seven
channels. Macros stay in R0 or MY, so their M4 pins stay on a vertical edge, and M5 to M7 route
over them. Each lane takes the columns nearest its pins, lane 0 westmost: VNI ways in the bottom
slots next to the hashes, the class map over the upper two slots of the lane's middle column, and
the SID banks in the upper slots on either side of it, next to the assembler.

The macro block sits toward the south. The south band holds the input registers and the hashes,
and the north band holds the assembler and the output registers along the north edge. The
walker, the resolver's compares, the SRAM capture registers and the hold buffers fill the
channels, which get taps at both ends of every row. The west strip holds the APB bridge, the
synchronizers and the scan port buffers.

A partial placement blockage 2.16 um wide runs past the halo along every SRAM pin face, over the
whole height of the macro block, and holds the cells there to 40% of the rows. Full rows at the
faces took the tracks that the SRAM pins' wires need to leave the face, and the final revision's
channels overflowed there. The blockages are soft and only the global placer reads them. They are
taken out after global placement, because a DEF cannot carry a blockage that is both soft and
partial.

Global routing in run 9 ends 160 tracks over the derated capacity on 158 gcell edges (base) and
198 tracks on 183 edges (final), and no edge is short of physical tracks. After the repair steps
that follow it, the router's last congestion report has 117 overflowed edges (base) and 152
(final). Read by region, most of them lie in lane 2, in channel 5 for the base revision (42 edges)
and in the north band for the final one (50 edges), where the assembler meets the output
registers. The run records give the tables by region (*Global-route overflow of the base revision
by region*, and the same for the final revision).

Spare cells for metal-only changes stand in 102 groups, at places worked out from the columns
alone, so both revisions have them at the same places. Each lane has 4 groups in the south band
and 12 in the north band, and 4 more groups stand up each of the seven channels and 10 up the
west strip. A group is a tie-low cell and two each of INVx2, NAND2x1, NOR2x1, AO22x1, BUFx4 and
DFFHQNx1, with every input held low by the tie cell. The flops are outside the scan chains and
their clock inputs are tied low, so the tree builder never sees them. The groups are fixed and
marked dont_touch before placement.

Pins lie on M5 and M7 on the north and south edges and on M4 and M6 on the west edge. The plan
split the north pins over two layers because 2,316 pins over 300 um is about one pin for every
2.8 M5 tracks. Built, they spread over 318.5 um, 1,160 on M5 and 1,156 on M7. ``core_clk``
enters at the east end of the south edge. Header pins lie under their lane on the south edge and
over it on the north, so data flows south to north across the macro block on M5 to M7. Signals
route on M1 to M7, and M8 and M9 are left to the chip's power mesh. The pin positions are fixed
for both revisions, and the hand-off notes (*Zosma-GW hand-off notes*) list them by edge.

Clock tree
==========

``core_clk`` enters at the southeast corner, and nearly every sink lies 250 to 450 um away,
against an insertion limit of 380 ps and a skew limit of 60 ps at SS. With LVT buffers alone the
tree builder gave 420 ps from the corner pin, so the tree is built of SLVT buffers. Two trunk
stages run from the pin west along the south band on M6 and then north up the centre channel on
M7 to the core centre, and an H-tree with buffers at the centre and at four branch points spreads
the clock to 16 taps, four a lane. The trunk has a double-spacing rule. A double-width rule was
tried, but the router tapered every trunk segment back to the minimum width, which cost 59 ps on
one segment.

The tree builder does not balance gated branches against free-running ones, and a net that it
builds alone is not balanced against the others. Every clock gate is therefore copied into each
tap region that holds at least 16 of its registers, and the free-running sinks of each region
(SRAM clock pins, synchronizers, the output stage) sit behind one buffer that matches a gate's
delay. These hand-built cells are kept as they are, and the tree builder then builds the local
trees from the port, balancing the gate copies against the free-running stages with a skew
target of 30 ps.

Every local tree has an SLVT BUFx12f at its root. Left to itself, the tree builder sizes each
root by its load alone, down to BUFx4f with up to 71 ps of slew, and the sinks behind the slowest
roots then set the skew of the whole clock.

As built in run 9, the trunk stages and the five H-tree buffers are BUFx24 and the taps BUFx16f,
all SLVT. The 80 clock gates on ``core_clk`` have 86 copies in the base revision and 91 in the
final one, and 2,474 free-running sinks (36 of them SRAM clock pins) hang on the matching buffers.

Insertion and skew are measured from the pin after extraction, split into gated sinks,
free-running sinks, SRAM pins and port registers. ``apb_clk`` gets a small tree of its own in the
west strip.

.. list-table:: ``core_clk`` from the corner pin, run 9, extracted
   :header-rows: 1

   * - figure
     - limit
     - base SS
     - base FF
     - final SS
     - final FF
   * - insertion delay, latest sink
     - 380 ps
     - 349.3
     - 250.2
     - 355.9
     - 252.0
   * - skew
     - 60 ps
     - 49.0
     - 41.2
     - 49.7
     - 38.7
   * - port register farthest from the mean arrival of all registers
     - 37 ps
     - 18.4
     - 16.2
     - 18.4
     - 13.5

At SS the base revision's gated sinks arrive from 302.3 to 346.5 ps, its free-running sinks from
300.3 to 344.9 ps and its SRAM clock pins from 313.2 to 349.3 ps, so its latest sink is an SRAM
clock pin (lane 2, VNI way 1). In the final revision the latest sink is a register of the lane 1
assembler at 355.9 ps. Sign-off measured a mean arrival at SS of 308.8 ps (base) and 315.7 ps
(final), with 45.6 and 49.9 ps of skew, and port registers within 20.6 and 20.7 ps of the mean.

Power grid
==========

M1 and M2 rails (0.018 um) follow the rows. M5 straps (0.12 um, vertical) and M6 straps (0.288
um, horizontal), both at a 5.4 um pitch, cover the core and the macros, which connect from their
M4 rails to M5. M7 straps (0.288 um wide, a VDD and VSS pair every 10.8 um) carry the block's
supply pins, under the chip's M8 and M9 mesh. The block has 30 VDD and 31 VSS straps on M7, each
running the height of the core. Each crossing of an M6 and an M7 strap of one supply has three of
the kit's wide V6 bars, 0.288 um long, which reach both edges of the M7 strap as the design rules
ask of every V6 cut. Up to run 9 the straps were 0.544 um wide with square cuts inside them, which
broke that rule.

Static IR drop is limited to 3% of 0.63 V, 18.9 mV on each rail, at SS. The plan took the SRAMs
at 1.8 mW (256x64) and 3.0 mW (256x128), 69.6 mW in all, which is 110.5 mA at 0.63 V, and the
logic at about as much again, near 2 W/mm2 over the core. The drop is analysed with feed points
where the block's M7 straps cross the chip's M8 straps, not along whole straps. The block is one
level, so it takes the whole 3%. The chip mesh above it has a budget of its own in the chip's
plan.

We take the chip's M8 mesh to have one VDD and one VSS strap every 20 um, running east to west,
with VDD straps 5 um and VSS straps 15 um above the die's south edge plus multiples of the pitch.
These are the only places where current enters the block in the analysis. On the present die,
in use since run 7, the M7 straps cross them at 240 VDD and 248 VSS points. The die of run 6 was
2.16 um taller, so its M7 straps also reached the VDD strap at 165 um, which gave 270 VDD points.
A chip that places the block at another offset moves the points by less than half a pitch, which
changes no M7 strap's distance to its nearest point by more than 10 um. The list of points is
generated from the routed DEF of both revisions, which must give the same straps.

.. list-table:: Power and static IR drop at SS (run 9)
   :header-rows: 1

   * - figure
     - limit
     - base
     - final
   * - power in the workload
     -
     - 231.9 mW, 206.8 mW of it in the SRAMs
     - 233.6 mW, 206.8 mW of it in the SRAMs
   * - IR drop, VDD
     - 3%
     - 1.30% (8.19 mV)
     - 1.30% (8.19 mV)
   * - IR drop, VSS
     - 3%
     - 1.39% (8.77 mV)
     - 1.35% (8.48 mV)

The SRAM figure is the macros' Liberty power plus the stated power. The logic takes about 25 mW
(base) and 27 mW (final), far below the plan's estimate, and the clock tree 7.2 and 8.2 mW of it.
The worst VDD drop is at a SID bank of lane 3 near the east edge, and the worst VSS drop at an
H-tree buffer. Both power and drop rest on the typical-only SRAM views and are estimates.

Hierarchy
=========

The design is one flat level with no hardened partition inside it, so no flat-timing check across
levels of its own is needed. The chip takes the block through its timing models, and each model
is held to flat timing of the routed block at its corner before it is handed off (see the
hand-off notes, *Zosma-GW hand-off notes*).
