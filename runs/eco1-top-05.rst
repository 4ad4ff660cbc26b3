=====================================================================
eco1-top-05: the ECO routing keeps the clock tree's spacing
=====================================================================

The fourth attempt (``eco1-top-04``) met the rerouting goal but raised the
clk_core insertion from 514.7 to 520.9 ps and the skew across the hierarchy
from 70.2 to 76.7 ps. That record put it down to the two clock leaf nets that
lay over new cells and were routed again. A trial in which new cells avoid
clock wires first (no clock net routed again) read 521.9 ps and 77.6 ps, so
the leaf nets were not the cause.

Cause
=====

Traced flat at SS with the release lanes, the clock to lanes 1, 2 and 3
gained 5 to 7 ps in one stage, the top's root net ``clknet_0_clk_core``
(lane 0 is fed ahead of it and did not move). In the extracted layout that
net's coupling to other nets had grown from 5.6 fF (release 1.2) to 14.9 fF,
its total capacitance from 30.0 to 36.8 fF; seven of the rerouted nets ran
beside it with 0.9 to 1.8 fF each. The clock tree's nets carry a non-default
rule of double spacing (``CTS_NDR_0``). In the ECO's routing session every
net it does not route is held as special wiring, and special wiring carries
no such rule, so the router put changed nets on the track next to the clock
root at the layer's own spacing.

Change (commit ``23df08c``)
===========================

1. A held net with a non-default rule is held with its wires widened on each
   side by the rule's spacing beyond the layer's own (``CTS_NDR_0``: 18 nm
   on M1 to M3, 24 nm on M4 and M5, 32 nm on M6 and M7), wherever a wire is
   not tapered. A routed net then keeps the rule's spacing from the real
   wire. 83 held nets were widened.
2. The widened fixed shapes break the width table and their neighbours'
   spacing, which the router counts among its violations although it can
   change neither shape: 6,312 such effects in the trial, all between held
   shapes and cells with a widened net among them. The ECO now sorts the
   report (``flow/common/hold_wires.py violations``): a violation that
   involves a routed net frees the held nets in it for a further round, one
   among held shapes alone with a widened net is counted and left, and any
   other stops the ECO. Bad inputs for the sorting are in
   ``tests/cases/eco_route``.
3. New cells choose first the places with no clock wire over them on M1 and
   M2, then the fewest other nets, as before.

A first trial that only widened the held wires stopped, as it must, when the
old test for a clean routing (an empty report) freed 2,477 held nets, the
clock tree's among them.

Trial
=====

On the lane and frozen top of the release 1.2 build (``257b596``), with the
ECO stage of ``23df08c``:

======================================= ===========================================================
Cells added                             95 SLVT, the same cells and connections as release 1.2's
Cells moved, resized, removed           0, 0, 0 (of the start's cells)
New cells with no net over them         62 of 95; no clock wire over any
Nets freed over new cells               70, none of them a clock net
Nets routed                             233 (163 whose pins changed, 70 freed)
Router violations                       0 of routed nets after round 1; 6,312 effects of the
                                        widening set aside
clknet_0_clk_core coupling              5.6 fF of 30.0 fF (release 1.2: 5.6 of 30.0 fF; eco1-top-04: 14.9 of 36.8 fF)
clk_core at the lane pins               183.4 / 201.2 / 216.8 / 201.5 ps (release 1.2: 183.6 /
                                        201.3 / 216.9 / 201.6 ps)
clk_core insertion                      514.6 ps (release 1.2: 514.7 ps)
Skew across the hierarchy               70.4 ps clk_core, 88.7 ps clk_ring
======================================= ===========================================================

The project's flat timing with the release lanes passes in both modes at SS
and FF: func setup met, worst path across a lane pin +20.0 ps at SS (release
1.2: +20.1 ps); hold +20.1 ps at SS and +13.2 ps at FF in both modes;
``scan_en`` at its value on all 46,746 SE pins. Paths through the new cells
(``make top-eco1-paths``, 32 endpoints each): setup +28.6 ps at SS and
+318.7 ps at FF, hold +93.4 ps at SS and +47.6 ps at FF (release 1.2: +50.0,
+340.7, +87.4 and +43.1 ps; ``eco1-top-04``: +43.8, +337.0, +91.2 and +46.3
ps). The setup margin through the new cells is the smallest of the ECO's
layouts so far. Its worst path, from ``u_packer.unit_rows[4]`` through
``eco1_buffer_19``, ``eco1_085115``, ``eco1_085738`` and
``eco1_inverter_22`` to ``u_packer.pending_low[98]``, had +57.8 ps in
release 1.2's layout; here its three new nets carry 10.3, 20.4 and 16.8 fF of
wire against 8.5, 18.1 and 15.5 fF, and the path arrives 28.6 ps later, 17 ps
of it in ``eco1_085738``. That OA332x2 drives a 72 um net to
``eco1_inverter_22`` in every layout of the ECO, since the cone copy puts
each gate near its inputs; it is the weak point of the patch, and a buffer on
that net is the repair if the margin is wanted back. The three nets are
longer because they are routed among held wires: ``eco1_net_048260`` takes
93.7 um, 49 of them on M2 and M3, where release 1.2's router took 76.5 um
with 18.2 um on M6; ``eco1_net_buffer_19`` takes 43.4 um against 32.9; and
``eco1_net_048883``, as long as before (76.8 against 77.8 um), runs 17.1 um
on M2 and 6.0 on M6 where it ran 2.0 and 39.8. In the first trial of this
record, with clock wires avoided by the new cells but not yet widened, the
same endpoint had +41.0 ps, so about 12 ps of the loss is the clock's
spacing kept, and the rest the held routing as such (``eco1-top-04``: +43.8
ps at its worst endpoint).

The clean-checkout build of ``23df08c`` (``make signoff``) wrote the same
ECO: its DEF and netlist equal the trial's byte for byte.

The sign-off figures of this ECO come from the clean-checkout build of
``23df08c`` and its release runs, in ``runs/release-1.2.1.rst``.
