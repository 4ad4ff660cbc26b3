=====================================================================
signoff-lane-11, signoff-top-8 and signoff-top-9: the reset crossings
=====================================================================

The RTL of ``9a623e3`` stops one side of a clock crossing from clearing what
the other side can still read: the core-fabric bridges' words have no reset,
and only a ring reset clears the ring stops' toggles, while the core side of
a stop answers requests in a core reset with the error bit. Both levels were
laid out afresh from it.

``make signoff SIGNOFF_FLAGS="--record -j 10"`` from a clean checkout of
``c4aa35b`` built both levels and gave
``SIGNOFF PASS`` at the lane (run ``signoff-lane-11``). The top's run
(``signoff-top-8``) failed electrical, and was stopped once that was known::

   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 7 pins over; worst max_length18635/A 0.5843 ns (at most 0.32), _087877_/A1 0.5842 ns (at most 0.32)

The net is ``scan_mode``'s branch to the fabric side's reset bypass gates,
driven by an ``INVxp33`` over 44 um. The ECO had sized the ``max_length``
buffer on it to ``BUFx4`` for the slew of that buffer's own net, and so
loaded the inverter further. ``scan_mode`` is held by case analysis in both
modes, so the ECO's timer gave that net no slew at all (0 ps at the inverter,
with no arrival), while sign-off reads 584 ps. With ``scan_mode`` released
the same timer read 624 ps on the router's extraction and 584 ps on
sign-off's. Commit ``9f1da2f`` releases the ports named in
``ECO_SLEW_FREE_PORTS`` (``scan_mode`` at the top) while the ECO reads and
repairs slews::

   [INFO FLW-0611] slews read with 1 constant ports released
   [INFO FLW-0608] slew 598.1 ps on _048448_
   [INFO FLW-0605] _084559_ made INVx1_ASAP7_75t_R for slew on _048448_
   (third round) [INFO FLW-0608] slew 209.5 ps on _048448_

The top's ECO and final stages were run again on the same checkout with that
commit pulled in (``make top-eco top-final``, 6.5 minutes; the final database
equals the trial ``top-route-14`` built from the same inputs), and then the
top's sign-off run (``signoff-top-9``, 72 minutes) and the project's own
checks. The lane's ECO does not use the changed step: run again with it, the
lane's final database is bit for bit the one signed off.

Verdicts
========

Lane, run ``signoff-lane-11``::

   PASS  crossings    9 of 9 items passed
   PASS  slack        45 of 45 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS gcr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS 0.021276 ns (at least 0), scan_in[1] to u_ring_stop.ring_out_data[5]$_DFFE_PP_/SI
   slack hold/func/FF 0.013575 ns (at least 0), u_output_fifo.g_entry[39].entry[64]$_DFF_P_/QN to u_output_fifo.g_entry[40].entry[45]$_DFF_P_/SI
   electrical slew/func/SS 0 pins over; worst wire8134/Y 0.2147 ns (at most 0.32)
   ir drop/VDD 0.3181 % (at most 0.5); drop/VSS 0.33635 % (at most 0.5)
   mutants all 90 % (at least 85), 27 of 30 caught; control 90 % (at least 70), 18 of 20 caught
   coverage lines 99.278 %; branches 97.587 %
   goals die_area_um2 23097 (at most 23400)

Top, run ``signoff-top-9``::

   PASS  bench        16 of 16 items passed
   PASS  crossings    15 of 15 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS gcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   slack setup/func/SS 0 ns (at least 0), scan_in[0] to scan_lockup_1/D
   slack hold/func/FF 0.00996 ns (at least 0), ring_in_data[35] to u_ring_stop.reg_address[3]$_DFFE_PP_/D
   electrical slew/func/SS 0 pins over; worst max_length18635/A 0.1963 ns (at most 0.32)
   ir drop/VDD 2.113 % (at most 2.5); drop/VSS 1.886 % (at most 2.5)
   mutants all 90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20 caught
   coverage lines 98.475 %; branches 97.065 %
   goals bench_input_bytes_per_cycle 1.0128 (at least 1); die_area_um2 2.0907e+05 (at most 2.091e+05)

