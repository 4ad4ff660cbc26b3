=====================================================================
eco1-top-02: the old logic kept, the tag joined by one AO21
=====================================================================

At each of the 32 register inputs the new function is the old one with ones
added: the tag bit where the packer writes a header into that half of a row,
the old value elsewhere. So each input can be written as
``new = old | (s & t)``, and one AO21 in front of the register joins the old
logic, which stays as it is, to a term of two factors. ``eco_cones.py`` looks
for the cheapest pair among the nets of the new cone and the routed nets
within 80 um of the registers, either one inverted. The old paths gain one
gate, and no cell is removed.

The first version of the search tried thousands of routed nets against 4,096
vectors on which a header is written in only a few, and sign-off's ``equiv``
refused 20 of the 32 registers::

   FAIL  equiv        5 of 6 items passed
         fail registers: 20 of 13418 registers' next states differ from the synthesised netlist:
              u_packer.fill_data[224], u_packer.fill_data[225], ...

Every match is now checked on two more vector sets drawn independently,
a quarter of each with inputs mostly 0 and a quarter mostly 1 so that rarely
true conditions come up. With that check ``equiv`` passed (42 s), and the ECO
took 95 cells: 32 AO21, 25 buffers, 23 inverters and 15 gates of new cones
where no cheaper factor was found.

====== ============================================= ===================== =======================================
Trial  Change                                        Worst setup at SS     Cause found in the paths
====== ============================================= ===================== =======================================
8      side terms, first search                      -248.7 ps (17 ends)   AO21 placed between its inputs; the
                                                                           old INVxp33 then drove 10.6 fF, and 20
                                                                           pins were over the slew limit
9      each new cell that drives a register stands   met                   (equiv failed as above)
       at it; a routed driver of size 1 or less
       gets a buffer for its new loads
10     matches checked on two more vector sets       -96.6 ps (8 ends)     a new cone of OR2, OA332 and an
                                                                           inverter on 8 ``pending_low`` bits,
                                                                           where no cheaper factor was found
11     new cells one size up; loads weigh twice as   -50.3 ps (8 ends)     the same cone, 13 fF at the OA332
       much as all drivers together
====== ============================================= ===================== =======================================

From trial 8 on ``frozen`` passed with nothing listed as an exception, and
from trial 9 on ``electrical`` passed. The last trial is ``eco1-top-03``.
