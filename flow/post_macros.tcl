source flow/pins.tcl
source flow/regions.tcl
