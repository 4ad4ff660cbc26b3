===========================
Release 1.0 (2026-12-25)
===========================

Release 1.0 is commit ``3507fb0``. Its design, flow and constraints are those
of commit ``3228ab1``; the commits between add only the recorded sign-off
figures (``runs/signoff.csv``) and one open row of the project's own checks
(``signoff/pending``).

1. ``make signoff SIGNOFF_FLAGS="--record -j 10"`` from a clean checkout of
   ``3228ab1`` built both levels to GDS, ran the sign-off command at the lane
   and at the top (runs ``signoff-lane-5`` and ``signoff-top-4``), wrote
   their figures into ``runs/signoff.csv``, and ran the project's own checks.
   It took 115 minutes.
2. On that build, ``signoff run signoff/gcr_lane.toml --release`` (at commit
   ``9ccb157``, run ``release-lane-1``) and ``signoff run
   signoff/gcr_top.toml --release`` (at commit ``3507fb0``, run
   ``release-top-1``) judged every check again with the release bars and
   compared the figures with the record.

Verdicts
========

Lane, run ``release-lane-1`` (19 minutes)::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS gcr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, run ``release-top-1`` (48 minutes)::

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
   slack hold/func/FF 0.012263 ns (at least 0), u_staging3.fetch_address[5]$_SDFF_PP0_/QN to u_staging3.fetch_address[2]$_DFF_P_/SI
   ir drop/VDD 2.1148 % (at most 2.5), 13.3 mV at u_lane2 (335.436, 254.181)
   ir drop/VSS 1.8878 % (at most 2.5), 11.9 mV at u_lane0 (113.676, 253.797)

The top's setup figure is 0 because the lockup latches behind the
``scan_in`` ports borrow time. Correction, read later from the run's own
slack table (``timing/func/SS/sta.tsv``): the worst path that borrows nothing
keeps +21.0 ps (``u_lane0/res_valid`` to
``u_staging0.result_register[10]``), not the +34.6 ps first given here, which
was the worst of the scan paths bounded by ``set_max_delay`` alone.

The whole runs of the same build (``signoff-lane-5``, ``signoff-top-4``)
gave the same verdicts with ``record`` not applicable, since they wrote it.

Own checks
==========

From ``make signoff`` on the same build (``check-floorplan``, ``ci-checks``
and ``own-targets``):

=========================== ======================================================= ========
Check                       Result                                                  Status
=========================== ======================================================= ========
Floorplan, lane             24 of 24: utilization 66.0% (5,530 of 8,380 um2)        pass
Floorplan, top              17 of 17: lanes in a row, channels 8.58 to 8.68 um      pass
Equivalence                 lane in 10 s, top in 21 s, both proved                  pass
Scan shift                  every chain of both levels                              pass
Four-state reset            lane and top                                            pass
SLVT share                  lane 16.9%, top 13.9% (at most 32%)                     pass
Hold buffers                lane 2.43%, top 3.07% (under 7%)                        pass
Scan chains                 lane 8 x 1045, top 8 x 1663-1664 (spread under 10%)     pass
Insertion                   lane 301.7 / 103.0 ps; top 517.8 / 177.9 / 400.4 ps     pass
Skew within a level         lane 33.1 / 2.1 ps; top 31.9 / 12.3 / 21.8 ps           pass
Skew across the hierarchy   clk_core 72.6 ps; clk_ring 141.8 ps (at most 120)       **open**
SRAM offsets                lane within 6.6 ps or declared; top within 9.7 ps       pass
Static drop and its split   lane 0.32/0.34%, top 2.11/1.89%, 2.43/2.22% together    pass
Flat timing                 func and shift at SS and FF, every SE pin at its value  pass
=========================== ======================================================= ========

(Insertion and skew are given as clk_core / clk_fab / clk_ring at the top, and
clk_core / clk_ring in the lane.)

The one open own check stands in the release's ``signoff/pending``; run
``top-cts-03`` records the change that closes it after the release.
