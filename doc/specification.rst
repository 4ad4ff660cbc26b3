================================================
GC recompression engine: design specification
================================================

The engine recompresses live 4 KiB units while the SSD controller collects
garbage. A command names a list of host units in DRAM. The top fetches each
unit over its AXI4 manager, hands it to one of four identical lanes, packs the
recompressed units into 16 KiB flash pages behind a 16-byte header each,
writes the pages back to DRAM and reports a mapping update for every unit that
reached a page.

This document is the specification from which the RTL, the reference model
(``model/``) and the testbenches are written. The ports and registers as seen
from outside are in *GC recompression engine: interface*; the review findings
are in *Design review*. Where the two documents overlap, this one defines the
data formats and algorithms and the interface document defines the handshakes.

.. contents::
   :local:
   :depth: 2

Levels, clocks and sizes
========================

========== ============ ====================================== ===========
Level      Module       Instances                              SRAM macros
========== ============ ====================================== ===========
Lane       ``gcr_lane`` ``u_lane0`` .. ``u_lane3`` in the top  21 each
Top        ``gcr_top``  one                                    9
========== ============ ====================================== ===========

The lane is hardened once and placed four times. Its parameter ``WALKERS`` is
the number of chain walkers. The design is built and verified at
``WALKERS = 4``, the only value in the accepted range 1 to 5 that divides 8 and
is at least 4, which the throughput target needs (see `Throughput`_). The RTL
stops elaboration for any other value.

========= =========== ============================================================
Clock     Period      Domain
========= =========== ============================================================
clk_core  740.7 ps    lanes, sequencer, staging, packer, page buffers, mapping FIFO
clk_fab   1000 ps     AXI4 manager, command and completion ports
clk_ring  5000 ps     register ring stops in the top and in every lane
========= =========== ============================================================

The three clocks are asynchronous to each other. Timing modes are ``func`` and
``shift`` (all three clock pins at 100 MHz, ``scan_en`` and ``scan_mode`` at
1). Setup is judged at SS (0.63 V, 100 C) and hold at SS and FF, with 25 ps of
setup and 10 ps of hold uncertainty and 5% derates on cells and nets. The
fakeram macros have a typical view only, so every mode derates them by 10%
each way.

Data formats
============

Byte and bit order
------------------

Every 64-bit word on a lane port and every 256-bit beat on the AXI4 port is
little endian: byte *i* of a word is bits ``8i+7 .. 8i``. Bit streams (the
host stream and the recompressed body) are packed least significant bit first,
as in DEFLATE (RFC 1951, section 3.1.1): stream bit *n* is bit ``n mod 8`` of
byte ``n div 8``.

Host unit
---------

A host unit in DRAM is an 8-byte host header followed by a raw DEFLATE stream.

======== ======================================================================
Bytes    Content
======== ======================================================================
0 .. 3   CRC-32 of the 4096 uncompressed bytes, little endian
4 .. 7   reserved, ignored
8 ..     DEFLATE stream (RFC 1951)
======== ======================================================================

The CRC-32 is the one of IEEE 802.3 as zlib computes it: reflected polynomial
0xEDB88320, initial value 0xFFFFFFFF, final inversion.

