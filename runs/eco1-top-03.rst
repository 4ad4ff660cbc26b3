=====================================================================
eco1-top-03: the ECO top of release 1.2
=====================================================================

Trial 11 of ``eco1-top-02`` still missed setup by 50.3 ps on eight
``pending_low`` bits, through a short new cone (OR2, OA332, inverter) ahead
of their AO21. The new cells are now SLVT. They stand on paths that were
closed without them, and 95 SLVT cells hardly move the share (13.6% to 13.7% of
the top's cells). With that every timing and layout check passed, and the same
layout came out of the clean-checkout build of commit ``90122d7``
(``make signoff``), from which the figures below are taken.

The ECO, as ``flow/common/eco_cones.py`` and
``flow/common/functional_eco.tcl`` make it:

======================================= ===========================================================
Changed register inputs                 32: ``u_packer.fill_data[239:224]``, ``u_packer.pending_low[111:96]``
Cells added                             95 SLVT: 32 AO21x2 (one a register), 23 inverters, 25 buffers on
                                        routed nets that take new loads, and 15 gates of new cones
                                        (9 OA332x2, 5 OR2x2, 1 OA22x2)
Routed nets reused as factors           9, within 80 um of the registers
Cells moved, resized, removed           0, 0, 0
Fill cells                              137 gave way, 239 put back in the freed space (sign-off counts
                                        neither)
Nets whose pins changed                 163, routed again by the ECO
Nets rerouted, as sign-off counts them  1,527 (goal 300, missed: see below)
Router violations                       0
Run time                                4 minutes for the cones, placement and routing, 30 s for the
                                        final report and the GDS merge
======================================= ===========================================================

Worst paths through the new cells, flat with the release lanes
(``make top-eco1-paths``; in shift, ``scan_en`` at 1 leaves the registers'
D pins untimed):

========== ====== ========= ======================================================
Session    Check  Slack     Endpoint
========== ====== ========= ======================================================
func SS    setup  +50.0 ps  ``u_packer.pending_low[103]`` (32 paths through the new cells)
func SS    hold   +87.4 ps  ``u_packer.pending_low[103]``
func FF    setup  +340.7 ps ``u_packer.fill_data[226]``
func FF    hold   +43.1 ps  ``u_packer.pending_low[103]``
========== ====== ========= ======================================================

Nets rerouted
=============

The ECO routes again only the 163 nets whose pins changed. The detailed
router then clears the violations that the new wires make by ripping up and
routing again their neighbours, about 1,360 nets, twelve clock nets among
them (the clock tree's cells, places and sinks are unchanged, and its skew
and insertion with them). Three attempts at the goal of 300 missed it:

* routing in the ECO session, as above: 1,322 to 3,342 nets over the trials;
* the router's own routing of edits that it follows from a session opened
  before them: 1,540 nets;
* routing the changed nets in a session where every other net's wires were
  fixed special wiring, with the changed nets' wires read back as an update:
  691 nets had wires over the new cells' pins and had to be freed first
  (together 854 nets), and detailed routing then stopped with 3,799
  violations, since the fixed wires left it no room around the new cells.
  A probe of the same scratch layout with OpenROAD's own detailed router,
  which goes on past the first pass, did not converge either: 16,540
  violations after the first pass, 15,840 after the second and 15,853 after
  the third, most of them shorts and spacing faults on M2 to M4 (probe
  stopped, not part of the flow).

The goal stays missed in release 1.2, and its ``signoff/pending`` lists it.
The fourth attempt (``eco1-top-04``) places the new cells where no wire of
another net crosses the pin layers, and meets the goal.

Before and after
================

Release 1.1's top is run ``signoff-top-6``; the ECO top is run
``signoff-top-eco1-1``.

========================== ================ ================
Figure                     Release 1.1      ECO 1
========================== ================ ================
Placed cells               80,583           80,678
Cell area                  11,356.3 um2     11,364.8 um2
Wire length                1,185,704 um     1,189,648 um
Setup at SS                0 (+20.4 ps      0 (+20.4 ps
                           without latches) without latches)
Hold at SS / FF            +33.5 / +10.8 ps +34.3 / +10.8 ps
Clock skew (sign-off)      34.8 ps          34.8 ps
clk_core insertion         514.6 ps         514.7 ps
SLVT share                 13.6%            13.7%
Hold buffers               3.07%            3.07%
Static drop VDD / VSS      2.11 / 1.89%     2.11 / 1.89%
Power with the lanes       651.9 mW         651.9 mW
Mutants caught             90% / 95%        90% / 95%
Branch coverage            95.9%            96.0%
DRC violations             0                0
========================== ================ ================

What went unchecked
===================

* The bench took 41 s for its seven runs on a loaded machine (the sign-off
  command asks for under 40 s together), which only slows gate simulation and
  mutants.
* The lane's sign-off run of this build had to be made again: a run left
  over from an earlier start of the build wrote into its folder, and the top's
  run then found no run of the lane (``levels``) and counted no power in the
  lanes. The lane's run and then the top's were repeated on the same build.
