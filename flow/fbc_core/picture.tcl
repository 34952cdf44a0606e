foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PORT_LEF)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# small enough for the README, supply straps hidden so that the spine and the partitions show
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