The stream may hold stored blocks (BTYPE 00) and fixed-Huffman blocks (BTYPE
01). It must expand to exactly 4096 bytes and end with the block whose BFINAL
bit is set. Distances are at most 2048 (the host compressor's window) and never
reach before the unit's first byte. The stream is *malformed* when any of these
hold: a dynamic-Huffman block (BTYPE 10) or BTYPE 11; a literal/length symbol
286 or 287 or a distance symbol 30 or 31; a distance greater than 2048 or than
the bytes produced so far; a stored block whose NLEN is not the complement of
LEN; more than 4096 bytes produced; the final block ending before 4096 bytes;
the words of the unit running out before the final block ends. Length symbol
284 with extra bits 31 (length 258) is accepted, as zlib accepts it. Bits after the
end of the final block, up to the unit's last word, are ignored.

Longest host unit
^^^^^^^^^^^^^^^^^

The longest fixed-Huffman encoding of 4096 bytes uses 9-bit codes for every
byte (literals 144 to 255): 3 header bits, 36,864 code bits and a 7-bit end of
block make 36,874 bits, or 4,610 bytes. The engine accepts host units of up to
**4,624 bytes** (header included, 578 words of 8 bytes), which holds that worst
case and any single stored block (4,101 bytes of stream). A longer unit is
rejected by the sequencer without being fetched, and reported as failed with
reason ``too_long``.

Unit list
---------

A command's unit list is an array of 16-byte entries at ``list_addr``, entry
*i* at ``list_addr + 16 i``.

======== ======================================================================
Bits     Field
======== ======================================================================
39:0     ``unit_addr``, byte address of the host unit, a multiple of 32
52:40    ``unit_bytes``, the host unit's length in bytes, header included
63:53    reserved, ignored
95:64    ``unit_number``, the logical unit number reported in mapping updates
127:96   reserved, ignored
======== ======================================================================

A unit is rejected without a fetch when ``unit_bytes`` is over 4,624
(``too_long``), under 9 (``too_long`` as well, since no stream fits), or when
``unit_addr`` is not a multiple of 32 (``misaligned``); ``too_long`` is
reported when both hold. A lane is sent ``ceil(unit_bytes / 8)`` words, and
bytes past ``unit_bytes`` in the last word are passed on as read.

Recompressed body
-----------------

A lane recompresses every unit into one of two bodies.

*Coded body.* A sequence of tokens that expands to exactly 4096 bytes, using
literal code *k* (0 to 3) chosen by `Code selection`_. A literal byte *x* is
sent as the code entry ``E[k][x]``. A match of length *L* (3 to 258) at
distance *d* (1 to 4095) is sent as the escape entry ``ESC[k]``, then the 8-bit
value ``L - 3``, then the 12-bit value ``d - 1``, each value least significant
bit first. A code entry is 32 bits: bits 14:0 hold the code, bits 19:16 its
length *n* (1 to 15; 0 means that the symbol has no code), and the entry is
sent as the *n* low bits of the code field, bit 0 first. Bits 15 and 31:20 are
ignored. Row *x* of the encode table holds ``E[k][x]`` in bits ``32k+31 ..
32k``, and firmware stores a canonical code bit-reversed so that it goes out
most significant bit first. There is no end marker: a reader stops after 4096 bytes. The last byte,
and on ``dst`` the rest of the last word, are padded with zero bits.

*Stored body.* The 4096 bytes of the unit as they are.

A unit is stored when no code is eligible, or when its coded body would take
4096 bytes or more, that is, more than 32,760 bits. The body length in bytes is
``ceil(bits / 8)`` for a coded body and 4096 for a stored one.

Page
----

A page is 16 KiB, written at byte address ``(dst_page_base + p) << 14`` for
the command's page index *p* (0, 1, ...). It is cut into 1024 slots of 16 bytes. Units are
placed in unit order, each as a 16-byte unit header in one slot followed by its
body, padded with zero bytes to a whole slot. Slots after the last unit are
zero.

======== ======================================================================
Bytes    Unit header field
======== ======================================================================
0 .. 3   ``unit_number``, little endian
4 .. 5   body length in bytes (1 to 4096), little endian
6        bits 1:0 code number *k*, bit 7 set for a stored body, others 0
7        0
8 .. 11  CRC-32 of the 4096 uncompressed bytes, little endian
12 .. 13 command ``tag`` (descriptor bits 111:96), little endian
14 .. 15 0
======== ======================================================================

Bytes 12 and 13 carry the tag from release 1.2 on, and are 0 in releases 1.0
and 1.1. Every placed unit carries the tag of the command that placed it,
coded and stored bodies alike, and a header that reaches DRAM on a page cut
by a reset carries it too. The engine writes the tag as it is given and
neither checks nor compares tags. Firmware issues relocation tags in
increasing order, so of two copies of a unit in pages that the engine wrote,
the one with the later tag is the newer. Note that the tag wraps after 65,536
commands, and that a copy with tag 0 cannot be told from one written by
release 1.1, so ordering across the wrap and the use of tag 0 are left to
firmware. A page written by the host path holds host units, whose 8-byte host
header has no tag.

Before a unit is taken, the current page is closed when 128 units, placed or
failed, have been taken since its first placed unit, and before a unit is
placed, when the unit's header and padded body do not fit in its free slots.
Counting failed units too keeps failures queued behind a page's held updates
from filling the mapping FIFO.
After a command's last unit the page is closed whatever it holds. A command
whose units all failed writes no page. The 128-unit cap keeps the mapping
updates of the page being written and of the page being filled within the
256-entry mapping FIFO: an all-zero unit codes to 45 bytes (at least 16 matches
of 20 bits or more) and takes 4 slots, so an uncapped page would hold 256
units. A page is opened by its first placed unit, so no empty page is written,
and the page index counts every page that the command has closed, whatever the
outcome of its write.

Units fail and take no page space in these cases (when several hold, the
first listed among ``too_long``, ``misaligned``, ``lost``, ``axi_error``,
``crc`` and ``malformed`` is reported, and ``crc`` is judged only for a stream
that is not malformed): ``crc`` (the expanded bytes
do not match the host header's CRC-32), ``malformed``, ``too_long``,
``misaligned``, ``axi_error`` (an error response on the unit's fetch, or on a
write of the page that holds it) and ``lost`` (its transfers were cut by a
reset, see `Resets`_).

Completion port records
-----------------------

The completion port carries 64-bit records of three kinds. For every command,
the records of its units appear in unit order, each unit exactly once (a
mapping update or a failure), followed by the command's completion. A unit
failed by the page write (``axi_error``) appears as a failure in place of its
mapping update.

Mapping update, bits 63:62 = 01:

======== ======================================================================
Bits     Field
======== ======================================================================
61:54    command tag, bits 7:0
53:42    page index *p* in the command
41:32    slot of the unit header in the page (0 to 1023)
31:0     ``unit_number``
======== ======================================================================

Unit failure, bits 63:62 = 11:

======== ======================================================================
Bits     Field
======== ======================================================================
61:54    command tag, bits 7:0
53:48    reason: 1 ``crc``, 2 ``malformed``, 3 ``too_long``, 4 ``misaligned``,
         5 ``axi_error``, 6 ``lost``
47:32    0
31:0     ``unit_number``
======== ======================================================================

Command completion, bits 63:62 = 10:

======== ======================================================================
Bits     Field
======== ======================================================================
61       aborted: a reset cut the command, and the list error bit and the
         counts below are 0
60       list error: an error response on the unit list ended the command
59:58    0
57:46    pages written
45:34    units failed
33:22    units placed
21:16    0
15:0     command tag
======== ======================================================================

A command aborted by a core reset gets only its completion, with the aborted
bit. Any unit of it without a mapping update must be taken as not moved.
"Pages written" counts only pages whose four write responses were OKAY.

A fabric reset loses a unit if one of its read bursts was outstanding; its
missing rows are filled with zeros so that the lane still finishes it, and it
is reported as ``lost``. It loses a page whose write had started and whose
four responses had not all returned. Outstanding is judged at the core's side
of the bridges, so a unit whose last read beat, or a page whose fourth
response, crossed the port shortly before the reset can be lost as well.
Units whose fetch had not started are fetched after the drain, and a unit-list
beat that was cut is read again.

Unit order and lanes
--------------------

Units are taken in command order, commands in the order accepted. Every unit
that is not rejected goes to lane ``j mod 4``, where *j* counts the units sent
to lanes since the last core reset. The packer takes the lanes' results in the
same order, so the contents of every page follow from the commands alone.

Lane algorithms
===============

A lane holds two units. It expands unit N+1 into one history half while it
matches and encodes unit N from the other. Each half has its own four history
banks, four link banks (one per walker), head bank and histogram half.

Decoder and expander
--------------------

The decoder takes the unit's words from ``src``: first the host header, then
the stream. It decodes one symbol a cycle: a literal/length code with its
length extra bits, or a distance code with its extra bits, 15 bits at most. The
fixed literal/length code is looked up in the decode table, a 256 x 32 SRAM
indexed by the next 8 stream bits (index bit 0 is the first stream bit). The
two 16-bit halves of an entry are selected by the ninth stream bit; a half
holds the symbol in bits 8:0, the bits that the step consumes (code and extra
bits together) in bits 12:9 and the number of extra bits in bits 15:13. Holding
the sum in the table keeps an adder out of the one-cycle loop. The lane writes
the table from the fixed code during its post-reset sweep. The 5-bit distance
codes need no table. A stored block whose LEN is over 4096, and distance codes
22 to 29 (every such distance is over 2048), are malformed as soon as they are
read; an empty stored block is accepted.

The expander writes each byte into the unit's history half through an 8-byte
assembly register, which writes whole words and also supplies copy sources
nearer than 8 bytes. It counts each byte in the histogram half (a read and a
write of the single-port 256 x 32 SRAM, 16 bits a half) and runs the CRC-32.
Counting limits expansion to one byte every two cycles, 8,192 cycles a
unit, and code selection with the clearing of the histogram half reads and
rewrites each row, 512 cycles, for about 8,730 cycles from a unit's start to
its code. The unit fails with ``malformed`` or ``crc`` at its end; a malformed
unit's remaining words up to ``src_last`` are read and dropped.

History half *h* holds the unit's 4096 bytes as 512 words of 8 bytes, word *w*
in bank ``4h + (w mod 4)`` at row ``w div 4``.

Code selection
--------------

When a unit is expanded, code selection scans the 256 histogram counts of its
half against the encode table and clears the half. Code *k* is eligible when
its escape entry has a non-zero length and every byte value with a non-zero
count has a non-zero length in code *k*. The cost of code *k* is the sum over
byte values of count times code length. The eligible code of least cost is
chosen, the lowest *k* on a tie. With no eligible code the unit is stored. The
scan shares the encode table's port with the encoder, which has priority.

Hash
----

Position *p* (0 to 4093) hashes its bytes ``a = b[p]``, ``bb = b[p+1]``,
``c = b[p+2]``::

   bucket = a ^ rotl8(bb, 3) ^ rotl8(c, 6)              (8 bits)
   tag    = ((a >> 3) ^ (bb & 0x1F) ^ (c >> 3)) & 0x1F   (5 bits)

where ``rotl8(x, n)`` rotates a byte left by *n*. The map from the 24 input
bits to the 13 hash bits has full rank. Positions 4094 and 4095 are not hashed.

Chains
------

Each bucket's chain is split into ``WALKERS`` sub-chains by ``r = p mod
WALKERS``. With four walkers:

* The head bank of the half holds one 64-bit word per bucket, entry *r* in bits
  ``16r+15 .. 16r``.
* Link bank *r* of the half holds entry ``link[p]`` of every position with
  residue *r*, at row ``p div 16``, bits ``16s+15 .. 16s`` with
  ``s = (p div 4) mod 4``.
* An entry is ``{valid, tag[4:0], index[9:0]}`` in bits 15, 14:10 and 9:0. It
  names position ``4 index + r``.

The finder searches and inserts each position *p* that it visits:

1. Walker *r* follows its sub-chain from ``head[bucket][r]`` through the link
   bank of residue *r*: ``c0 = head``, ``c1 = link[c0]``, ``c2 = link[c1]``,
   ``c3 = link[c2]``. It stops at the first entry that is not valid or whose
   position is not below *p*. So it reads at most one head word and three link
   words, and each walker yields up to 4 candidates, 16 at chain depth 16.
2. A candidate is *tested* when its tag equals the tag of *p*. Its match length
   is the number of equal bytes ``b[c+i] = b[p+i]`` from ``i = 0``, at most 258
   and at most ``4096 - p``.
3. Insertion: ``link[p]`` becomes the old ``head[bucket][p mod 4]`` as read,
   and that head entry becomes ``{1, tag(p), p div 4}``.
4. The best candidate is the tested one with the greatest length, the nearest
   (greatest position) on a tie. If its length is 3 or more, the finder emits a
   match and moves to ``p + L``. Otherwise it emits the literal ``b[p]`` and
   moves to ``p + 1``.

Positions inside a match are neither searched nor inserted. Positions 4094 and
4095 are emitted as literals. Link words are written whole from each walker's
merge register. A merge register that moves to a new row starts with every
entry invalid, so an entry of a position that was not inserted reads as not
valid.

Head banks are not cleared between units in the finder's path: the bank of a
half is cleared in the background (256 writes) while the finder works on the
other half, and by the post-reset sweep. Link banks are never cleared, because
only entries of inserted positions of the current unit can be reached from a
valid head.

Encoder and output
------------------

The encoder turns the finder's tokens into the coded body with the chosen code
and packs it into 64-bit words, bit 0 first. The words pass through a 64-word
FIFO to ``dst``. When the running length passes 32,760 bits the encoder stops
the unit: it flushes its partial word with ``dst_last`` (the aborted prefix,
which the top discards; it holds the token that crossed the limit and its
bits after that token are 0, so it is ``ceil(bits / 64)`` words, 512 or 513,
and the top keeps at most 512 of them), the finder drops the rest of the unit,
and the stored copy sends the unit's 512 history words with ``dst_last`` on the
last. The FIFO lets the next unit's words queue while a stored copy is sent. A
history half is freed only after its unit's stored copy.

Every unit ends with one ``res`` record, in unit order. A failed unit (``crc``
or ``malformed``) sends no ``dst`` words.

========= =====================================================================
Bits      ``res_desc`` field
========= =====================================================================
31:0      CRC-32 computed over the 4096 expanded bytes
44:32     body length in bytes (0 for a failed unit)
46:45     code number *k* (0 for a stored or failed unit)
47        stored body
49:48     status: 0 good, 1 ``crc``, 2 ``malformed``
63:50     0
========= =====================================================================

A malformed unit's record holds only its status; it reads no encode-table
rows and only clears its histogram half. A ``crc`` unit's record holds
its status and the CRC-32 computed over the expanded bytes. A stored body has
code number 0, in the record and in the unit header.

Post-reset sweep
----------------

SRAMs keep their contents through a reset and power up with any contents.
After a core reset a lane writes all 256 rows of both head banks and of the
histogram with zero and of the decode table with the fixed code, in 256
cycles, and only then raises ``src_ready``. Link and history banks need no
clearing. The encode table and the escape entries are the firmware's: they
must be loaded after power-on and after each core reset (the escape entries are
registers and reset to 0, so until they are loaded every unit is stored).

Throughput
==========

At chain depth 16 with four walkers, a position takes one cycle for the head
read and three for link reads, and the walker's link write uses the head-read
cycle of the next position. A position whose sub-chains end early takes
``1 + max(link reads)`` cycles, two at least. The next unit's first head word
is read during the last position, so the switch between halves costs no cycle.
A no-match unit therefore takes at most 4 x 4096 = 16,384 cycles, and fewer in
its first few hundred positions, while the other half's expansion (about 8,200
cycles) and code selection (256 to 512 cycles) run alongside. One lane then
sustains at least 0.25 bytes a cycle and four lanes 1.0, the targets
``lane_bytes_per_cycle`` and ``input_bytes_per_cycle``.

The sustained workload (``tests/cases/lane_workload`` and ``top_workload``) is made by the model's
generator: it picks each byte so that the position falls in one of 16 buckets
and its tag differs from every candidate the walkers will see, which gives
no-match positions at chain depth 16 after about 256 positions. The figures
are taken over whole units in steady state, from the first unit's result to
the last of each lane.

Units that do not shrink must keep the same rate: a lane sustains at least
0.25 bytes a cycle also on no-match units that are stored through the abort.
The 64-word output FIFO queues the next unit's words while a stored body goes
out, and the finder drops the positions after the abort, so such a unit takes
about 14,350 cycles (``tests/cases/lane_workload_stored``, figure
``stored_lane_bytes_per_cycle``).

The one-cycle loops
===================

Two loops run from an SRAM read back to that SRAM's address in one cycle.

============ ====================================================================
Loop         Path
============ ====================================================================
Chain step   link read, entry select (one of four by the candidate's index bits),
             valid and position check, next-address mux, link address
Decode step  table read, entry select (half by the ninth stream bit), shift of
             the bit window by up to 15 bits, next index
============ ====================================================================

The budget at SS is 740.7 ps less 240 ps of SRAM access (218 ps derated by
10%), 55 ps of setup and 25 ps of uncertainty, 421 ps, or 400 ps of library
delay after the 5% late derate. A scheduled offset at the SRAM's clock pin
moves launch and capture together and cannot shorten such a loop, so both must
close on their own logic and wiring. Offsets of up to 100 ps serve paths into
and out of the loops (a head read into the link address, link data into the
candidate registers) where reports show the need.

Resets
======

Each domain has its own reset, asserted asynchronously and released through a
synchronizer in each domain and in each lane. All other flip-flops reset
synchronously. Each reset must be held low for at least **40 ns** (eight
``clk_ring`` cycles) with every clock running, long enough to reach the
synchronizers of every domain whose bridges it clears. A port never accepts a
transfer while the logic behind it is in reset.

A synchronizer clears its output as soon as the pin falls, at any point of a
cycle. Wherever that output would gate a port or reset what a handshake
carries, the port and every register behind it use a registered copy of it
instead, so they take the reset at the same clock edge and both sides of the
port see each transfer alike. The copies are the lane's core reset, the
fabric side's fabric reset and its view of the core reset, the core side's
view of the fabric reset, and each ring stop's ring reset and its two views
across the ring-to-core bridge; the top's blocks in ``clk_core`` already take
registered copies of the core reset. A copy releases one edge after its
synchronizer. *GC recompression engine: interface*, section Resets seen at the
ports, gives the edge at which each port is held off.

========= =====================================================================
Reset     Effect when asserted alone
========= =====================================================================
rst_core  Clears the sequencer, lanes, staging, packer, page buffers' state and
          mapping FIFO, and the core side of the data bridges. Commands in the
          command bridge that the sequencer has not taken survive; commands
          that it had taken are completed by the fabric side with the aborted
          bit. The AXI manager drains the transactions in flight (below).
          Lanes then run their post-reset sweep.
rst_fab   Clears the fabric side except what the fabric router still depends
          on: the AXI output registers (VALID and payload) are held until each
          is accepted, and the counts of owed W beats, outstanding reads and
          outstanding writes are kept. The command and completion bridges keep
          their contents, and a completion on offer is offered again. After
          release the manager drains, and the units and pages whose transfers
          were lost are reported as ``lost``.
rst_ring  Clears the ring stops and the ring side of the ring-to-core
          handshakes. Core registers keep their values. A frame on the ring
          is lost.
========= =====================================================================

Only the three resets together (power-on) clear the kept counts, the AXI output
registers and the command and completion bridges. They count as a power-on
when all three are low together for at least 40 ns: each domain detects it
through its own synchronizers and eight samples in a row, so single resets that
overlap by less than 4 ns stay separate resets. Overlaps between 4 and 40 ns
are not allowed. Two resets low together without the third act as the two
single resets.

The drain: from the assertion of a core reset, or from the end of a fabric
reset, the manager sends the W beats still owed on every write address it has
presented with WSTRB 0 and WLAST on each burst's last beat (beats loaded up to
the first ``clk_fab`` edge after the reset pin falls are sent as they were),
drops the R beats and B responses of every transaction issued before the
reset, and keeps ``cmd_ready`` low until all of them have
been consumed. It then reopens the bridges, and ``cmd_ready`` rises once the core reset and
the drain have both ended; a command accepted while the lanes still sweep
waits in the command bridge. The core holds at most four commands taken and
not completed. After a core reset it takes none until every aborted completion
is queued, and records that reached the completion bridge before the reset are
delivered ahead of the aborted completions. The core learns of a fabric reset
by one ``transfers lost`` event for each fabric reset, and fails the units and
pages whose transfers were outstanding with reason ``lost``. Mapping updates
are released only after all four write responses of their page have returned
OKAY.

The bridges hold 2 commands, 4 completion records, 4 read requests, 4 read
beats, 2 write requests, 8 write beats and 4 write responses. Eight write beats
cover the pointers' round trip of about 7 fabric cycles, so a page burst
streams without gaps once started; its write address and first beat are
presented together. The page writer feeds the bridge from a read stage and a
two-beat queue and issues a row in every ``clk_core`` cycle in which the queue
has room, so with ``m_axi_wready`` at 1 the 128 beats of a burst come on 128
consecutive ``clk_fab`` cycles. SLVERR and DECERR are both error responses.

Port budgets
============

At the top the AXI4, command and completion ports have 400 ps of input and
output delay in ``clk_fab`` and the ring and scan ports half their clock's
period, all counted from the mean clock arrival at the port registers, with
minimum delays of 0, inputs driven by ``BUFx4_ASAP7_75t_R`` and loads of 5 fF
on the south edge and 10 fF on the west edge.

The lane's own budgets follow from the top's wiring. Both sides register every
lane port, so a path between them is a flip-flop in the top, the top's wire to
the lane's pin, and the lane's wire to its flip-flop. The staging logic stands
right under each lane's south edge, at most about 100 um from the pins, which
a buffered route crosses in about 60 ps at SS; with about 60 ps of
clock-to-output and 25 ps of uncertainty the top's side takes about 150 ps.
The lane gets **300 ps** of input and output delay on its ``clk_core`` ports,
which leaves the top 440 ps and keeps room for a skew of up to 120 ps between
the levels. The ring ports take half the ring period, as at the top, and the
scan ports half the core period in ``func`` and half the shift period in
``shift``. A lane's ring and scan pins stand halfway up its east and west
edges, and the top registers them (or passes them through a lockup latch) in
the strip, so each output runs about 120 um down the channel and up to 130 um
along the strip. The routed top measured 180 to 250 um on these nets, which at
roughly 0.2 fF/um is up to 50 fF, so the lane takes a load of **50 fF** on
them. With the 25 fF assumed first, the lane sized these drivers BUFx3 and
BUFx4, and 6 to 17 of the lanes' ring and scan outputs broke the slew limit of
320 ps at the top, by up to 123 ps (runs ``signoff-top`` and ``top-route-07``).

Crossings
=========

Core and fabric data cross through asynchronous FIFOs of flip-flops with
Gray-coded pointers, and ring requests reach core registers through a request
and acknowledge handshake whose data stays stable while it is sampled. No
side of a crossing clears what the other side can still read before that side
has closed on its own registered reset copy: a reset clears a FIFO's pointers
but never its words, and only a ring reset clears the handshake's toggles.
While the core is in reset, the core side of a ring stop answers each request
itself with the error bit and data 0. The constraints bound every crossing by ``set_max_delay -ignore_clock_latency`` of
740 ps, the faster clock's period, with ``set_false_path -hold``, and never use
clock groups. Reset pins are bounded from the port: the core and fabric resets
by 740 ps, of which the lane takes 300 ps for the core reset, and the ring
reset by the ring period, of which the lane takes half. Each lane places its
reset synchronizers at its reset pins.

Clock trees
===========

Each level's trees are built from its own clock pins. The tree builder would
give the SRAMs a tree of their own, balanced apart from the registers and far
earlier than them, so their clock pins are taken off before the tree is built.
Each SRAM clock pin then gets a chain of buffers of its own, hung on the tree
net that brings its arrival nearest the mean arrival of the registers of its
level. An SRAM is to be clocked within 15 ps of that mean unless its offset
is declared. Two offsets are declared, at the head banks, which are clocked
about 40 ps early for the chain step (see `The one-cycle loops`_) and are
listed in the offset record.

At the top each lane's ``clk_core`` pin is aimed at the mean arrival of the
top's registers less the lane's insertion (about 260 ps at SS) and less 40 ps
for the estimate. In ``shift`` the three clocks are timed together, and the
lane is signed off with both its clock pins switching at once. Its tightest
path from ``clk_ring`` to ``clk_core``, from the ring stop's ``reg_write``
register into the configuration clock gate's enable, has little hold to spare
at FF in ``shift``: in flat timing of the top it kept +4.8 ps with lane 0's
``clk_ring`` pin 11.3 ps after its ``clk_core`` pin (at SS) and failed by
3.2 ps with the pin 4 ps before it (runs ``signoff-top-12`` and
``signoff-top-11``). The paths the other way kept their hold with lane 3's
pin 68.9 ps after. The top therefore aims each lane's ``clk_ring`` pin 10 ps
after its ``clk_core`` pin, hangs the pins again until each is within 5 ps of
that aim, and trims their chains on the routed database. The ``clk_ring``
port stands at the west edge, over 500 um of wire from lane 3, so lane 3's
``clk_ring`` pin comes later than that. Its ``clk_core`` pin is
not moved to follow it, because the lane's outputs into the staging would
lose the same time of setup.

Floorplan and sizes
===================

The lane outline is fixed at RTL freeze from its placed cell area at 66%
utilization, defined as standard-cell area (taps included, fill and decap
excluded) over the core area outside macros and their keep-outs, measured after
placement with scan flops and before the clock tree. The lane has about 31,000
placed cells (28,200 synthesized, 8,400 flip-flops) instead of the planned
70,000, because the logic that the function needs at ``WALKERS = 4`` is that
size, and no logic is added to reach a size. The planned size is therefore
corrected to 31,000 cells a lane.

With so little logic the lane's outline is set by its macros, and the rows
left between them decide the utilization. The west pair's columns are 210 um
tall (a head bank over four link banks), the east pair's 170.4 um (four
history banks over the south tables), and the four columns of 16.72 um take
66.9 um of the width. The lane is **102.2 x 226 um** (23,097 um2): the west
pair's height with its keep-out and the 61 west pins under it, and two
channels of 16.5 um. A channel's rows are 12.4 um wide once the 2 um keep-outs
on both pin edges are cut. Each row keeps the tap cells at both of its ends,
which cover a row of that width, so the floorplan keeps rows down to 10 um. The
placed lane then fills **66.1%** of its rows (5,538 um2 of cells in 8,380 um2,
run ``lane-route-08``).

