# spares first, so that the stitcher takes the spare flops into the chains
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/scan_stitch.tcl
