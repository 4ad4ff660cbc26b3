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

The stages that synthesis writes on its way to the netlist are given to the
checker as hints for pairing the registers, and nothing in them is taken as
proved. Without them the top's search found no partner for the registers that
synthesis removes as unread, such as bits 3 to 0 of the sequencer's list
address (the address only ever adds 16), and ran out of time. At the top the
lane is declared as a black box in every copied stage, because a stage that
names an undefined module is skipped.

``make lane-equiv-fault`` and ``make top-equiv-fault`` run the same proofs on
a copy of the netlist in which an inverter is put in front of the D input of
one register (``u_ctrl.res_desc[9]`` in the lane, ``u_sequencer.list_address[9]``
at the top). Both must fail with a difference.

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

The latest runs of the checks are listed below. The equivalence of the last
netlists was proved on the final (routed and filled) stage of both levels, and
the other top checks were run at placement.

========================= ========================== ================ =========
Target                    Netlist                    Result           Run time
========================= ========================== ================ =========
``lane-equiv-synth``      lane, synthesized          proved           9 s
``lane-equiv``            lane, ``6_final``          proved           10 s
``top-equiv-synth``       top, synthesized           proved           10 s
``top-equiv``             top, ``6_final``           proved           17 s
``lane-equiv-fault``      lane, one D input inverted fails            36 s
``top-equiv-fault``       top, one D input inverted  fails            153 s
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

Both fault runs report a difference at the output that the inverted register
drives (``res_desc[9]`` and ``m_axi_araddr[9]``). The top's final netlist is
also equal, register by register, to its synthesized netlist once the lockup
latches are taken out, so no layout stage changed a register's function.

Resets at a clock edge and gap-free bursts
==========================================

Three checks follow the rule that a port never accepts a transfer while the
logic behind it is in reset, and the rule that a page burst streams without
gaps. Each was seen to fail on the RTL before the registered reset copies and
the page writer's queue went in.

``+case=top_basic +test=reset_edges +seed=11`` drives the top through a model
of the fabric router that samples ``cmd_ready``, ``cpl_valid`` with
``cpl_desc``, ``m_axi_rready`` and ``m_axi_bready`` 400 ps before each
``clk_fab`` edge, as the router's flip-flop sees them behind the ports' output
delay, and decides every transfer from those samples. In turn ``rst_fab_n``
and ``rst_core_n`` fall 200 ps before the edge at which a command, a completion
record, an R beat with RLAST and a B response is handed over. Every command
that the router retired must complete exactly once, every record is delivered
once, and the drain after each reset must end with ``cmd_ready`` back at 1. The
command is one of no units, because a core reset clears the lanes' escape
entries. Before the change the run failed with::

   command 0 (tag 7e81), retired by the router, has no completion 10000 fab cycles after the reset
   record 60400000000003e8 delivered twice
   cmd_ready still 0 4000 fab cycles after the release, 0 old transactions in the memory's view

``+case=lane_basic +test=core_reset_edge +seed=10`` pulls ``rst_core_n`` 0.06
to 0.15 ns after a ``clk_core`` edge at which a word stands on ``src`` with
``src_ready`` at 1, six times in mid-unit, and runs the remaining units after
each sweep. Every lane run also fails when ``src_ready`` is 1 at any edge from
the second after ``rst_core_n`` falls until its release. Whether the word at
the first edge meets logic that is already in reset can be seen only inside
the lane, which the sign-off command's benches may not reach, so ``make
lane-reset-edge`` builds the lane bench with ``tb/gcr_lane_reset_probe.sv``
bound into ``gcr_lane`` and runs the same test. The probe samples the lane's
``core_reset_n`` half a cycle before each edge and fails on a word taken while
it was 0. Before the change it stopped at the first reset::

   src word taken at 41902.983 ns, with the lane's core_reset_n at 0 before the edge

