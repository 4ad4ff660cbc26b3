=================
Integration notes
=================

The engine is delivered as one hard block, ``gcr_top``, in ASAP7. It holds
four copies of the hardened lane ``gcr_lane`` in a row along its north edge,
and its own logic and SRAMs in a strip along the south edge. The chip places
and times only the top. The lane's views come with it because the top's
netlist and GDS instantiate the lane.

Bytes 12 and 13 of every unit header carry the command's tag (*GC
recompression engine: interface*, section Command descriptor), as from
release 1.2, now as part of the RTL. Both levels are laid out afresh from
that RTL, in which every port also takes a reset at a clock edge of its own
clock and no side of a clock crossing clears what the other side still
reads, so the lane and the top differ cell by cell from release 1.2.1, while
the outlines, pins and pin order are those of that release.

The figures below come from the lane of run ``signoff-lane-13`` and the top
of run ``signoff-top-12``, both ``SIGNOFF PASS`` (``runs/signoff-top-12.rst``).
Every one of the project's own checks passes on both layouts. No release run
has judged them yet. The tables marked as generated are rewritten from each new layout and
sign-off run, as described under `Hand-off views`_.

Hand-off views
==============

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/gcr_lane`` and ``build/handoff/gcr_top``, together with
``build/handoff/SHA256SUMS``. Each file is named by its level and, where it
has one, by its corner or mode.

========================= =================================================== ============================================
File                      Contents                                            Written by
========================= =================================================== ============================================
``gcr_top.gds``           layout, with the lanes' GDS merged in               the flow's final stage (``make top-final``)
``gcr_top.lef``           abstract, every metal obstructed over the die       ``flow/common/handoff_views.tcl``
``gcr_top_SS.lib``,       timing model of one corner, each written in a       ``flow/common/handoff_views.tcl``
``gcr_top_TT.lib``,       session of its own
``gcr_top_FF.lib``
``gcr_top.v``             netlist without taps, fill and decap                ``flow/common/handoff_views.tcl``
``gcr_top_SS.spef``,      parasitics of the top's own nets                    ``flow/common/handoff_extract.tcl``
``gcr_top_TT.spef``,
``gcr_top_FF.spef``
``gcr_top_SS.func.sdc``,  constraints of each mode at each corner, as timed   ``flow/common/handoff_views.tcl``
``gcr_top_SS.shift.sdc``, after the tree
and so on
``gcr_lane.gds``          layout of one lane                                  the flow's final stage (``make lane-final``)
``gcr_lane.lef``,         the lane's abstract and timing models, as the top   the flow's lane views
``gcr_lane_SS.lib``,      was built and signed off with                       (``make lane-abstract``)
``gcr_lane_TT.lib``,
``gcr_lane_FF.lib``
``gcr_lane.v``,           netlist, parasitics and constraints, as for the top ``flow/common/handoff_views.tcl``,
``gcr_lane_SS.spef``,                                                         ``flow/common/handoff_extract.tcl``
``gcr_lane_SS.func.sdc``,
and so on
========================= =================================================== ============================================

The sessions are run by ``scripts/handoff.mk``. The timing models are written
from the flow's final constraints (the functional mode with ``scan_en`` left
free, so that both modes' arcs are in them) without the ``set_driving_cell``
lines, because a driving cell on a clock port would be counted into every
arc. They leave out the exceptions given with ``-through`` or ``-to``, which
at the top are the false paths of the scan data into and out of the lanes in
the functional mode, so those arcs are pessimistic.

The SDC files need no helper script. The port budgets, which the project's
constraints count from the mean clock arrival at the port registers, are
written as delays against the register clock pin nearest that mean
(``-reference_pin``). That register can differ between corners, so each
corner has its own file, written by the sign-off's timer (OpenROAD) from the
final layout.

OpenSTA, standalone (3.1.0) and inside OpenROAD alike, passes no rising clock
edge through a clock gate whose test enable is held at 1 by a case analysis.
The kit's view gives the gate's rising CLK to GCLK arc no condition and its
falling arc the condition "ENA or SE", which the held pin makes true, and the
timer then drops the unconditioned arc. With ``scan_en`` held at 1 by the
shift constraints, the registers behind the lane's 65 clock gates would get
no clock in shift. The sign-off command reads its own copies of the
sequential views, in which that falling arc has no condition, and so times
them. The session that writes the SDC files reads the same copies
(``scripts/free_gate_views.py``, written to ``build/liberty``), so
that its mean arrival counts the same registers as the sign-off's. Without
them, the lane's shift files referred the port budgets to a register nearer
the mean of the ungated registers alone.

