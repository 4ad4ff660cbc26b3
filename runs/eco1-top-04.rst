=====================================================================
eco1-top-04: the rerouting goal, fourth attempt
=====================================================================

Release 1.2's ECO top rerouted 1,527 nets against the goal of 300
(``eco1-top-03``): the ECO routed again only the 163 nets whose pins changed,
and the detailed router ripped up about 1,360 of their neighbours to clear
the violations that the new wires made. Holding every other net's wires as
fixed special wiring (the third attempt) had failed because the new cells
stood under other nets' wires: 691 nets with shapes over the new cells had to
be freed, and those freed nets, routed anew among the fixed wires, did not
close. That attempt's violation report bears this out: of its 3,799
violations, 3,724 involve a freed net and the other 75 a changed net, and
none lies between two held nets, so the held wiring itself was sound.

This attempt therefore chooses the new cells' places by the wiring above
them (commits ``555382f`` and ``f57f916``):

1. After the new cells are first legalized where the timing wants them (term
   cells at their registers, buffers at their drivers), each new cell moves,
   in name order, to the free place within 6 um (Manhattan) over which the
   fewest other nets have shapes on M1 and M2, among the places where the
   half-perimeter wire of its nets grows by 2 um at most
   (``flow/common/eco_sites.py``). The nets that the ECO routes again anyway
   do not count.
2. The changed nets, and the nets whose wires still lie over a new cell on
   M1 or M2, are routed in a session of their own in which every other net's
   wires are fixed special wiring (``flow/common/hold_wires.py``,
   ``functional_eco_route.tcl``). A held net that the routing leaves in a
   violation is freed and routed in a further round, three rounds at most;
   the ECO stops if violations remain (seen with ``ECO_ROUTE_ROUNDS=1``).
3. The routed nets' wiring is spliced into the ECO's DEF, in place of their
   unrouted entries, and the ECO's database is read from that DEF
   (``functional_eco_load.tcl``); the splice stops if a changed net comes
   back without wires (seen on the unrouted DEF).

