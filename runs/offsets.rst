=====================================
Clock offsets at the lane's SRAM pins
=====================================

No scheduled offset is used in the lane. Every SRAM clock pin is taken off
the tree before it is built and then driven by a leaf buffer of its own,
which is fed from the same tree level as the register leaves around it
(``flow/common/cts_finish.tcl``). The SRAMs are therefore clocked with their
registers, and the only offsets are what the tree leaves by chance.

Reports gave no reason for an offset. After routing, every path into and out
of the two one-cycle loops meets setup at SS with at least 17 ps, and hold at
FF with at least 22 ps, so an offset would only have moved slack from one side
of a macro to the other and added hold buffers at FF and in shift.

The table gives each macro's clock arrival against the mean register arrival
of ``clk_core`` (positive is later), and the worst slack of paths into the
macro (address, write data and enables) and out of it (read data), at SS and
FF in the functional mode. Figures come from the routed lane with its own
extraction (run ``lane-route-03``). Paths through a macro rest on its typical
timing view, derated by 10% each way, so they are estimates.

================================ =========== ======= ========= ========= ======== ========
Macro                            Loop        Offset  Setup in  Setup out Hold in  Hold out
                                             SS, ps  SS, ps    SS, ps    FF, ps   FF, ps
================================ =========== ======= ========= ========= ======== ========
``u_front_end.u_decode_table``   decode step     5.5      34.0      34.5     25.7    180.3
``u_front_end.u_histogram``                      1.8      85.0      92.5     33.3    158.2
``u_history.u_history_h0_b0``                    8.8      72.0      72.1     34.3    224.0
``u_history.u_history_h0_b1``                    8.6      57.1      80.8     33.7    214.4
``u_history.u_history_h0_b2``                    9.5      40.9      89.0     32.1    210.8
``u_history.u_history_h0_b3``                   11.6      41.8      61.6     23.9    205.4
``u_history.u_history_h1_b0``                    8.2      63.5      78.2     36.8    223.7
``u_history.u_history_h1_b1``                    8.0      68.6      85.5     35.1    213.6
``u_history.u_history_h1_b2``                    9.1      66.1      87.2     34.9    207.1
``u_history.u_history_h1_b3``                   10.8      46.3      66.7     24.8    200.8
``u_match_finder.u_head0``       chain step      5.0      86.1      16.9     24.8    178.9
``u_match_finder.u_head1``       chain step      4.5      85.2      17.7     26.3    178.2
``u_match_finder.u_link_h0_w0``  chain step     -0.8      16.9      47.7     22.7    200.9
``u_match_finder.u_link_h0_w1``  chain step      3.0      69.4      87.9     32.2    195.7
``u_match_finder.u_link_h0_w2``  chain step     16.2      84.2      64.4     23.4    197.1
``u_match_finder.u_link_h0_w3``  chain step      5.9      88.7      45.6     22.4    201.4
``u_match_finder.u_link_h1_w0``  chain step     -5.9      70.4      76.9     22.7    190.9
``u_match_finder.u_link_h1_w1``  chain step     11.6      76.1      74.7     23.1    190.8
``u_match_finder.u_link_h1_w2``  chain step     15.2      66.5      71.8     24.0    185.2
``u_match_finder.u_link_h1_w3``  chain step      6.2      65.2      72.6     22.8    202.9
``u_table.u_encode_table``                       4.0      49.0      95.5     32.8    177.4
================================ =========== ======= ========= ========= ======== ========

The head banks feed the chain step (a head read into the link address), so
they are listed with it. The largest chance offset is 16.2 ps, well inside
the lane's skew limit, and none is declared.
