====================================================================
top-cts-02: SRAM chains by arrival, lanes' clk_ring with clk_core
====================================================================

The top of run ``signoff-top-2`` had two page buffers clocked 19.0 and 54.0 ps
after the mean ``clk_core`` register, and in ``shift`` flat hold missed by
8.8 ps at FF inside lane 1, from ``u_ring_stop.ack_toggle`` (``clk_core``) to
``u_ack_sync.stage1`` (``clk_ring``)::

   u_lane1/u_ring_stop.u_ack_sync.stage1$_DFF_P_/D (DFFHQNx2_ASAP7_75t_R)  278.9  270.1   -8.8 (VIOLATED)

Causes
======

The chain to ``u_page1_1`` started at a leaf feed far from the pin, and its
one buffer took 90 ps behind a long input wire. The lanes' ``clk_ring`` pins
were sinks of the tree builder, which balanced them by the insertion of the
lane's view (about 116 ps) against the top's ring registers, while each
``clk_core`` pin was aimed at the top's registers less about 260 ps. The ring
pins came 79 to 142 ps after the core pins. The lane is signed off in
``shift`` with both pins together, so its paths from ``clk_core`` to
``clk_ring`` have only their own hold (67 ps at FF on the lane alone), and in
lane 1 the 142 ps took it all.

Fix
===

The top's SRAMs are hung by arrival as in the lane (run ``lane-cts-02``),
with each buffer past the first counted as 3 ps off the aim, because in a
first run a three-buffer chain to ``u_page1_0`` ended 24.5 ps off its aim
after routing although its estimate lay on it. The lanes' ``clk_ring`` pins are taken
off before the tree, and each then hangs on a chain from the ring tree aimed
10 ps after the lane's ``clk_core`` pin. Chains to the lane pins use BUFx12f
every 140 um, which reached lane 3's ring pin from the west edge in 274 ps
against 361 ps with BUFx8 every 100 um.

The first run differed in two ways, both dropped. Its ``clk_core`` pin
followed a ring pin that could not be reached in time, which put lane 3 60 ps
late and cost 84 ps of setup into ``u_staging3``. Its ring pins stayed on the
tree, which left the top's own ring registers at 467 ps against 290 to 390 ps
in the lanes, a skew of 177 ps across the hierarchy. That run stopped in the
ECO's detailed routing with 970 violations under the middle page buffers, so
its figures come from the routed database before the ECO.

Results
=======

SS late arrivals from the final layout, read flat with the lanes
(``make top-targets``), offset against the mean ``clk_core`` register of the
top (476.5 ps before, 492.7 ps after).

=========================== ========== ==========
SRAM                        before, ps after, ps
=========================== ========== ==========
``u_map_fifo.u_ram``             +1.3      -12.5
``u_page_buffer.u_page0_0``      -2.1      -12.8
``u_page_buffer.u_page0_1``     +12.7       -6.9
``u_page_buffer.u_page1_0``     +19.0      +13.4
``u_page_buffer.u_page1_1``     +54.0  **+17.7**
``u_staging0.u_ram``             +1.0      -11.9
``u_staging1.u_ram``            +12.0       -6.3
``u_staging2.u_ram``             +5.0      +10.0
``u_staging3.u_ram``            +12.7  **+21.7**
=========================== ========== ==========

================================= ================== =================
Figure                            before             after
================================= ================== =================
Ring pin after core pin, lanes    +78.9 to +142.1 ps +49.6 to +67.2 ps
``clk_core`` insertion            537.5 ps           528.5 ps
``clk_fab`` insertion             354.5 ps           370.7 ps
``clk_ring`` insertion            423.2 ps           390.4 ps
``clk_core`` skew, top and lanes  110.1 ps           97.9 ps
``clk_ring`` skew, top and lanes  14.5 ps            65.6 ps
Lane registers, mean of each lane 418 to 481 ps      436 to 472 ps
Flat shift hold at FF             -8.8 ps            +4.4 ps
Lane hold, core to ring, shift FF -8.8 ps (lane 1)   +28.1 ps (lane 3)
Flat func setup at FF             -37.2 ps           met
Setup WNS at SS (sign-off)        -4.2 ps            met
Hold WNS (sign-off)               +9.5 ps            +4.6 ps
Hold buffers, share of cell area  10.74%             11.47%
================================= ================== =================

Lane pin arrivals are read at the cells that each pin drives inside the lane.
The ring pins came 22 to 50 ps later against the core pins than the placement
estimate gave (+11 to +45 ps on the ring chains, -25 to -4 ps on the core
chains), and the two SRAMs over 15 ps had been within 5 ps of their aim at
the clock tree step. Both are errors of the placement estimate on single
chains, which only a correction after global routing can take out.

Not checked or still open
=========================

Flat ``func`` setup at SS is still -281.5 ps on the scan paths from the
lockup latches into the lanes' first scan flip-flops, the open item of the
top's functional false path. The sign-off command's slack and electrical
checks were run alone (``--only slack,electrical``). Slack passes, and its
pending row on setup now matches nothing. Electrical has 8 pins over the slew
limit (the open item) and, new on this layout, ``m_axi_arready`` meets logic
with no buffer (``port_buffers``), which the ECO's repair did not keep. No
whole sign-off run was made. The top was built from the netlist of run
``signoff-top-2`` on the lane of run ``lane-cts-02``.
