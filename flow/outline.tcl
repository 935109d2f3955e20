# Frozen outline

# Written by the floorplan stage from the unit areas of the synthesis of commit d1f4397 (LANES = 2),
# and frozen here at RTL freeze: core 1958.88 x 1326.78 um.
set regions {west 243.84 east 105.92 channel_1 279.72 channel_2 277.92}
