# After global placement: the scan chains, then the spare cells, which stay out of the chains
source flow/scan_stitch.tcl
source flow/spares.tcl
