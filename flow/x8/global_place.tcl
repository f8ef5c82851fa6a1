# After global placement: the spare cells, then the scan chains, which take the spare flops in too
source flow/x8/spares.tcl
source flow/scan_stitch.tcl
