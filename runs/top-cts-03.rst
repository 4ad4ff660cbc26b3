======================================================
top-cts-03: the top's own ring registers clocked later
======================================================

The project's clock check on the top of run ``signoff-top-4`` missed one
target: ``clk_ring`` skew across the top and its four lanes, 141.8 ps over
500 registers against 120. Per group of ring registers, late arrival at SS
from the ``clk_ring`` pin:

=========== ========= ============== =============
Registers   Count     signoff-top-4  top-cts-03
=========== ========= ============== =============
top's own   72        244 to 266 ps  370 to 385 ps
``u_lane0`` 107       298 to 300 ps  343 to 346 ps
``u_lane1`` 107       341 to 343 ps  342 to 344 ps
``u_lane2`` 107       337 to 339 ps  305 to 307 ps
``u_lane3`` 107       384 to 386 ps  392 to 394 ps
=========== ========= ============== =============

Each lane's ``clk_ring`` pin is aimed 10 ps after its ``clk_core`` pin. Lane
3's pin lies about 400 um from the ``clk_ring`` port on the west edge: the best
chain the tree step found starts at the port's own net and reached the pin at
265.6 ps by the placement estimate against the 224.3 ps aimed at, and at
306.3 ps after routing. The top's own ring registers, the ring stop by the
west pins, sit on a short tree. Lane 3 cannot come earlier, so the top's own
ring tree now comes later: three BUFx4 at the ``clk_ring`` port carry the whole
tree built by the tree builder (``CLOCK_ROOT_DELAY``), while the lanes' ring
pins, hung afterwards, may still start from the port's net or any net below
it::

   [INFO FLW-0516] clk_ring: 3 BUFx4_ASAP7_75t_L at the root, 1 loads behind them
   [INFO FLW-0515] u_lane3/clk_ring from clk_ring through 4 buffers, 273.9 ps at the pin against 224.3

Built from the placement of release 1.0 (the trial's CTS, routing, ECO and
final stages only) with the lane of run ``signoff-lane-5``, and judged by the
project's clock check::

   ok    hierarchy_skew: clk_ring, the top and 4 lanes: skew 88.7 ps over 500 registers, ... (at most 120)
   ok    hierarchy_skew: clk_core, the top and 4 lanes: skew 70.3 ps over 44637 registers, ... (at most 120)
   ok    top_insertion: clk_ring insertion 407.4 ps at u_lane3/scan_lockup_2/CLK over 511 sinks (at most 650)
   25 passed, 0 failed

The lanes' ring pins came to +87.6, +63.2, +10.4 and +112.8 ps after their
``clk_core`` pins (+44.5 to +107.4 ps in ``signoff-top-4``); the lane is
signed off with all its clock pins switching together, and flat timing of
the top with its lanes, which times the lanes' own crossings with these
arrivals, is the check on them.

The layout then passed its whole sign-off run, with flat timing and the rest
of the project's checks (run ``signoff-top-5``).
