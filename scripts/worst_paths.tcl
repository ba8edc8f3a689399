source [file dirname [info script]]/read_layout.tcl
package require json

# port budgets count from the mean clock arrival at the registers, which the
# constraints find only on the built tree with its parasitics. They are read
# again for that, and the parasitics after them, since a set_load that follows
# the first arrival query is not seen until then.
if {![string match *.spef $parasitics]} {
  puts "FAIL: the path report needs the sign-off parasitics, not '$parasitics'"
  exit 1
}
set clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

set report_dir [setting PATHS_DIR]
set check [setting PATHS_CHECK]
if {![regexp {_([a-z]+)\.sdc$} $mode_sdc -> mode]} {
  puts "FAIL: cannot tell the mode from [file tail $mode_sdc]"
  exit 1
}
file mkdir $report_dir
set session ${check}_${mode}_$corner

# worst slacks of the whole layout, for comparison with the groups
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# a register whose clock pin sees only one edge of its clock, or none, is left
# out of every path below without a word
set one_edge {}
foreach pin [all_registers -clock_pins] {
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      lappend one_edge [get_full_name $pin]
      break
    }
  }
}
if {[llength $one_edge] > 0} {
  puts "FAIL: [llength $one_edge] register clock pins see one edge of their clock or none, such as [lindex $one_edge 0]"
}

# registers whose name matches, without the srams
proc registers {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[get_property $cell ref_name] ne "fakeram_256x64" && [regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# figures of one path from its json record, times in ps and places in um
proc path_figures {path} {
  set points [dict get $path source_path]
  set first [lindex $points 0]

  # insertion delay from the clock source to the launching and the capturing
  # pin, none at a port
  set insertion {}
  foreach side {source_clock_path target_clock_path} pin [list [dict get $path startpoint] [dict get $path endpoint]] {
    if {[string first / $pin] < 0 || ![dict exists $path $side]} {
      lappend insertion ""
    } else {
      set clock_points [dict get $path $side]
      lappend insertion [expr {([dict get [lindex $clock_points end] arrival] - [dict get [lindex $clock_points 0] arrival]) * 1e12}]
    }
  }

  # a register or sram launches at its clock pin, a port at the pin itself
  set clock_to_output ""
  set launch [dict get $first arrival]
  if {[string first / [dict get $first pin]] >= 0 && [dict exists $path source_clock_path]} {
    set launch [dict get [lindex [dict get $path source_clock_path] end] arrival]
    set clock_to_output [expr {([dict get $first arrival] - $launch) * 1e12}]
  }

  # a point with a load capacitance drives a net, any other point is a load
  set wire 0.0
  set span 0.0
  set depth 0
  set buffers 0
  set last [expr {[llength $points] - 1}]
  for {set index 1} {$index <= $last} {incr index} {
    set point [lindex $points $index]
    set previous [lindex $points $index-1]
    if {![dict exists $point capacitance]} {
      set wire [expr {$wire + [dict get $point arrival] - [dict get $previous arrival]}]
      set span [expr {$span + abs([dict get $point x] - [dict get $previous x]) + abs([dict get $point y] - [dict get $previous y])}]
    } elseif {$index < $last} {
      incr depth
      if {[regexp {^(BUF|HB)} [dict get $point cell]]} {
        incr buffers
      }
    }
  }
  set data [expr {[dict get [lindex $points end] arrival] - $launch}]
  return [dict create \
    slack [expr {[dict get $path slack] * 1e12}] \
    depth $depth \
    buffers $buffers \
    clock_to_output $clock_to_output \
    data [expr {$data * 1e12}] \
    wire_share [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}] \
    span [expr {$span * 1e6}] \
    launch_clock [lindex $insertion 0] \
    capture_clock [lindex $insertion 1] \
    startpoint [dict get $path startpoint] \
    endpoint [dict get $path endpoint]]
}

set summary_format "%-12s %4s %8s %5s %7s %8s %8s %7s %7s %6s %7s  %s -> %s"
set summary [list [format $summary_format group rank slack_ps depth buffers launch_ps capture_ps clk_q_ps data_ps wire_% span_um startpoint endpoint]]
set worst [list [lindex $summary 0]]

# one decimal, or a dash where a figure does not apply
proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}
set failed [expr {[llength $one_edge] > 0}]

