============
Verification
============

The lane and top benches check the function against the reference model, and
the sign-off command runs them on the RTL and the netlists together with its
own checks. Three checks of our own cover what those leave open: every level's
last netlist is proved equal to its RTL, a pattern is shifted through every
scan chain of the placed netlists, and a four-state simulation shows that
reset reaches every control output. Each one is a make target, and each fails
when it cannot run or finds nothing to check.

Equivalence of the netlists
===========================

``make lane-equiv`` and ``make top-equiv`` take the newest database of the
level's flow (placed, clock tree, routed or final, whichever was written last),
have the router write its netlist to ``build/equiv/netlists``, and prove that
netlist equal to the RTL. The file ``gcr_LEVEL.source`` beside the netlist
names the database it came from. ``make lane-equiv-synth`` and
``make top-equiv-synth`` prove the synthesized netlists in the same way.

The scan chains exist only in the netlist, so both sides are prepared before
the comparison:

* ``scan_en`` and ``scan_mode`` are held at 0.
* The scan outputs are removed from the RTL's reference and from a copy of the
  netlist.
* Tap, fill and decap cells are dropped from the copy.
* At the top, the lanes are black boxes compared at their pins. Their
  ``scan_in`` and ``scan_out`` pins are left out on both sides, because in
  the RTL they pass each chain from lane to lane, while in the netlist they
  hang on the top's own segment and its lockup latches.

Registers are matched freely rather than one to one, and glitches on clocks
and resets are not examined, since each level has several clocks. The scan
path itself is covered by the scan simulation below, and the crossings by the
sign-off command. Only a proof passes. A run that ends without an answer, for
example at its wall-clock budget of 30 minutes, fails like a difference.

Scan shift simulation
=====================

``make lane-scan-sim`` and ``make top-scan-sim`` run ``scripts/scan_sim.py``
on the netlists that the equivalence targets write. The script first traces
every chain in the netlist, from ``scan_in[k]`` through SI pins, lockup latches
and any buffers or inverters that repair put in between, to ``scan_out[k]``.
At the top the trace steps over each lane by the lane's own chain *k*. Each
chain must reach its own output, its flop count must match the chain report of
the stitch step (plus four lane chains at the top), and every scan flop must
sit on exactly one chain. The trace also counts the inversions of each chain.
Every scan flop inverts, because the kit's scan flip-flop has only a QN output.

A Verilator bench then shifts a pattern through all eight chains at once, with
every clock pin at 100 MHz in phase, ``scan_en`` and ``scan_mode`` at 1, the
resets inactive, other inputs at 0 and a random start state. The pattern of a
chain is 32 alternating bits, a walking one and a walking zero at places that
differ between chains, and pseudo-random bits seeded by the chain number, 64
bits longer than the longest chain in all. Bit *i* must appear at
``scan_out[k]`` after exactly *L* shift edges (*L* is the chain's flop count),
inverted where the chain holds an odd number of inversions. Lockup latches add
no shift edge.

The combinational cells come from the kit's Verilog models, copied into the
work folder with the LVT and SLVT names. The sequential cells get small models
of our own, because the kit's tables race in Verilator (a two-flop shift
register moved a bit through both flops on one edge).

``make lane-scan-sim-fault`` and ``make top-scan-sim-fault`` run the same
check on a copy of the netlist in which the SI pins of the middle flops of
chains 0 and 1 are exchanged. Both must fail.

Four-state reset check
======================

``make lane-xcheck`` and ``make top-xcheck`` simulate the RTL of each level in
four states with the benches in ``tests/xcheck``. Every flip-flop and every
SRAM word starts unknown. The clocks run at their own periods, started out of
phase, and all resets of the level are held low together for 40 ns, the
specification's minimum length, then released together. Valid inputs stay at
0, ready inputs stay at 0 so that no handshake clears a state, and data inputs
are unknown. For 3 us after the release, each control output is sampled at
every rising edge of its clock and must be 0 or 1.

