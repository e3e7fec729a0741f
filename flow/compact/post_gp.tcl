# After global placement: the spare cells, the pt_in port buffers by stage 1, then the scan chains,
# stitched by location as in release 1.0. The spares go first, so that their flops join the chains.
source $::env(RXV_COMPACT)/spares.tcl
source $::env(RXV_COMPACT)/pt_buffers.tcl
source $::env(RXV_HOOKS)/scan_stitch.tcl
