# Top power grid: M1/M2 rails, M5/M6 straps, M7 straps, M8/M9 mesh

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, with the M8/M9 mesh that the bumps feed
# pdngen puts the M6 to M7 cuts and the M8 to M9 cuts too close for the rule
# deck, so both connections get a wider cut pitch.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M6 and M8 straps both run east to west, so M7 straps across the whole
# core join them. With M7 only over the lanes and SRAMs, the rows under the
# strip's macros were fed along 50 um of M5 and dropped 13% (run signoff-top).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 carry only power, so both are filled with straps of the widest
# width the rule deck allows (2 um). Eight pitches make the bumps' 50 um, so a
# bump always stands on a strap of its rail. With 1.6 um straps at 25 um each
# lane's 133 mW dropped 9.3% there (run signoff-top).
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: vertical M7 straps join their M6 pins to the M8 straps, since both
# run east to west. The top routes no signal over a lane, so its M7 there is
# given to the straps at 2.7 um, a quarter of the pitch elsewhere.
# The top's straps keep 1 um from a lane, because a strap cut at the lane's
# edge ends on its next via, which put two M6 strap ends 0.17 and 0.34 um
# inside the lanes and broke M6 spacing to the lanes' own shapes.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells {gcr_lane} -halo {1 1 1 1}
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 2.0
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lane -layers {M7 M8}

# SRAMs: M5 straps over the M4 supply bars
# The strip's M6 straps run east to west like the M8 straps, so M7 straps over
# the SRAMs join the two there, and M7 between the SRAMs stays free for signals.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} \
    -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}
