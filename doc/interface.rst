==============================================
GC recompression engine: interface
==============================================

This document gives what is seen at the ports and registers of the top
(``gcr_top``) and of the lane (``gcr_lane``), fully enough to verify from. The
formats of units, bodies, pages and records are in *GC recompression engine:
design specification*, section Data formats.

Handshakes
==========

Every valid/ready port follows the AXI rule: a transfer happens on a rising
edge where both are 1; once ``valid`` is 1 it and the data stay unchanged until
the transfer. ``ready`` may depend on ``valid``; ``valid`` never depends on
``ready``. All ports are synchronous to the clock named in the tables.

Top ports
=========

================================================== ====== ======== ===== ============================
Port                                               Dir    Clock    Edge  Use
================================================== ====== ======== ===== ============================
clk_core                                           in              south 1.35 GHz core clock
clk_fab                                            in              south 1.0 GHz fabric clock
clk_ring                                           in              west  200 MHz ring clock
rst_core_n                                         in     async    south core reset, active low
rst_fab_n                                          in     async    south fabric reset, active low
rst_ring_n                                         in     async    west  ring reset, active low
cmd_valid, cmd_ready                               in/out clk_fab  south command descriptor handshake
cmd_desc[127:0]                                    in     clk_fab  south command descriptor
cpl_valid, cpl_ready                               out/in clk_fab  south completion record handshake
cpl_desc[63:0]                                     out    clk_fab  south completion record
m_axi_aw* (id 4, addr 40, len 8, size 3, burst 2)  out    clk_fab  south write address channel
m_axi_awvalid, _awready                            out/in clk_fab  south
m_axi_wdata[255:0], _wstrb[31:0], _wlast           out    clk_fab  south write data channel
m_axi_wvalid, _wready                              out/in clk_fab  south
m_axi_bid[3:0], _bresp[1:0]                        in     clk_fab  south write response channel
m_axi_bvalid, _bready                              in/out clk_fab  south
m_axi_ar* (as aw)                                  out    clk_fab  south read address channel
m_axi_arvalid, _arready                            out/in clk_fab  south
m_axi_rid[3:0], _rdata[255:0], _rresp[1:0], _rlast in     clk_fab  south read data channel
m_axi_rvalid, _rready                              in/out clk_fab  south
ring_in_valid, ring_in_data[47:0]                  in     clk_ring west  ring frames in
ring_out_valid, ring_out_data[47:0]                out    clk_ring west  ring frames out
scan_en, scan_mode                                 in     shift    west  scan control
scan_in[7:0]                                       in     shift    west  scan chain inputs
scan_out[7:0]                                      out    shift    west  scan chain outputs
================================================== ====== ======== ===== ============================

Command descriptor
------------------

========= =====================================================================
Bits      Field
========= =====================================================================
39:0      ``list_addr``, byte address of the unit list, a multiple of 16
51:40     ``unit_count``, 0 to 4095
63:52     reserved, ignored
89:64     ``dst_page_base[39:14]``, the first page's address in 16 KiB units
95:90     reserved, ignored
111:96    ``tag``
127:112   reserved, ignored
========= =====================================================================

A command with ``unit_count`` 0 completes at once with all counts 0. Commands
are executed one after another in the order accepted; their completions come
in the same order.

From release 1.2 the ``tag`` is also written, little endian, into bytes 12 and
13 of the header of every unit that the command places, whether its body is
coded or stored, and bytes 14 and 15 stay 0 (*GC recompression engine: design
specification*, section Page). In releases 1.0 and 1.1 bytes 12 to 15 are 0.
The completion records, mapping updates, counts and page layout are the same
in every release.

AXI4 manager
------------

The manager uses ID 0 on every channel, 32-byte beats (AxSIZE 5) and INCR
bursts that never cross a 4 KiB boundary. It reads unit lists and host units
with bursts of at most 16 beats and writes each page as four bursts of 128
beats with WSTRB all ones. It never issues a write address before it can send
the data, and at most 8 reads and 4 writes are outstanding. Responses must come
back in order, as AXI4 requires for one ID. An error response (SLVERR or
DECERR) on a unit's fetch fails the unit (``axi_error``); on the unit list it
ends the command with the list error bit; on any burst of a page it fails every
unit of that page (``axi_error``). The unit list is read one beat (two entries)
at a time. After a list error, the entries of the beats before the errored beat
have been processed, and none from that beat on.

Lane ports
==========

