=================================================================
top-route-11: routed detours found and routed again in the ECO
=================================================================

Run ``top-route-10`` left one pin over the slew limit at sign-off,
``load_slew30850/A`` at 354 ps: its net joins two buffers 77.5 um apart on
either side of the middle page buffers, and detailed routing laid it in
236 um. Four more nets across the same page buffers had taken the same kind
of detour (211 to 301 um over pins 76 to 81 um apart) and read 264 to 286 ps.

Changes to the routed-layout ECO (commit ``d0483e8``):

* The slew repair reads the loads of every net whose routed wire is longer
  than ECO_LONG_NET (100 um at the top) as well as of nets whose driver's own
  slew passes half the limit. The ECO's log now names the five worst slews
  that it read.
* A net over the limit whose routed wire is more than twice the half
  perimeter of its pins is routed again at the end of the round::

     [INFO FLW-0609] net30331: 236.3 um routed over pins 77.5 um apart, routed again

  The five such nets came back at 88 to 95 um in a trial of the third round.
* At the top the slew repair also runs in the third ECO round, from the wires
  that the first two rounds routed.

The ECO's third round then read at most 243 ps of slew on any net. Sign-off,
``slack`` and ``electrical`` only, on the same placement and tree as
``top-route-10``::

   FAIL  electrical   13 of 15 items passed
         fail pending/slew/*: nothing fails under the pending row gcr_top:electrical:slew/*: remove the row
         fail pending/port_buffers: nothing fails under the pending row gcr_top:electrical:port_buffers: remove the row
   PASS  slack        45 of 45 items passed

Every slew and port-buffer item passes at every corner in both modes; the two
failing items are the list of open items, whose rows were then removed.
Worst hold +12.3 ps at FF.

The setup figure of both runs, as of every top run since ``signoff-top-2``,
is 0: eight lockup latches behind the ``scan_in`` ports borrow time in the
functional mode (up to 248 ps of the 370 ps for which the latch stays open). The
worst path that borrows nothing keeps +36.9 ps.
