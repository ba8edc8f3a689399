source [file dirname [info script]]/read_layout.tcl

# the limit comes from the constraints when they set one on clock paths,
# the tightest where they set several
set sdc_limit ""
set channel [open $mode_sdc]
set sdc_lines [split [read $channel] \n]
close $channel
foreach line $sdc_lines {
  if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
    continue
  }
  if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
    puts "FAIL: cannot read the limit in '$line'"
    exit 1
  }
  if {$sdc_limit eq "" || $value < $sdc_limit} {
    set sdc_limit $value
  }
}
if {$sdc_limit ne ""} {
  set limit_ps $sdc_limit
  set judged 1
  puts "clock path slew limit from [file tail $mode_sdc]: $limit_ps ps, applied at every corner"
} else {
  set limit_ps 60.0
  set judged [expr {$corner eq "SS"}]
  puts "[file tail $mode_sdc] sets no clock path slew limit (set_max_transition -clock_path)"
  puts "applying the planned 60 ps at the slow corner instead; at $corner the figures are [expr {$judged ? {judged} : {reported only}}]"
}

# every pin on a net of a clock tree: drivers, buffer and gate inputs, register clock pins
set pins {}
foreach db_net [sta::find_all_clk_nets] {
  set net [get_nets -quiet [string map {\[ \\[ \] \\]} [$db_net getName]]]
  if {[llength $net] != 1} {
    puts "FAIL: clock net [$db_net getName] is not in the timing graph"
    exit 1
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend pins $pin
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      lappend pins $source
    }
  }
}
if {[llength $pins] == 0} {
  puts "FAIL: no clock tree pins found"
  exit 1
}

set worst {}
set over 0
array set kinds {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {[$pin is_top_level_port]} {
    set master port
    set kind port
  } else {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind $master
    if {[regsub {_ASAP7_75t_\w+$} $master {} kind]} {
      regsub {x[0-9p]+(DC|f)?$} $kind {} kind
    }
  }
  if {![info exists kinds($kind)] || $slew > $kinds($kind)} {
    set kinds($kind) $slew
  }
  if {$slew <= 0.0} {
    puts "FAIL: no slew was computed at [get_full_name $pin] ($master)"
    exit 1
  }
  lappend worst [list $slew [get_full_name $pin] $master]
  if {$slew > $limit_ps} {
    incr over
  }
}

puts [format "%d clock tree pins at corner %s, mode constraints %s" [llength $pins] $corner [file tail $mode_sdc]]
puts [format "%-16s %10s" cell worst_ps]
foreach kind [lsort [array names kinds]] {
  puts [format "%-16s %10.1f" $kind $kinds($kind)]
}
puts "worst pins:"
foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 4] {
  lassign $entry slew name master
  puts [format "  %8.1f ps  %s (%s)" $slew $name $master]
}

if {$judged && $over > 0} {
  puts "FAIL: $over clock tree pins over $limit_ps ps at corner $corner"
  exit 1
}
if {$judged} {
  puts "PASS: every clock tree pin within $limit_ps ps at corner $corner"
} else {
  puts "NOT JUDGED: $over clock tree pins over $limit_ps ps at corner $corner, which has no limit"
}
