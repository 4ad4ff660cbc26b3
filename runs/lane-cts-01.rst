==========================================================
lane-cts-01: SRAM clocks off the tree, scan chains by leaf
==========================================================

The clock trees are built from the lane's own pins, ``clk_core`` and
``clk_ring``, with clock wires priced on M5, LVT buffers (BUFx4, BUFx8,
BUFx12f, a BUFx16f root) and the tree builder's skew bound at 30 ps. Repair
then runs at both corners after the constraints are read again against the
built tree.

Hold buffers
============

The first tree took 6,428 hold buffers, 8.4% of the cell area, against the
limit of 7%. Almost all of them sat on scan paths: 5,193 endpoints missed
hold, and chains of buffers led into 3,971 scan inputs. The chains had been
stitched by location before the tree existed, so 5,813 steps along them went
from one leaf of the tree to another, and each such step sees the skew and
the 5% derates of both branches. A step within one leaf kept 24 ps of hold
slack at FF without any buffer.

We now restitch every run of flops between fixed points (scan input, lockup
latch, the last flop before a latch or the scan output) once the tree stands
(``flow/common/scan_reorder.tcl``). The flops of one leaf come together, and
the leaves follow in the tree's own order, so that a change of leaf mostly
parts below a shared buffer. Chains keep their flops and lengths.

SRAM clock pins
===============

The SRAM clock pins are taken off before the tree is built, because the tree
builder would otherwise give them a macro tree of their own. The first version
hung each pin on the nearest register leaf. The routed lane (run
``lane-route-01``) showed that this does not work for these macros: a clock
pin takes 25 fF, and both head banks landed on one leaf 26 um away, which gave
a 197 ps edge at ``u_head0`` and put its read 115 ps after the registers it
feeds (``resolve_tested`` missed setup by 17 ps). Each SRAM now gets a BUFx8
of its own beside its pin, fed from the net that feeds the nearest register
leaf, and only leaves within 8 ps of the median leaf are taken, because the
tree builder delays some leaves on purpose.

Results
=======

Placement-based estimates after repair at the tree stage.

=========================== =========== =========== ===========
Figure                      first tree  chains by   final flow
                                        tree order
=========================== =========== =========== ===========
Leaf changes on the chains  5,813       1,002       922
Hold endpoints before       5,193       1,389       1,335
Hold buffers                6,428       2,501       2,093
Hold buffer area            8.4%        3.6%        3.0%
Setup WNS after repair      +5.0 ps     +1.4 ps     +12.9 ps
Tree skew (builder)         19.6 ps     19.6 ps     19.7 ps
=========================== =========== =========== ===========

::

   [INFO FLW-0522] scan reorder: 10 runs, leaf changes along the chains 5681 before, 922 after

On the final layout sign-off measured 23 ps of skew and 255 ps of mean
insertion delay for ``clk_core`` at SS (102 ps for ``clk_ring``), with the
slowest clock edge at 32 ps.

Not checked here: the scan shift simulation through the restitched chains was
not run.
