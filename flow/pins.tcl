set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]

proc bit_names {name high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# pins of one side, evenly spaced from start to end along the edge
proc place_side {side names start end} {
  upvar die_width die_width die_height die_height
  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    switch $side {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.192 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_width $along] -pin_size {0.192 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $along $die_height] -pin_size {0.024 0.192} -force_to_die_boundary }
    }
    incr index
  }
}

# west: lanes 0 to 3 from north to south, each lane's forwarded clock in the
# middle of its group, 0.96 um between pins
set lane_band [expr {$die_height / 4.0}]
set pitch 0.96
foreach lane {0 1 2 3} {
  set names [concat [bit_names rx_data$lane 7 4] [list rx_fclk$lane] [bit_names rx_data$lane 3 0] [list rx_frame$lane]]
  set middle [expr {$die_height - ($lane + 0.5) * $lane_band}]
  set top [expr {$middle + 4 * $pitch}]
  place_side west $names $top [expr {$top - 9 * $pitch}]
}

# south: transmit reference under the corrector, next to the transmit buffer;
# scan ports beyond it
set tx_names [concat [bit_names tx_data 31 0] [list tx_valid]]
place_side south $tx_names 8.0 70.0
set scan_names [concat [list scan_en] [bit_names scan_in 12 0] [bit_names scan_out 12 0]]
place_side south $scan_names 80.0 [expr {$die_width - 8.0}]

# east: corrected output in the middle of the band between the sram rows
set out_names [concat [bit_names out_data 31 0] [bit_names out_antenna 1 0] [list out_valid]]
set middle [expr {$die_height / 2.0}]
place_side east $out_names [expr {$middle + 24.0}] [expr {$middle - 24.0}]

# north: clocks and resets in the middle of the axi group, above the register file
set axi_write [concat [bit_names s_axi_awaddr 11 0] [list s_axi_awvalid s_axi_awready] \
  [bit_names s_axi_wdata 31 0] [bit_names s_axi_wstrb 3 0] [list s_axi_wvalid s_axi_wready] \
  [bit_names s_axi_bresp 1 0] [list s_axi_bvalid s_axi_bready]]
set axi_read [concat [bit_names s_axi_araddr 11 0] [list s_axi_arvalid s_axi_arready] \
  [bit_names s_axi_rdata 31 0] [bit_names s_axi_rresp 1 0] [list s_axi_rvalid s_axi_rready]]
set north_names [concat $axi_write [list ctl_rst_n ctl_clk core_clk core_rst_n] $axi_read]
place_side north $north_names 4.0 112.0
