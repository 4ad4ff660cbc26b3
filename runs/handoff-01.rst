======================================================================
handoff-01: the lane's shift reference register in the hand-off views
======================================================================

On the build of ``d1df20a`` (runs ``signoff-lane-10`` and ``signoff-top-7``)
``make handoff-check`` matched 21 of 24 figures. The lane's shift hold read
from its views was up to 0.9 ps above sign-off, because its shift constraints
referred the port budgets to other registers than the sign-off run took::

   FAIL  lane shift SS hold: 32.021 ps from the views, 31.468 ps at sign-off
   FAIL  lane shift TT hold: 23.852 ps from the views, 22.988 ps at sign-off
   FAIL  lane shift FF hold: 13.969 ps from the views, 13.826 ps at sign-off

Cause
=====

We ran the hand-off's constraint session for the lane at FF in shift again,
on the same DEF and SPEF, once with the kit's views and once with the
sequential views that the sign-off run reads from its own folder, and
printed the ``clk_core`` registers that the mean clock arrival counts. Only
the views differ between the two sessions:

================ ========= ============ ===============================================
Session          Registers Mean arrival Register nearest the mean
================ ========= ============ ===============================================
kit's views      3,847     161.910 ps   ``u_match_finder.u_compare.position_chunk[60]``
sign-off's views 8,271     158.796 ps   ``u_output_fifo.g_entry[21].entry[50]``
sign-off run     8,271     158.796 ps   ``u_output_fifo.g_entry[21].entry[50]``
================ ========= ============ ===============================================

The sign-off's copies of the nine sequential views differ from the kit's in
ten lines each, the condition of the clock gate's falling CLK to GCLK arc::

   <         when : "(ENA) + (!ENA * SE)";
   ---
   >

In shift ``scan_en`` holds SE at 1 on all 65 of the lane's gates, which makes
that condition true. OpenROAD then drops the gate's unconditioned rising arc,
as the standalone OpenSTA does, so the 4,424 registers behind the gates get
no clock and fall out of the mean. The mean came out 3.1 ps later at FF, and
the reference register with it. The worst shift hold paths at sign-off start
at ``scan_in`` ports (``scan_in[1]`` into
``u_output_fifo.g_entry[54].entry[41]`` at FF, 13.826 ps), so a later
reference gave them more slack, and the views' worst hold at FF became the
next path (13.969 ps, into an SRAM's write data). The functional mode, where
``scan_en`` is 0, and the top, which has no clock gates of its own, were not
affected. The router's timer, which wrote these files before the sign-off's
timer did, counts the gated registers (8,292 clock pins, SRAMs included).

Fix
===

``scripts/free_gate_views.py`` writes copies of the kit's sequential views
without that one condition into ``build/handoff/liberty``, and the
hand-off's constraint sessions of both levels read them (commit
``e7be50e``). The nine copies are equal byte for byte to the sign-off run's.
``make handoff handoff-check`` on the same layouts and sign-off runs took 26
minutes::

   ok    lane shift SS hold: 31.468 ps from the views, 31.468 ps at sign-off
   ok    lane shift TT hold: 22.988 ps from the views, 22.988 ps at sign-off
   ok    lane shift FF hold: 13.826 ps from the views, 13.826 ps at sign-off
   24 of 24 figures match

====== ================================================ =======================================
Corner Reference register in shift, before              Now, and at sign-off
====== ================================================ =======================================
SS     ``u_front_end.u_decoder.window[101]``            ``u_front_end.u_decoder.window[67]``
TT     ``u_match_finder.u_compare.position_chunk[160]`` ``u_output_fifo.g_entry[53].entry[35]``
FF     ``u_match_finder.u_compare.position_chunk[60]``  ``u_output_fifo.g_entry[21].entry[50]``
====== ================================================ =======================================

====== ================================= ========= =========
Corner Shift hold from the views, before Now       Sign-off
====== ================================= ========= =========
SS     32.021 ps                         31.468 ps 31.468 ps
TT     23.852 ps                         22.988 ps 22.988 ps
FF     13.969 ps                         13.826 ps 13.826 ps
====== ================================= ========= =========

The ``clk_ring`` reference registers were already equal. Every other
hand-off file is unchanged but for the SPEF's date line and the order of two
derate lines in the lane's functional SDC at SS.