``make handoff-check`` times each level from its own netlist, SPEF and SDC in
both modes at every corner, and compares the worst setup and hold with the
level's sign-off run. The check runs the standalone OpenSTA on the kit's own
views. The lane's worst shift hold path can end behind one of those gates
(at FF in run ``signoff-lane-10``, ``scan_in[1]`` into
``u_output_fifo.g_entry[54].entry[41]``), so the check
(``scripts/held_gates.tcl``) marks each gate pin held at 1 as unknown
(``set_logic_dc``), so that the clock passes, and drops the gate's
clock-gating check on it, which a held pin does not have at sign-off. A chip
timed in that timer needs the same step, or copies of the views like ours,
or it does not see shift hold behind those gates. With it, every one of the
24 figures is equal to the sign-off's on the views of releases 1.0, 1.1 and
1.2 and of the present layouts. The times are in ps and the loads in fF.

The kit's extraction rules hold one process corner, so the three SPEF files
of a level carry the same parasitics. They equal the extraction of the
sign-off run but for the date line. The top's SPEF covers its own nets only,
and each lane instance takes ``gcr_lane_*.spef`` (``read_spef -path``) where
the chip times the top flat.

The SRAMs are the kit's ``fakeram`` macros, which have no layout and only a
typical timing view. Their cells are therefore empty in both GDS files, and
every figure through an SRAM is an estimate (see the offset record in
``runs/offsets.rst``).

To regenerate everything on a new layout, after the sign-off runs of both
levels (``SIGNOFF_DIR`` holds their folders), the commands are::

   R="SIGNOFF_DIR=build/signoff HANDOFF_TOP_SIGNOFF=build/signoff/gcr_top"
   make handoff handoff-check $R
   make offset-table LANE_RUN=signoff-lane-13 TOP_RUN=signoff-top-12 $R
   make integration-doc LANE_RUN=signoff-lane-13 TOP_RUN=signoff-top-12 $R

with the names of the runs' records in ``runs/`` and the folder that holds
the runs (here the whole runs of ``make signoff``, made with ``--out
build/signoff/gcr_lane`` and ``--out build/signoff/gcr_top``; a release
uses its release runs). ``make integration-doc``
reads the hand-off views, so it runs after ``make handoff``. Both generators
refuse a layout other than the one that the sign-off run read.

Pins
====

The AXI4 manager, the command and completion ports and the core and fabric
clocks and resets are on the south edge, where the fabric router abuts. The
ring, the ring clock and reset, and the scan ports are on the west edge,
because the next ring stop is across the die. The north and east edges have
no pins. The ports and their protocols are given in *GC recompression engine:
interface*.

.. integration-pins: generated by make integration-doc (scripts/integration_tables.py), edit the script instead

The top is 560 x 373.333 um. Generated by ``make integration-doc`` from the
final top of run ``signoff-top-12`` (1000 signal pins). Positions are the pin
centres in um, along the edge from the die's lower left corner: x on the south
and north edges, y on the west and east edges.

