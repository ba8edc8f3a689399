proc setting {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL: $variable is not set"
    exit 1
  }
  return $::env($variable)
}

proc required_file {variable} {
  set path [setting $variable]
  if {![file readable $path]} {
    puts "FAIL: $variable names $path, which does not exist"
    exit 1
  }
  return $path
}

set layout_def [required_file LAYOUT_DEF]
set mode_sdc [required_file MODE_SDC]
set parasitics [required_file PARASITICS]
set corner [setting CORNER]
set timing_out [setting TIMING_OUT]
set platform [setting FLOW_HOME]/platforms/asap7
set_thread_count [setting TIMING_THREADS]

# libraries of the corner. The sequential ones can come from another folder:
# the run-time copies drop the condition on the clock gate's arc, as the
# sign-off command does, so that the registers behind a gate held open by
# case analysis are clocked and the mean clock arrival counts them.
set lib_dir $platform/lib/NLDM
set sequential_dir $lib_dir
if {[info exists ::env(SEQUENTIAL_LIBRARY_DIR)] && $::env(SEQUENTIAL_LIBRARY_DIR) ne ""} {
  set sequential_dir $::env(SEQUENTIAL_LIBRARY_DIR)
}
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$issue.lib.gz
  }
  lappend libraries $sequential_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram_256x64.lib
foreach library $libraries {
  if {![file readable $library]} {
    puts "FAIL: no library $library for corner $corner"
    exit 1
  }
  read_liberty $library
}

# layout and its extracted wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R SRAM} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $layout_def
read_spef $parasitics

# constraints on the built tree, with the wires already read, so that a
# budget counted from the mean clock arrival is taken as at sign-off
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
puts "layout $layout_def, corner $corner, constraints $mode_sdc, parasitics $parasitics, sequential cells from $sequential_dir"

set out [open $timing_out.new w]

# a slack beyond a microsecond stands for no path
proc slack_text {slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return none
  }
  return [format %.4f $slack]
}

proc worst_path_slack {side args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side {*}$args] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [slack_text $worst]
}

# every endpoint in every path group
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
foreach side {max min} check {setup hold} {
  foreach group $groups {
    set worst($group) ""
    set count($group) 0
  }
  set constrained 0
  foreach pin [sta::endpoints] {
    set endpoint ""
    foreach group $groups {
      set slack [sta::endpoint_slack $pin $group $side]
      if {[slack_text $slack] eq "none"} continue
      incr count($group)
      if {$worst($group) eq "" || $slack < $worst($group)} {
        set worst($group) $slack
      }
      if {$endpoint eq "" || $slack < $endpoint} {
        set endpoint $slack
      }
    }
    # the timer's list also holds unconstrained pins, which differ with the
    # order in which the constraints were read, so only timed ones are kept
    if {$endpoint ne ""} {
      incr constrained
      puts $out "endpoint\t[get_full_name $pin]\t$check\t[slack_text $endpoint]"
    }
  }
  foreach group $groups {
    puts $out "group\t$group\t$check\t[slack_text $worst($group)]\t$count($group)"
  }
  puts $out "constrained\tendpoints\t$check\t$constrained"
}

# every port, through its worst path
foreach port [all_inputs] {
  foreach side {max min} check {setup hold} {
    puts $out "port\t[get_full_name $port]\t$check\t[worst_path_slack $side -from $port]"
  }
}
foreach port [all_outputs] {
  foreach side {max min} check {setup hold} {
    puts $out "port\t[get_full_name $port]\t$check\t[worst_path_slack $side -to $port]"
  }
}

# the timer's own findings on the constraints, one line for each kind
sta::redirect_string_begin
check_setup -verbose
set findings [sta::redirect_string_end]
foreach line [split $findings \n] {
  if {[regexp {^Warning: (.*)$} $line -> finding]} {
    puts $out "check_setup\t$finding"
  }
}

# rising clock arrival at every register, early and late, and the falling
# one, for the choice of a reference pin that serves every corner
if {[info exists ::env(ARRIVALS_OUT)] && $::env(ARRIVALS_OUT) ne ""} {
  set arrivals [open $::env(ARRIVALS_OUT).new w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      sta::redirect_string_begin
      report_arrival -digits 4 $pin
      set text [sta::redirect_string_end]
      # a register behind a clock gate held open by case analysis gets no
      # edge in this timer, so it cannot serve as a reference
      if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> rise_early rise_late]
          || ![regexp "\\($name v\\) r \\S+ f (\\S+):(\\S+)" $text -> fall_early fall_late]
          || ![string is double -strict $rise_early] || ![string is double -strict $fall_late]} {
        incr without_edge($name)
        continue
      }
      puts $arrivals "$name\t[get_full_name $pin]\t$rise_early\t$rise_late\t$fall_early\t$fall_late"
    }
  }
  close $arrivals
  foreach name [lsort [array names without_edge]] {
    puts "$name: $without_edge($name) registers without a clock edge"
  }
  file rename -force $::env(ARRIVALS_OUT).new $::env(ARRIVALS_OUT)
}

# the constraints as read, with the reference pin of every budget
if {[info exists ::env(EFFECTIVE_OUT)] && $::env(EFFECTIVE_OUT) ne ""} {
  write_sdc -no_timestamp $::env(EFFECTIVE_OUT)
}

puts $out "end"
close $out
file rename -force $timing_out.new $timing_out
puts "PASS: timing of [file tail $mode_sdc] at $corner written to $timing_out"
