=========================================
signoff-top-4: whole sign-off, top
=========================================

The top on the lane of run ``signoff-lane-5``, with the lanes' ring outputs
buffered at their pins, every port buffered, the SRAM clocks trimmed and the
ECO's slew repair reading the routed wires (runs ``top-route-10`` and
``top-route-11``), was built from a clean checkout of commit ``3228ab1`` by
``make signoff SIGNOFF_FLAGS="--record -j 10"`` and run whole. It passes every
check::

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS gcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   slack setup/func/SS 0 ns (at least 0), scan_in[0] to scan_lockup_1/D
   slack hold/func/FF 0.012263 ns (at least 0), u_staging3.fetch_address[5]$_SDFF_PP0_/QN to u_staging3.fetch_address[2]$_DFF_P_/SI
   electrical slew/func/SS 0 pins over; worst rebuffer15402/A 0.2436 ns (at most 0.32)
   electrical port_buffers 0 ports meet logic with no buffer or pad between
   ir drop/VDD 2.1148 % (at most 2.5), 13.3 mV at u_lane2 (335.436, 254.181)
   ir drop/VSS 1.8878 % (at most 2.5), 11.9 mV at u_lane0 (113.676, 253.797)
   goals die_area_um2 2.0907e+05 (at most 2.091e+05)

The setup figure is 0 because the eight lockup latches behind the
``scan_in`` ports borrow time (up to 248 ps of the 370 ps for which they
stand open). Correction, read later from the run's own slack table
(``timing/func/SS/sta.tsv``): the worst path that borrows nothing keeps
+21.0 ps at SS (``u_lane0/res_valid`` to ``u_staging0.result_register[10]``);
the +34.6 ps first given here and in the table below was the worst of the scan
paths bounded by ``set_max_delay`` alone.
``record`` wrote the figures into ``runs/signoff.csv``.

=============================== ============== ==============
Figure                          signoff-top-3  signoff-top-4
=============================== ============== ==============
Slew pins over, SS              14             0 (worst 244 ps)
Port buffers                    m_axi_arready  all
Hold, FF                        +11.7 ps       +12.3 ps
Worst path without borrowing    +34.5 ps       +34.6 ps
Static drop VDD / VSS           2.11 / 1.89%   2.11 / 1.89%
DRC                             not reported   pass
Power                           651.2 mW       651.9 mW
=============================== ============== ==============
