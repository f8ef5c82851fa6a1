# Placement settings: the 4-lane block's channels in front of the memory pins, the row buffers' register
# columns and the lane bands
source flow/place.tcl
source flow/x8/memory_registers.tcl
source flow/x8/lanes.tcl
