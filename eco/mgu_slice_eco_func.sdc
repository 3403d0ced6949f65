# Slice, ECO revision, functional mode

# The ECO revision moves the top's result pins and tightens the top's list
# inputs, and every path of either runs between a top port and a top
# register. No slice port budget changes, so nothing is set here, and the
# slice's ECO (eco/slice_eco.tcl) keeps the base database while this file
# sets no port delay.
