=============================
Release 1.2.1 (2026-12-26)
=============================

Release 1.2.1 is functional ECO 1 of release 1.2, with the ECO top placed and
routed again by the present ECO flow: bytes 12 and 13 of every unit header
carry the command's 16-bit tag, little endian, and bytes 14 and 15 stay 0.
The ECO's cells and connections are those of release 1.2 (95 cells added,
none of the start's cells moved, resized or removed); the new cells take
places with no clock wire and as few other wires as can be over their pins,
and the changed nets are routed among every other net's held wires, the
clock tree's kept at its non-default spacing (records ``eco1-top-04`` and
``eco1-top-05``). The lane is the lane of release 1.1, unchanged.

1. ``make signoff SIGNOFF_FLAGS="--record -j 10"`` from a clean checkout of
   ``23df08c`` built release 1.1's lane and top to GDS, applied the ECO
   (``make eco1``), ran the sign-off command on the lane (run
   ``signoff-lane-9``) and on the ECO top (run ``signoff-top-eco1-5``), and
   ran the project's own checks on the lane and on the ECO layout. It took
   112 minutes and exited 0. The record changed in two of the top's
   figures, wire length (1,189,648 to 1,190,069 um) and power (651.926 to
   651.928 mW).
2. On that build, at commit ``fdc618c`` (which adds the record, a test case,
   documentation and a repair of a report script since ``23df08c``),
   ``signoff run signoff/gcr_lane.toml --release -j 10 --out
   build/release/gcr_lane`` (run ``release-lane-4``, 17 minutes) and the
   same for ``gcr_top_eco1`` (run ``release-top-eco1-2``, 50
   minutes) judged every check again with the release bars and compared
   the figures with the record.

The build repeats the earlier ones exactly at the flow's fixed thread count:
the lane's DEF and the top's start DEF equal those of release 1.2's build,
and the ECO top's DEF and netlist equal those of the trial ``eco1-top-05``.

Verdicts
========

Lane, run ``release-lane-4``::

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
   ir drop/VDD 0.3181 % (at most 0.5); ir drop/VSS 0.33635 % (at most 0.5)
   mutants all 93.333 % (at least 85), 28 of 30 caught; control 95 % (at least 70), 19 of 20 caught
   goals die_area_um2 23097 (at most 23400)

ECO top, run ``release-top-eco1-2``::

   PASS  frozen       6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS gcr_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

   slack setup/func/SS 0 ns (at least 0), scan_in[0] to scan_lockup_1/D
   slack hold/func/FF 0.010832 ns (at least 0), ring_in_data[32] to u_ring_stop.reg_address[0]$_DFFE_PP_/D
   electrical slew/func/SS 0 pins over; worst remap42083/A1 0.2936 ns (at most 0.32)
   ir drop/VDD 2.1148 % (at most 2.5); ir drop/VSS 1.8878 % (at most 2.5)
   mutants all 90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20 caught
   frozen ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
   goals cells_added 95 (at most 250); cells_moved 0; cells_resized 0; cells_removed 0
   goals nets_rerouted 232 (at most 300)

ECO top, whole run ``signoff-top-eco1-5`` of the same build: ``SIGNOFF
PASS gcr_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults,
record``, with the same figures.

The top's setup figure is 0 because the eight lockup latches behind the
``scan_in`` ports borrow time, as in releases 1.1 and 1.2. The worst path
that starts and ends at no lockup latch keeps +20.4 ps (``u_lane3/res_valid``
to ``u_staging3.result_register[47]``).

Own checks
==========

From ``make signoff`` on the same build (``check-floorplan``,
``lane-own-checks`` and ``eco1-checks``), every one passing:

=========================== ======================================================= ========
Check                       Result                                                  Status
=========================== ======================================================= ========
Floorplan, lane             utilization 66.0% (5,530 of 8,380 um2), columns, chains pass
Floorplan, ECO top          lanes in a row, channels 8.68, 8.68, 8.58 um, chains    pass
Equivalence                 lane in 10 s, ECO top to the patched RTL in 23 s        pass
Scan shift                  lane 8 x 1045, top 8 chains (longest 5,844 with lanes)  pass
Four-state reset            lane and ECO top                                        pass
SLVT share                  lane 16.9%, top 13.7% (at most 32%)                     pass
Hold buffers                lane 2.43%, top 3.07% (under 7%)                        pass
Scan chains                 lane 8 x 1045, top 8 x 1663-1664 (spread under 10%)     pass
Insertion                   lane 301.7 / 103.0 ps; top 514.6 / 177.7 / 407.4 ps     pass
Skew within a level         lane 33.1 / 2.1 ps; top 30.7 / 11.8 / 15.6 ps           pass
Skew across the hierarchy   clk_core 70.4 ps; clk_ring 88.7 ps (at most 120)        pass
SRAM offsets                lane within 6.6 ps or declared; top within 9.8 ps       pass
Static drop and its split   lane 0.32/0.34%, top 2.11/1.89%, 2.43/2.22% together    pass
Flat timing                 func and shift at SS and FF, every SE pin at its value  pass
=========================== ======================================================= ========

