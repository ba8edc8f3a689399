proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL: $name names $path, which is missing or empty"
    exit 1
  }
  return $path
}

set session [setting ARCS_SESSION]
set corner [setting ARCS_CORNER]
set platform [setting PLATFORM_DIR]
set mode_sdc [input_file ARCS_SDC]
set table [setting ARCS_TABLE]
set_thread_count [setting ARCS_THREADS]
if {$session ni {layout model}} {
  puts "FAIL: ARCS_SESSION is '$session', not layout or model"
  exit 1
}

# cells of the corner, the same set that the models were written with
foreach flavor {LVT SLVT} {
  set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_2*]]
  if {[llength $files] == 0} {
    puts "FAIL: no $flavor libraries of corner $corner under $platform/lib/NLDM"
    exit 1
  }
  foreach file $files {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef

if {$session eq "layout"} {
  foreach flavor {L SL R SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_verilog [input_file ARCS_NETLIST]
  link_design [setting ARCS_TOP]
  set parasitics [input_file ARCS_SPEF]
  read_spef $parasitics

  # every loaded driver must have its wires in the spef
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    puts "FAIL: no count of unannotated drivers in the annotation report"
    exit 1
  }
  set loaded {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $name]]]
    if {$net in {{} NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0} {
    puts "FAIL: [llength $loaded] loaded drivers have no parasitics in $parasitics, such as [lindex $loaded 0]"
    exit 1
  }
  puts "layout: [input_file ARCS_NETLIST] with $parasitics"
} else {
  # the model under a wrapper whose ports are the block's own
  set model [input_file ARCS_MODEL]
  read_liberty $model
  read_lef [input_file ARCS_LEF]
  read_verilog [input_file ARCS_WRAPPER]
  link_design [setting ARCS_WRAPPER_TOP]
  puts "model: $model under [setting ARCS_WRAPPER_TOP]"
}

# the mode's constraints as read before the tree, so that every port budget
# counts from its clock port, which is where the model's arcs start
set ::clock_tree_built 0
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# the model's setup and hold arcs already hold the mode's derates, which act
# on cell and net delays alone and so never reach a check arc again. Its
# clock-to-output arcs hold none, so the derates stay on in both sessions.
puts "constraints: $mode_sdc, derates of the mode in both sessions"

# clock ports start every arc, so they are listed and not compared
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# worst slack and kind of end of the paths that the options select, or nothing
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1]
  set found {}
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {[llength $found] == 0 || $slack < [lindex $found 0]} {
      set found [list $slack [expr {[$end is_path_delay] ? "path_delay" : "check"}]]
    }
  }
  return $found
}

set out [open $table.new w]
puts $out "session $session corner $corner sdc [file tail $mode_sdc]"
set arc_count 0
set ports 0
set by_name [dict create]
foreach object [concat [all_inputs] [all_outputs]] {
  dict set by_name [get_full_name $object] $object
}
foreach port [lsort -dictionary [dict keys $by_name]] {
  set object [dict get $by_name $port]
  incr ports
  set direction [get_property $object direction]
  if {$port in $clock_ports} {
    puts $out "port $port clock"
    continue
  }
  puts $out "port $port $direction"
  foreach {kind delay} {setup max hold min} {
    # an input by the edge that captures it, an output by the edge that launches it
    set least {}
    foreach clock [all_clocks] {
      foreach edge {rise fall} {
        if {$direction eq "input"} {
          set found [worst -from $object -${edge}_to $clock -path_delay $delay]
        } else {
          set found [worst -${edge}_from $clock -to $object -path_delay $delay]
        }
        if {[llength $found] == 0} continue
        lassign $found slack role
        puts $out [format "arc %s %s %s %s %s %s %.3f" $port $direction $kind [get_name $clock] $edge $role $slack]
        incr arc_count
        if {$least eq "" || $slack < $least} {
          set least $slack
        }
      }
    }

    # a path that no clock edge selects is written under none, so that it is compared too
    if {$direction eq "input"} {
      set found [worst -from $object -path_delay $delay]
    } else {
      set found [worst -to $object -path_delay $delay]
    }
    if {[llength $found] > 0 && ($least eq "" || [lindex $found 0] < $least - 0.001)} {
      lassign $found slack role
      puts $out [format "arc %s %s %s none none %s %.3f" $port $direction $kind $role $slack]
      incr arc_count
    }
  }
}
puts $out "end $ports ports $arc_count arcs"
close $out
file rename -force $table.new $table
puts "$session $corner: $ports ports, $arc_count arcs written to $table"