Trials, on the build of ``257b596`` (release 1.2's lane and frozen top):

============================== ========= ============ =========== ================================
Site choice                    Cells     Nets freed   Nets        Result
                               with no   over new     rerouted
                               net over  cells
============================== ========= ============ =========== ================================
none (release 1.2)             --        --           1,527       routing by the router in the
                                                                  ECO session
within 6 um, no wire bound     78 of 95  21           184         routing clean in one round;
                                                                  flat setup -11.1 ps at SS
within 2 um                    56 of 95  84           --          one round, 1 violation left
                                                                  between a freed and a held net
within 6 um, wire +2 um at     62 of 95  68, and 1    232         routing clean in the second
most, rounds                             held net in              round
                                         round 2
============================== ========= ============ =========== ================================

In the second trial one term cell moved 8.5 um from the INVxp33 in the old
logic that drives it, and that path (``u_packer.unit_rows[4]`` to
``u_packer.fill_data[236]``) missed setup by 11.1 ps in the project's flat
timing at SS, where release 1.2 had +50.0 ps through the new cells. The wire
bound keeps the first places' timing; the rounds close what the narrower
choice leaves.

The ECO of the last trial:

======================================= ===========================================================
Cells added                             95 SLVT, the same cells and connections as release 1.2's
Cells moved, resized, removed           0, 0, 0 (of the start's cells)
New cells' move from the first place    mean 1.38 um, median 1.03 um, at most 5.78 um; 21 stay
Fill cells                              124 gave way, 215 put back
Nets whose pins changed                 163
Nets freed over new cells               68, two of them clock leaf nets (``clknet_leaf_214_clk_core``,
                                        ``clknet_leaf_259_clk_core``); 1 more in round 2
Nets rerouted                           232 (goal 300)
Router violations                       2 after round 1, 0 after round 2 (36 s)
======================================= ===========================================================

Sign-off of the last trial
==========================

Whole run ``signoff-top-eco1-3`` of ``signoff/gcr_top_eco1.toml`` on that
layout (with the lane's whole run of the same build beside it)::

   PASS  frozen       6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   FAIL  goals        7 of 8 items passed
           fail pending/nets_rerouted: nothing fails under the pending row gcr_top-eco1:goals:nets_rerouted: remove the row
   SIGNOFF FAIL gcr_top-eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

   goals nets_rerouted 229 (at most 300)
   goals cells_added 95 (at most 250); cells_moved 0; cells_resized 0; cells_removed 0
   slack setup/func/SS 0 ns (at least 0), scan_in[0] to scan_lockup_1/D
   slack hold/func/FF 0.011008 ns (at least 0), ring_in_data[32] to u_ring_stop.reg_address[0]$_DFFE_PP_/D
   ir drop/VDD 2.1148 % (at most 2.5); ir drop/VSS 1.8878 % (at most 2.5)
   power total 651.9 mW; mutants 90 % and 95 %; routing 0 opens, 0 shorts, 0 violations

Every check and every goal passed; the goal of at most 300 rerouted nets is
met at 229 as the sign-off command counts them (the ECO's own report counts
232 nets that it routed again, three of which came back with the same
wires). The verdict is ``SIGNOFF FAIL`` only because ``signoff/pending``
still listed the goal, and the command fails a pending row under which
nothing fails. The row is removed. The worst setup path that touches no
lockup latch keeps +21.9 ps (``u_lane3/res_valid`` to
``u_staging3.result_register[47]``; +20.4 ps in release 1.2).

The project's own checks on the same layout pass: flat timing with the
release lanes in both modes at SS and FF (func setup met, worst path across a
lane pin +20.5 ps at SS; hold +20.1 ps at SS and +13.2 ps at FF; shift hold
+20.1 and +13.2 ps; ``scan_en`` at its value on all 46,746 SE pins), scan
shift (8 chains, longest 5,844 flops), the four-state reset check, the
floorplan check, equivalence to the patched RTL (16 s), SLVT 13.7%, hold
buffers 3.07%, chains 8 x 1663-1664, insertion 520.9 / 177.6 / 407.3 ps
(clk_core / clk_fab / clk_ring), skew across the hierarchy 76.7 ps
(clk_core) and 88.6 ps (clk_ring), top SRAM offsets within 15 ps, static
drop 2.43% / 2.22% for both levels together (VDD / VSS). Paths
through the new cells, flat with the lanes (``make top-eco1-paths``): setup
+43.8 ps at SS and +337.0 ps at FF, hold +91.2 ps at SS and +46.3 ps at FF
(32 endpoints each; release 1.2: +50.0, +340.7, +87.4 and +43.1 ps).

The clk_core insertion and skew across the hierarchy rose by 6.2 and 6.5 ps
against release 1.2, with the clock tree's cells, places and sinks unchanged
(``frozen`` passes). Two clock leaf nets lay over new cells' places and were
routed again; the site choice counts a clock net like any other. Weighing
clock nets so that new cells avoid their wires is the next step if the
clock figures are to stay as released.

The second whole run on the same layout, without the pending row
(``signoff-top-eco1-4``)::

   PASS  frozen       6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS gcr_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

Before and after
================

========================== ================ ================ ================
Figure                     Release 1.1      Release 1.2      eco1-top-04
========================== ================ ================ ================
Nets rerouted              --               1,527            229
Wire length                1,185,704 um     1,189,648 um     1,189,899 um
Setup at SS, no latch      +20.4 ps         +20.4 ps         +21.9 ps
Hold at FF                 +10.8 ps         +10.8 ps         +11.0 ps
Through new cells, SS/FF   --               +50.0 / +43.1 ps +43.8 / +46.3 ps
clk_core insertion         514.6 ps         514.7 ps         520.9 ps
Skew across the hierarchy  70.3 ps          70.2 ps          76.7 ps
Static drop VDD / VSS      2.11 / 1.89%     2.11 / 1.89%     2.11 / 1.89%
Power with the lanes       651.9 mW         651.9 mW         651.9 mW
========================== ================ ================ ================


What went unchecked
===================

* These figures come from a build that reused the lane and the frozen top of
  the release 1.2 build of ``257b596`` and ran the ECO stage of ``f57f916``
  on them (the stages that the change does not touch are equal by content).
  A ``make signoff`` from a clean checkout of the new flow and release runs
  of it have not been made, so release 1.2 as tagged keeps the ECO top of
  ``eco1-top-03``.
* The flat-timing files of one run of the last trial were lost while several
  jobs shared the build folder; the run was repeated on its own, and its
  figures are the ones above. The drop split was read from the whole run's
  folder after it had been moved aside for the second run.
