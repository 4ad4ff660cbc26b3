=============================================================================
signoff-lane-13, signoff-top-10, signoff-top-11 and signoff-top-12: the clocks
=============================================================================

The lane of ``signoff-lane-11`` clocked two history banks 16.2 and 16.5 ps
after its mean register, over the 15 ps that an undeclared SRAM offset may
take. Both banks hung on single ``BUFx12f`` chains from one ``BUFx8`` tree
buffer of ten loads (``clkbuf_5_12__f_clk_core``), and after routing that
whole branch was late: its own registers stood 20.8 ps after the mean.
Commit ``a64c043`` lets the ECO's SRAM clock trim resize the tree buffer that
drives a chain's feed net when the chain's own buffers cannot bring the pin
to its aim, taking a size only if no register below that buffer ends further
from the mean than before. The trim upsized four such buffers
(``clkbuf_5_11``, ``5_12``, ``5_16`` and ``5_19``), and every undeclared SRAM
of the lane came within 7.4 ps of the mean (trial ``lane-route-13``).

``make signoff SIGNOFF_FLAGS="--record -j 10"`` from a clean checkout of
``a64c043`` built both levels (the lane's final DEF equal to the trial's) and
gave ``SIGNOFF PASS`` at both: the lane in run ``signoff-lane-13`` and the
top in run ``signoff-top-10``. Every own check passed but one. With the
lane's new views the top was placed anew, and its clock tree hung the lanes'
``clk_ring`` pins in a row: each later chain loaded the nets above the
earlier ones, the root delay's ``BUFx4`` most, so lane 0's pin, hung at
235.9 ps against 239.7, stood at 363 ps once the others were in. After
routing the lanes' ring registers stood 153.1 ps after the top's::

   MISS  clk_ring, the top and 4 lanes: skew 153.1 ps over 510 registers, u_ring_stop.ring_stage_reset_n$_DFF_P_/CLK to u_lane1/u_ring_stop.reg_write_data[3]$_DFFE_PP_/CLK (at most 120) [hierarchy_skew]

