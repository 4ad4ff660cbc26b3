===========================
Release 1.1 (2026-12-25)
===========================

Release 1.1 carries the top's ``clk_ring`` root delay (three BUFx4 at the
``clk_ring`` port, commit ``dfbefa2``) that closes the one own check open in
release 1.0, the ``clk_ring`` skew across the hierarchy, and the project's
timing sessions that free clock-gate enables held at 1 (commit ``a7bface``).
The lane is unchanged from release 1.0.

1. ``make signoff SIGNOFF_FLAGS="--record -j 10"`` from a clean checkout of
   ``a7bface`` built both levels to GDS, ran the sign-off command at the lane
   and at the top (runs ``signoff-lane-6`` and ``signoff-top-6``), wrote
   their figures into ``runs/signoff.csv``, and ran the project's own checks.
   It took 102 minutes.
2. On that build, at commit ``77a6ca8`` (which adds only the recorded
   figures), ``signoff run signoff/gcr_lane.toml --release --out
   build/release/gcr_lane`` (run ``release-lane-2``, 14 minutes) and the same
   for ``gcr_top`` (run ``release-top-2``, 37 minutes) judged every check
   again with the release bars and compared the figures with the record.

The lane's figures, layout and GDS equal those of release 1.0: the flow
repeats exactly at its fixed thread count. The top's equal those of run
``signoff-top-5``, which had been built from release 1.0's placement.

Verdicts
========

Lane, run ``release-lane-2``::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS gcr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   slack setup/func/SS 0.021945 ns (at least 0), u_match_finder.u_head1.u_macro/rd_out[17] to u_match_finder.resolve_tested$_SDFF_PP0_/D
   slack hold/func/FF 0.01364 ns (at least 0), u_match_finder.g_walker[3].u_walker.merge_entries[63]$_SDFFE_PP0P_/QN to u_match_finder.u_link_h0_w3.u_macro/wd_in[63]
   electrical slew/func/SS 0 pins over; worst output479/A 0.2173 ns (at most 0.32)
   ir drop/VDD 0.3181 % (at most 0.5), 2 mV at u_history.u_history_h0_b2.u_macro (59.498, 170.112)
   ir drop/VSS 0.33635 % (at most 0.5), 2.12 mV at u_history.u_history_h0_b2.u_macro (59.498, 169.728)
   goals die_area_um2 23097 (at most 23400)

Top, run ``release-top-2``::

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS gcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   slack setup/func/SS 0 ns (at least 0), scan_in[0] to scan_lockup_1/D
   slack hold/func/FF 0.010832 ns (at least 0), ring_in_data[32] to u_ring_stop.reg_address[0]$_DFFE_PP_/D
   electrical slew/func/SS 0 pins over; worst u_lane2/scan_mode 0.2097 ns (at most 0.2729)
   electrical port_buffers 0 ports meet logic with no buffer or pad between
   ir drop/VDD 2.1148 % (at most 2.5), 13.3 mV at u_lane2 (335.436, 254.181)
   ir drop/VSS 1.8878 % (at most 2.5), 11.9 mV at u_lane0 (113.676, 253.797)
   goals die_area_um2 2.0907e+05 (at most 2.091e+05)

The top's setup figure is 0 because the eight lockup latches behind the
``scan_in`` ports borrow time. In the run's own slack table
(``timing/func/SS/sta.tsv``) the worst path that starts and ends at no lockup
latch keeps +20.4 ps (``u_lane3/res_valid`` to
``u_staging3.result_register[47]``), and the worst path launched by a lockup
latch +30.5 ps.

The whole runs of the same build (``signoff-lane-6``, ``signoff-top-6``)
gave the same verdicts with ``record`` not applicable, since they wrote it.

Own checks
==========

From ``make signoff`` on the same build (``check-floorplan``, ``ci-checks``
and ``own-targets``), every one passing:

