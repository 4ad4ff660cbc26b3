=============================================
signoff-top-eco1-1: whole sign-off, ECO top
=============================================

The top of functional ECO 1, built from a clean checkout of commit
``90122d7`` by ``make signoff SIGNOFF_FLAGS="--record -j 10"`` and run whole
with ``signoff/gcr_top_eco1.toml``, after the lane's run ``signoff-lane-7``
(see there why both were run again on the same build)::

   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        6 of 7 items passed
         fail nets_rerouted: 1527 (at most 300) [open: ...]
   SIGNOFF OPEN gcr_top-eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

   slack hold/func/FF 0.010832 ns, setup 0 in both modes at every corner
   ir drop/VDD 2.1148 % (at most 2.5), 13.3 mV at u_lane2 (335.436, 254.181)
   ir drop/VSS 1.8878 % (at most 2.5), 11.9 mV at u_lane0 (113.676, 253.797)
   power 651.9 mW on the run case=top_workload,test=workload, each gcr_lane counted with the 133.3 mW of its own run

The one open item is the ECO's own goal on rerouted nets, which
``signoff/pending`` lists (``runs/eco1-top-03.rst``), so the run is ``SIGNOFF
OPEN`` and a release run cannot pass yet. ``frozen`` compares the layout with
release 1.1's top (``base/6_final.def`` of the same build): ports, pins, pin
order, outline, clock tree and placement are unchanged, and nothing needed an
exception. ``equiv`` proves the ECO's netlist against the patched RTL's
synthesis, and ``rtl`` against the patched RTL. The bench, coverage, mutants
and gate simulation ran on the patched design in ``build/eco1/tree``.

In the run's slack table the worst path that touches no lockup latch keeps
+20.4 ps (``u_lane3/res_valid`` to ``u_staging3.result_register[47]``, as in
release 1.1), and the worst launched by a lockup latch +30.2 ps.
