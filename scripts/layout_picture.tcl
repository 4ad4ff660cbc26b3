# Picture of a level's layout from its DEF
# Environment: PICTURE_LEFS (technology LEF first), PICTURE_DEF, PICTURE_PNG,
# PICTURE_RESOLUTION (um per pixel)
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
