===============================================================
top-route-10: lane ring outputs buffered at their pins
===============================================================

In run ``signoff-top-3`` the top failed its electrical check on 14 pins over
the 320 ps slew limit at SS. All 14 sat on the nets from one lane's ring
outputs to the next lane's ring inputs. The lane's ring registers stand near
its south edge and its ring outputs leave on the east edge 90 to 122 um up,
so each output's port buffer stood beside its register and drove 135 um of
wire inside the lane (the lane view gave ``ring_out_data[38]`` 25.4 fF of its
own) and then about 110 um down the rowless 8.64 um channel between two
lanes. Repair buffers cut into those nets were legalized wherever rows stood,
one 105 um away in the west column (``wire43465``, 475 ps at its input).

Changes, built as a working tree on commit ``f6f266b``:

* Lane: after global placement the port buffers of ``ring_out_*`` and
  ``scan_out*`` are moved beside their pins, made BUFx6f and held; the east
  pins keep to the lowest 20 um above the encode table (89.4 to 108.2 um), so
  that the longest channel net (about 110 um) stays under the top's 120 um
  limit for buffering by length. The view now gives ``ring_out_data[38]``
  0.22 fF and 125 ps of transition at 46 fF (285 ps before).
* Both levels: a port that lost its own buffer in a repair gets one again
  after placement and in each ECO round (``m_axi_arready`` had met an AND2
  straight from the port after timing-driven global placement).
* Both levels: the ECO trims SRAM clock arrivals from the extracted tree (see
  ``lane-route-10``); at the top six of the nine were resized.

Sign-off, ``slack`` and ``electrical`` only, at SS, TT and FF in both modes::

   FAIL  electrical   7 of 14 items passed
         fail slew/func/SS: 1 pins over; worst load_slew30850/A 0.3544 ns (at most 0.32)
   PASS  slack        45 of 45 items passed

=============================== ============== ==============
Figure                          signoff-top-3  top-route-10
=============================== ============== ==============
Slew pins over, SS              14             1
Worst slew, SS                  475 ps         354 ps
Port buffers                    m_axi_arready  met
Hold, FF                        +11.7 ps       +12.3 ps
=============================== ============== ==============

The one pin left is the end of a 236 um route between two repair buffers
77 um apart on either side of the middle page buffers: the router went round
them in a detour. The ECO did not see it, because it read loads only where the
driver's own slew passed half the limit, and this net's BUFx12f read 37 ps at
its pin. Run ``top-route-11`` takes that up.
