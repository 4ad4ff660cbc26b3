===========================
Release 1.2 (2026-12-26)
===========================

Release 1.2 is functional ECO 1: bytes 12 and 13 of every unit header carry
the command's 16-bit tag, little endian, and bytes 14 and 15 stay 0. The
change was made on the routed, signed-off top of release 1.1 (records
``eco1-top-01`` to ``eco1-top-03``): 95 cells added, none moved, resized or
removed, and 163 nets whose pins changed routed again. The lane is the lane
of release 1.1, unchanged.

1. ``make signoff SIGNOFF_FLAGS="--record -j 10"`` from a clean checkout of
   ``257b596`` built release 1.1's lane and top to GDS, applied the ECO
   (``make eco1``), ran the sign-off command on the lane (run
   ``signoff-lane-8``) and on the ECO top (configuration
   ``signoff/gcr_top_eco1.toml``, run ``signoff-top-eco1-2``), and ran the
   project's own checks on the lane and on the ECO layout. It took 103
   minutes and exited 0. The recorded figures equal those already committed
   in ``runs/signoff.csv`` (from the build of ``90122d7``), so the record
   did not change.
2. On that build, at commit ``cbeeec7`` (which changes only the text of a
   record and of the pending row since ``257b596``), ``signoff run
   signoff/gcr_lane.toml --release -j 10 --out build/release/gcr_lane`` (run
   ``release-lane-3``, 13 minutes) and the same for ``gcr_top_eco1`` (run
   ``release-top-eco1-1``, 45 minutes) judged every check again with
   the release bars and compared the figures with the record.

The build repeats the earlier ones exactly at the flow's fixed thread count:
the lane's DEF and the top's start DEF equal those of release 1.1's build,
and the ECO top's DEF and netlist equal those of the build of ``90122d7``
(runs ``signoff-lane-7`` and ``signoff-top-eco1-1``).

Verdicts
========

Lane, run ``release-lane-3``::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS gcr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   slack setup/func/SS 0.021945 ns (at least 0), u_match_finder.u_head1.u_macro/rd_out[17] to u_match_finder.resolve_tested$_SDFF_PP0_/D
   slack hold/func/FF 0.01364 ns (at least 0), u_match_finder.g_walker[3].u_walker.merge_entries[63]$_SDFFE_PP0P_/QN to u_match_finder.u_link_h0_w3.u_macro/wd_in[63]
   electrical slew/func/SS 0 pins over; worst output479/A 0.2173 ns (at most 0.32)
   ir drop/VDD 0.3181 % (at most 0.5), 2 mV at u_history.u_history_h0_b2.u_macro (59.498, 170.112)
   ir drop/VSS 0.33635 % (at most 0.5), 2.12 mV at u_history.u_history_h0_b2.u_macro (59.498, 169.728)
   mutants all 93.333 % (at least 85), 28 of 30 caught; control 95 % (at least 70), 19 of 20 caught
   goals die_area_um2 23097 (at most 23400)

ECO top, run ``release-top-eco1-1``::

   PASS  frozen       6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   FAIL  goals        6 of 7 items passed
           fail nets_rerouted: 1527 (at most 300) [open: 1,527 nets rerouted against the goal of 300 ...]
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL gcr_top-eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

In the release run nothing may be open, so the goal that ``signoff/pending``
lists fails it; its other figures equal the whole run's and the record
(``record`` passes).

ECO top, whole run ``signoff-top-eco1-2`` of the same build::

   PASS  frozen       6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        6 of 7 items passed
   SIGNOFF OPEN gcr_top-eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

   slack setup/func/SS 0 ns (at least 0), scan_in[0] to scan_lockup_1/D
   slack hold/func/FF 0.010832 ns (at least 0), ring_in_data[32] to u_ring_stop.reg_address[0]$_DFFE_PP_/D
   electrical slew/func/SS 0 pins over; worst u_lane2/scan_mode 0.2097 ns (at most 0.2729)
   ir drop/VDD 2.1148 % (at most 2.5), 13.3 mV at u_lane2 (335.436, 254.181)
   ir drop/VSS 1.8878 % (at most 2.5), 11.9 mV at u_lane0 (113.676, 253.797)
   power total 651.9 mW on the run case=top_workload,test=workload,cases=cases, mode func, corner SS
   equiv registers 13418 of 13418 registers' next states proved equal to the synthesised netlist
   frozen ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
   goals cells_added 95 (at most 250); cells_moved 0 (at most 0); cells_resized 0 (at most 0); cells_removed 0 (at most 250)
   goals nets_rerouted 1527 (at most 300): fail, listed in signoff/pending