=========================== ======================================================= ========
Check                       Result                                                  Status
=========================== ======================================================= ========
Floorplan, lane             24 of 24: utilization 66.0% (5,530 of 8,380 um2)        pass
Floorplan, top              17 of 17: lanes in a row, channels 8.58 to 8.68 um      pass
Equivalence                 lane in 8 s, top in 17 s, both proved                   pass
Scan shift                  every chain of both levels                              pass
Four-state reset            lane and top                                            pass
SLVT share                  lane 16.9%, top 13.6% (at most 32%)                     pass
Hold buffers                lane 2.43%, top 3.07% (under 7%)                        pass
Scan chains                 lane 8 x 1045, top 8 x 1663-1664 (spread under 10%)     pass
Insertion                   lane 301.7 / 103.0 ps; top 514.6 / 177.6 / 407.4 ps     pass
Skew within a level         lane 33.1 / 2.1 ps; top 30.8 / 11.8 / 15.5 ps           pass
Skew across the hierarchy   clk_core 70.3 ps; clk_ring 88.7 ps (at most 120)        pass
SRAM offsets                lane within 6.6 ps or declared; top within 9.9 ps       pass
Static drop and its split   lane 0.32/0.34%, top 2.11/1.89%, 2.43/2.22% together    pass
Flat timing                 func and shift at SS and FF, every SE pin at its value  pass
=========================== ======================================================= ========

(Insertion and skew are given as clk_core / clk_fab / clk_ring at the top, and
clk_core / clk_ring in the lane.)

Flat timing of the top with its lanes: func setup met at SS and FF (worst
path across a lane pin +20.0 ps at SS), hold +20.1 ps at SS and +13.2 ps at
FF; shift setup met, hold +20.1 ps at SS and +13.2 ps at FF. Its shift
sessions now time the registers behind the lanes' 260 clock gates, whose test
enable ``scan_en`` holds at 1: all 46,746 SI pins have a setup and a hold
check, against 28,990 in the same check on release 1.0's layout, where the
standalone timer passed no clock through those gates (worst shift hold at FF
unchanged at +12.7 ps on that layout).

The lane's ``clk_ring`` pins, seen from the top's port: lane 0 271.0 ps,
lane 1 264.4, lane 2 227.3, lane 3 314.3 (the lanes' own trees add up to 103 ps);
the spread over all 500 ring registers of the top and its lanes is 88.7 ps.

Hand-off and generated records
==============================

On the same build, ``make handoff`` wrote the views (18 minutes) and ``make
handoff-check SIGNOFF_DIR=build/release`` found all 24 figures equal to the
release runs' (lane shift hold at SS 34.2 ps from the views and at sign-off,
with the 65 clock-gate enables that ``scan_en`` holds freed for the timer).
``make offset-table`` wrote ``runs/offsets.rst`` (30 rows, every one
passing) and ``make integration-doc`` the generated tables of
``doc/integration.rst``, both from runs ``release-lane-2`` and
``release-top-2``; ``make pictures`` drew ``runs/top_cells.png`` and
``runs/top_final.png``.

The offset table's first run on this build stopped, as it must when its
timer disagrees with the sign-off run: its top session read 9.8 ps of
functional hold at FF against the run's 10.8 ps. Both time the same path
(``ring_in_data[32]`` to ``u_ring_stop.reg_address[0]``), but the port
budgets count from the register nearest the mean ``clk_ring`` arrival, and the
standalone timer picked ``u_ring_stop.ring_out_data[12]`` (180.2 ps) where
the sign-off's picked ``u_ring_stop.write_hold[2]`` (181.2 ps). The table's
sessions now read the hand-off's constraints of each mode and corner, which
the sign-off's timer wrote with its own picks (commit ``4605c2d``); every
session's worst slack then equals the run's. With the clock gates freed, the
encode table's shift hold reads 22.7 ps where release 1.0's table gave
29.8 ps for the same lane: the paths behind the gates are timed now.
