=================
Integration notes
=================

The engine is delivered as one top block, ``gcr_top``, that holds four copies
of the hardened lane ``gcr_lane``. Chip integration sees only the top. This
note says what the top needs from its surroundings and what the lane needs
from the top.

The top in the chip
===================

The top is a 3:2 rectangle. The AXI4 manager, command and completion ports
and the core and fabric clocks and resets are on the south edge, where the
fabric router abuts. The ring, the ring clock and reset, and the scan ports
are on the west edge, because the next ring stop is across the die.

================ ===================================================================
Item             What integration must provide
================ ===================================================================
clk_core         1.35 GHz from the controller PLL, on the south edge
clk_fab          1.0 GHz, asynchronous to clk_core, on the south edge
clk_ring         200 MHz, asynchronous to both, on the west edge
Resets           each reset low for at least 40 ns with every clock running; the
                 three together only at power-on (see the specification, Resets)
AXI4 subordinate in-order responses on ID 0; it must not be reset with rst_fab_n
                 alone, since the manager finishes owed beats after such a reset
Port timing      400 ps of input and output delay on the south ports in clk_fab,
                 half the period on the west ports, minimum delays of 0
Supply           VDD and VSS from bumps at most 50 um apart on each rail, on the
                 top's M9 straps; the top's static drop budget is 2.5% of the
                 supply and the lane's 0.5%
Scan             all three clock pins at 100 MHz in shift, scan_en and scan_mode
                 high; chain k runs from scan_in[k] through chain k of lanes 0 to 3
                 and the top's segment k to scan_out[k]
================ ===================================================================

Firmware must load each lane's encode table after power-on and the escape
entries after every core reset, over the ring (see the interface document).

The lane in the top
===================

The lane's south edge faces the top's staging logic, its west edge the
previous ring stop and its east edge the next. Both sides register every lane
port, and the lane takes 300 ps of input and output delay on its ``clk_core``
ports, which leaves the top 440 ps of its own wiring and register timing.

The lane's supply pins are on M6 and run east to west; the top joins them with
vertical M7 straps over the lanes, which also meet the top's M8 straps. The
lane routes signals on M1 to M6 and the top on M1 to M7, so the top may route
over a lane only on M7.

The top's ``clk_core`` tree is balanced against the lanes' insertion delay as
their Liberty views give it, so that a path from a top register to a lane
register sees the skew allowed across the hierarchy (120 ps).

Hand-off views
==============

``make handoff`` collects, for each level, the GDS, the final netlist, the
extracted SPEF and the SDC of both modes in ``build/handoff/``, and for the
lane also its LEF and its Liberty views for the slow, fast and typical
corners. The lane's Liberty views are written from the routed lane, each
corner in a session of its own and from an SDC without the driving-cell
lines, since the driving cell would otherwise be counted into every arc.
The SPEF is the flow's single extraction; the sign-off command extracts each
corner for itself.
