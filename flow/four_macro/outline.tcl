# Frozen outline of the four-macro derivative

# Written by the floorplan stage from the unit areas of the synthesis of commit 07d2533 and frozen here at
# the derivative's RTL freeze (r45): core 1889.76 x 1247.40 um, die 1905.12 x 1262.52 um.
set regions {west 191.04 east 89.60 channel 574.48}
