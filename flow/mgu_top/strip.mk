# Unit top strip geometry

# The slices sit in one row between a north channel for the list
# distributor and a south spine. The spine takes the rest of the chip slot
# (270 um), and its spare height goes to crossbar routing.
STRIP_HEIGHT = 270
STRIP_NORTH_CHANNEL = 35
STRIP_SLICE_CHANNEL = 10
STRIP_END = 5
