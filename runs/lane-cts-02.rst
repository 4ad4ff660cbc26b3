==============================================
lane-cts-02: SRAM clock chains hung by arrival
==============================================

The lane of run ``signoff-lane-2`` had two link banks clocked 18.7 and
19.0 ps after the mean ``clk_core`` register with no declared offset, and the
head banks 48.7 and 47.8 ps before it against the -22 ps in the offset record.
Each SRAM leaf buffer hung on the feed of the register leaf nearest the pin,
chosen by distance alone, and the head banks' buffers one tree level higher.
A leaf's feed could lie far from the pin, and one level of the tree is about
40 ps, so neither choice knew where the pin would land.

Cause and fix
=============

Every SRAM clock pin now hangs on a chain of buffers of its own, tried from
the feeds of the three nearest register leaves and every tree net above them,
with one or two buffers more and with the last buffer in four sizes near the
aim (``flow/common/cts_finish.tcl``). Each trial is timed with placement
parasitics, and the chain whose pin arrival lies nearest the mean register
arrival stays. The mean is taken in the same trial, because the first version
took it once: chains started at the clock port slowed the whole tree by 48 ps,
and the SRAMs hung before them ended 27 to 52 ps early after routing. The port is
now never a start, and a second pass hangs again every pin that has moved more
than 5 ps off its aim. The head banks aim at 40 ps before the mean
(``SRAM_EARLY_OFFSET``).

The head banks still need their early clock. On the lane of run
``signoff-lane-2`` their read path into ``resolve_tested`` kept 47.7 ps of
setup at SS with the banks 48.7 ps early, so it would miss by about 1 ps with
them on time. At -43 ps it keeps 37.6 ps (``u_head0``) and 48.0 ps
(``u_head1``), and the paths into them 107.4 and 120.1 ps.

Results
=======

SS, the final lane with its own extraction (``make lane-targets``), offset
against the mean ``clk_core`` register; the offset record has the figures from
sign-off's extraction.

============================= ========== ==========
SRAM                          before, ps after, ps
============================= ========== ==========
``u_decode_table``            +0.5       -3.9
``u_histogram``               +12.4      -1.8
``u_history_h0_b0`` .. ``b3`` +8.7 to    -1.0 to
                              +12.4      +3.7
``u_history_h1_b0`` .. ``b3`` +3.7 to    -5.7 to
                              +12.2      +2.7
``u_head0``                   -48.7      -44.7
``u_head1``                   -47.8      -46.0
``u_link_h0_w0`` .. ``w3``    +1.0 to    -9.4 to
                              +18.7      -2.4
``u_link_h1_w0`` .. ``w3``    +3.1 to    -6.9 to
                              +19.0      +3.7
``u_encode_table``            +12.3      -2.0
============================= ========== ==========

======================================= ============== ==============
Figure                                  before         after
======================================= ============== ==============
``clk_core`` insertion                  279.2 ps       278.2 ps
``clk_core`` mean register arrival      260.2 ps       267.2 ps
``clk_core`` skew                       27.6 ps        25.8 ps
``clk_ring`` insertion, skew            119.1, 5.4 ps  119.5, 5.4 ps
Setup WNS, SS (sign-off, slack)         +21.8 ps       +19.9 ps
Hold WNS (sign-off, slack)              +14.5 ps       +13.6 ps
======================================= ============== ==============

The lane's clock checks all pass, and the sign-off command's slack and
electrical checks pass (run with ``--only slack,electrical``). The lane was
built from the placement of run ``signoff-lane-2``, which the committed flow
reproduces, and its clock tree step was run again from the committed scripts
with the same database as result. No whole sign-off run was made.
