# Layout picture

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Show cells, macros and pins without the supply straps
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option [list Nets/Power false] -display_option [list Nets/Ground false] \
    $::env(PICTURE_PNG)
