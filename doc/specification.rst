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

A header reads the VNI map in cycle 1 and the class map and SID banks in cycle 3. Software that
repoints a VNI entry and then rewrites the old list or policy must not let a header that read
the old VNI entry see the rewritten list. When a class-map or SID-bank commit reaches a lane,
the lane marks the headers that have read the VNI map but not yet issued their class-map and SID
reads, and the commit waits until every marked header has issued them, also across a freeze.
Headers accepted later do not delay it. At full rate this wait is at most two cycles.

A frozen lane can hold a marked header for as long as the deparser stalls. The commit then waits
at most 64 core cycles, after which it is dropped, counted in ``TIMEOUTS`` and the transfer ends with ``PSLVERR``. A
commit cancelled by an APB reset is not counted. The staging register keeps its words, so software can repeat the last write. Other lanes, the
registers and VNI-map accesses are never held up by this wait.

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
     - lanes, tables, registers, counters, core half of the crossing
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
     - Lanes empty, ``hdr_in_tready`` and ``hdr_out_tvalid`` low while in reset. Registers and
       counters to their reset values, staging register cleared, core half of the crossing idle.
       Table contents are kept. APB transfers during the reset end with ``PSLVERR`` and touch
       nothing. After the reset the core half acts on a request only once it has seen the
       request low.
   * - ``apb_rst_n``
     - APB half of the crossing idle, request low. The core half cancels an access that is still
       waiting when the synchronized request falls, so a held class-map or SID commit is
       dropped. After the reset the APB half starts a new request only once the acknowledge is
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
synchronizer (4 cycles were measured in func mode and 6 in shift mode). A table commit whose
transfer is cut by a core reset ends with ``PSLVERR`` but may already have written the entry,
because the reset clears the acknowledge on its way back. The entry is then either the old or
the new one, never a mix. A header offered in the first cycle after ``core_rst_n`` rises is accepted once
``hdr_in_tready`` rises, 3 to 5 cycles later.

Test
====

Every flop is a scan flop. There are eight chains a lane on ``core_clk`` (chains ``8L`` to
``8L + 7`` of ``scan_in`` and ``scan_out``) and one chain on ``apb_clk`` (the last). Chains are
stitched by placement, with heads and tails on the west edge. No chain mixes clocks or ends on a
synchronizer's first stage. The ASAP7 scan flop has only an inverted output, so a chain may
invert. Clock gates take ``scan_en`` as their test enable. In func mode ``scan_en`` is 0. In
shift mode both clocks run at 10 ns and ``scan_en`` is free.

Timing budgets
==============

All timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates on cells and nets, early and
late, and hold also at the fast corner. The macro views are typical only, so every macro arc gets
a further 10% (the 218 ps read becomes 240 ps), and every macro input needs 55 ps of hold at every
corner.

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
     - 6 ns

Port budgets count from the mean clock arrival at the registers, so the port registers are
placed and clocked within 5% of the period (37 ps) of the mean arrival.

Latency is fixed by the cycle plan at 13 cycles, with two spare stages (cycles 10 and 11). The
final revision's third TLV uses them, so no stage can be added to either revision.

Floorplan
=========

We size the core from the standard-cell utilization, defined as the standard-cell area (logic,
scan flops, buffers and taps, no fill or decap) over the core area less the macros' footprints,
read on the placed base design before the clock tree. Counting the macros would leave the
channels a quarter full, and 8% more logic would then move the figure by only one point.

The 36 macros cover 32 x 702.2 um2 (256x64, 16.72 x 42 um) plus 4 x 1,404.5 um2 (256x128, 16.72
x 84 um), 28,090 um2 in all. With about 9,800 um2 of placed cells at 57%, the free area is
17,200 um2 and the core about 45,300 um2. At twice as wide as tall that is about 300 x 150 um,
and the macros then cover 62% of the core. The final revision, with 8% more logic in the same
outline, lands near 57% x 1.08 = 62%. The outline is fixed once the base RTL is frozen.

