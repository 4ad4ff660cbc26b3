=============================================================
lane-route-10: ring port buffers at the pins, SRAM clock trim
=============================================================

Two changes to the lane, built as a working tree on commit ``f6f266b`` (then
committed unchanged as ``d0483e8``) and judged by a whole sign-off run of the
lane (``SIGNOFF PASS``, 29 checks):

* The port buffers of the ring and scan outputs stand beside their east pins
  as BUFx6f and are held (see ``top-route-10`` for the cause at the top), and
  the east pins keep to the lowest 20 um above the encode table.
* The routed-layout ECO trims the SRAM clock arrivals. In run
  ``signoff-lane-4`` the link bank ``u_link_h1_w2`` was clocked 15.7 ps after
  the mean register: the tree step aimed its chain at 289.6 ps from placement
  estimates, where the chain landed (290.9 ps), but the register tree came out
  some 14 ps faster after routing. Now, from the extracted wires, each SRAM
  clock pin more than 5 ps off its aim has the buffers of its own chain resized
  one at a time, the best change first, among BUFx4 to BUFx24::

     [INFO FLW-0814] u_history.u_history_h1_b1.u_macro/clk 289.6 ps against 281.8, now 282.2: ...
     [INFO FLW-0815] SRAM clock pins: 21 checked, 5 off by more than 5 ps trimmed

  A pin already on a single BUFx12f cannot come earlier this way
  (``u_history_h0_b2`` stayed 6.2 ps late).

============================== ============== ==============
Figure                         signoff-lane-4 lane-route-10
============================== ============== ==============
Setup, SS                      +22.9 ps       +21.9 ps
Hold, FF                       +10.5 ps       +13.6 ps
Worst undeclared SRAM offset   +15.7 ps       +6.6 ps
Head banks (declared -40)      -48 ps         -43.1, -34.6 ps
Hold buffers                   3.15%          2.43%
SLVT share                     15.1%          16.9%
clk_core insertion / skew      294.2 / 39.3   301.7 / 33.1 ps
Power                          133.1 mW       133.3 mW
============================== ============== ==============
