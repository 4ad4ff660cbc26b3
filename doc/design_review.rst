=============
Design review
=============

The plan was reviewed before design work by reading it against the
requirements, and the specification carries every fix below. A second reading
of the plan added the cases D1 to D5, and a reading of the lane's floorplan at
66% utilization added F1 to F4. Each row names the test or run that
covers it; the benches' runs are listed in *Verification*.

========= ===================================================== ========= ============================================================== ==============================================
Case      Failing case                                          Severity  Fix, or reason for none                                        Covered by
========= ===================================================== ========= ============================================================== ==============================================
R1        No SRAM has a write mask, so a 64-bit write of one    serious   Link entries of a bank lie four to a word in position order    lane bench ``lane_runs`` (distance 1, length
          16-bit link entry wipes its neighbours, and a                   and each walker writes the word whole from its merge           258, copies nearer than 8 bytes) and the
          read-modify-write needs a fifth access in the                   register. History is written from an 8-byte assembly register  workload runs
          walker's four-cycle slot. A literal or a copy nearer            that also supplies copy sources nearer than 8 bytes.
          than 8 bytes cannot be written to history alone.
R2        Zero units recompress to a few dozen bytes, so a      serious   A page is closed at 128 units, when the next unit does not     top bench ``top_zero`` with ``cpl_ready``
          page holds over 300; the 257th update finds the                 fit, and after a command's last unit.                          held low for a long stretch
          256-entry mapping FIFO full and the packer deadlocks.
R3        An incompressible host unit takes up to 4,610 bytes   serious   The input slot is a ring refilled as the decoder frees words,  lane bench ``lane_host_forms``; top bench
          of fixed-Huffman stream, more than the 4 KiB input              the decoder takes stored blocks, and units over 4,624 bytes    ``top_errors`` (over-length unit)
          slot, and a stored host block cannot be decoded by a            are rejected without a fetch.
          fixed-Huffman-only decoder.
R4        The lane's macro columns were taller than the lane.   serious   Four columns in two facing pairs; the encode, decode and       floorplan check (column heights against the
                                                                          histogram tables under the east pair.                          outline) and the placed lane
R5        Static drop judged at TT hides about 23% more drop    serious   Power and drop are judged at SS.                               sign-off ``ir`` at both levels
          at SS.
R6        The top's drop share fails with bumps as single       serious   0.5% in the lane and 2.5% at the top, bumps at most 50 um      sign-off ``ir`` at both levels with the bump
          points, and the lanes' M6 pins never cross the top's            apart modelled as points on the M9 straps under each pad, and  model as the power sources
          M8 straps.                                                      M7 straps over the lanes join M6 to M8.
R7        A fabric reset alone abandons AXI bursts that the     serious   The manager keeps its owed-beat and outstanding counts,        top bench reset run with ``rst_fab_n`` at W
          fabric router still holds, so later data lands in               sends owed beats with WSTRB 0, drops old responses and only    beat 40 and reads outstanding, then a command
          the old page.                                                   then raises ``cmd_ready``; lost units fail with ``lost``.      in the first cycle after release
R8        A stored unit's history half could be overwritten     serious   A history half is freed only after its unit's stored copy.     lane bench ``lane_incompressible``
          by unit N+2 while unit N is copied out.
R9        Heads and histogram keep stale contents through a     serious   The post-reset sweep clears both head banks and the histogram  lane bench core-reset run (mid-unit reset,
          core reset and start random at power-on.                        before ``src_ready`` rises; a failed unit clears its           then a unit at once); gate simulation from
                                                                          histogram half; candidates at or after the position are        random and all-ones starts
                                                                          rejected.
R10       The histogram cannot count at 8 bytes a cycle.        minor     Expansion runs at one byte every two cycles, under the other   the workload runs
                                                                          unit's matching.
R11       The throughput target had no margin.                  minor     A position takes only the cycles its sub-chains need, and the  the workload runs' ``FIGURE`` lines
                                                                          half switch costs no cycle.
R12       The loop budget left out the 5% late derate.          minor     The budget is 400 ps of library delay.                         placed timing of both loops at SS
D1        A core reset alone leaves a write burst half sent;    serious   The manager runs the same drain after a core reset as after a  top bench core-reset run in mid-burst
          the next page's first beats complete the old burst.             fabric reset and keeps the bridges closed until it ends.
D2        A fabric reset clears the command and completion      serious   Both bridges keep their contents through a fabric reset alone; top bench fabric-reset runs
          bridges, losing accepted commands and released                  commands taken by a core that is then reset are completed with
          updates.                                                        the aborted bit.
D3        A page needs four write bursts, but updates were      serious   Updates of a page are released only after all four responses   top bench run with an error response on one
          released on one response, whatever its status.                  are OKAY; otherwise its units fail with ``axi_error``.         burst of a page
D4        A fabric reset withdraws AXI requests that the        serious   AW, W and AR output registers keep VALID and payload through   top bench fabric-reset runs, AXI rule checks
          router has not accepted, against the AXI rule that              the reset until accepted.                                      in the memory model
          VALID stays until READY.
