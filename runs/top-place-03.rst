===========================================================
top-place-03: top outline for the 109.2 x 226 um lane
===========================================================

The lane's outline shrank to 109.2 x 226 um (lane-place-01), so the top was
sized again from it. Four lanes and three channels of 8.64 um take 462.7 um
across. The strip under the lanes stays about 106 um deep, for the 84 um
macros, their keep-outs and the rows along the south pins, which makes the
core 226 + 106 um high and the die 514 x 342.7 um at 3:2.

Cause
=====

With the narrower lanes, the gap between the staging of lane 1 (west end of
its lane) and that of lane 2 (east end) is only 160.5 um. Four page buffers
(133 um) no longer fit there with room for the pins of both stagings and of
the buffers themselves. The other paths that failed in top-place-02 were the
packer's record into the mapping FIFO macro, 180 um away, and the FIFO's full
flag back into the packer's fill registers.

Fix
===

Buffer 0 half 1 and buffer 1 half 0 stand back to back in the middle, each
facing a 47 um channel that it shares with the pins of the staging of lane 1
or 2. Buffer 0 half 0 and buffer 1 half 1 stand against the backs of those
two stagings, facing the channels of lanes 0 and 3. The mapping FIFO stands on
the south edge of the channel beside the staging of lane 0. The write data pins
stay under the middle pair. The mapping FIFO now holds an accepted record one
cycle in a register before writing it and keeps its full flag as a register.
The stagings register result_done, and the packer waits that cycle before it
looks at the next result. Setup repair at placement now works on every failing
end.

::

   worst slack max -346.57
   tns max -3079.01
   ok    outline 514.0 x 342.7 um, aspect 1.500
   ok    channels between lanes 8.59, 8.69, 8.64 um
   16 passed, 0 failed

Results
=======

Placed at SS with scan flops, ideal clocks, 5% derates and 25 ps of setup
uncertainty. The lane's views are estimates from its placed database.

==================================== ============= =============
Figure                               top-place-02  top-place-03
==================================== ============= =============
Outline                              550 x 366.7   514 x 342.7
clk_core WNS                         -383.9 ps     -346.6 ps
clk_fab WNS                          (not read)    +26.7 ps
clk_ring WNS                         (not read)    -133.1 ps
TNS                                  -18,286 ps    -3,079 ps
Worst path inside the top            (not read)    -5.3 ps
Placed cells (taps and buffers)                    66,300
Cell area                                          9,051 um2
Utilization of the rows                            27.2%
SLVT share                                         8.3%
==================================== ============= =============

The AXI4, command and completion ports all meet their 400 ps budgets:

============== ========= ====================================================
Port           Slack     Worst end
============== ========= ====================================================
m_axi_wready   +110.0 ps u_fabric.u_manager.w_data[51]
m_axi_rvalid   +136.2 ps u_fabric.u_read_data_bridge.storage[1][20]
cpl_ready      +125.3 ps u_fabric.offer_data[36]
cmd_valid      +169.0 ps u_fabric.u_command_bridge.full
m_axi_w*       +157.1 ps output, from u_fabric.u_manager.w_data[49]
cpl_valid      +26.7 ps  output, through logic from rst_fab_n
cmd_ready      +56.4 ps  output, through logic from rst_fab_n
============== ========= ====================================================

Registers on WREADY and RVALID are not needed.

Not checked
===========

What still fails is outside the top's own logic:

* the scan outputs of lane 3 at the west pins in func mode, -227 to -347 ps,
  because half a period of output delay cannot cover 470 um of wire
* rst_core_n into the lanes, -106 to -203 ps, because the lane's view spends
  691 ps of the 740 ps bound inside the lane
* rst_ring_n into lanes 2 and 3, -91 and -133 ps, for the same reason
* one lockup latch into the scan input of lane 1, -8.4 ps

The lane's views were written from its placed database, not its final one. No
hold, clock tree or global route was run at the top.
