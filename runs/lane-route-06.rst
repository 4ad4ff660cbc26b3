=======================================================
lane-route-06: 25 fF on the ring and scan outputs
=======================================================

The first whole sign-off of the top found 35 nets from the lanes' ring
outputs over the 320 ps slew limit (run ``signoff-top-1``): each ring
output drives the next lane's ring input across a channel and a lane's
width, about 118 um, while the lane had been built for 10 fF. The lane now
takes 25 fF on its ring and scan outputs, in both modes' SDC and in its
sign-off configuration.

The lane rebuilt with it passed every sign-off check but one::

   fail setup/func/SS: -0.002422 ns (at least 0), u_front_end.u_decoder.window_count[0]$_SDFF_PP0_/QN
        to u_front_end.u_decode_table.u_macro/addr_in[2]; 1 of 18350 endpoints miss

That is the decode step's loop, from the window count into the decode
table's address. The flow's own extraction after the ECO read +22 ps on the
same layout, so the ECO, which repairs setup to the flow's reading, had left
it alone.

With the ECO repairing setup to 25 ps in hand, sign-off missed by 7.4 ps on
the same loop, now from the table's read data back to its address::

   fail setup/func/SS: -0.007374 ns (at least 0), u_front_end.u_decode_table.u_macro/rd_out[12]
        to u_front_end.u_decode_table.u_macro/addr_in[2]; 1 of 18350 endpoints miss

The last cell before the address pin was a hold buffer (``hold13390``,
58 ps at SS) that the ECO's hold round had put there with 10 ps of hold in
hand. The address pins of the fakeram views want about 50 ps of hold, and
the short paths into that pin come from the decoder's own registers. The
ECO now keeps 5 ps of hold and repairs setup to 40 ps in hand. The slack and
electrical groups then passed alone (setup +38.8 ps, hold +14.5 ps), and
that layout is the lane of run ``signoff-lane``.

================================ ============== ============== ==============
Figure                           ECO 0 / 10 ps  ECO 25 / 10 ps ECO 40 / 5 ps
                                 (setup / hold)
================================ ============== ============== ==============
Setup, flow's extraction         +22.1 ps       +28.8 ps       +36.3 ps
Setup, sign-off (func SS)        -2.4 ps        -7.4 ps        +38.8 ps
Hold, sign-off (FF)              +14.5 ps       +14.5 ps       +14.5 ps
Router violations after the ECO  0              0              0
================================ ============== ============== ==============
