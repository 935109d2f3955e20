# Put the Metal5 straps back on the first slot, where some end over macro supply pins
set m5_offset $first_offset
puts "strap offset set to $m5_offset um"
