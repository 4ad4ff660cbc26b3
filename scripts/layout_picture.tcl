# Picture of a level's layout from its DEF
# Environment: PICTURE_LEFS (technology LEF first), PICTURE_DEF, PICTURE_PNG,
# PICTURE_RESOLUTION (um per pixel), PICTURE_HIDE (supply layers left out),
# PICTURE_SIGNALS (0 leaves the signal wiring out), PICTURE_FILL (0 leaves
# fill and decap cells out)
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Straps on the hidden layers are taken out of the database read here, since
# the display controls need the interactive viewer
set hidden [expr {[info exists ::env(PICTURE_HIDE)] ? $::env(PICTURE_HIDE) : {}}]
foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {$layer ne "NULL" && [$layer getName] in $hidden} {
                odb::dbSBox_destroy $box
            }
        }
    }
}

if {[info exists ::env(PICTURE_SIGNALS)] && !$::env(PICTURE_SIGNALS)} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

if {[info exists ::env(PICTURE_FILL)] && !$::env(PICTURE_FILL)} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
