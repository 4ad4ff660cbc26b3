====================================================================
top-route-08: staging regions, long nets and a setup-aware slew ECO
====================================================================

These runs take up the two misses of run ``signoff-top-2``: setup at SS on
lane 3's ``src_ready`` handshake, and nine pins over the slew limit. The
lane is that of run ``signoff-lane-2``. The final layout was built by the
committed flow, from a clean top folder up to detailed routing and from the
routed database for the ECO and the final stage, and judged with
``signoff run signoff/gcr_top.toml --only slack,electrical``.

Staging handshakes
==================

Staging 3 takes ``src_ready`` in the same cycle, and its feed logic had been
placed under lane 1. The path left lane 3's pin, ran 75 um down the channel
in front of staging 3's SRAM and then 200 um west to ``free_pointer[7]`` at
x = 225 um. The placer pulled the staging units' registers towards the
fabric and the sequencer in the middle of the strip, because nothing tied
them to the lane.

Global placement now holds each staging unit in a region in front of its
SRAM's pins, from the SRAM's keep-out 30 um into the channel and from the
SRAM's bottom edge up to the lane. A region holds the unit's registers and
the logic in their fan-in that reaches no other staging unit, about 5,200
cells and 850 um2 a unit (35% of the region). Lanes, SRAMs and pins are
found by query. The regions are released before repair and legalization.

Two trials failed first. With regions over the whole channel (40 um) and
kept through legalization, placed setup fell from -84 to -313 ps. The placer
keeps every other cell out of a region, so the page buffers' input logic,
the lockup latches and the lanes' output buffers lost the channel, and the
repair buffers on the staging units' own nets were legalized onto the few
rows left beside the regions. A 30 um region leaves 11 to 13 um of each
channel along the page buffer's pins, and releasing the regions before
repair lets new cells stand anywhere.

The table gives the setup slack of each lane's handshakes in ps, timed by the
router on the final layout with the SS parasitics of the sign-off run. The
slack from a lane output is that of its worst path into the staging unit.

==================== ============= ============= ============= ============= ============= =============
Layout, lane         ``src_ready`` ``dst_valid`` ``res_valid`` ``src_valid`` ``dst_ready`` ``res_ready``
==================== ============= ============= ============= ============= ============= =============
signoff-top-2, 0     76.5          88.5          130.2         128.3         251.3         244.0
signoff-top-2, 1     79.8          36.5          34.6          109.9         200.1         155.6
signoff-top-2, 2     15.2          127.9         58.1          92.2          102.7         137.1
signoff-top-2, 3     -4.8          26.8          45.0          108.8         139.2         120.7
this run, 0          72.4          87.3          149.0         150.8         244.8         227.0
this run, 1          71.0          25.9          29.9          100.6         173.9         115.6
this run, 2          57.9          29.2          26.8          111.0         147.2         124.3
this run, 3          47.7          66.8          127.6         63.3          216.2         163.2
==================== ============= ============= ============= ============= ============= =============

Every handshake meets the same cycle with at least 25 ps, so no placement
limit was found. The worst register path at SS is now at +23.2 ps, from the
fabric's read data bridge into ``u_fabric.rd_data[142]``.

Slew
====

The eight pins of one net were driven by an INVx1 over 131 um. The router's
delay calculation reads far less slew on such a net than sign-off does, so
neither the repair before the tree nor the ECO saw it. Placement repair now
buffers every net over 120 um by length before the tree (1,410 nets, 1,512
buffers), and the ECO makes the x1 and x2 drivers of nets over 100 um
larger. Each size step in the ECO is kept only where setup through the
driver, and through the nets that feed it, stays where it was or at the
15 ps margin. The INVx1 became INVx4, its paths being unconstrained.

The ninth pin was the first buffer on lane 0's ``ring_out_data[47]``. The
lanes' ring and scan outputs stand 95 to 130 um up the east edge of each
lane. The channels between the lanes have no rows, and at each of the three
inner channels the keep-outs of the SRAMs under the two lanes meet right
under the channel, so the first buffer stands 35 to 45 um past the mouth,
about 150 um of wire from the pin. A trial gave those nets twice the width
and spacing. Sign-off then read 13 pins over the limit, up to 480 ps and
453 ps even at FF, because the lane's driver sees more capacitance on the
wider wire, and global routing dropped the rule on 29 nets. It was taken out.
On the final layout no pin is over the limit, but the worst one is on the
same kind of net, lane 2's ``ring_out_data[35]`` at 316 ps against 320.

The ECO's buffering of the nets that the lanes drive had strung ten buffers
on lane 2's ``res_desc[19]``, which took the first round from -12.1 to
-47.3 ps and left the repair to the third round. Buffers that bring a
driver's paths below the slack they had before, or below the margin, are now
taken out again (21 here), and the first round ends met.

Figures
=======

=============================== ================= ==================
Figure                          ``signoff-top-2`` this run
=============================== ================= ==================
Placed setup (ideal clocks)     -83.8 ps          -61.7 ps
Placed wire length (HPWL)       0.961 m           1.062 m
Routed setup, before the ECO    -34.8 ps          -12.1 ps
Setup, func, SS                 -4.2 ps           met
Setup, func and shift, TT, FF   met               met
Hold, func and shift, SS        +32.6 ps          +35.8 ps
Hold, func and shift, TT        +17.7 ps          +22.0 ps
Hold, func and shift, FF        +9.5 ps           +13.1 ps
Pins over the slew limit, SS    9                 0
Worst slew, SS                  357 ps            316 ps
Cells                           86,461            85,294
Cell area                       11,688 um2        11,621 um2
Hold buffers                    15,775            14,445
Hold buffer area                11.1%             10.3%
Wire length (sign-off)          1.160 m           1.223 m
=============================== ================= ==================

The placed and routed setup figures are the router's own, with ideal clocks
at placement and its own extraction after routing. Cell and hold buffer
figures count standard cells without taps and fill.

Unchecked
=========

Only the slack, electrical, placement and routing checks were run, and
the last two pass. The two open rows of the
pending list for the top's setup and slew now match nothing and fail the
run until they are removed. The hold buffers stay over the 7% target. The
lanes' ring outputs have 4 ps of slew in hand at SS, and the lane's new
outline will move their pins and the macros under the channels.
