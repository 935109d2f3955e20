# Put the derivative's Metal5 straps on the third slot, where some end over the 1024x64 macros' supply pins
set m5_offset [expr {$first_offset + 2 * [microns $period]}]
puts "strap offset set to $m5_offset um"
