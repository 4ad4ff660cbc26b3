=====================================================
lane-route-08: the lane at 102.2 x 226 um
=====================================================

The locked limits now hold the lane's outline to at most 23,400 um2, its
placed cells at 66% utilization with the macros and the frozen floorplan's
keep-outs. The 109.2 x 226 um lane (24,679 um2) filled 55.7% of its rows,
because the tap step dropped every row piece under 14 um and the two 20 um
channels were kept wide enough for 16 um rows.

The tap step places a tap cell at both ends of every row piece that it keeps,
and the channel rows are covered by them. With the row minimum at 10 um the
channels shrink to 16.5 um, whose rows are 12.4 um wide, and nothing else in
the floorplan moves. The early sign-off run judged the taps of all 31,496
cells and passed.

The decode loop lost margin. Its gates followed the source-word pins into
the strip under the west pair, 15 to 28 um behind the decode table, and the
loop's slack in the flow's final extraction fell from 82.2 ps in the old
lane to 46.7 ps. Run ``lane-route-09`` moves them.

========================== ================ ================
Figure                     lane-route-07    lane-route-08
                           (109.2 um)       (102.2 um)
========================== ================ ================
Die area                   24,679 um2       23,097 um2
Rows                       9,952 um2        8,380 um2
Utilization (placed)       55.7%            66.1%
Placed WNS (ideal clocks)  -192.6 ps        -213.6 ps
Final WNS, flow extraction +27.1 ps         +36.6 ps
Decode loop, final         +82.2 ps         +46.7 ps
Link loops, final          +78.5 to +140.2  +67.7 to +138.9
Router violations          0                0
========================== ================ ================
