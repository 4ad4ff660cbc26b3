===========================================================
top-place-02: write path in the middle, repair at placement
===========================================================

After top-place-01 the remaining top paths were long wires driven by small
cells that synthesis had chosen without any placement, so they were slow
mostly because nothing had buffered or sized them yet.

Cause
=====

Two things stood out in the reports. First, where the south pins stand decides
where whole blocks go: with the completion data at the east end, the mapping
FIFO's logic was placed 350 um from its macro and the packer followed it
(-309.6 ps from the FIFO into the packer). Second, the long nets were driven
through chains of BUFx2 cells of 110 to 145 ps each, which only timing repair
replaces.

::

   9     8   118   853 v load_slew15922/Y (BUFx2_ASAP7_75t_R)
   1    26   116  1080 v load_slew16081/Y (BUFx6f_ASAP7_75t_R)
   1    10   145  1225 v load_slew16082/Y (BUFx2_ASAP7_75t_R)

Fix
===

The write data pins now stand under the page buffers, the read data pins west
of them, and the command and completion data at the west end beside the
mapping FIFO and the sequencer. The handshakes, clocks and resets stand between
the read and write groups. The read-data bridge leaves through a register, so
that the beats reach the four stagings from a flop. After detailed placement
the top now runs setup repair on every failing end, legalizes again, and only
then writes the placed report.

Results
=======

Placed at SS as in top-place-01. The first column has the new pins without
repair, and the second adds the repair.

==================================== ============= =============
Figure                               pins only     with repair
==================================== ============= =============
clk_core WNS                         -680.7 ps     -383.9 ps
clk_fab WNS                          -6.3 ps       (not read)
TNS                                  -224,261 ps   -18,286 ps
Worst path inside the top            -354.6 ps     (not read)
Synthesized cells                    46,856        46,856
==================================== ============= =============

Not checked
===========

The per-clock figures of the repaired run were not read, because the lane's
views were being rebuilt at the time and the run was replaced by
top-place-03. Repair went by the worst end (the scan outputs of lane 3) and
stopped early, so top-place-03 has it work on every failing end.
No hold, clock tree or global route was run.
