source [file dirname [info script]]/read_layout.tcl

set insertion_limit_ps 350.0
set skew_limit_ps 80.0
set failed 0

# late arrival of each sink's active edge, counted from the clock's own edge
proc sink_latencies {clock_name} {
  set clock [get_clocks $clock_name]
  set fall_time [expr {[lindex [$clock waveform] 1] / [$clock period] * [get_property $clock period]}]
  set latencies {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(S?DFFL|SDFL)} $master]} {
      set latency [expr {[get_property $pin arrival_max_fall] - $fall_time}]
    } else {
      set latency [get_property $pin arrival_max_rise]
    }
    if {![string is double -strict $latency] || abs($latency) > 1e6} {
      puts "FAIL: $clock_name has no arrival at [get_full_name $pin] ($latency)"
      exit 1
    }
    lappend latencies [list $pin $master $latency]
  }
  return $latencies
}

proc summary {entries} {
  set values [lsort -real [lmap entry $entries { lindex $entry 2 }]]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}] [llength $values]]
}

proc worst_sink {entries} {
  set worst [lindex [lsort -real -decreasing -index 2 $entries] 0]
  return [get_full_name [lindex $worst 0]]
}

# a register that no clock reaches would drop out of the figures unseen
foreach pin [all_registers -clock_pins] {
  set unclocked([get_full_name $pin]) 1
}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_full_name $clock] -clock_pins] {
    unset -nocomplain unclocked([get_full_name $pin])
  }
}
if {[array size unclocked] > 0} {
  puts "FAIL: no clock reaches [array size unclocked] register clock pins, such as [lindex [array names unclocked] 0]"
  exit 1
}

# core_clk, registers and sram clock pins together
set core [sink_latencies core_clk]
set srams [lsearch -all -inline -index 1 $core fakeram_256x64]
set registers [lsearch -all -inline -not -index 1 $core fakeram_256x64]
if {[llength $srams] != 12 || [llength $registers] == 0} {
  puts "FAIL: core_clk reaches [llength $srams] of the 12 sram clock pins and [llength $registers] registers"
  exit 1
}
lassign [summary $core] low high mean count
lassign [summary $registers] register_low register_high register_mean register_count
lassign [summary $srams] sram_low sram_high sram_mean sram_count
set skew [expr {$high - $low}]

puts [format "%-10s %-6s %7s %11s %11s %9s %9s  %s" clock corner sinks insertion_ps limit_ps skew_ps limit_ps verdict]
set verdict pass
if {$high > $insertion_limit_ps || $skew > $skew_limit_ps} {
  set verdict FAIL
  set failed 1
}
puts [format "%-10s %-6s %7d %11.1f %11.0f %9.1f %9.0f  %s" core_clk $corner $count $high $insertion_limit_ps $skew $skew_limit_ps $verdict]

# each lane clock, insertion alone
foreach lane {0 1 2 3} {
  set sinks [sink_latencies rx_fclk$lane]
  if {[llength $sinks] == 0} {
    puts "FAIL: rx_fclk$lane reaches no register"
    exit 1
  }
  lassign [summary $sinks] low high mean count
  set verdict pass
  if {$high > $insertion_limit_ps} {
    set verdict FAIL
    set failed 1
  }
  puts [format "%-10s %-6s %7d %11.1f %11.0f %9.1f %9s  %s" rx_fclk$lane $corner $count $high $insertion_limit_ps [expr {$high - $low}] - $verdict]
  set lane_worst($lane) [worst_sink $sinks]
}

# the sram schedule and ctl_clk balance are plans, not limits
puts ""
puts [format "core_clk registers: %d sinks, %.1f to %.1f ps, mean %.1f ps" $register_count $register_low $register_high $register_mean]
puts [format "core_clk srams: %d sinks, %.1f to %.1f ps, mean %.1f ps" $sram_count $sram_low $sram_high $sram_mean]
puts [format "sram offset against the register mean: %+.1f ps (planned about -25)" [expr {$sram_mean - $register_mean}]]
set control [sink_latencies ctl_clk]
if {[llength $control] > 0} {
  lassign [summary $control] low high mean count
  puts [format "ctl_clk: %d sinks, mean %.1f ps, %+.1f ps against the core_clk register mean" $count $mean [expr {$mean - $register_mean}]]
}
puts "latest core_clk sink: [worst_sink $core]"
foreach lane {0 1 2 3} {
  puts "latest rx_fclk$lane sink: $lane_worst($lane)"
}

if {$failed} {
  puts "FAIL: a clock is over its insertion or skew limit at corner $corner"
  exit 1
}
puts "PASS: clock insertion and skew within limits at corner $corner"