The top's setup figure is 0 because the eight lockup latches behind the
``scan_in`` ports borrow time, as in release 1.1. The worst path that starts
and ends at no lockup latch keeps +20.4 ps.

What is open
============

The ECO's own goal of at most 300 rerouted nets is missed at 1,527, so the
ECO top's whole run is ``SIGNOFF OPEN`` and its release run, in which nothing
may be open, does not pass. The goal was set before the first ECO run from
the cone that the change was expected to need. The ECO routes again only the
163 nets whose pins changed; the detailed router then rips up and routes
again about 1,360 neighbours of the new wires. Three attempts to keep those
neighbours missed (``runs/eco1-top-03.rst``), and the goal stays in
``signoff/pending`` with its best figure and cause. Every other check of the
sign-off command passes on the ECO top, and so does every one of the
project's own checks. The clock tree's cells, places and sinks are
unchanged (``frozen`` passes on ``clock_tree``).

Own checks
==========

From ``make signoff`` on the same build (``check-floorplan``,
``lane-own-checks`` and ``eco1-checks``), every one passing:

=========================== ======================================================= ========
Check                       Result                                                  Status
=========================== ======================================================= ========
Floorplan, lane             utilization 66.0% (5,530 of 8,380 um2), columns, chains pass
Floorplan, ECO top          lanes in a row, channels 8.68, 8.68, 8.58 um, chains    pass
Equivalence                 lane in 10 s, ECO top to the patched RTL in 17 s        pass
Scan shift                  lane 8 x 1045, top 8 chains (longest 5,844 with lanes)  pass
Four-state reset            lane and ECO top                                        pass
SLVT share                  lane 16.9%, top 13.7% (at most 32%)                     pass
Hold buffers                lane 2.43%, top 3.07% (under 7%)                        pass
Scan chains                 lane 8 x 1045, top 8 x 1663-1664 (spread under 10%)     pass
Insertion                   lane 301.7 / 103.0 ps; top 514.7 / 177.7 / 407.4 ps     pass
Skew within a level         lane 33.1 / 2.1 ps; top 30.8 / 11.8 / 15.6 ps           pass
Skew across the hierarchy   clk_core 70.2 ps; clk_ring 88.7 ps (at most 120)        pass
SRAM offsets                lane within 6.6 ps or declared; top within 9.7 ps       pass
Static drop and its split   lane 0.32/0.34%, top 2.11/1.89%, 2.43/2.22% together    pass
Flat timing                 func and shift at SS and FF, every SE pin at its value  pass
=========================== ======================================================= ========

(Insertion and skew are given as clk_core / clk_fab / clk_ring at the top, and
clk_core / clk_ring in the lane.)

Flat timing of the ECO top with the release lanes: func setup met at SS and
FF (worst path across a lane pin +20.1 ps at SS), hold +20.1 ps at SS and
+13.2 ps at FF; shift setup met, hold +20.1 ps at SS and +13.2 ps at FF, with
``scan_en`` at its value on all 46,746 SE pins. ``make top-eco1-paths`` on
the same build times the paths through the ECO's new cells flat with the
lanes: setup +50.0 ps at SS and +340.7 ps at FF, hold +87.4 ps at SS and
+43.1 ps at FF, 32 endpoints each.

Hand-off and generated records
==============================

On the same build, ``make handoff`` wrote the views of the lane and of the
ECO top (13 minutes), and ``make handoff-check SIGNOFF_DIR=build/release
HANDOFF_TOP_SIGNOFF=build/release/gcr_top_eco1`` found all 24 figures equal to
the release runs' (the ECO top's functional hold at FF 10.832 ps from the
views and at sign-off). ``make offset-table`` wrote ``runs/offsets.rst`` (30
rows, every one passing) and ``make integration-doc`` the generated tables of
``doc/integration.rst``, both from runs ``release-lane-3`` and
``release-top-eco1-1``. The top's figures there differ from release 1.1's by
at most 0.8 ps in the offset table (the page buffers' slacks) and 1 ps in the
clocks table (the ``clk_core`` port registers' mean at TT); the ports, pins,
scan chains, power and blockages are unchanged.

The offset table's first run on this build stopped: the ECO's sign-off run
reads both the start layout and the ECO layout, both named ``6_final.def``,
and the generator refused to choose. It now tells them apart by the folders
above the name (this commit). The clocks table of
``doc/integration.rst`` also left the clock's name out of the TT and FF rows,
which a simple table reads as a continuation of the row above; the generator
now names the clock on every row.