We weighed these other ways to the same density:

* Head banks out of the link columns. The link columns shorten to 168 um, but
  the heads must then stand in the east pair, whose columns grow to 213 um
  with the south tables and take the whole east edge, where the ring outputs
  leave. The head word, which every walker reads in the cycle after the head
  read, would also cross both middle columns. The outline would not shrink.
* South tables elsewhere. Under the east pair they fill the height that the
  west pair sets anyway, and the channel in front of the narrow tables widens
  to 20.8 um for the decoder and expander.
* Fewer keep-outs. The backs of the two pairs already meet, and the west and
  east columns' backs lie on the core's edges. Every remaining keep-out is on a
  pin edge, where the hold buffers of the SRAM inputs stand.

Each walker sits in the west channel between its two link banks. The decoder
follows the source-word pins, which left the decode loop's gates 15 to 28 um
behind the decode table, so after global placement every gate on a path from
the table's read data back to its address is moved in front of its pin edge.
Both one-cycle loops are reported on their own after placement and after the
final extraction, with the distance of the farthest loop gate from the
macro's pin edge (``3_place_loops.rpt`` and ``6_final_loops.rpt``). In run
``lane-route-09`` the link loops keep 70.8 to 151.7 ps at SS within 19 to
50 um of their banks, and the decode loop 72.2 ps within 15 um (46.7 ps
within 37 um before the move, run ``lane-route-08``).

