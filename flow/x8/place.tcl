# Placement settings: the 4-lane block's channels in front of the memory pins, and the lane bands
source flow/place.tcl
source flow/x8/lanes.tcl