===== ======================= ========= ===== ==================
Edge  Port                    Direction Layer Position, um
===== ======================= ========= ===== ==================
south ``m_axi_araddr[39:0]``  output    M5    10.572 to 23.676
south ``m_axi_arburst[1:0]``  output    M5    24.012 to 24.348
south ``m_axi_arid[3:0]``     output    M5    24.684 to 25.692
south ``m_axi_arlen[7:0]``    output    M5    26.028 to 28.380
south ``m_axi_arready``       input     M5    28.716
south ``m_axi_arsize[2:0]``   output    M5    29.052 to 29.724
south ``m_axi_arvalid``       output    M5    30.060
south ``cmd_desc[127:0]``     input     M5    30.396 to 73.068
south ``cpl_desc[63:0]``      output    M5    73.404 to 94.572
south ``m_axi_rid[3:0]``      input     M5    103.884 to 104.892
south ``m_axi_rresp[1:0]``    input     M5    105.228 to 105.564
south ``m_axi_rlast``         input     M5    105.900
south ``m_axi_rdata[255:0]``  input     M5    106.236 to 191.916
south ``m_axi_rvalid``        input     M5    192.252
south ``m_axi_rready``        output    M5    192.588
south ``cmd_valid``           input     M5    198.972
south ``cmd_ready``           output    M5    199.500
south ``rst_fab_n``           input     M5    200.028
south ``clk_fab``             input     M5    200.556
south ``rst_core_n``          input     M5    201.084
south ``cpl_valid``           output    M5    201.612
south ``cpl_ready``           input     M5    202.140
south ``m_axi_bready``        output    M5    202.668
south ``m_axi_bvalid``        input     M5    203.196
south ``m_axi_bid[3:0]``      input     M5    203.724 to 205.308
south ``m_axi_bresp[1:0]``    input     M5    205.836 to 206.364
south ``m_axi_wvalid``        output    M5    206.940
south ``m_axi_wready``        input     M5    207.420
south ``m_axi_wlast``         output    M5    207.900
south ``m_axi_wstrb[31:0]``   output    M5    208.380 to 223.260
south ``m_axi_wdata[255:0]``  output    M5    223.740 to 351.804
south ``clk_core``            input     M5    279.948
south ``m_axi_awaddr[39:0]``  output    M5    354.924 to 484.092
south ``m_axi_awburst[1:0]``  output    M5    487.404 to 490.716
south ``m_axi_awid[3:0]``     output    M5    494.028 to 503.964
south ``m_axi_awlen[7:0]``    output    M5    507.276 to 530.460
south ``m_axi_awready``       input     M5    533.772
south ``m_axi_awsize[2:0]``   output    M5    537.084 to 543.708
south ``m_axi_awvalid``       output    M5    547.020
west  ``clk_ring``            input     M4    10.908
west  ``rst_ring_n``          input     M4    11.964
west  ``ring_in_valid``       input     M4    13.020
west  ``ring_in_data[47:0]``  input     M4    14.076 to 63.708
west  ``ring_out_valid``      output    M4    64.764
west  ``ring_out_data[47:0]`` output    M4    65.820 to 115.452
west  ``scan_en``             input     M4    116.508
west  ``scan_mode``           input     M4    117.564
west  ``scan_in[7:0]``        input     M4    118.620 to 126.012
west  ``scan_out[7:0]``       output    M4    127.068 to 134.460
===== ======================= ========= ===== ==================

.. integration-pins: end

Clocks
======

============ ========= =========================================================
Clock        Frequency Source and domain
============ ========= =========================================================
``clk_core`` 1.35 GHz  controller PLL, for the lanes, sequencer, staging, packer
``clk_fab``  1.0 GHz   fabric clock, asynchronous to ``clk_core``, for the AXI4
                       and descriptor ports
``clk_ring`` 200 MHz   ring clock, asynchronous to both, for the register ring
============ ========= =========================================================

Every crossing between the clocks is inside the top, through Gray-pointer
FIFOs or a request and acknowledge handshake, so the chip needs no relation
between them. The table gives the insertion delay behind each clock pin. The
port budgets below count from the mean arrival at the port registers, which
is therefore the latency to use for the top's clock pins where the chip times
its interface to the top with ideal clocks (``set_clock_latency`` on the
top's pins). With the Liberty models, or the netlist and SPEF, the clocks
are propagated and the insertion is already in the arcs. The chip's clock
tree must treat each clock pin as a sink with that insertion, so that the
top's port registers are clocked with the chip's registers that exchange
data with them.

.. integration-clocks: generated by make integration-doc (scripts/integration_tables.py), edit the script instead

Generated by ``make integration-doc`` from the sign-off run ``signoff-top-12``
(mean arrival at the port registers, in the functional mode) and from the
top's Liberty models in the hand-off (earliest and latest register, rising
edge, for an ideal edge at the pin). All times are in ps from the clock pin.

======== ============= ====== ====== ======== ============== ======
Clock    Pin, um       Period Corner Earliest Port registers Latest
======== ============= ====== ====== ======== ============== ======
clk_core south 279.948  740.7 SS          421            470    493
clk_core                      TT          319            348    382
clk_core                      FF          260            279    321
clk_fab  south 200.556   1000 SS          154            186    172
clk_fab                       TT          117            138    131
clk_fab                       FF           96            111    108
clk_ring west 10.908     5000 SS          216            276    342
clk_ring                      TT          160            194    278
clk_ring                      FF          127            149    242
======== ============= ====== ====== ======== ============== ======

.. integration-clocks: end

The port registers' mean is the sign-off timer's, with the constraints'
driving cell at the clock pin, while the model's earliest and latest are for
an ideal edge, so at SS the mean can lie above the model's latest (``clk_core``
465 against 451 ps in release 1.1). For ``clk_ring`` the model counts the
top's own ring registers, which four buffers at the ``clk_ring`` port clock
later than its own tree alone would; the lanes' ring registers, behind the
lanes' ``clk_ring`` pins, arrive up to 407.8 ps at SS, and all 510 ring
registers of the top and its lanes lie within 101.4 ps (run
``signoff-top-12``).