The top is a 3:2 rectangle with the four lanes in a row along its north edge,
plain channels of 8.64 um between them, and its own logic and macros in a
strip along the south edge. The row of lanes is 434.7 um wide. The width is
set by the strip's height, because the strip's east-west wiring must pass
under its 84 um macros: every unit read from a staging macro and every beat
read from a page buffer crosses towards the packer and the write-data pins in
the middle. At 514 x 342.7 um the strip left 19 um of rows under the macros,
and global routing overflowed 653 edges over the middle page buffers (run
``top-route-01``). The top is therefore **560 x 373.3 um**, whose strip is
134 um tall with 50 um of rows under the macros. The two middle page buffers
stand back to back with both keep-outs (4 um) between them, because the
obstructions of abutting macros break metal spacing on M1 to M4.

Inside a lane the macros stand in four columns, two facing pairs with their pin
edges toward the logic between them. In the west pair each column holds a head
bank above four link banks, one column per half, and each walker sits in the
channel between its two link banks. In the east pair each column holds four
history banks, one column per half. The encode table stands under one east
column, and the decode table and histogram stacked under the other, at the
west side of that column facing the east channel, next to the decoder,
expander, encoder and the lane's pins.

The ring and scan outputs leave the lane on its east edge in the lowest 20 um
above the encode table (89.4 to 108.2 um from the south edge), and the ring
and scan inputs enter on the west edge between 3.4 and 8.9 um. At the top
each such net runs down the 8.64 um channel between two lanes, which has no
rows for a buffer, so the lane's port buffers of those outputs stand beside
their pins as BUFx6f and drive the channel on their own. With the buffers
beside the ring registers near the south edge, each ring output first ran
135 um inside the lane, and the top read up to 425 ps of slew at the lane
pins against 320 (run ``signoff-top-3``). The longest channel net, about
110 um, stays under the top's 120 um limit for buffering by length.