=================================== ====== ======== ===== ==================================
Port                                Dir    Clock    Edge  Use
=================================== ====== ======== ===== ==================================
clk_core, rst_core_n                in              south core clock and reset
clk_ring, rst_ring_n                in              west  ring clock and reset
src_valid, src_ready                in/out clk_core south host unit words
src_data[63:0], src_last            in     clk_core south word; last word of the unit
dst_valid, dst_ready                out/in clk_core south recompressed body words
dst_data[63:0], dst_last            out    clk_core south word; last word of a body
res_valid, res_ready                out/in clk_core south unit result
res_desc[63:0]                      out    clk_core south unit result record
ring_in_valid, ring_in_data[47:0]   in     clk_ring west  ring frames from the previous stop
ring_out_valid, ring_out_data[47:0] out    clk_ring east  ring frames to the next stop
scan_en, scan_mode                  in     shift    west  scan control
scan_in[7:0]                        in     shift    west  scan chain inputs
scan_out[7:0]                       out    shift    east  scan chain outputs
=================================== ====== ======== ===== ==================================

A unit on ``src`` is its words in order, the host header first, with
``src_last`` on the last word. On ``dst`` a unit sends either nothing (a failed
unit), one body, or an aborted coded prefix followed by the stored body; each
ends with ``dst_last``. The body that counts is the last one before the unit's
``res`` record, and a lane sends a unit's ``res`` record before the next unit's
first ``dst`` word. Records on ``res`` come in the order the units arrived on
``src``. ``src_ready`` is 0 during a core reset, from the second ``clk_core``
edge after ``rst_core_n`` falls (section Resets seen at the ports), and during
the 256-cycle sweep that follows it.

Register ring
=============

The ring is one daisy chain in ``clk_ring``: the top's west pins, the top's
stop, lanes 0 to 3 and back to the top's ``ring_out`` pins. A frame moves one
stop a cycle. There is no back-pressure: frames are 48 bits with a valid bit.

========= =====================================================================
Bits      Frame field
========= =====================================================================
47        response: set by the stop that served the frame
46        error: the access was refused (see below)
45        write
44:42     hops: 0 is the first stop that sees the frame, 7 is a broadcast
41:32     register word address
31:0      write data, or read data in the response
========= =====================================================================

A stop serves a frame whose response bit is 0 and whose hops field is 0, and
subtracts 1 from the hops field of any other request (a broadcast's 7 is left
as it is). To reach the top, firmware sends hops 0; lane *i*, hops ``i + 1``.
A broadcast write (hops 7) is served by every lane and returns with the
response bit still 0; a broadcast read returns with the error bit.

A served write is posted: the frame goes on at once with the response bit set,
and the write reaches the core register within 6 ``clk_ring`` cycles. A served
read is held at the stop until its data returns and then goes on with the
data, in the first cycle in which no frame arrives at the stop.
A stop busy with a read or a posted write answers another frame addressed to it
at once with the response and error bits set; frames for other stops pass it
as usual. A stop is free again from the sixth ``clk_ring`` edge after the one
at which it forwarded a write, and as soon as it forwards a read. An access to
an unused address, a write to a read-only register, a read of ``ENC_READ``, an
access to a core register while the core is in reset, and a refused table
access all return with the error bit; a refused read returns data 0 and a
refused write keeps its data. A refused broadcast write
keeps its response bit at 0, so later lanes still serve it. A frame that
reaches a stop at the first three ``clk_ring`` edges after ``rst_ring_n``
rises is lost; from the fourth edge on, frames are served. Core registers
answer without error from the fourth ``clk_ring`` edge after the registered
copy of the core reset releases, one ``clk_core`` cycle after the core's own
reset synchronizer.

Lane registers
--------------

============ ======= ==========================================================
Address      Access  Register
============ ======= ==========================================================
0x000        RO      ``ID``, 0x4743524C
0x001        RO      ``STATUS``: bit 0 sweep running, bit 1 a unit is in flight
0x002        RO      ``UNITS``: units finished, good or failed
0x003        RO      ``STORED``: units sent as stored bodies
0x004        RO      ``FAILED``: units failed
0x008-0x00B  RW      ``ESC0`` to ``ESC3``: escape entry of codes 0 to 3, all 32
                     bits read back as written
0x010-0x013  RW      ``ENC_DATA0`` to ``ENC_DATA3``: entry of codes 0 to 3
0x014        RW      ``ENC_ROW``: encode table row, bits 7:0 (bits 31:8 read 0)
0x015        WO      ``ENC_READ``: loads row ``ENC_ROW`` into ``ENC_DATA0-3``
============ ======= ==========================================================

