# the platform's clock wire estimate is m1-like; the tree is routed on m4 and up
set_wire_rc -clock -layer M5

# the srams are clocked ahead of the registers around them, for the 50 ps of
# hold that their inputs need. Asked for 35 ps, the builder and the repair after
# it gave 31 ps at placement, so 28 ps is asked for 25.
set_clock_latency -28 [get_pins -of_objects [get_cells -hierarchical *u_ram] -filter "name == clk"]

# the builder moves every sink's clock pin onto its leaves, which the database
# refuses on a cell kept from change, so the spare flops are let go until the
# tree stands
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
  }
}
