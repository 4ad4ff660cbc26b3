=====================================================
lane-route-09: decode loop gates at the table's edge
=====================================================

In run ``lane-route-08`` the decoder followed the source-word pins, and the
gates of the decode loop (the table's read data through the bit window back
to its address, all combinational) stood 15 to 28 um behind the decode
table. After global placement every gate that lies both downstream of the
table's read data and upstream of its address, 166 of them, is now moved in
front of the table's pin edge, at the middle of the pins the loop uses, and
detailed placement finds their sites::

   [INFO FLW-0712] u_front_end.u_decode_table.u_macro: 166 loop gates moved to (63.498, 15.146)

The loop report gives each loop's reach, the distance of its farthest gate
from the macro's pin edge, after placement and after the final extraction.

========================== ================= =================
Figure                     lane-route-08     lane-route-09
========================== ================= =================
Decode loop, placed        -13.0 ps          -18.5 ps
Decode loop, final         +46.7 ps, 36.5 um +72.2 ps, 15.3 um
Link loops, final          +67.7 to +138.9   +70.8 to +151.7
Final WNS, flow extraction +36.6 ps          +36.6 ps
Utilization (placed)       66.1%             66.1%
========================== ================= =================

The placed figure is worse, because the repair after placement had not yet
resized the moved gates. The whole sign-off run of this lane
(``signoff-lane-3``) passed every check but ``record``, whose figures were
those of the 109.2 um lane: setup +40.6 ps at SS, hold +14.3 ps, static drop
0.42% on VDD and 0.39% on VSS against 0.5% (0.32% and 0.34% before, at the
lower density), and the outline goal at 23,097 of 23,400 um2.
