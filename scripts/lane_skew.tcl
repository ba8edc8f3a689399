source [file dirname [info script]]/read_layout.tcl

set limit_ps 50.0
set failed 0

# active edge of a capture flop, from its master
proc capture_edge {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(S?DFFL|SDFL)} $master]} {
    return fall
  }
  if {[regexp {^(S?DFFH|SDFH)} $master]} {
    return rise
  }
  return ""
}

# late arrival at a pin, which must exist
proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    puts "FAIL: no arrival at [get_full_name $pin] ($value)"
    exit 1
  }
  return $value
}

# register inputs that a port reaches through buffers and gates alone
proc register_loads {port} {
  set found {}
  set terminal [[ord::get_db_block] findBTerm [get_full_name $port]]
  set nets [get_nets -quiet [[$terminal getNet] getName]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[llength [get_pins -of_objects $cell -filter "is_register_clock == 1"]] > 0} {
        lappend found $load
        continue
      }
      set name [get_full_name $cell]
      if {$name in $seen} {
        continue
      }
      lappend seen $name
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend nets {*}[get_nets -of_objects $output]
      }
    }
  }
  return $found
}

puts [format "%-5s %-6s %-5s %9s %9s %9s  %s" lane corner edge min_ps max_ps spread_ps verdict]
foreach lane {0 1 2 3} {
  set clock [get_clocks rx_fclk$lane]
  # the waveform is in seconds, the arrivals in the constraints' unit
  set fall_time [expr {[lindex [$clock waveform] 1] / [$clock period] * [get_property $clock period]}]
  set inputs [get_ports [list rx_data${lane}* rx_frame$lane]]
  if {[llength $inputs] != 9} {
    puts "FAIL: lane $lane has [llength $inputs] inputs, not 9"
    exit 1
  }
  set values(rise) {}
  set values(fall) {}
  foreach port $inputs {
    set port_arrival [arrival [sta::get_port_pin $port] arrival_max_rise]

    # the capture flops take the port with no register between
    set ends [register_loads $port]
    set edges {}
    foreach end $ends {
      set cell [get_cells -of_objects $end]
      set clock_pin [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 1"]
      set edge [capture_edge $end]
      if {$edge eq "" || [llength $clock_pin] != 1} {
        puts "FAIL: [get_full_name $port] reaches [get_full_name $end], which is no capture flop"
        exit 1
      }
      set data [expr {max([arrival $end arrival_max_rise], [arrival $end arrival_max_fall]) - $port_arrival}]
      if {$edge eq "rise"} {
        set insertion [arrival $clock_pin arrival_max_rise]
      } else {
        set insertion [expr {[arrival $clock_pin arrival_max_fall] - $fall_time}]
      }
      lappend values($edge) [expr {$data - $insertion}]
      lappend edges $edge
    }
    if {[lsort $edges] ne {fall rise}} {
      puts "FAIL: [get_full_name $port] reaches [llength $ends] flops ($edges), not one on each edge"
      exit 1
    }
  }

  foreach edge {rise fall} {
    set sorted [lsort -real $values($edge)]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set spread [expr {$high - $low}]
    set verdict pass
    if {$spread > $limit_ps} {
      set verdict FAIL
      set failed 1
    }
    puts [format "%-5s %-6s %-5s %9.1f %9.1f %9.1f  %s" $lane $corner $edge $low $high $spread $verdict]
  }
}

if {$failed} {
  puts "FAIL: a lane spreads by more than $limit_ps ps at corner $corner"
  exit 1
}
puts "PASS: every lane within $limit_ps ps at corner $corner"
