source [file dirname [info script]]/read_layout.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# every pin on a clock net, as the clock slew check reads them
set pins {}
foreach db_net [sta::find_all_clk_nets] {
  set net [get_nets -quiet [string map {\[ \\[ \] \\]} [$db_net getName]]]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend pins [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
}
if {[llength $pins] == 0} {
  puts "FAIL: no clock tree pins found"
  exit 1
}

proc figure_text {text pattern} {
  if {![regexp $pattern $text -> value]} {
    return ""
  }
  return $value
}

proc location {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return {}
  }
  lassign [$inst getLocation] x y
  return [list [expr {$x / $::micron}] [expr {$y / $::micron}]]
}

# the driver of the pin's net, its load, wire and the slew on both sides
proc describe {name} {
  set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
  if {[llength $pin] != 1} {
    puts "FAIL: no pin $name in this layout"
    return 0
  }
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  set sink_cell [get_cells -of_objects $pin]
  if {$driver eq ""} {
    set driver_name [get_full_name [lindex [get_ports -of_objects $net] 0]]
    set driver_cell port
    set input_slew ""
    set driver_xy {}
  } else {
    set driver_name [get_full_name $driver]
    set cell [get_cells -of_objects $driver]
    set driver_cell [get_property $cell ref_name]
    set input_slew ""
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $input lib_pin_name] in {A CLK}} {
        set input_slew [get_property $input slew_max]
      }
    }
    set driver_xy [location [get_full_name $cell]]
  }

  sta::redirect_string_begin
  report_net -digits 2 $net_name
  set text [sta::redirect_string_end]
  set pin_cap [figure_text $text {Pin capacitance:\s*([0-9.]+)}]
  set wire_cap [figure_text $text {Wire capacitance:\s*([0-9.]+)}]
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]

  set sink_xy [location [get_full_name $sink_cell]]
  set distance ""
  if {[llength $driver_xy] && [llength $sink_xy]} {
    set distance [format %.1f [expr {abs([lindex $driver_xy 0] - [lindex $sink_xy 0]) + abs([lindex $driver_xy 1] - [lindex $sink_xy 1])}]]
  }

  # the farthest load of the net and the spread of its loads
  set box {inf inf -inf -inf}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set xy [location [get_full_name [get_cells -of_objects $load]]]
    if {[llength $xy] == 0} continue
    lassign $box x0 y0 x1 y1
    lassign $xy x y
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  lassign $box x0 y0 x1 y1

  puts [format "pin %s (%s): slew %.1f ps" $name [get_property $sink_cell ref_name] [get_property $pin slew_max]]
  puts [format "  net %s, %d loads, pin load %s fF, wire %s fF, loads over %.1f x %.1f um" \
    $net_name $loads $pin_cap $wire_cap [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  puts [format "  driver %s (%s), input slew %s ps, output slew %.1f ps, %s um from the pin (Manhattan, origins)" \
    $driver_name $driver_cell [expr {$input_slew eq "" ? "-" : [format %.1f $input_slew]}] \
    [expr {$driver eq "" ? [get_property $pin slew_max] : [get_property $driver slew_max]}] \
    [expr {$distance eq "" ? "-" : $distance}]]
  return 1
}

set failed 0
puts "worst clock tree pins at corner $corner:"
foreach entry [lrange [lsort -real -decreasing -index 0 $pins] 0 4] {
  if {![describe [lindex $entry 1]]} {
    set failed 1
  }
}

# pins named for comparison with another layout
if {[info exists ::env(CLOCK_PINS)]} {
  foreach name $::env(CLOCK_PINS) {
    puts "named pin:"
    if {![describe $name]} {
      set failed 1
    }
  }
}

if {$failed} {
  puts "FAIL: a named pin is missing from [file tail $layout_def]"
  exit 1
}
puts "PASS: clock pins described"
