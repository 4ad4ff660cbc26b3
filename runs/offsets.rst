=====================================
Clock offsets at the lane's SRAM pins
=====================================

Two offsets are scheduled in the lane, one at the clock pin of each head
bank (``u_match_finder.u_head0`` and ``u_head1``). Every SRAM clock pin is
taken off the tree before it is built and then driven by a leaf buffer of its
own (``flow/common/cts_finish.tcl``). That buffer is normally fed from the
same tree level as the register leaves around it, so the SRAM is clocked with
its registers. The head banks' buffers are fed from one level nearer the root
(``SRAM_EARLY_PATTERN`` in ``flow/lane/config.mk``), which clocks them about
35 ps before the mean register arrival at SS.

The offset serves the chain step. A head read feeds the first candidate
compare, which ends at ``u_match_finder.resolve_tested`` after about 430 ps of
logic. With the head banks clocked with their registers, that path missed
setup at SS by 5.9 ps in run ``lane-route-04``. The paths into the head banks
(the bucket address from the hash feeder, the insert data) had over 80 ps to
spare, and the head banks are in no one-cycle loop of their own, so the offset
costs no loop any time. It comes back as hold on the read data at FF, where
186 ps remain.

The table gives each macro's clock arrival against the mean register arrival
of ``clk_core`` (positive is later), and the worst slack of paths into the
macro (address, write data and enables) and out of it (read data), at SS and
FF in the functional mode. Figures come from the routed lane with its own
extraction (run ``lane-route-05``). Paths through a macro rest on its typical
timing view, derated by 10% each way, so they are estimates.

================================== =========== ======= ========= ========= ======== ========
Macro                              Loop        Offset  Setup in  Setup out Hold in  Hold out
                                               SS, ps  SS, ps    SS, ps    FF, ps   FF, ps
================================== =========== ======= ========= ========= ======== ========
``u_front_end.u_decode_table``     decode step     3.1      31.5      51.7     30.5    191.1
``u_front_end.u_histogram``                       12.7      85.8      85.8     30.8    159.6
``u_history.u_history_h0_b0``                     14.0      44.7      28.7     35.0    227.7
``u_history.u_history_h0_b1``                     10.9      48.9      39.3     32.4    219.6
``u_history.u_history_h0_b2``                     22.1      64.4      28.6     31.5    216.2
``u_history.u_history_h0_b3``                      5.1      30.1      25.3     25.6    212.3
``u_history.u_history_h1_b0``                     13.7      54.8      28.5     33.6    224.3
``u_history.u_history_h1_b1``                     22.5      57.0      26.6     32.6    224.5
``u_history.u_history_h1_b2``                     22.9      58.6      26.9     30.8    219.8
``u_history.u_history_h1_b3``                      3.7      50.4      27.4     24.4    206.5
``u_match_finder.u_head0``         chain step    -34.9      87.5      12.0     22.2    188.7
``u_match_finder.u_head1``         chain step    -35.4      85.1      14.7     22.5    186.0
``u_match_finder.u_link_h0_w0``    chain step     12.0      72.9      41.2     23.3    197.3
``u_match_finder.u_link_h0_w1``    chain step     13.1      89.5      63.8     22.2    205.7
``u_match_finder.u_link_h0_w2``    chain step      7.5      59.5      58.6     26.5    198.6
``u_match_finder.u_link_h0_w3``    chain step      8.3      74.3      48.5     23.1    196.6
``u_match_finder.u_link_h1_w0``    chain step     11.8      41.2      66.2     27.5    195.8
``u_match_finder.u_link_h1_w1``    chain step     15.0      96.2      78.1     23.1    203.7
``u_match_finder.u_link_h1_w2``    chain step      5.2      76.3      83.9     22.2    191.2
``u_match_finder.u_link_h1_w3``    chain step      8.6      65.8      57.1     19.3    195.1
``u_table.u_encode_table``                        10.6      78.8     123.0     26.4    178.4
================================== =========== ======= ========= ========= ======== ========

The head banks feed the chain step (a head read into the link address and the
first compare), so they are listed with it. Their read paths keep only 12 ps
at SS, which is the cost of the same 430 ps of logic. Apart from the two
declared offsets, the largest chance offset is 22.9 ps, inside the lane's skew
limit.
