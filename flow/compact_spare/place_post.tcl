# After global placement, in release 2.1: the spare-cell fabric, then the scan chains of release 2.0's flow, which
# stitch the spare flops into the chains of their clocks by location
source flow/compact_spare/spares.tcl
source flow/scan.tcl