Port budgets
============

Each budget is an input or output delay counted from the mean clock arrival
at the port registers, so an input budget of 400 ps means that the data must
reach the pin within 400 ps of the clock edge as the top's port registers
see it. Minimum delays are 0 in both modes, inputs are driven by
``BUFx4_ASAP7_75t_R`` in the constraints, and every path has 25 ps of setup
and 10 ps of hold uncertainty on top of its budget.

=============================== ========= ================ ================ ======
Ports                           Clock     ``func``, ps     ``shift``, ps    Load
=============================== ========= ================ ================ ======
``m_axi_*``, ``cmd_*``,         clk_fab   400 in, 400 out  400 in, 400 out  5 fF
``cpl_*`` (south)
``ring_in_*``, ``ring_out_*``   clk_ring  2500 in and out  5000 in and out  10 fF
(west)
``scan_in*``, ``scan_out*``     clk_core  371 in and out   5000 in and out  10 fF
(west)
``rst_core_n``, ``rst_fab_n``   none      740 from the pin 5000 from the
                                          to the           pin
                                          synchronizers
``rst_ring_n``                  none      5000             5000
``scan_en``, ``scan_mode``      none      held at 0        held at 1
=============================== ========= ================ ================ ======

The resets are asynchronous and have no hold check. Each is bounded by a
maximum delay from its pin, which the chip's reset tree adds to. The scan
control pins are constants in each mode and are not timed.

Resets
======

Each clock domain has its own active-low reset, asserted asynchronously and
released through a synchronizer in each domain that it clears. Each reset
must be held low for at least **40 ns** with every clock running. A port never
accepts a transfer while the logic behind it is in reset. The ports and the
logic behind them take a reset at a clock edge, through registered copies of
the synchronizer outputs, so a handshake is held off from the second rising
edge of its clock after the pin falls, and a transfer at the first edge is
completed like any other (*GC recompression engine: interface*, section Resets
seen at the ports).

============== ================================================================
Reset alone    Effect
============== ================================================================
``rst_core_n`` Clears the sequencer, lanes, staging, packer and mapping FIFO.
               Commands taken and not finished complete with the aborted bit,
               commands not yet taken survive, and the AXI4 manager drains its
               transactions in flight. The lanes then clear their tables for
               256 core cycles before they take work.
``rst_fab_n``  Clears the fabric side, but holds the AXI4 output registers until
               each is accepted and keeps the counts of owed write beats and
               outstanding transactions. After release the manager drains, and
               the units and pages whose transfers were cut are reported as
               ``lost``. The command and completion bridges keep their
               contents.
``rst_ring_n`` Clears the ring stops. Core registers keep their values, and a
               frame on the ring is lost.
============== ================================================================

Only the three resets low together for at least 40 ns count as a power-on,
which also clears the kept counts, the AXI4 output registers and the bridges.
Overlaps of single resets between 4 and 40 ns are not allowed. The chip's
AXI4 subordinate must not be reset with ``rst_fab_n`` alone, because the
manager finishes owed write beats (with WSTRB 0) and takes the responses of
earlier transactions after such a reset. It must be held in reset through
every power-on of the engine (all three resets low). The engine detects a
power-on within 13 ``clk_fab`` cycles of the last pin's fall, and until then
its AXI4 VALID outputs keep whatever value they had (at power-up, any value).
The power-on then clears the kept counts and drops any VALID without a
handshake, which only a subordinate in reset can tolerate, since AXI4 has a
manager drive its VALID outputs low during reset. Firmware must load each
lane's encode table and escape entries over the ring after power-on and after
every core reset, since until then every unit is stored.

Scan
====

The top has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chain *k*
runs from ``scan_in[k]`` through chain *k* of lanes 0, 1, 2 and 3 and then
the top's own segment *k* to ``scan_out[k]``. A lockup latch stands in front
of each lane's scan input and wherever a chain passes from one clock to
another. The scan flip-flops (ASAP7 ``SDFH`` and ``SDFL``) have only an
inverted output, so the data can be inverted along a chain, and the pattern
generator must take the inversions from the netlist.

Shift needs ``scan_mode`` and ``scan_en`` at 1 and all three clock pins driven
at 100 MHz from one source, in phase, because shift mode times the three
clocks together. With ``scan_mode`` at 1 the reset synchronizers pass the reset
pins straight through and ``scan_en`` holds the clock gates open.