D5        A stored copy and the single output slot stall the    serious   A 64-word FIFO behind the bit packer holds the next unit's     lane bench ``lane_incompressible`` and the
          finder, so incompressible units miss 0.25 bytes a               words while a stored copy is sent; the top drains a slot in    workload runs
          cycle.                                                          about 130 cycles.
F1        In the 102.2 um lane the decoder follows the source-  minor     Every gate between the decode table's read data and its        ``3_place_loops.rpt`` and ``6_final_loops.rpt``
          word pins and stands 15 to 28 um behind the decode              address is moved in front of its pin edge after global         (run ``lane-route-09``), sign-off ``slack``
          table, and the decode loop drops from 82.2 to 46.7 ps           placement: the loop keeps 72.2 ps, its farthest gate 15.3 um
          at SS in the flow's extraction.                                 from the edge.
F2        The specification put the decoder at the decode       minor     The loop report gives each loop's reach from the pin edge, and ``6_final_loops.rpt``
          table's pin edge, which no lane had met.                        the specification quotes it.
F3        The middle page buffers snap to 3.956 um apart        minor     Pages east of a back are placed one site further, and the      floorplan check ``sram_gaps``
          beside the narrower lanes, under their two 2 um                 floorplan check holds every pair of SRAMs side by side to both
          keep-outs.                                                      keep-outs.
F4        The README and the sign-off record still gave the     minor     Both are written again from the sign-off run of the new lane.  sign-off ``goals`` (``die_area_um2``) and
          109.2 um lane (24,679 um2, over the 23,400 um2                                                                                 ``record``
          goal).
========= ===================================================== ========= ============================================================== ==============================================

Functional ECO 1
================

The tag in unit header bytes 12 and 13 (release 1.2) was reviewed before the
patch was laid out, by working the packer's pipeline through the cases below
on the patched RTL and on release 1.1's, with a probe copy of the top bench
that read back every header in DRAM and watched the packer's header against a
copy of the command queue. The probe found no header with a wrong tag on the
patched RTL and 65 of 66 wrong on release 1.1's. Rows E1 to E10 give the
outcome and the run of the top bench that now covers each case.

========= ===================================================== ========= ============================================================== ==============================================
Case      Failing case                                          Severity  Fix, or reason for none                                        Covered by
========= ===================================================== ========= ============================================================== ==============================================
E1        The last unit of one command and the first of the     serious   None needed. The pop is in DECIDE on the end entry; the packer top bench ``top_switch`` (the least gap of 2
          next in flight together: a header could take the                then spends a cycle in NEXT, where ``command_head`` still      cycles is reached three times, counted by
          old tag, or the new one too early.                              shows the old command but is not used, and loads the new one   ``make switch-gap`` in the patched copy)
                                                                          at the next DECIDE, two or more cycles before HEADER.
E2        A command ended by a list error on a later list       minor     None needed. Units taken before the error are placed under the top bench ``top_list_error`` with
          read places some units first.                                   same queue head, and the end entry pops it.                    ``+list_beat=2`` (four units placed)
E3        A core reset in mid-command could leave a page of     serious   None needed. Queues, ``command_head``, packer and page buffers top bench ``resets`` run (the end-of-run
          the dead command in DRAM with a stale tag.                      reset in the same cycle; a page already in DRAM holds its own  header walk reads the cut page of command 98)
                                                                          command's tag and its units get no mapping update.
E4        A fabric reset in mid-command drops the page being    minor     None needed. The core side and ``command_head`` are untouched, top bench ``resets`` and fabric-reset runs
          written; later pages could take a stale tag.                    and later pages carry their own tag.
E5        A unit failed after its header slot was counted (a    minor     None needed. The header in DRAM carries the right tag and the  top bench ``top_basic`` with ``axi_errors``
          write error on its page).                                       unit is reported failed, as in release 1.1. A lane fault
                                                                          cannot arrive after the result.
E6        A page buffer sent again after a reset or drain       minor     None needed. The writer reads only rows that the packer wrote  top bench ``resets`` run
          could carry an older page's headers.                            for the page and sends the rest as zeros.
E7        Tag 0 cannot be told from a release 1.1 header, and   minor     The engine writes the tag as given. The specification leaves   none (a rule for firmware)
          the 16-bit tag wraps.                                           tag 0 and ordering across the wrap to firmware.
E8        The ordering rule seemed to cover a victim copy in    minor     The specification now says that it orders copies in pages that none (wording)
          a page that the host path wrote, whose host header              the engine wrote.
          has no tag.
E9        The first patch changed the RTL alone: the model,     serious   The model writes the tag, the cases were regenerated with tags top bench, all seven runs, on the patched RTL
          cases and bench still expected zeros, so the bench              of two distinct non-zero bytes, and the bench compares bytes   (passes) and on release 1.1's (every run
          failed 5 of 5 runs.                                             12 to 15 of every header in DRAM with the issued tag.          fails on byte 12 or 13)
E10       Records, counts, page layout and throughput could     serious   None needed. Records and pages match exactly apart from the    top bench ``workload`` run (1.0128 and 0.252
          move with the header.                                           tag bytes, and throughput is unchanged.                        bytes a cycle, as in release 1.1)
========= ===================================================== ========= ============================================================== ==============================================