Lanes route signals on M1 to M6 and the top on M1 to M7; M8 and M9 carry power.
The static drop limit of 3% of the supply is split into 0.5% inside the lane
and 2.5% at the top. For the drop analysis each 128x64, 256x32 or 256x64 macro
takes 2 mW, each 256x128 4 mW and each 256x256 7 mW, on top of the power that
the macros' own views give for their clock (about 3.6 mW each at 1.35 GHz).
A lane then takes 133 mW, 5.8 W/mm2 over its 102.2 x 226 um, well above the
1.4 W/mm2 that the plan expected from the macro figures alone.

The top's grid is sized for that density. M8 and M9 carry only power, so both
are filled with 2 um straps (the widest that the rule deck allows) at a pitch
of 6.25 um for each rail, eight pitches to the bumps' 50 um, so that each bump
stands on a strap of its own rail and its 16 um pad covers three of them. Over
the lanes, where the top routes no signal, vertical M7 straps at 2.7 um join
the lanes' M6 pins to M8; elsewhere M7 straps at 10.8 um leave room for the
top's signals. With 1.6 um straps at 25 um on M8 and M9 and M7 at 10.8 um over
the lanes, the top dropped 9.3% on VDD and 10.2% on VSS at the lanes (run
``signoff-top``).

Scan
====