===== ======== ===================================================================
Level Clock    Outputs checked
===== ======== ===================================================================
lane  clk_core ``src_ready``, ``dst_valid``, ``res_valid``
lane  clk_ring ``ring_out_valid``
top   clk_fab  ``cmd_ready``, ``cpl_valid``, ``m_axi_awvalid``, ``m_axi_wvalid``,
               ``m_axi_bready``, ``m_axi_arvalid``, ``m_axi_rready``
top   clk_ring ``ring_out_valid``
===== ======== ===================================================================

The bench also fails when it took fewer samples than the run length gives.
Note that an RTL simulation takes the else branch of an ``if`` on an unknown
value, so the check shows that reset reaches every control output, not that no
unknown value is left inside.

``make lane-xcheck-fault`` and ``make top-xcheck-fault`` run the benches on a
copy of the RTL in ``build/`` in which ``res_valid`` of the lane controller
and the completion offer of the fabric side lose their reset. Both must fail.

Results
=======

The latest runs of the checks are listed below. The lane was checked at its
final (routed and filled) stage and the top at placement.

========================= ========================== ================ =========
Target                    Netlist                    Result           Run time
========================= ========================== ================ =========
``lane-equiv-synth``      lane, synthesized          proved           9 s
``lane-equiv``            lane, ``6_final``          proved           9 s
``top-equiv-synth``       top, synthesized           proved           10 s
``top-equiv``             top, ``3_place``           no answer        147 s
``lane-scan-sim``         lane, ``6_final``          pass             41 s
``top-scan-sim``          top ``3_place``, lanes     pass             4 min
``lane-scan-sim-fault``   lane, two links exchanged  fails            44 s
``top-scan-sim-fault``    top, two links exchanged   fails            4 min
``lane-xcheck``           RTL                        pass             under 1 s
``top-xcheck``            RTL                        pass             under 1 s
``lane-xcheck-fault``     RTL copy, reset removed    fails            under 1 s
``top-xcheck-fault``      RTL copy, reset removed    fails            under 1 s
========================= ========================== ================ =========

Each of the lane's eight chains holds 1045 flops and is inverted end to end.
Each of the top's eight chains holds 1654 flops of its own and 4180 in the
lanes, 5834 in all, and is not inverted.

The top's placed netlist was synthesized before a later change to the mapping
FIFO's RTL, so its comparison with the current RTL found registers of the RTL
without a partner in the netlist and ended without an answer. The same netlist,
prepared in the same way, was proved equal to its own synthesized netlist in
13 s. The top must be synthesized again from the current RTL before
``top-equiv`` can pass.

Mutants and coverage
====================

The sign-off command's mutant and coverage checks run on both benches
(``--only mutants,coverage``). The lane catches 27 of 30 drawn mutants and 19
of 20 control mutants, with 99.3% of lines and 97.4% of branches; the top
catches 26 of 30 and 18 of 20, with 97.8% of lines and 95.9% of branches. No
coverage exclusion or kept module is used.

The mutants that survive, and why no short test reaches them:

============================== ==============================================================
Mutant                         Reason
============================== ==============================================================
lane control, result head      the head only toggles on a result handshake in a state in which
                               no result is on offer
fixed-code generator bit       clearing that bit never moves a code across 192
histogram write stuck at 1     every extra write is overwritten by the real write to the same
                               row a cycle later
output FIFO entry 60           rewritten only with 64 words queued, and the encoder stops at 56
top: lane 1 FIFO entry 51      the top never backs a lane's FIFO up that far
top: lane 3 token kill half    needs an abort at exactly token slot 2 of half 1
top: stored-copy buffer reset  the buffer is always written before it is read
top: lane 2 ring-reset view    the core side repeats a request that the ring side has already
                               dropped, which no port shows
top: lane 2 unit status        recomputed from the same inputs before it is used
============================== ==============================================================

The mutant check first failed on its baseline: the lane bench did not pass
on the RTL as Yosys writes it for mutation. Yosys writes the expander's
variable part-select on the left of an assignment as a select that starts
below bit 0, and Verilator 5.046 evaluates such a select as if it started at
bit 0, so six of the eight bytes of the assembly register were never written.
Icarus simulates the same netlist correctly. The expander now writes the
assembly register through a loop over its eight bytes with constant selects,
which has the same function and no such select.
