==============================================================
signoff-lane-14 and signoff-top-13: one clean run of the head
==============================================================

``make signoff SIGNOFF_FLAGS="--record -j 10"`` from a clean checkout of
commit ``e641a3e`` built both levels from the RTL, ran the sign-off command
at the lane and at the top, and ran the project's own checks, in one piece
(2 hours 14 minutes). The commit adds the top bench's reads of the top's
registers across a core reset (*Verification*, section Top registers across a
core reset); the RTL and the flow are those of ``6425b06``.

Both levels gave ``SIGNOFF PASS``. Every figure that ``--record`` writes
into ``runs/signoff.csv`` came out equal to the committed ones of
``signoff-lane-13`` and ``signoff-top-12``, so the file is unchanged: the
build that ``signoff-top-12`` reached in two steps (the whole run of
``a64c043``, then the top's tree, routing, ECO and final stages with
``3af6ad8`` and ``6425b06``) is rebuilt by one run of the head. The gate
level simulation ran the new bench on the top's synthesized and final
netlists, each run from four start states (``gatesim``, 22 of 22).

Verdicts
========

Lane, run ``signoff-lane-14``::

   SIGNOFF PASS gcr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS 0.024277 ns (at least 0), scan_in[1] to u_ring_stop.ring_out_data[5]$_DFFE_PP_/SI
   slack hold/func/FF 0.013581 ns (at least 0), u_output_fifo.g_entry[39].entry[64]$_DFF_P_/QN to u_output_fifo.g_entry[40].entry[45]$_DFF_P_/SI
   electrical slew/func/SS 0 pins over; worst load_slew8126/Y 0.2151 ns (at most 0.32)
   ir drop/VDD 0.3181 % (at most 0.5); drop/VSS 0.33635 % (at most 0.5)
   mutants all 90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20 caught
   coverage lines 99.495 %; branches 98.341 %
   goals bench_lane_bytes_per_cycle 0.2536 (at least 0.25); die_area_um2 23097 (at most 23400)

Top, run ``signoff-top-13`` (57 minutes at ``-j 10``)::

   SIGNOFF PASS gcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   slack setup/func/SS 0 ns (at least 0), scan_in[0] to scan_lockup_1/D
   slack hold/func/FF 0.013708 ns (at least 0), u_staging0.out_words[214]$_SDFFE_PP0P_/QN to u_staging0.out_words[133]$_SDFFE_PP0P_/SI
   electrical slew/func/SS 0 pins over; worst rebuffer8259/Y 0.2515 ns (at most 0.32)
   ir drop/VDD 2.1121 % (at most 2.5); drop/VSS 1.8851 % (at most 2.5)
   mutants all 90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20 caught
   coverage lines 98.475 %; branches 97.065 %
   gatesim 22 of 22: the eleven runs on the synthesized and the final netlist, each passing from seed1, seed2, seed3 and ones
   goals bench_input_bytes_per_cycle 1.0128 (at least 1); die_area_um2 2.0907e+05 (at most 2.091e+05)

The top's setup figure is 0 because the lockup latches behind the
``scan_in`` ports borrow, as in every top since ``signoff-top-2``. The
bench's runs took 105 s together at the top, over the 40 s that the sign-off
command advises for its gate-level and mutant checks (a note, not a miss).

Own checks
==========

Every own check passed (119 ``ok`` lines, no ``MISS``): the floorplan
checks, equivalence of both levels' final netlists to their RTL (the top's
in 17 s), scan shift, the four-state reset checks, the probe of words taken
in a core reset, every clock target with the SRAM offsets, the hold-buffer
and SLVT shares, the drop split, and flat timing (14 of 14). The figures are
those of ``signoff-top-12``::

   ok    hierarchy_skew: clk_core, the top and 4 lanes: skew 37.6 ps over 44906 registers (at most 120)
   ok    hierarchy_skew: clk_ring, the top and 4 lanes: skew 101.4 ps over 510 registers (at most 120)
   ok    top_hold_buffers: hold buffers 4368, 345.0 of 11712.1 um2, 2.95% (under 7%)
   ok    top_slvt: SLVT 10781 of 81542 cells, 13.2% (at most 32%; taps, fill and decap not counted)
   ok    flat_timing: shift FF hold WNS 4.8 ps, TNS 0.0 ps; worst across a lane pin 48.7 ps

The hand-off views and the offset table were not written again on this
build; they come from the build of ``signoff-top-12``, whose figures this
run repeats.
