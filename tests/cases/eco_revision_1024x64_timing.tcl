# Input of the farthest free spare NAND put on the first net of the worst setup path, whose added wire the
# stage must refuse on setup

# Find the first net of the worst path, by the cell pin that follows its start
set path [lindex [find_timing_paths -path_delay max -corner slow] 0]
set start_pin [get_property [lindex [get_property $path points] 1] pin]
set start_cell [get_full_name [get_property $start_pin instance]]
set start_port [get_property $start_pin lib_pin_name]
set net [eco_pin_net $start_cell $start_port]
puts "case: the worst setup path reaches $start_cell/$start_port on $net"

# Take the free spare NAND that lies farthest from that pin
lassign [eco_point [list $start_cell $start_port]] x y
set farthest ""
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^${spare_prefix}\\d+_nand0\$" [$inst getName]] || ![eco_spare_free $inst]} {
        continue
    }
    lassign [centre [$inst getBBox]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$farthest eq "" || $distance > $farthest_distance} {
        set farthest [$inst getName]
        set farthest_distance $distance
    }
}
puts [format "case: %s is %.1f um away" $farthest [microns $farthest_distance]]

# Load the net with it
eco_disconnect $farthest A
eco_connect $farthest A $net
