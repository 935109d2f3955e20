# Spare cell areas of the four-macro floorplan

# Find the standard-cell areas around the two macro rows: {name orientation x1 y1 x2 y2}, with the long side
# along the orientation and the macros' keep-outs left out. This takes the place of the eight-macro
# block's areas, which spares.tcl defines for four rows.
proc spare_areas {} {
    set core [[ord::get_db_block] getCoreArea]
    foreach entry [swath_macros] {
        lassign $entry inst bank lane
        dict set box $bank $lane [$inst getBBox]
    }
    set ends [dbu $::keepout_ends]
    set pin_side [dbu $::keepout_pin_side]
    set west_x [expr {[[dict get $box 0 0] xMin] - $ends}]
    set east_x [expr {[[dict get $box 0 1] xMax] + $ends}]
    set gap_x1 [expr {[[dict get $box 0 0] xMax] + $ends}]
    set gap_x2 [expr {[[dict get $box 0 1] xMin] - $ends}]
    set south_top [[dict get $box 1 0] yMax]
    set north_bottom [[dict get $box 0 0] yMin]
    return [list \
        [list west y [$core xMin] [$core yMin] $west_x [$core yMax]] \
        [list east y $east_x [$core yMin] [$core xMax] [$core yMax]] \
        [list channel_1 x [[dict get $box 0 0] xMin] [expr {$south_top + $pin_side}] \
            [[dict get $box 0 1] xMax] [expr {$north_bottom - $pin_side}]] \
        [list gap_south y $gap_x1 [$core yMin] $gap_x2 $south_top] \
        [list gap_north y $gap_x1 $north_bottom $gap_x2 [$core yMax]]]
}