The top's setup figure is 0 because the lockup latches behind the
``scan_in`` ports borrow, as in every top since ``signoff-top-2``. The top's
worst hold now ends at the ring stop's request payload, whose registers lost
their reset gate.

The lane's ring run was then extended to kill a mutant that survived in
``signoff-lane-11`` (the selection count, ``gcr_code_select.sv:108``), and
the same lane layout was signed off again with that bench (run
``signoff-lane-12``, commit ``6422943``, 22 minutes at ``-j 8``)::

   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS gcr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   mutants all 90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20 caught
   coverage lines 99.495 %; branches 98.341 %

Its record equals ``signoff-lane-11``'s, and its four survivors are those
that ``doc/verification.rst`` argues.

Own checks
==========

Every own check passed but one. The lane's clock check finds two history
banks clocked later than the 15 ps that an undeclared SRAM offset may take::

   MISS  u_history.u_history_h0_b2.u_macro/clk offset +16.2 ps from the mean clk_core register, not declared (at most 15) [lane_sram_offsets]
   MISS  u_history.u_history_h1_b2.u_macro/clk offset +16.5 ps from the mean clk_core register, not declared (at most 15) [lane_sram_offsets]

The offset table, on sign-off's extraction, reads +15.1 and +15.4 ps for them
and fails the same two rows. Each bank's own clock chain is one ``BUFx12f``
beside its pin, on a leaf net of the tree that reaches the buffer at about
274 ps at SS on the router's extraction, and the buffer adds 35 ps into the
SRAM's clock pin. A larger buffer is no faster, so the ECO's trim, which can
only resize the chain, leaves it (``307.3 ps against 292.9, now 307.3``).
Hanging the chain on a leaf net that arrives by about 265 ps would mend it,
but changes the lane, so it needs the lane and the top signed off again.

Other figures of the own checks::

   ok    utilization 65.9% (5519 of 8380 um2), want 66.0 +- 2.0
   ok    lane_skew: clk_core: skew 39.7 ps over 8271 registers (at most 60)
   ok    hierarchy_skew: clk_core, the top and 4 lanes: skew 76.2 ps over 44906 registers (at most 120)
   ok    hierarchy_skew: clk_ring, the top and 4 lanes: skew 63.1 ps over 510 registers (at most 120)
   ok    top_insertion: clk_core insertion 523.6 ps over 45037 sinks (at most 650)
   ok    lane_hold_buffers: hold buffers 2014, 172.4 of 5874.3 um2, 2.93% (under 7%)
   ok    top_hold_buffers: hold buffers 3582, 277.2 of 11734.3 um2, 2.36% (under 7%)
   ok    ir_split: VDD drop 0.318% in the lane and 2.11% at the top, 2.43% together (at most 3%)
   ok    flat_timing: func SS setup WNS 0.0 ps, TNS 0.0 ps; worst across a lane pin 21.9 ps
   ok    flat_timing: func FF hold WNS 13.5 ps, TNS 0.0 ps; worst across a lane pin 45.3 ps
   ok    flat_timing: shift SS hold WNS 34.2 ps, TNS 0.0 ps; worst across a lane pin 77.0 ps

Flat timing was run again on this build with the own timing sessions of
``9afea82``, which read the clock gates' views as sign-off does: every figure
above came out the same.

``make handoff handoff-check`` on this build matches 24 of 24 figures, the
lane's shift hold included, and ``make offset-table`` writes the table from
these runs (30 rows, the two above failing).

=================================== ======================== ========================
Figure                              signoff-lane-10 / top-7  this build
=================================== ======================== ========================
Lane setup at SS / hold at FF       +28.0 / +13.8 ps         +21.3 / +13.6 ps
Top hold at FF                      +13.3 ps                 +10.0 ps
clk_core skew across the hierarchy  83.8 ps                  76.2 ps
clk_ring skew across the hierarchy  97.0 ps                  63.1 ps
Top cell area                       11,906.8 um2             11,361.6 um2
Top hold buffers                    5.05%                    2.36%
Lane / top power                    132.9 / 651.0 mW         133.2 / 652.0 mW
Top wire length                     1,220,930 um             1,186,115 um
=================================== ======================== ========================

The top lost about 545 um2 with the reset gates of the bridges' words.