Capture (``scan_en`` at 0, ``scan_mode`` at 1) is not a timed mode. Paths
within one clock are the functional ones, met at their own periods, so a slow
capture pulse on one clock passes them. Paths between the clocks are bounded
only by the crossings' maximum delay and have no hold check, so capture must
pulse one clock at a time, with the other two held low. The pattern
generator must treat the crossings' first synchronizer stages as unknown after
a capture.

.. integration-scan: generated by make integration-doc (scripts/integration_tables.py), edit the script instead

Generated by ``make integration-doc`` from the scan stitching reports of the
lane of run ``signoff-lane-13`` and the top of run ``signoff-top-12``. A
pattern takes 5890 shift cycles on the longest chain, latches included, or
58.9 us at 100 MHz.

===== ======================= ===================== ================= ==============
Chain Flip-flops in each lane Flip-flops in the top Flip-flops in all Lockup latches
===== ======================= ===================== ================= ==============
0                        1045                  1696              5876             10
1                        1046                  1696              5880             10
2                        1045                  1697              5877              6
3                        1046                  1696              5880              6
4                        1045                  1696              5876              7
5                        1046                  1697              5881              6
6                        1045                  1696              5876              4
7                        1046                  1697              5881              4
===== ======================= ===================== ================= ==============

.. integration-scan: end

Power
=====

The top has one supply, VDD, and its ground, VSS, with no power domains. M8
and M9 carry only power, in 2 um straps at a pitch of 6.25 um for each rail.
The bumps are 16 um pads on the M9 straps, each on a strap of its own rail,
50 um apart on each rail, with the two rails' grids offset by half a pitch in
both directions. The drop figures hold only for bumps at the positions in the
table. The specification's 3% static drop limit is split into 0.5% inside a
lane and 2.5% at the top.

.. integration-power: generated by make integration-doc (scripts/integration_tables.py), edit the script instead

Generated by ``make integration-doc`` from runs ``signoff-lane-13`` and
``signoff-top-12`` and the top's M9 straps. At the sustained workload the top
takes 651 mW at SS with its four lanes, of which each lane takes 133 mW. Bump
centres are in um, 50 um apart in x and y on each rail. Static drop is in
percent of the supply, and the drops of the two levels add.

==== ================= ============ ===== ================= ================== ===========
Rail Bump columns, x   Bump rows, y Bumps Drop in a lane, % Drop in the top, % Together, %
==== ================= ============ ===== ================= ================== ===========
VDD  9.525 to 509.525  20 to 370       88              0.32               2.11        2.43
VSS  31.400 to 531.400 45 to 345       77              0.34               1.89        2.22
==== ================= ============ ===== ================= ================== ===========

.. integration-power: end

Keep-outs and blockages
=======================

The top asks for no keep-out outside its outline. Its pins lie on the
outline, on M5 at the south edge and M4 at the west edge, and the chip's
wires reach them from outside.

.. integration-blockages: generated by make integration-doc (scripts/integration_tables.py), edit the script instead

Generated by ``make integration-doc`` from the hand-off LEF of the top of run
``signoff-top-12``. It obstructs M1, M2, M3, M4, M5, M6, M7, M8, M9 over the
whole die, so the chip routes nothing over the top. The supply pins are on M1,
M2, M3, M5, M6, M7, M8, M9 (VDD) and M1, M2, M3, M5, M6, M7, M8, M9 (VSS).

.. integration-blockages: end

Open items
==========

In releases 1.1 and 1.2.1, and in the runs ``signoff-lane-13`` and
``signoff-top-12`` of the present layouts, every check of the sign-off command
passes at both levels, and so does every one of the project's own checks.
The smallest margin among the own checks is flat timing's hold in shift at
FF, 4.8 ps inside lane 0 from the ring stop's ``reg_write`` register into a
clock gate's enable. That path turns on how far each lane's ``clk_ring`` pin
lags its ``clk_core`` pin at the top (here +11.3 to +68.9 ps): a chip that
clocks the lanes itself should keep each lane's ``clk_ring`` pin no earlier
than its ``clk_core`` pin.

These matter for integration as well:

* The SRAMs are the kit's ``fakeram`` stand-ins. The chip must supply real
  macros with the same names, pins and outlines, and their timing views at
  SS and FF, and every figure through an SRAM must then be checked again.
* Capture is not timed, and no test patterns have been generated.
* The top's worst setup figure is 0 in both modes, because the lockup latches
  behind the ``scan_in`` ports borrow time (up to 248 ps of the 370 ps for
  which they stand open) against the ports' input budgets; the paths out of
  the latches are timed with that borrowing counted.
