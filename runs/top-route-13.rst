==============================================================
top-route-13: the top laid out again with the closure fixes
==============================================================

The top was laid out again from synthesis with the fixes of
``top-route-12`` (commit ``d1df20a``) on the lane of ``lane-route-11``, and
judged on its timing groups::

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  clocks       22 of 22 items passed
   figures: period_ns=0.7407 setup_slack_ns=0 hold_slack_ns=0.013343

================================== =============== ===============
Figure                             top-route-12    top-route-13
================================== =============== ===============
Worst setup, func SS               -17.8 ps        0 ps (latches borrow)
Worst hold, FF                     -4.2 ps         +13.3 ps
Pins over the slew limit, SS       3               0
Hold buffers                       8,925           7,876
Clock skew (sign-off figure)       72.3 ps         34.2 ps
================================== =============== ===============

The setup figure is 0, as in every top since ``signoff-top-2``, because the
lockup latches behind the ``scan_in`` ports borrow. The ECO's third round
mended setup on 112 endpoints and read no net over the slew limit, and its
repeated hold repair on the scan inputs found nothing under 15 ps. The whole
sign-off of the same layout, rebuilt from a clean checkout, is run ``signoff-top-7``.
