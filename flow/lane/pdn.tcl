# Lane power grid: M1/M2 rails, M5/M6 straps, M5 over the SRAMs, pins on M6

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand at a quarter of the M6 pitch, because the thin M1 and
# M2 rails carry current only a few um. At 2.7 um the 66% lane dropped 0.514%
# on VSS at a clock buffer in the west channel (0.5% allowed); at 1.35 um the
# worst drop is 0.34%, at a history bank. At 5.4 um a strap fell into the
# keep-out beside the west pair's back edge. The offset keeps the straps of
# the 2.7 um grid where they were, 0.07 um or more from the SRAM grids' straps.
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.46
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# SRAM grids
# The supply pins are M4 bars across the macro, so M5 straps over it join them
# to the M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32 fakeram_256x128} \
    -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# A history bank draws as much as a link bank from half as many M4 bars, so
# its straps stand twice as dense. At the link banks' pitch the history
# columns dropped 0.52% against the lane's 0.5%.
define_pdn_grid -name history -voltage_domains CORE -macro -cells {fakeram7_128x64} \
    -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_stripe -grid history -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.35
add_pdn_connect -grid history -layers {M4 M5}
add_pdn_connect -grid history -layers {M5 M6}
