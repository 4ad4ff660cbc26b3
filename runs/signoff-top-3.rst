=========================================
signoff-top-3: whole sign-off, top
=========================================

The top on the lane of run ``signoff-lane-4``, with the lanes at 102.2 um in
a row along the north edge, the grid 1 um clear of the lanes, the staging
units held in front of their SRAMs during global placement, long nets
buffered by length, the ECO's setup-aware slew repair, the SRAM and lane
clock pins hung by arrival and the scan exceptions by mode, was built from a
clean checkout of commit ``1b1b45a`` by ``make signoff SIGNOFF_FLAGS="--record
-j 10"`` and run whole. Setup and hold are met in both modes at every corner,
and the static drop is within the top's share, but the electrical check
fails::

   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 14 pins over; worst wire43465/A 0.4754 ns (at most 0.32), u_lane0/ring_out_data[38] 0.425 ns (at most 0.32)
         fail slew/func/TT: 6 pins over; ...
         fail slew/func/FF: 4 pins over; ...
         fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axi_arready
   PASS  slack        45 of 45 items passed
   PASS  rtl, lvs, macros, constrained, clocks, exceptions, sdc, power, gatesim,
         routing, ir, mutants, levels, goals (and the earlier groups)
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The disk filled while the run wrote its last report, so its ``report.json``
is empty and the verdict line was not printed. The ``drc`` group had not
reported by then. Every other group's line is in the run's log as above.

Timing, from the run's reports: worst setup +34.5 ps at SS in the functional
mode (shift +9.5 ns), worst hold +11.7 ps at FF (shift +72.1 ps). The static
drop is 13.3 mV on VDD (2.11%) and 11.9 mV on VSS (1.89%) against 2.5%, and
with the lane's 0.32% and 0.34% the two levels take 2.43% and 2.23% of the
3% budget.

Six of the fourteen slew pins are the lanes' own ring pins (five outputs and
one input). Each ring output runs about 90 um down the 8.64 um
channel between two lanes, where no row stands, and reaches its first buffer
in the strip; the staging and page-buffer SRAMs under the lanes leave no rows
at the channels' mouths either. A trial with rows in the channels (4.6 um,
tapped at both ends) let the repair put buffers there but cost 150 ps of
setup in the ECO's extraction, and was not kept. The other eight are repair
buffers on long nets (wire43465/A at 475 ps). ``m_axi_arready`` lost its port
buffer in the routed-layout ECO. All are listed in ``signoff/pending``.

Own checks on this layout: hold buffers 3.37% of the top's cell area (10.74%
in run ``signoff-top-2``), SLVT 12.8%, insertion clk_core 513.6 ps, clk_fab
214.1 ps, clk_ring 378.4 ps, skew across the hierarchy 56.9 ps (clk_core) and
43.7 ps (clk_ring), every top SRAM within 15 ps of its registers, eight chains
of 1,663 to 1,664 flops. Flat timing of the top with its lanes passes in
both modes (functional setup met at SS, worst path +17.8 ps, hold +10.3 ps at
FF; shift hold +12.6 ps at FF), with ``scan_en`` at the mode's value on all
46,746 SE pins and 29,006 SI pins checked for hold in shift. The IR split
check could not run without the run's report.

=============================== ============== ==============
Figure                          signoff-top-2  signoff-top-3
=============================== ============== ==============
Setup, SS                       -4.2 ps        +34.5 ps
Hold, FF                        +9.5 ps        +11.7 ps
Slew pins over, SS              9              14
Port buffers                    met            m_axi_arready
Static drop VDD / VSS           1.72 / 2.25%   2.11 / 1.89%
Hold buffers                    10.74%         3.37%
Power                           650.6 mW       651.2 mW
=============================== ============== ==============