A write to ``ENC_DATA3`` writes ``ENC_DATA3 .. ENC_DATA0`` into row
``ENC_ROW`` of the encode table and adds 1 to ``ENC_ROW`` (mod 256), so a table
loads as one write of ``ENC_ROW`` and 1024 data writes. ``ENC_READ`` leaves
``ENC_ROW`` as it is. Writes to the escape entries, ``ENC_DATA3`` and
``ENC_READ`` are refused with the error bit while ``STATUS`` bit 1 is set,
because a unit must be coded with one table. That bit rises when a unit waits
on ``src`` and falls when the lane is empty and ``src_valid`` is 0; the lane
admits a unit only once the ring stop has acknowledged every write it accepted
before, which costs about 25 core cycles, and at most five ``clk_ring`` cycles,
when the lane starts from idle with no ring write pending. The counters and
every writable register reset to 0 with the core.

Top registers
-------------

============ ======= ==========================================================
Address      Access  Register
============ ======= ==========================================================
0x000        RO      ``ID``, 0x47435254
0x001        RO      ``STATUS``: bit 0 a command taken and not completed, bit 1
                     set while ``rst_fab_n`` is low and until the drain after a
                     core or fabric reset has ended
0x002        RO      ``COMMANDS``: commands completed
0x003        RO      ``PLACED``: units placed in pages
0x004        RO      ``FAILED``: units failed
0x005        RO      ``PAGES``: pages written
============ ======= ==========================================================

The counters reset to 0 with the core.

Resets seen at the ports
========================

Each reset must be held low for at least 40 ns with all clocks running.

========= =====================================================================
Reset     What the ports show
========= =====================================================================
rst_core  ``cmd_ready`` is 0 from the reset until the drain after it has
          ended. Commands taken by the sequencer are
          completed with the aborted bit. Ring accesses to core registers
          return with the error bit. AXI VALID outputs that were up stay up
          until accepted.
rst_fab   ``cmd_ready`` and ``cpl_valid`` are 0 during the reset and
          ``cmd_ready`` stays 0 until the drain has ended. AXI VALID outputs
          that were up stay up, with their payload, until accepted;
          ``m_axi_rready`` and ``m_axi_bready`` are 0 during the reset. A
          completion record on offer before the reset is offered again after.
rst_ring  ``ring_out_valid`` is 0 during the reset; frames sent during it are
          lost. The reset clears both sides of each ring stop's bridge to the
          core, so a register write that the stop has taken is dropped, and
          the register keeps its old value, unless its request reaches the
          core registers by the first ``clk_core`` edge after ``rst_ring_n``
          falls, where the core side takes the reset. A request presented at
          that edge completes.
========= =====================================================================

Each reset pin is asserted asynchronously, but every port and the logic behind
it take the reset at a clock edge of the port's own clock, through a
registered copy of the synchronizer output. The table gives the first rising
edge, counted from the pin's fall, at which each handshake is held off. Edge 1
is the first edge after the fall; when the pin falls within the copy
register's setup window before edge 1, every entry moves one edge later. A
transfer at an earlier edge is completed like any other, so both sides of the
port count it.

==================== ============ ====== ======================================
Port                 Reset        From   What the port shows
==================== ============ ====== ======================================
``cmd_ready``        ``rst_fab``  edge 2 0 until the drain after the reset ends
``cmd_ready``        ``rst_core`` edge 2 0 until the drain after the reset ends
``cpl_valid``        ``rst_fab``  edge 2 0; a record on offer is offered again
                                         after the reset
``m_axi_rready``     ``rst_fab``  edge 2 0 during the reset
``m_axi_bready``     ``rst_fab``  edge 2 0 during the reset
``m_axi_rready``     ``rst_core`` edge 2 1 while the drain drops R beats
``m_axi_bready``     ``rst_core`` edge 2 1 while the drain drops B responses
``src_ready``        ``rst_core`` edge 2 0 during the reset and the sweep after
                                         it (lane port)
``ring_out_valid``   ``rst_ring`` edge 2 0 during the reset
==================== ============ ====== ======================================

At edge 1, ``ring_out_valid`` still shows the frame that the stop forwarded at
the last edge before the pin fell; that frame left before the reset and a stop
that takes it treats it as any other. The W beats that the manager loaded by
edge 1 of a fabric or core reset are sent with their data, and the drain fills
the rest of the burst.

Where requests meet
===================

============================================== ================================
Case                                           Outcome
============================================== ================================
Two lanes finish units in the same cycle       Units are packed in command
                                               order, which is round robin over
                                               the lanes, so the order is fixed.
A command arrives during a post-reset drain    It waits: ``cmd_ready`` is 0
                                               until the drain ends.
Table or escape write while a unit is in       Refused with the error bit; the
flight                                         table is unchanged.
Ring access to a lane whose core is in reset   Returns with the error bit.
Second frame to a busy stop                    Returns at once with the error
                                               bit; the first completes.
Encoder and code selection on the encode       The encoder has priority; code
table port in one cycle                        selection waits a cycle.
============================================== ================================