The AXI memory model fails a page burst whose 128 beats do not come on 128
consecutive ``clk_fab`` cycles while it holds ``m_axi_wready`` at 1 (every run
without stalls, five of the top's eight). Bursts cut by a reset are left out.
Before the change every burst failed, taking 187 to 282 cycles, for example::

   AXI page burst at e000000000 took 281 cycles for 128 beats with WREADY at 1 (153 cycles without WVALID)

Resets against the clock crossings
==================================

Two top runs check that no side of a crossing clears what the other side can
still read. Both failed on the RTL before the bridges' words lost their reset
and the ring stop's core side began to answer requests in a core reset.

``+case=top_basic +test=bridge_resets +seed=22`` drops ``rst_core_n`` or
``rst_fab_n`` 20 ps before a ``clk_core`` edge that lies 80 to 240 ps into a
``clk_fab`` cycle, so that the second ``clk_core`` edge after the fall comes
before the first ``clk_fab`` edge. The bench predicts that edge from the edges
it has seen and checks after the fall that it came where predicted. Each reset
falls twice during a page burst of unit rows with ``m_axi_wready`` at 1, and
twice with reads waiting behind ``m_axi_arready`` at 30% just after an AR was
taken. Every page beat written with strobes must hold the unit headers and
bodies that the vectors give, every write burst must lie in its command's
pages, every read burst in a command's unit list or units, and after each
reset the command port must reopen and every command complete. Before the
change every one of the eight resets failed, for example::

   fabric reset in a page burst, point 0: page e010100000, beat 14 reads 00 at byte 448 of unit 000007d0 (slot 0), expected 23
   fabric reset with reads waiting, point 0: read burst 28 at 0000000000 of 1 beats reads no unit list or unit of a command

The AXI memory model counts an address that the manager loads at the first
``clk_fab`` edge after a reset pin falls as issued before the reset, since
the ports are held off only from the second.

``+case=top_basic +test=ring_core_reset +seed=21`` reads ``ID`` at each of
the five stops with ``rst_core_n`` falling 0 to 12 ``clk_ring`` cycles after
the read entered the ring, at four points of each cycle (260 reads). Each read
must return the register's value, or the error bit with data 0. Before the
change 17 reads failed, at every stop::

   read of ID at hops 0, entered the ring at 42259.163 ns, core reset 10.125 ns later: returned without the error bit and with data 00000000, expected 47435254

The lane bench has no run of its own for this, since its list is full; the
top's reads at hops 1 to 4 reach the lanes' stops in the RTL, and no
simulation of the lane's netlist reads across a core reset.

In every lane run a reset pin low from time 0 is judged from the fourth
``clk_core`` edge, since in simulation it has no falling edge and the
synchronizer takes it only at the first clock edge, and a pin that falls
from the third.

Top registers across a core reset
=================================

The top's counters reset to 0 with the core (*GC recompression engine:
interface*, section Top registers). Power-on alone cannot show a counter that
keeps its value through reset, since in Verilator a counter starts at 0 in
every run but one, and that run reads none of them. Two checks therefore count across a core reset,
at the ports:

* Both ``test=axi_errors`` runs end with ``COMMANDS``, ``PLACED``,
  ``FAILED`` and ``PAGES`` all above 0 (the bench fails if one is not). With
  the ports idle, ``rst_core_n`` is pulled for 40 ns; 12 ``clk_ring`` cycles
  after the release ``STATUS`` and the four counters must read 0. The
  escape entries are loaded again, one more copy of the first command runs,
  and the counters must then equal the sums of the completion records
  received since the reset.
* Both ``test=resets`` runs end their core reset in mid-burst, taken with a
  command open, by reading ``STATUS``, which must be 0 once every command
  has completed.

