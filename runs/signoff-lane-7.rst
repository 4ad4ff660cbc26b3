=========================================
signoff-lane-7: whole sign-off, lane
=========================================

The lane of release 1.2, built from a clean checkout of commit ``90122d7`` by
``make signoff SIGNOFF_FLAGS="--record -j 10"``. The lane is frozen, and the
flow repeats exactly at its fixed thread count, so it is the lane of release
1.1 (``signoff-lane-6``), figure for figure::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS gcr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +21.9 ps at SS, hold +13.6 ps at FF, static drop 0.34%, power
133.3 mW, cell area 5,768.7 um2, die 23,097 um2.

Within ``make signoff`` this run first stopped at once: a sign-off run left
over from an earlier, stopped start of the same build had written into its
folder, and the command refuses a folder that holds files it did not write.
The lane's run was made again on the same build with a fresh folder, and then
the top's (``signoff-top-eco1-1``), since the top's first run had found no
run of the lane. The project's own checks of the lane in that ``make
signoff`` passed: equivalence (7 s), scan shift (8 chains of 1045 flops), the
four-state reset check, SLVT 16.9%, hold buffers 2.43%, insertion 301.7 ps
(clk_core) and 103.0 ps (clk_ring), skew 33.1 and 2.1 ps, SRAM offsets within
6.6 ps but the two declared head banks (-43.1 and -34.6 ps).
