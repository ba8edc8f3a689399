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
set corner [setting CORNER]
set parasitics [setting PARASITICS]
set platform [setting FLOW_HOME]/platforms/asap7

# libraries of the corner, the sequential cells from their run-time copies
set lib_dir $platform/lib/NLDM
set sequential_dir [setting SEQUENTIAL_LIBRARY_DIR]
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$issue.lib.gz
  }
  lappend libraries $sequential_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
foreach library $libraries {
  if {![file readable $library]} {
    puts "FAIL: no library $library for corner $corner"
    exit 1
  }
  read_liberty $library
}

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R SRAM} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $layout_def
read_sdc $mode_sdc

# before the estimate, which leaves the nets of ideal clocks without wires
set_propagated_clock [all_clocks]
puts "layout $layout_def, corner $corner, constraints [file tail $mode_sdc], parasitics $parasitics"

# parasitics: a spef of the routed layout, an extraction here, or the
# placement estimate, which serves only while the layout has no wires
switch -glob -- $parasitics {
  extract {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  }
  placement {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
  *.spef {
    if {![file readable $parasitics]} {
      puts "FAIL: parasitics file $parasitics does not exist"
      exit 1
    }
    read_spef $parasitics
  }
  default {
    puts "FAIL: PARASITICS must be a .spef file, extract or placement, not '$parasitics'"
    exit 1
  }
}

# a routed layout must annotate every driver that has a load; outputs left
# open (a full adder's unused carry) have no wire to extract
if {$parasitics ne "placement"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL: cannot read the parasitic annotation report"
    exit 1
  }
  set open_outputs 0
  set loaded {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
    if {[llength $pin] != 1} {
      puts "FAIL: cannot find the driver $name"
      exit 1
    }

    # an output with no net at all comes back as the name NULL
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {{} NULL}
        || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] == 0} {
      incr open_outputs
    } else {
      lappend loaded $name
    }
  }
  if {$open_outputs + [llength $loaded] != $missing + $partial} {
    puts "FAIL: read [expr {$open_outputs + [llength $loaded]}] of the [expr {$missing + $partial}] drivers that lack parasitics"
    exit 1
  }
  if {[llength $loaded] > 0} {
    puts "FAIL: [llength $loaded] loaded drivers lack parasitics in $parasitics, such as [lindex $loaded 0]"
    exit 1
  }
  puts "parasitics on every loaded driver, $open_outputs unloaded outputs without"
}
