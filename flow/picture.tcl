# Stroker layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# Draw cells, macros and pins, without the supply grid and tracks
save_image -resolution 4.0 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} \
    $::env(IMAGE_OUT)