# the five worst paths of one selection, over every path group it touches
proc worst_paths {group label options} {
  global report_dir session check summary summary_format worst failed

  foreach {option objects} $options {
    if {[llength $objects] == 0} {
      puts "FAIL: $label, $option matches nothing"
      set failed 1
      return
    }
  }

  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set json_file $report_dir/${session}_$label.json
  report_checks -path_delay $delay -group_path_count 5 -sort_by_slack {*}$options -format json > $json_file
  set stream [open $json_file]
  set text [read $stream]
  close $stream

  # the first timing update may print its warnings into the file
  set start [string first "\{" $text]
  if {$start < 0} {
    puts "FAIL: $label, no report in $json_file"
    set failed 1
    return
  }
  if {[catch {dict get [json::json2dict [string range $text $start end]] checks} paths]} {
    puts "FAIL: $label, cannot read $json_file ($paths)"
    set failed 1
    return
  }
  if {[llength $paths] == 0} {
    puts "FAIL: $label finds no path"
    set failed 1
    return
  }
  set paths [lrange [lsort -command {apply {{a b} {expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1}}}} $paths] 0 4]

  set rank 0
  foreach path $paths {
    set figures [path_figures $path]
    incr rank
    dict with figures {
      set line [format $summary_format $label $rank [figure $slack] $depth $buffers [figure $launch_clock] [figure $capture_clock] \
        [figure $clock_to_output] [figure $data] [format %.0f $wire_share] [format %.0f $span] $startpoint $endpoint]
      lappend summary $line
      if {$rank == 1} {
        lappend worst $line
      }
    }
  }

  # the full reports of the same paths, ties at the fifth included
  set limit [expr {[dict get [lindex $paths end] slack] * 1e12 + 0.05}]
  set report_file $report_dir/${session}_$group.rpt
  report_checks -path_delay $delay -group_path_count 5 -sort_by_slack -slack_max $limit {*}$options \
    -format full_clock_expanded -fields {capacitance slew fanout input_pin} -digits 1 >> $report_file
}

foreach old [glob -nocomplain $report_dir/${session}_*] {
  file delete $old
}

if {$check eq "setup"} {
  set macros [get_cells -quiet -filter "ref_name == fakeram_256x64" *]
  set corrector [registers {^u_corrector\.}]
  set estimation [registers {^u_estimator\.}]

  worst_paths corrector corrector [list -from $corrector -to $corrector]
  worst_paths estimation estimation [list -from $estimation -to $estimation]
  worst_paths sram_read sram_read [list -from $macros]
  worst_paths sram_write sram_write [list -to $macros]
  worst_paths core_to_ctl core_to_ctl [list -from [get_clocks -quiet core_clk] -to [get_clocks -quiet ctl_clk]]
  worst_paths ctl_to_core ctl_to_core [list -from [get_clocks -quiet ctl_clk] -to [get_clocks -quiet core_clk]]
  worst_paths tx_in tx_in [list -from [get_ports -quiet {tx_data* tx_valid}]]
  worst_paths out out [list -to [get_ports -quiet out_*]]

  # each lane's capture flops, one selection for each edge
  foreach lane {0 1 2 3} {
    set inputs [get_ports -quiet [list rx_data${lane}* rx_frame$lane]]
    foreach edge {rise fall} {
      set flops [registers "^g_lane\\\[$lane\\\]\\.u_lane\\.u_capture\\.${edge}_q\\\["]
      worst_paths lane$lane lane${lane}_$edge [list -from $inputs -to $flops]
    }
  }
} elseif {$check eq "hold"} {
  worst_paths all all {}
} else {
  puts "FAIL: PATHS_CHECK must be setup or hold, not '$check'"
  exit 1
}

set summary_file $report_dir/$session.txt
set stream [open $summary_file w]
puts $stream [join $summary \n]
close $stream

puts [join $worst \n]
puts "paths of every selection in $summary_file, reports beside it"

if {$failed} {
  puts "FAIL: $session is incomplete"
  exit 1
}
puts "PASS: every selection of $session finds paths, on registers clocked on both edges"