The macros stand in columns three high (126 um). There are 14 columns: six back-to-back pairs,
with a single column at each end facing inward, so that every pin face looks into one of seven
channels of about 8 um. Macros stay in R0 or MY, so their M4 pins stay on a vertical edge, and
M5 to M7 route over them. Each lane takes the columns nearest its pins, lane 0 westmost: VNI
ways in the bottom slots next to the hashes, the class map in the middle and the SID banks in
the top slots next to the assembler.

The macro block sits toward the south. A south band of about 8 um holds the input registers and
the hashes, and a north band of about 16 um holds the assembler and the output registers along
the north edge. The walker, the resolver's compares, the SRAM capture registers and the hold
buffers fill the channels, which get taps at both ends of every row. A strip of about 6 um along
the west edge holds the APB bridge, the synchronizers and the scan port buffers.

Pins lie on M5 and M7 on the north and south edges, since 2,316 north pins over 300 um is about
one pin for every 2.8 M5 tracks, and on M4 and M6 on the west edge. ``core_clk`` enters at the
east end of the south edge. Header pins lie under their lane on the south edge and over it on
the north, so data flows south to north across the macro block on M5 to M7. Signals route on M1
to M7, and M8 and M9 are left to the chip's power mesh.

Clock tree
==========

``core_clk`` enters at the southeast corner, and nearly every sink lies 250 to 450 um away,
against an insertion limit of 380 ps and a skew limit of 60 ps at SS. With LVT buffers alone the
tree builder gave 420 ps from the corner pin, so the tree is built of SLVT buffers. Two trunk
stages on M6 and M7 run from the pin to the core centre, and an H-tree with buffers at the centre
and at four branch points spreads the clock to 16 taps, four a lane. The trunk has a
double-spacing rule. A double-width rule was tried, but the router tapered every trunk segment
back to the minimum width, which cost 59 ps on one segment.

The tree builder does not balance gated branches against free-running ones, and a net that it
builds alone is not balanced against the others. Every clock gate is therefore copied into each
tap region that holds at least 16 of its registers, and the free-running sinks of each region
(SRAM clock pins, synchronizers, the output stage) sit behind one buffer that matches a gate's
delay. These hand-built cells are kept as they are, and the tree builder then builds the local
trees from the port, balancing the gate copies against the free-running stages with a skew
target of 30 ps.

Insertion and skew are measured from the pin at SS after extraction, split into gated sinks,
free-running sinks, SRAM pins and port registers. ``apb_clk`` gets a small tree of its own in the
west strip.

Power grid
==========

M1 and M2 rails follow the rows. M5 (vertical) and M6 (horizontal) straps cover the core and the
macros, which connect from their M4 rails to M5. M7 straps carry the block's supply pins, under
the chip's M8 and M9 mesh.

Static IR drop is limited to 3% of 0.63 V, 18.9 mV on each rail, at SS. The SRAMs are taken at
1.8 mW (256x64) and 3.0 mW (256x128), 69.6 mW in all, which is 110.5 mA at 0.63 V. The logic adds
about as much again, near 2 W/mm2 over the core. The drop is analysed with feed points where the
block's M7 straps cross the chip's M8 straps, not along whole straps. The block is one level, so
it takes the whole 3%. The chip mesh above it has a budget of its own in the chip's plan.

We take the chip's M8 mesh to have one VDD and one VSS strap every 20 um, running east to west,
with VDD straps 5 um and VSS straps 15 um above the die's south edge plus multiples of the pitch.
The block's M7 straps (0.544 um wide, a VDD and VSS pair every 10.8 um) cross them at 270 VDD and
248 VSS points, and these are the only places where current enters the block in the analysis. A
chip that places the block at another offset moves the points by less than half a pitch, which
changes no M7 strap's distance to its nearest point by more than 10 um. The list of points is
generated from the routed DEF of both revisions, which must give the same straps.

Hierarchy
=========

The design is one flat level. No timing view of a partition is used, so no flat-timing check
across levels is needed.