(Insertion and skew are given as clk_core / clk_fab / clk_ring at the top, and
clk_core / clk_ring in the lane.)

Flat timing of the ECO top with the release lanes: func setup met at SS and
FF (worst path across a lane pin +20.0 ps at SS), hold +20.1 ps at SS and
+13.2 ps at FF; shift setup met, hold +20.1 ps at SS and +13.2 ps at FF, with
``scan_en`` at its value on all 46,746 SE pins. ``make top-eco1-paths`` on
the same build, at ``43a55e0``, times the paths through the ECO's new cells
flat with the lanes: setup +28.6 ps at SS and +318.7 ps at FF, hold +93.4 ps
at SS and +47.6 ps at FF, 32 endpoints each.

The check of the rerouted nets against the clock tree's non-default spacing
(``scripts/eco_ndr_spacing.py``) was written after this build's ``make
signoff`` had run; ``make top-eco1-ndr-spacing`` on the same build, at
``43a55e0``, passes: 232 rerouted nets, none closer to a clock wire than its
rule.

Before and after
================

========================== ================ ================ ================
Figure                     Release 1.1      Release 1.2      Release 1.2.1
========================== ================ ================ ================
Nets rerouted              --               1,527            232
Wire length                1,185,704 um     1,189,648 um     1,190,069 um
Setup at SS, no latch      +20.4 ps         +20.4 ps         +20.4 ps
Hold at FF                 +10.8 ps         +10.8 ps         +10.8 ps
Through new cells, SS/FF   --               +50.0 / +43.1 ps +28.6 / +47.6 ps
clk_core insertion         514.6 ps         514.7 ps         514.6 ps
Skew across the hierarchy  70.3 ps          70.2 ps          70.4 ps
Static drop VDD / VSS      2.11 / 1.89%     2.11 / 1.89%     2.11 / 1.89%
Power with the lanes       651.9 mW         651.9 mW         651.9 mW
Top verdict                SIGNOFF PASS     SIGNOFF FAIL     SIGNOFF PASS
========================== ================ ================ ================

Hand-off and generated records
==============================

On the same build, at commit ``43a55e0``, ``make handoff`` wrote the views of
the lane and of the ECO top (18 minutes, beside the top's release run), and
``make handoff-check SIGNOFF_DIR=build/release
HANDOFF_TOP_SIGNOFF=build/release/gcr_top_eco1`` found all 24 figures equal
to the release runs' (the ECO top's functional hold at FF 10.832 ps from the
views and at sign-off). ``make offset-table`` wrote ``runs/offsets.rst`` (30
rows, every one passing) and ``make integration-doc`` the generated tables
of ``doc/integration.rst``, both from runs ``release-lane-4`` and
``release-top-eco1-2``. Against release 1.2 the top's SRAM offsets moved by
at most 0.1 ps and their slacks by at most 2.0 ps (``u_page_buffer.u_page0_1``
setup out, 33.8 to 31.8 ps); the generated integration tables changed only
in the runs that they name.

A CI dry run of ``43a55e0`` in a fresh clone, with an empty HOME and no
other environment than ``PATH``, passed in 33.8 minutes beside the top's
release run; its ECO part ran the new spacing check (232 rerouted nets, 0
closer than the rule).

What is open
============

* The worst path through the new cells keeps +28.6 ps of setup at SS, the
  least of the ECO's layouts (release 1.2: +50.0 ps). The OA332x2
  ``eco1_085738`` drives a 72 um net to ``eco1_inverter_22`` in every
  layout of the ECO; the path's three new nets are 1.2 to 2.4 fF longer
  than in release 1.2, since, routed among held wires and away from the
  clock's, they detour on M2 to M4 where release 1.2's router took M6
  (``runs/eco1-top-05.rst``). A buffer on the 72 um net is the repair if
  the margin is wanted back.
* The release runs were made at ``fdc618c``; the spacing check and the
  hand-off came at ``43a55e0``, which changes no input of the sign-off
  command.