Each of the five faults below, a copy of the RTL with one reset assignment of
``gcr_top_regs`` removed, passed all eleven top runs before these checks. With
them, each fails the runs named (Verilator, with the bench built as the
sign-off command builds it; the counters' messages are from the list error run)::

   failed:          register 004 at hops 0 reads 00000007, expected 00000000   (both axi_errors runs)
   commands:        register 002 at hops 0 reads 00000004, expected 00000000   (both axi_errors runs)
   placed:          register 003 at hops 0 reads 0000000c, expected 00000000   (both axi_errors runs)
   pages:           register 005 at hops 0 reads 00000003, expected 00000000   (both axi_errors runs)
   active_commands: register 001 at hops 0 reads 00000001, expected 00000000   (both resets runs)

The ``active_commands`` fault does not show in the ``axi_errors`` runs,
whose reset falls with no command open, and the ``resets`` runs read no
counter.

Mutants and coverage
====================

The sign-off command's mutant and coverage checks run on both benches
(``--only mutants,coverage``). In the runs ``signoff-lane-14`` and
``signoff-top-13``, as in ``signoff-lane-13`` and ``signoff-top-12``, the
lane catches 27 of 30 drawn mutants and 19 of 20 control mutants, with 99.5%
of lines and 98.3% of branches; the top catches 27 of 30 and 19 of 20, with
98.5% of lines and 97.1% of branches. No coverage
exclusion or kept module is used.

Every mutant that survived a run is listed below. A mutant is equivalent when
no input sequence at the level's ports can make an output differ, and the
argument is given. The others are killed by the check named.

=========================== ========== ==========================================================
Mutant                      Verdict    Argument or check
=========================== ========== ==========================================================
Lane: result head           equivalent ``gcr_lane_ctrl.sv:320`` turns the ``OUT_END`` match in the
                                       logic of ``head`` into ``OUT_IDLE``, so ``head`` may toggle
                                       on a result handshake in ``OUT_END``. ``res_valid`` rises
                                       only on the way from ``OUT_DRAIN`` to ``OUT_RESULT`` and
                                       falls with the handshake that leaves ``OUT_RESULT``, so no
                                       result is on offer in ``OUT_END``.
Lane: fixed-code bit        equivalent ``gcr_fe_fixed_code.sv:21`` clears bit 2 of the value
                                       compared with 192 (``sweep_row[5]``). Whether a value is
                                       below 192 depends on its two top bits alone.
Lane: histogram write       equivalent The histogram's ``we_in`` is stuck at 1. Every read of the
                                       histogram, by the expander or by code selection, is
                                       followed in the next cycle by the real write to the same
                                       row. The read returns the row as it was, so each extra
                                       write is overwritten before the row is read again. A core
                                       reset ends with the sweep, which clears every row.
Lane: reset bypass pin      killed     The core synchronizer's scan bypass ignores its pin
                                       (``reset_in_n`` stuck at 1), which no run with
                                       ``scan_mode`` at 0 can see. Killed by the lane's reset run
                                       with ``+scan_mode=1``.
Lane: FIFO entry 60         equivalent ``push`` is stuck at 1 in the entry's enable, so the entry
                                       is also written while the write pointer rests on it. That
                                       loses a word only with 64 words queued, but the encoder
                                       takes no token once 56 are held, and at most four more
                                       are then on their way.
Top: lane 1 FIFO entry 51   equivalent The entry is not cleared by reset. An entry is read only
                                       after a push has written it since the reset, so its reset
                                       value never reaches the head register.
Top: lane 3 kill half       equivalent The token queue reads ``entry_half[2]`` as 0 for
                                       ``kill_half``. An abort comes in the cycle after the
                                       packer has closed, and a closed packer holds
                                       ``token_ready`` low. No token is accepted in an abort
                                       cycle, so ``kill_half`` then comes from ``open_half``.
Top: lane 1 copy buffer     equivalent Bit 104 of the stored copy's buffer resets to 1. A buffer
                                       slot is read only after a history word has been written
                                       into it since the reset, so the reset value never
                                       reaches ``dst``.
Top: lane 2 ring view reset killed     The ring stop's core view of the ring reset
                                       (``u_ring_view.stage2_n``) loses its reset, so the core
                                       side of the bridge enters reset one ``clk_core`` cycle
                                       late and lets a cut crossing write through. With the
                                       registered copy of the view it survived the runs that cut
                                       a write before the first and between the second and third
                                       ``clk_core`` edges; the cut between the first and second
                                       edges kills it in the top's
                                       ``case=top_errors,test=ring_reset`` run.
Top: lane 2 ring view stuck killed     ``u_ring_view.stage2_n`` is stuck at 1, so the core side
                                       never sees the ring reset and a cut crossing write lands.
                                       Killed in the same run.
Top: lane 2 unit status     equivalent The front end also writes ``unit_status`` outside
                                       ``EXPAND``, from ``decode_error``, ``unit_crc`` and
                                       ``header_crc``. These hold their values from the end of
                                       the expansion until the next unit starts, so it writes
                                       the same value, which is read only when the unit's
                                       record is taken.
Lane: selection count       killed     ``gcr_code_select.sv:108`` makes the ``WRITE`` match true
                                       in the logic of ``count``, so code selection loads
                                       ``count`` from the histogram's read data in every state.
                                       The data still holds the row in the cycle after
                                       ``WRITE``, but not after a cycle in ``WAIT``, where code
                                       selection waits while the encoder reads the encode table
                                       in consecutive cycles. The row's count is then lost.
                                       Killed by ``+case=lane_basic +test=ring +stall=30
                                       +seed=1``.
=========================== ========== ==========================================================

The cut crossing write is sent to a lane's ``ENC_ROW``, and the ring reset
starts after the lane's stop has taken it, once before the first ``clk_core``
edge after that, once between the first and the second, and once between the
second and the third. The request passes two synchronizer flops in
``clk_core`` before it can reach a register, and the core side of the bridge
takes the ring reset at the first ``clk_core`` edge after the pin falls,
through the registered copy of its view. The first two resets therefore meet
the request while that side is in reset, and the row must still read its old
value; the third meets it at the edge where the copy falls, so the write
completes and the row reads the new value. The top's run cuts a write in each
of its four lanes, and the lane bench's ``test=ring_reset`` run does the same
at the lane's own stop. A copy of the lane's RTL whose core side takes the
ring reset one ``clk_core`` cycle late (an extra register after the view)
fails the second case::

   ERROR at 67689.417 ns: register 014 reads 0000009d, expected 00000062

The selection count mutant needs code selection to wait twice on one row,
once in ``READ`` and once in ``WRITE``. The finder spends two cycles or more
on each position, so the encoder reads the table in consecutive cycles mainly
when it takes tokens that queued up while it was held, and in no run did that
happen while code selection was scanning. Ring accesses cannot cause it,
because the table port serves the registers last and table writes and
``ENC_READ`` are refused while a unit is in flight.

The ring run therefore ends by sending the last four units of ``lane_basic``
again with ``dst_ready`` at 1 in one cycle of every 48, which is slower than
the encoder codes a unit with no match. Each no-match unit then fills the
output FIFO, and every word taken lets the encoder read the table for the
queued literals at once. A monitor bound into code selection (not part of the
bench) counted 13 waits in each of the two scans that follow a no-match unit,
about one row in 20. Meanwhile the ring writes ``ENC_READ`` and
``ENC_DATA3``, which must be refused, and reads ``STATUS``, ``ENC_ROW`` and
``ENC_DATA0`` to ``ENC_DATA3``, which must show a unit in flight and the row
loaded before. The units after the no-match units make a lost count visible:

* A zero heavy unit coded with code 2, which in ``lane_basic`` holds only the
  34 byte values that it codes in 11 bits or fewer. A count that reads as
  non-zero on any of the other 222 rows makes code 2 ineligible, and an
  unknown count makes every cost unknown in a four-state simulation, so code
  0 is taken.
* A unit on which codes 0 and 1 cost exactly the same, so code 0 is chosen.
  It holds each of the 223 byte values that code 0 codes shorter, with spaces
  making up the difference, so that code 1 is cheaper if the count of any of
  those values reads as 0.

In Verilator the unknown read data becomes a fixed value (the lost count
reads 29 with the kit's model of the histogram macro and 3256 with the
bench's), and the first unit kills the mutant. With a copy of the model that
returns 0 instead, the second unit kills it. With the mutant written into a
copy of the RTL the run fails at the zero heavy unit, and the sign-off
command's mutant check (``--only mutants``) reports the same line::

   ERROR at 203567.823 ns: unit 6: result 000021935cf58f7a, expected 000041015cf58f7a

The mutant check first failed on its baseline: the lane bench did not pass
on the RTL as Yosys writes it for mutation. Yosys writes the expander's
variable part-select on the left of an assignment as a select that starts
below bit 0, and Verilator 5.046 evaluates such a select as if it started at
bit 0, so six of the eight bytes of the assembly register were never written.
Icarus simulates the same netlist correctly. The expander now writes the
assembly register through a loop over its eight bytes with constant selects,
which has the same function and no such select.

Functional ECO 1
================

In releases 1.2 and 1.2.1 the top was the layout of functional ECO 1, whose
RTL, model, cases and bench stood as ``eco/eco1.patch`` on release 1.1's, in
a patched copy of the checkout. The patch is now part of the tree, and the top
is laid out from it. What follows describes the checks of the header field,
which all run on the tree itself; the ECO's own layout checks run at the
commit of release 1.2.1.

The top bench checks bytes 12 to 15 of every unit header that reaches DRAM,
in every run: at the end of a run it walks each written page from slot 0 and
compares the header's tag bytes with the tag of the command whose pages hold
it, so that headers on pages cut by a reset or answered with an error are
checked too. A run that finds no header fails. Every command of the cases
carries a tag whose two bytes are non-zero, different from each other and
from every other command's, and the bench's reissued copies change both
bytes, so that a swapped, dropped or stale byte fails. Two runs were added:

==================================================== ==================================================
Run                                                  What it covers
==================================================== ==================================================
``+case=top_switch +test=case +seed=4``              slow and fast single-unit commands in turn: the
                                                     next command's first header two cycles after the
                                                     previous command ends, three times a run
``+case=top_list_error``                             a list error on the third list beat, after four
``+test=axi_errors +list_beat=2 +seed=6``            units were placed
==================================================== ==================================================

``make switch-gap`` counts the cycles from each command's
end to the next command's first placed unit with a monitor bound into the
packer, and fails unless some switch takes two cycles; on ``top_basic`` it
fails (least gap 3,471 cycles). On release 1.1's packer every one of the seven
runs fails on the new bytes, for example::

   ERROR: unit 000003e8, header at e000000000 (command 0, tag 9c11): byte 12 reads 00, expected 11
   ERROR: unit 00030001, header at e000100000 (command 1, tag 3c26): byte 12 reads 00, expected 26

At release 1.2.1 the ECO top's own checks were those of the top, run on the
ECO's layout with the release lanes by ``make eco1-checks``: the floorplan
check on its final DEF, the four-state reset check of the patched RTL, the
targets of the next section, scan shift, flat timing, and equivalence of its
final netlist to the patched RTL. ``make top-eco1-paths``
(``scripts/eco_paths.py``) reported the worst setup and hold paths through
the ECO's new cells, flat with the lanes.

``make top-eco1-ndr-spacing`` (``scripts/eco_ndr_spacing.py``, then also in
``make eco1-checks`` and in CI) held the rerouted nets to the clock tree's
non-default spacing, which the sign-off command does not judge (it notes
that it holds such nets to the layer's spacing). A net whose routing in the
ECO's final DEF differs from the start DEF counts as rerouted, as the
sign-off command counts ``nets_rerouted``; each of its wires and patches
must stand at least the rule's spacing from every untapered wire of a net
with a non-default rule on the same layer. Vias are not counted. Release
1.2's ECO top passes (1,527 rerouted nets), the layout of ``eco1-top-04``
fails (146 net pairs closer than the rule, the clk_core root among them),
and release 1.2.1's passes (232 nets).

Targets outside the sign-off command
====================================

The sign-off command does not measure the clock targets of the specification,
the SLVT and hold-buffer shares, the scan chains of the final layout, the
split of the drop limit between the levels, or timing across the hierarchy.
Four scripts check these on the final layout of each level, and
``scripts/targets.mk`` runs them as ``make lane-targets``, ``make
top-targets`` and ``make flat-timing``, with the result folders given as
``LANE_RESULTS``, ``TOP_RESULTS`` and ``SIGNOFF_DIR``. Each script prints an
``ok`` or ``MISS`` line for every item with its key, and exits 1 on a miss that
``signoff/pending`` does not list under that key. A missing file, a failed or
timed-out timer run and an unread report are misses too.

===================== ==================== ========================================== ============================
Key                   Script               Measured                                   Limit
===================== ==================== ========================================== ============================
``lane_insertion``    ``clock_targets.py`` latest clock arrival at any sink, for each 650 ps (clk_core, clk_ring),
                                           clock                                      380 ps (clk_fab)
``top_insertion``     ``clock_targets.py`` the same from the top's pins, lanes        the same
                                           included
``lane_skew``         ``clock_targets.py`` spread of the lane's register arrivals     60 ps
``top_skew``          ``clock_targets.py`` spread of the top's own register arrivals  120 ps
``hierarchy_skew``    ``clock_targets.py`` each lane copy seen from the top's pins,   60 ps, and 120 ps
                                           and all registers of the top and its lanes
``lane_sram_offsets`` ``clock_targets.py`` each SRAM clock pin against the mean       100 ps declared, otherwise
                                           register arrival                           15 ps
``top_sram_offsets``  ``clock_targets.py`` the same for the top's own SRAMs           the same
``lane_slvt``         ``cell_targets.py``  SLVT cells among the standard cells        32%
``top_slvt``          ``cell_targets.py``  the same at the top                        32%
``lane_hold_buffers`` ``cell_targets.py``  hold buffers' share of standard-cell area  under 7%
``top_hold_buffers``  ``cell_targets.py``  the same at the top                        under 7%
``lane_final_chains`` ``cell_targets.py``  chains traced from ``scan_in`` to          8, lengths within 10%
                                           ``scan_out``
``top_final_chains``  ``cell_targets.py``  the same at the top                        8, lengths within 10%
``lane_ir_drop``      ``ir_split.py``      static drop of each rail in the lane's     0.5%
                                           sign-off report
``top_ir_drop``       ``ir_split.py``      the same at the top                        2.5%
``ir_split``          ``ir_split.py``      lane and top drop added for each rail      3%
``flat_timing``       ``flat_timing.py``   setup and hold slack of the flat top, both 0 ps
                                           modes, SS and FF
===================== ==================== ========================================== ============================

Clock trees
-----------

``clock_targets.py`` has the timer (OpenSTA's ``sta``) read the level's final
netlist, its SPEF and the functional mode's SDC at SS, with propagated clocks
and the SDC's derates, and write the arrival of every clock pin to
``build/targets/LEVEL_clock_arrivals.tsv``. Every figure is the late arrival
counted from the clock port, which is how *Clock offsets at the lane's SRAM
pins* counts its offsets. Insertion delay is the latest arrival at any sink of
the clock, whether a register, a lockup latch or an SRAM clock pin. Skew is the
spread of the arrivals over the edge-triggered registers of one clock. SRAM
pins and lockup latches are left out of it, because both are clocked apart on
purpose. As in the flat timing below, the timer stops when a driver with loads
has no extracted wires.

The offset of an SRAM is its arrival less the mean arrival of the registers of
its clock at the same level. An offset counts as declared when the table of
the offset record names a loop for that macro and gives it an offset beyond
15 ps. A declared offset must stay within 100 ps, and within 15 ps of its
recorded figure so that the table keeps matching the layout. Every other SRAM
must be within 15 ps of the mean, and a declared macro that the layout does not
have is a miss as well.

At the top the timer reads the top's netlist together with the lane's netlist
and the lane's SPEF once for each of the four copies (``read_spef -path``), so
the insertion from the top's pins counts the lanes' registers and SRAMs
through the lane pins and the lane's own tree. ``top_skew`` covers the top's
own registers. ``hierarchy_skew`` holds each lane copy to the lane's 60 ps and
all registers of the top and the four lanes together to 120 ps, and fails when
a clock of the lane does not reach every copy. The top's own SRAMs follow the
same offset rule, while the lanes' SRAMs are judged at the lane level.

At the top the arrivals file also holds each lane's clock pins, read at the
cells that the pin drives inside the lane, and the check prints the arrival of
``clk_ring`` against ``clk_core`` for every lane. These lines judge nothing,
because the hold of the lane's paths between the two clocks in shift is
judged by the flat timing below.

Cells and scan chains
---------------------

``cell_targets.py`` reads the final DEF with the kit's LEF files (and the
lane's abstract at the top). Macros and lanes are not counted. The SLVT share
is the number of cells whose master ends in ``_SL`` among all standard cells
except taps (``TAPCELL``), fill (``FILLER``) and decap (``DECAP``), which come
in every Vt and do no logic. Hold repair names every buffer that it inserts
``hold`` and a number, in the clock tree step, in global routing and in both
ECO rounds (the lane's logs count 3080, of which 3073 are left in the final
layout). Their LEF area
is compared with the standard-cell area counted as for utilization, taps
included and fill and decap excluded. The chains are traced by the floorplan
check's own tracer, through buffers, inverters and lockup latches. At the top
it steps over each lane, so the length of a chain is that of the top's own
segment. The number of ``scan_in`` pins must be eight as well.

Static drop
-----------

The sign-off command's ``ir`` check writes the drop of each rail, as a share of
the supply, into ``report.json`` in the level's folder under ``build/signoff``.
``ir_split.py`` takes the figures from both levels' reports and adds them for
each rail. A report counts only when the SHA-256 of the level's current
``6_final.def`` is among its inputs, so a drop of an older layout is never
taken. The sum of two worst figures is an upper bound, because the lane's worst
cell need not sit at the top's worst point. Note that with each level within its
share the sum stays within 3%, so ``ir_split`` can only miss together with one
of the levels, or when a share is changed.

Flat timing
-----------

``flat_timing.py`` runs four timer sessions, one for each mode at SS and at FF,
with one corner loaded in each. With two corners in one session a generated
clock's latency mixes them. Each session reads the top's final netlist and SPEF,
the lane's final netlist, the lane's SPEF for each of the four copies and the
top's SDC of the mode, and stops when a driver with loads has no extracted
wires. It gives the worst and total negative slack for setup and hold, and the
worst paths through any pin of a lane instance. Negative slack of either check
at either corner is a miss, and so is a session that finds no path across a
lane pin. Summaries, logs and the full reports of the worst paths are written
to ``build/targets/flat``. On the routed top one session took five to seven
minutes and 3.7 GB, and ``make flat-timing`` runs two side by side, in 15
minutes for all four.

The scan exceptions of both modes rest on the case analysis of ``scan_en``, so
each session also reads the value that the timer gives the SE pin of every
scan flip-flop, and a session misses unless all of them carry the mode's value
(0 in ``func``, 1 in ``shift``). It counts the SI pins that keep a setup and a
hold check, which shows any change of the exceptions. In ``shift`` each
session also proves the false paths from the reset synchronizers' second
stages: it finds the asynchronous reset pins that the stages reach through
logic, sets the reset ports and the stages to each pair of values by case
analysis, and misses unless every pin follows the ports alone.

With the kit's views the standalone timer passes no rising edge through a
clock gate whose test enable is held at 1, so in ``shift`` it left the
registers behind the lanes' 260 clock gates untimed (28,886 of 46,746 SI pins
kept a hold check on the top of run ``signoff-top-2``, 28,990 on release
1.0's). The sign-off command times them because it reads copies of the
sequential views in which the gate's falling CLK to GCLK arc has no
condition. Every session that ``scripts/sta_read.tcl`` opens reads the same
copies (``scripts/free_gate_views.py``, written to ``build/liberty``) before
the constraints, so the gated registers are timed and also counted in the
mean clock arrival that picks the reference registers of the port budgets.
Earlier sessions read the kit's views and marked the held enables as unknown
after the constraints (``scripts/held_gates.tcl``). That timed the gated
registers, but the shift mode's ``clk_core`` reference came from the ungated
registers alone. On the layouts of run ``signoff-top-7`` the reference
arrival of the scan ports moved from 488.3 to 485.6 ps at SS and from 299.5
to 294.2 ps at FF with the copies, and every reference register of ``shift``
now equals the functional mode's. No worst slack, path across a lane pin or
scan count changed, and neither did any slack of the offset table. With the
copies, ``set_logic_dc`` on the held enables changes nothing, so the sessions
no longer apply it. The hand-off check still reads the kit's views and frees
the gates that way. It showed the fault and its cure: on release 1.0's views
it read the lane's shift hold at SS as 38.0 ps against the sign-off's 34.2
ps, and 34.2 ps once the gates were freed.

The flat sessions take the reference registers from every register of the
flattened design and from the router's extraction, so they pick other
registers than the top's sign-off, which reads the lanes by their Liberty
views and its own extraction. Each session's log gives its picks, on the
lines that start with ``reference``.

``hold_padding.py`` explains a hold-buffer share. It times a final layout with
the level's layout constraints at FF, assigns each buffer named ``hold<N>`` to
the worst hold path through it, and groups buffers and area by start clock,
end clock and the kind of pin at the end (a scan flip-flop's D or SI, a latch,
a synchronizer's first stage, an SRAM):

.. code-block:: sh

    python3 scripts/hold_padding.py --level top --lane-results LANE --top-results TOP

Inputs that must fail
---------------------

Each script was run once on a bad input kept in ``tests/cases/targets``, or
with a limit changed on the command line, from the project's root:

.. code-block:: sh

    python3 scripts/cell_targets.py --level lane --def tests/cases/targets/cells_bad.def
    python3 scripts/clock_targets.py --level lane --arrivals tests/cases/targets/arrivals_bad.tsv
    python3 scripts/clock_targets.py --level top --arrivals tests/cases/targets/arrivals_top_bad.tsv
    python3 scripts/clock_targets.py --level lane --insertion clk_core=250
    python3 scripts/ir_split.py --signoff-dir tests/cases/targets/signoff \
        --lane-def tests/cases/targets/ir_layout.def --top-def tests/cases/targets/ir_layout.def
    python3 scripts/ir_split.py --signoff-dir tests/cases/targets/signoff \
        --top-def tests/cases/targets/ir_layout.def
    python3 scripts/flat_timing.py --summaries tests/cases/targets/flat
    python3 scripts/flat_timing.py --top-results tests/cases/targets/top_unextracted
    python3 flow/common/hold_wires.py violations --report tests/cases/eco_route/violations.rpt \
        --touched tests/cases/eco_route/routed.txt --widened tests/cases/eco_route/widened.txt --free /tmp/free
    python3 flow/common/hold_wires.py violations --report tests/cases/eco_route/violations_cut.rpt \
        --touched tests/cases/eco_route/routed.txt --widened tests/cases/eco_route/widened.txt --free /tmp/free
    python3 scripts/eco_ndr_spacing.py --start-def tests/cases/eco_route/ndr_start.def \
        --eco-def tests/cases/eco_route/ndr_near.def --tech-lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
    python3 scripts/eco_ndr_spacing.py --start-def tests/cases/eco_route/ndr_start.def \
        --eco-def tests/cases/eco_route/ndr_start.def --tech-lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef

Every run printed the misses below and exited 1, except the first sorting of
the ECO routing's violations, which prints the count that stops the ECO's
routing (``left 3``) and exits 0, as in the flow.

==================== =============================================== ==========================================
Script               Input                                           Misses
==================== =============================================== ==========================================
``cell_targets.py``  ``cells_bad.def``: eight chains of one or two   ``lane_slvt`` 34.8%, ``lane_hold_buffers``
                     flops, each behind an SLVT buffer named         9.59%, ``lane_final_chains`` spread 50%
                     ``hold1`` to ``hold8``
``clock_targets.py`` ``arrivals_bad.tsv``: a lane with a late        ``lane_insertion`` 700 ps on clk_ring,
                     lockup latch, two registers 70 ps apart and     ``lane_skew`` 70 ps, ``lane_sram_offsets``
                     three SRAMs                                     +40 ps at an undeclared history bank and
                                                                     +5 ps at ``u_head1`` against its -35.4
``clock_targets.py`` ``arrivals_top_bad.tsv``: a top with two lanes, ``hierarchy_skew`` 140 ps over the top and
                     one of them without a clk_ring register         both lanes, two lanes where four are
                                                                     wanted, and clk_ring in one lane only
``clock_targets.py`` the routed lane, clk_core limit 250 ps          ``lane_insertion`` 282.2 ps, beside the
                                                                     lane's own offset misses (below)
``ir_split.py``      ``signoff``: reports of 0.42% and 2.7% on VDD   ``top_ir_drop`` 2.7%, ``ir_split`` 3.12%
``ir_split.py``      the same reports against the lane's real        ``lane_ir_drop``, the report was not made
                     ``6_final.def``                                 from that layout
``flat_timing.py``   ``flat``: -3.4 ps of hold in ``func`` at FF,    ``flat_timing`` four times
                     16 SE pins off 0 in ``func`` at SS, two reset
                     pin cases that depend on a synchronizer stage
                     in ``shift`` at SS, no summary of ``shift`` at
                     FF
``flat_timing.py``   ``top_unextracted``: four lanes under a top     ``flat_timing`` in all four sessions, the
                     whose SPEF holds one net                        timer stopping on ``clk_core`` and
                                                                     ``ring_in_valid`` without parasitics
``hold_wires.py``    ``violations.rpt``: six violations of the ECO   ``left 3``: a routed net's short and cut
                     routing, three of them effects of the widened   spacing miss, two held nets' spacing
                     clock wires                                     miss; ``held_a``, ``held_c`` and
                                                                     ``held_d`` to route again
``hold_wires.py``    ``violations_cut.rpt``: two entries without     stops: two violations not parsed
                     their bounding boxes
``eco_ndr_spacing``  ``ndr_near.def``: a rerouted M4 net 36 nm from  ``top_eco_ndr_spacing``: ``sig_a`` by
                     a clock wire whose rule wants 48 nm             ``clk_root`` on M4 at 36 nm
``eco_ndr_spacing``  ``ndr_start.def`` against itself                ``top_eco_ndr_spacing``: no rerouted net
==================== =============================================== ==========================================

The cases of ``hold_wires.py`` and ``eco_ndr_spacing.py`` belong to functional
ECO 1. Those scripts stay in the tree but are no longer part of the build, and
they run at the commit of release 1.2.1.

Results
-------

These are the checks' first results; the figures of the current release are
in ``runs/release-1.2.1.rst``. The lane was checked at its final stage (run
``lane-route-05``'s layout) and
the top at the final stage of its first routed build, with the lanes read flat
into it.

==================== ========================================== ==========================================
Key                  Lane                                       Top
==================== ========================================== ==========================================
insertion            clk_core 282.2 ps, clk_ring 128.8 ps       clk_core 532.5 ps, clk_fab 174.3 ps,
                                                                clk_ring 446.5 ps
skew                 clk_core 38.2 ps, clk_ring 5.4 ps          own registers: clk_core 77.4 ps, clk_fab
                                                                14.4 ps, clk_ring 6.5 ps
``hierarchy_skew``                                              each lane as alone, all registers:
                                                                clk_core **161.2 ps**, clk_ring 50.0 ps
SRAM offsets         head banks -34.8 and -34.6 ps (declared),  **8 of 9 beyond 15 ps**, from -22.5 to
                     **four undeclared beyond 15 ps**           +38.8 ps
SLVT                 12.2%                                      10.5%
hold buffers         4.38% (3073 buffers)                       **10.72%** (16,621 buffers)
final chains         8 of 1045 flops                            8 of 1663 or 1664 flops of its own
drop                 VDD 0.38%, VSS 0.336%                      **no sign-off report yet**
``ir_split``                                                    **cannot run** without the top's drop
``flat_timing``                                                 **func setup -262.4 ps at SS and -9.7 ps
                                                                at FF, shift hold -22.1 ps at FF**, all
                                                                else met
==================== ========================================== ==========================================

Figures in bold are misses. The lane's undeclared offsets are at three history
banks (``u_history_h0_b2`` +22.2 ps, ``u_history_h1_b1`` +22.6 ps,
``u_history_h1_b2`` +23.0 ps) and at ``u_link_h1_w1`` (+15.1 ps). The offset
record lists them as chance offsets, so they need either a declaration with
their loop or a leaf buffer nearer the mean.

At the top the lanes' own trees are as alone, but the lanes' clk_core pins are
reached at different times. The mean register arrival is 387 ps in
``u_lane1`` and 510 ps in ``u_lane3``, against 460 ps at the top's own
registers, which gives the 161.2 ps across the hierarchy.

The flat setup misses in ``func`` are all scan paths from the top's lockup
latches into the first scan flop of a lane. The top's SDC declares them false
with ``-to`` on the lanes' ``scan_in`` pins, which are endpoints only while the
lane is a macro, so in the flat netlist the exception matches nothing. The hold
miss in ``shift`` at FF is the acknowledge synchronizer of the ring stop in
``u_lane1`` (``ack_toggle`` to ``u_ack_sync.stage1``). In shift the clocks are
timed together, and at the top clk_ring reaches that flop 60 ps after clk_core
reaches ``ack_toggle``, while in the lane alone clk_ring comes about 130 ps
earlier than clk_core.