Each level has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``, whose
lengths differ by at most 10%. At the top, chain *k* runs from ``scan_in[k]``
through chain *k* of lanes 0 to 3 and then the top's segment *k*, with lockup
latches where the clock changes and at each lane's input. The top's segment
comes last so that it ends at flops near the west pins: lane 3 stands about
470 um from them, too far for the half-period budget of ``scan_out`` in
``func``. In the RTL the scan outputs are tied low; the flow replaces the
flip-flops by scan flip-flops and stitches the chains by location. In
``scan_mode`` the reset synchronizers pass the reset pins straight through and
the clock gates are held open by ``scan_en``. No chain ends on a synchronizer's
first stage.

Scan is timed in both modes on the same netlist, and the exceptions rest on
the case analysis of ``scan_en``. In ``func`` it is 0, so every scan
flip-flop loads its D input, no register loads an SI pin, and the lockup
latches feed only SI pins and scan outputs. Setup within a clock into SI pins
and lockup latches is false, in the same words at the lane, at the top (where
a lane's scan inputs stand for its SI pins) and in the flat timing of the top
with its lanes. A chain that changes clock keeps the 740 ps crossing bound,
and every hold check stays. In ``shift`` ``scan_en`` is 1 and every scan
flip-flop loads SI. The library still checks hold on D through arcs that no
condition on SE disables, so hold into the scan flip-flops' D pins is false.
Hold into a synchronizer's first stage is false in both modes, because its
input is asynchronous by design and no chain passes through it. Every SI pin,
lockup latch and scan output keeps its checks in ``shift``, and so does every
path within a clock into a plain flip-flop.

In ``shift`` the tester's clocks are timed together, and at the top the
``clk_fab`` tree ends well before the ``clk_core`` tree (355 against 538 ps
of insertion in run ``signoff-top-2``). Before the D pins were waived, hold
repair padded every path from ``clk_fab`` into a ``clk_core`` scan flip-flop
for that difference (8,070 buffers, 665 um2, half of the top's hold
buffers), although none of them is loaded in either mode. The layout repairs
both modes at once with ``scan_en`` free, so its constraints keep hold
between clocks only into SI pins, lockup latches and resets. Hold buffers
must stay under 7% of the standard-cell area at each level.

With ``scan_mode`` at 1 a reset synchronizer passes its reset pin straight
through, so removal on the paths from its second stage to asynchronous reset
pins is false in ``shift``, while recovery bounds them. Synthesis builds the
bypass with a consensus term that case analysis cannot close, so the
constraints name these paths, and the flat timing proves them by setting the
reset pins and the stages to every pair of values. Hold into scan D pins and
synchronizer first stages is waived only from registers, so clocked ports
keep their hold checks.

RTL freeze
==========

The RTL is frozen from the landing that first took both levels through a
whole sign-off run. The lane's outline is **102.2 x 226 um** (23,097 um2),
for 66% utilization of the rows that its macro columns leave, as derived under
"Floorplan and sizes". The top's outline is **560 x 373.3 um**. The top's
open items are physical, so none of them calls for an RTL change. A
later RTL change needs a reason from a report, a review or a failing test,
written in its commit.

