======================================================
top-place-01: registers on the die-crossing top paths
======================================================

The first placed top (550 x 366.7 um, lanes of 125 x 250 um) missed clk_core by
606 ps, with a TNS of -307,033 ps. The top's own logic sits in a strip about
105 um deep under the lanes, but its blocks talk across the whole 540 um width,
and many of those paths went from one end of the die to the other in a single
740.7 ps cycle.

Cause
=====

The failing paths fell into four groups:

* the core reset, from one synchronizer output to every top flop (-605.8 ps
  into the staging of lane 2)
* read beats from the read-data bridge, through the route compare and the
  staging's write arbitration, into each staging macro (-545.7 ps)
* the head of the unit-order queue, through the lane result mux and the slot
  arithmetic, into the packer's fill registers (-279.9 ps)
* staging macro read data straight into the packer's row register (-257.4 ps)

::

   Startpoint: u_core_reset_sync.stage2_n$_DFF_PN0_
   Endpoint: u_staging2.u_ram.u_macro
                        -605.8   slack (VIOLATED)
   Startpoint: u_fabric.u_read_data_bridge.storage[3][2]$_SDFFE_PP0P_
   Endpoint: u_staging2.u_ram.u_macro
                        -545.7   slack (VIOLATED)

The reset input rst_fab_n also reached cmd_ready, cpl_valid and m_axi_bready
through logic alone, and those pins stood up to 270 um from it (-191.8 ps in
clk_fab).

Fix
===

Each top block now takes its own registered copy of the core reset. The copies
switch together, so every block sees one reset a cycle later than before. Each
staging registers the read beats and the lost-transfer pulse together, so their
order is kept, and registers the body rows it hands to the packer. The fetch
request is offered from registers and a granted burst moves the pointers a
cycle later. The packer decides on a unit one cycle after the queue heads and
the lane result are ready, from copies taken in that cycle. On the south edge,
cmd_ready, cpl_valid, m_axi_rready and m_axi_bready now stand beside rst_fab_n.

All four top cases of the model still pass in the simulator.

Results
=======

Placed at SS with scan flops, ideal clocks, 5% derates and 25 ps of setup
uncertainty, before any timing repair. "Inside the top" excludes the lanes'
reset and scan pins and the scan outputs, which are listed below.

==================================== ============= =============
Figure                               before        after
==================================== ============= =============
clk_core WNS                         -605.8 ps     -624.1 ps
clk_fab WNS                          -191.8 ps     +67.5 ps
clk_ring WNS                         -395.8 ps     -188.2 ps
TNS                                  -307,033 ps   -131,432 ps
Worst path inside the top            -605.8 ps     -405.5 ps
Synthesized cells                    42,087        48,220
==================================== ============= =============

Not checked
===========

The clk_core WNS is now set by the scan outputs of lane 3, whose func-mode
budget of half a period cannot be met across the die (-624 ps), and by the
lanes' rst_core_n pins. The staging of lane 2 still had -405.5 ps inside its
own control logic, which the placer pulled 300 um west towards the sequencer.
No hold, clock tree or global route was run.
