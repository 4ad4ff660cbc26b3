=================================================
lane-route-02: shift-mode hold and the routed ECO
=================================================

With the fixes of run ``lane-route-01`` the lane routed clean and met
timing in the flow's own functional view. Sign-off's timing check then found
hold misses in the shift mode, and a first ECO that cured them broke setup in
the functional mode. This run settled how the flow sees the shift mode.

Shift-mode hold
===============

In shift the tester drives both clock pins together, so every path between
``clk_ring`` and ``clk_core`` gets a hold check, while the functional SDC
waives hold between the two clocks. The ring tree is short (about 100 ps at
SS against 255 ps for ``clk_core``), so data from ring registers reached core
registers early::

   fail hold/shift/FF: -0.075718 ns (at least 0), u_ring_stop.request_toggle$_SDFFE_PP0P_/QN
        to u_ring_stop.u_request_sync.stage1$_DFF_P_/D; 302 of 18345 endpoints miss, by 10.78 ns in all
   fail removal/shift/FF: -0.053934 ns (at least 0), u_ring_reset_sync.stage2_n$_DFF_PN0_/QN
        to u_ring_stop.u_ring_view.stage1_n$_DFF_PP0_/RESETN; 2 of 4 endpoints miss

A second ECO round that read the shift SDC and repaired hold in it cleared
these, but it could not see functional setup, and its buffers on
``u_regs.entry_data`` (a ring write and a core reset path share that input)
cost 331 ps there::

   fail setup/func/SS: -0.33075 ns (at least 0), u_ring_stop.reg_address[0]$_SDFFE_PP0P_/QN
        to u_regs.entry_data[95]$_SDFFE_PP0P_/D; 52 of 18350 endpoints miss

The flow's SDC now reads the functional constraints without their lines that
waive hold from one clock to the other, so every repair from the tree on
sees the shift mode's hold checks between the clocks together with
functional setup. The shift round of the ECO stays as a check with hold
repair, and it now finds nothing that misses.

Slew on a long reset branch
===========================

Sign-off's delay calculation read 0.44 ns of slew at SS on a 122 um branch
of the core reset driven by an INVx1, where the router's own estimate read
70 ps, so no repair had touched it. The ECO now makes every buffer or
inverter of size 1 or 2 on a net longer than 80 um a size 4 (30 cells), and
repairs slews to 70% of the limit.

Results
=======

Sign-off (``--only slack,electrical,clocks`` and
``--only placement,macros,grid,routing``) on each layout.

============================ ============ ============== ============
Figure                       first route  shift ECO      final
                                          round added
============================ ============ ============== ============
Setup WNS, func SS           +38.3 ps     -330.8 ps      +20.6 ps
Hold WNS, func FF            met          met            +13.5 ps
Hold WNS, shift FF           -75.7 ps     met            +72.8 ps
Removal, shift FF            -53.9 ps     met            met
============================ ============ ============== ============

The final layout passes slack (45 of 45 items), electrical (13 of 13),
placement, macros, grid and routing at sign-off. The layout just before it,
without the long-net rule, had the same slack and 7 slew faults.