Commit ``3af6ad8`` hangs every paired pin again, in up to three passes,
while it is more than 5 ps off its aim (trial ``top-cts-04``, 124.9 ps:
lane 3's pin, 400 um from the ``clk_ring`` port, comes no earlier than
288 ps), and puts a fourth ``BUFx4`` into the ``clk_ring`` root delay, behind
the point where lane 3's chain starts, so that the top's own ring registers
come later (trial ``top-cts-05``, 101.4 ps). The top's clock tree, routing,
ECO and final stages were run from the placement of ``signoff-top-10`` with
that commit (the trial's build, taken into the sign-off checkout), and the
top was signed off again (run ``signoff-top-11``, ``SIGNOFF PASS``). Its own
checks passed but flat timing, which failed hold in shift at FF by 3.2 ps
inside lane 0::

   MISS  shift FF hold WNS -3.2 ps, TNS -3.2 ps [flat_timing]
   u_lane0/u_ring_stop.reg_write$_DFFE_PP_ (clk_ring) to u_lane0/u_regs.u_config_gate.u_icg (clock gating check, clk_core)

Lane 0's ``clk_ring`` pin had come out 4 ps before its ``clk_core`` pin
after routing, against an aim of 10 ps after it, and a ring register's path
into a clock gate's enable inside the lane lost its hold. Commit ``6425b06``
lets the ECO trim each paired pin's own chain on the routed database, as it
does the SRAMs': lane 0's pin went from 207.4 to 222.1 ps against 226.0 in
the ECO's timer. The top's ECO and final stages were run again from the
routed database of ``signoff-top-11`` (trial ``top-route-15``; run twice, the
second time with the commit's shared resize loop, to the same DEF), and the
top was signed off again (run ``signoff-top-12``) with the top's own checks,
the hand-off views and the offset table. The lane is that of
``signoff-lane-13`` throughout: its ECO, run again with the head's trim,
gives the same DEF.

Verdicts
========

Lane, run ``signoff-lane-13``::

   SIGNOFF PASS gcr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS 0.024277 ns (at least 0), scan_in[1] to u_ring_stop.ring_out_data[5]$_DFFE_PP_/SI
   slack hold/func/FF 0.013581 ns (at least 0), u_output_fifo.g_entry[39].entry[64]$_DFF_P_/QN to u_output_fifo.g_entry[40].entry[45]$_DFF_P_/SI
   electrical slew/func/SS 0 pins over; worst load_slew8126/Y 0.2151 ns (at most 0.32)
   ir drop/VDD 0.3181 % (at most 0.5); drop/VSS 0.33635 % (at most 0.5)
   mutants all 90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20 caught
   coverage lines 99.495 %; branches 98.341 %
   goals bench_lane_bytes_per_cycle 0.2536 (at least 0.25); die_area_um2 23097 (at most 23400)

Top, run ``signoff-top-10``::

   SIGNOFF PASS gcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   slack setup/func/SS 0 ns (at least 0), scan_in[0] to scan_lockup_1/D
   slack hold/func/FF 0.013014 ns (at least 0), u_staging0.out_words[214]$_SDFFE_PP0P_/QN to u_staging0.out_words[133]$_SDFFE_PP0P_/SI
   electrical slew/func/SS 0 pins over; worst rebuffer8259/Y 0.2625 ns (at most 0.32)
   ir drop/VDD 2.1121 % (at most 2.5); drop/VSS 1.8851 % (at most 2.5)

Top, run ``signoff-top-11``::

   SIGNOFF PASS gcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   slack setup/func/SS 0 ns (at least 0), scan_in[0] to scan_lockup_1/D
   slack hold/func/FF 0.013727 ns (at least 0), u_staging0.row_buffer[166]$_SDFFE_PP0P_/QN to u_staging0.beat_data[11]$_SDFF_PP0_/SI
   electrical slew/func/SS 0 pins over; worst rebuffer8259/Y 0.2515 ns (at most 0.32)

Top, run ``signoff-top-12`` (67 minutes at ``-j 10``)::

   SIGNOFF PASS gcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   slack setup/func/SS 0 ns (at least 0), scan_in[0] to scan_lockup_1/D
   slack hold/func/FF 0.013708 ns (at least 0), u_staging0.out_words[214]$_SDFFE_PP0P_/QN to u_staging0.out_words[133]$_SDFFE_PP0P_/SI
   electrical slew/func/SS 0 pins over; worst rebuffer8259/Y 0.2515 ns (at most 0.32)
   ir drop/VDD 2.1121 % (at most 2.5); drop/VSS 1.8851 % (at most 2.5)
   mutants all 90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20 caught
   coverage lines 98.475 %; branches 97.065 %
   goals bench_input_bytes_per_cycle 1.0128 (at least 1); die_area_um2 2.0907e+05 (at most 2.091e+05)

The top's setup figure is 0 because the lockup latches behind the
``scan_in`` ports borrow, as in every top since ``signoff-top-2``.

Own checks
==========

On the build of ``signoff-lane-13`` and ``signoff-top-10`` every own check
passed but the ``clk_ring`` skew across the hierarchy above: the equivalence,
scan shift and four-state reset checks of both levels, the probe of words
taken in a core reset, the floorplan checks, and flat timing (14 of 14). The
lane's SRAMs::

   ok    lane_sram_offsets: u_history.u_history_h0_b2.u_macro/clk offset +6.9 ps from the mean clk_core register, not declared (at most 15)
   ok    lane_sram_offsets: u_history.u_history_h1_b2.u_macro/clk offset +7.3 ps from the mean clk_core register, not declared (at most 15)
   ok    lane_sram_offsets: u_match_finder.u_head0.u_macro/clk offset -30.4 ps from the mean clk_core register, declared -30.5 for the head read, chain step (at most 100, within 15 of the record)
   ok    lane_sram_offsets: u_match_finder.u_head1.u_macro/clk offset -37.9 ps from the mean clk_core register, declared -36.8 for the head read, chain step (at most 100, within 15 of the record)
   ok    lane_skew: clk_core: skew 33.9 ps over 8271 registers (at most 60)
   ok    lane_hold_buffers: hold buffers 2013, 172.4 of 5838.2 um2, 2.95% (under 7%)

On the build of ``signoff-top-12`` every own check of the top passed: the
equivalence (21 s), scan shift and four-state reset checks, the clock
targets, the hold-buffer and SLVT shares, the drop split and flat timing::

   note  u_lane0 clock pins: clk_core 216.1 ps, clk_ring 227.3 ps, clk_ring +11.3 ps from clk_core
   note  u_lane1 clock pins: clk_core 213.7 ps, clk_ring 235.7 ps, clk_ring +22.0 ps from clk_core
   note  u_lane2 clock pins: clk_core 218.4 ps, clk_ring 236.7 ps, clk_ring +18.3 ps from clk_core
   note  u_lane3 clock pins: clk_core 220.6 ps, clk_ring 289.6 ps, clk_ring +68.9 ps from clk_core
   ok    hierarchy_skew: clk_core, the top and 4 lanes: skew 37.6 ps over 44906 registers (at most 120)
   ok    hierarchy_skew: clk_ring, the top and 4 lanes: skew 101.4 ps over 510 registers (at most 120)
   ok    top_insertion: clk_core insertion 526.4 ps; clk_fab 202.3 ps; clk_ring 407.8 ps (at most 650, 380, 650)
   ok    top_sram_offsets: every SRAM within 4.8 ps of the mean clk_core register, none declared
   ok    top_hold_buffers: hold buffers 4368, 345.0 of 11712.1 um2, 2.95% (under 7%)
   ok    top_slvt: SLVT 10781 of 81542 cells, 13.2% (at most 32%)
   ok    ir_split: VDD drop 0.318% in the lane and 2.11% at the top, 2.43% together (at most 3%)
   ok    ir_split: VSS drop 0.336% in the lane and 1.89% at the top, 2.22% together (at most 3%)
   ok    flat_timing: func SS setup WNS 0.0 ps, TNS 0.0 ps; worst across a lane pin 16.2 ps
   ok    flat_timing: func FF hold WNS 14.0 ps, TNS 0.0 ps; worst across a lane pin 48.7 ps
   ok    flat_timing: shift SS hold WNS 32.5 ps, TNS 0.0 ps; worst across a lane pin 82.8 ps
   ok    flat_timing: shift FF hold WNS 4.8 ps, TNS 0.0 ps; worst across a lane pin 48.7 ps

The 4.8 ps of shift hold at FF is the path that failed in ``signoff-top-11``,
now with lane 0's ``clk_ring`` pin 11.3 ps after its ``clk_core`` pin.

``make handoff handoff-check`` on this build matches 24 of 24 figures, and
``make offset-table LANE_RUN=signoff-lane-13 TOP_RUN=signoff-top-12`` writes
the table from these runs (30 rows, none failing); ``make integration-doc``
writes the generated tables of ``doc/integration.rst`` from them.

=================================== ======================== ========================
Figure                              signoff-lane-11 / top-9  signoff-lane-13 / top-12
=================================== ======================== ========================
Lane setup at SS / hold at FF       +21.3 / +13.6 ps         +24.3 / +13.6 ps
Top hold at FF                      +10.0 ps                 +13.7 ps
Largest undeclared lane SRAM offset +16.5 ps                 +7.3 ps
Lane clk_core skew                  39.7 ps                  33.9 ps
clk_core skew across the hierarchy  76.2 ps                  37.6 ps
clk_ring skew across the hierarchy  63.1 ps                  101.4 ps
Flat timing, shift hold at FF       +13.5 ps                 +4.8 ps
Top cell area                       11,361.6 um2             11,339.3 um2
Top hold buffers                    2.36%                    2.95%
Lane / top power                    133.2 / 652.0 mW         133.1 / 651.4 mW
=================================== ======================== ========================
