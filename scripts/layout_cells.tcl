proc fail {message} {
  puts "FAIL: $message"
  flush stdout
  exit 1
}

proc setting {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  return $::env($variable)
}

proc required_file {path} {
  if {![file readable $path]} {
    fail "$path does not exist"
  }
  return $path
}

set task [setting CELLS_TASK]
set layout_def [required_file [setting LAYOUT_DEF]]
set corner [setting CORNER]
set out [setting CELLS_OUT]
set platform [setting FLOW_HOME]/platforms/asap7

# libraries of the corner, the sequential cells from their run-time copies
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [required_file $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$issue.lib.gz]
  }
  read_liberty [required_file [setting SEQUENTIAL_LIBRARY_DIR]/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $layout_def
set block [ord::get_db_block]

proc clock_pin {cell} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  return ""
}

# the cell that drives a register's clock pin, its leaf of the tree
proc leaf_of {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  return -
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set channel [open $out w]
switch $task {
  hold {
    # the worst hold path through each hold buffer, in the mode and at the
    # corner given, with the delay of the hold buffers on it
    set mode_sdc [required_file [setting MODE_SDC]]
    set ::clock_tree_built 1
    read_sdc $mode_sdc
    set_propagated_clock [all_clocks]
    read_spef [required_file [setting PARASITICS]]
    puts "hold buffers of $layout_def, [file tail $mode_sdc], corner $corner"

    set count 0
    foreach inst [$block getInsts] {
      if {![string match hold* [$inst getName]]} continue
      incr count
      set path [lindex [find_timing_paths -through [sta_pin [$inst findITerm Y]] -path_delay min] 0]
      if {$path eq ""} {
        puts $channel [join [list [$inst getName] none] \t]
        continue
      }
      # every property of the path is read before any arrival at a pin, which
      # can retime the design and leave the path behind
      set slack [get_property $path slack]
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set hold_delay 0.0
      set hold_cells 0
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"
            && [string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
          set hold_delay [expr {$hold_delay + $arrival - $previous}]
          incr hold_cells
        }
        set previous $arrival
      }

      set ends {}
      foreach pin [list $start $end] {
        if {[$pin is_top_level_port]} {
          lappend ends port - -
          continue
        }
        set cell [get_cells -of_objects $pin]
        set clock [clock_pin $cell]
        if {$clock eq ""} {
          lappend ends [get_property $cell ref_name] - -
        } else {
          lappend ends [get_property $cell ref_name] [leaf_of $clock] [format %.1f [get_property $clock arrival_min_rise]]
        }
      }
      puts $channel [join [concat [list [$inst getName] [format %.2f $slack] [format %.2f $hold_delay] $hold_cells \
        [get_full_name $start] [get_full_name $end]] $ends] \t]
    }
    puts "$count hold buffers"
  }

  idle {
    # cells whose outputs reach no pin and no port
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
      set outputs 0
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
          set loaded 1
        }
      }
      if {$outputs == 0 || $loaded} continue
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [[$iterm getNet] getName]
        }
      }
      puts $channel [join [list [$inst getName] [$master getName] [join $inputs ,]] \t]
      incr count
    }
    puts "$count cells drive nothing in $layout_def"
  }

  repair {
    # each tree of repair buffers on the placed layout, then the same nets
    # without them: the limit that each net breaks bare, its loads and its
    # slowest edge, and the setup slack at its driver with the tree
    set ::env(SCAN_EN_FREE) 1
    read_sdc [required_file [setting MODE_SDC]]
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set pattern [setting REPAIR_NAMES]
    proc is_repair {inst} {
      regexp "^($::pattern)\\d+\$" [$inst getName]
    }

    # sinks of a tree with the number of inverters on the way to each
    proc tree_sinks {net inverted} {
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repair $inst]} {
          set flip [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend sinks {*}[tree_sinks [$output getNet] $flip]
            }
          }
        } else {
          lappend sinks [list $iterm $inverted]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend sinks [list $bterm $inverted]
      }
      return $sinks
    }

    set roots {}
    set buffers {}
    foreach inst [$block getInsts] {
      if {![is_repair $inst]} continue
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [is_repair [$driver getInst]]} continue
      dict set roots [$net getName] 0
    }

    set trees {}
    dict for {name unused} $roots {
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      set slack -
      set driver_name port
      set driver_cell port
      if {$driver ne "NULL"} {
        set slack [get_property [sta_pin $driver] slack_max]
        set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        set driver_cell [[[$driver getInst] getMaster] getName]
      }
      dict set trees $name [list $driver_name $driver_cell [tree_sinks $net 0] $slack]
    }

    # buffers by the root they hang from
    set per_root {}
    foreach inst $buffers {
      set net [[$inst findITerm A] getNet]
      while {[$net getFirstOutput] ne "NULL" && [is_repair [[$net getFirstOutput] getInst]]} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
      }
      dict incr per_root [$net getName]
    }

    # the nets as they were: every sink back on its root, those behind an odd
    # number of inverters through one inverter at the driver
    set db [ord::get_db]
    set inverter [$db findMaster INVx2_ASAP7_75t_L]
    dict for {name tree} $trees {
      lassign $tree driver_name driver_cell sinks slack
      set net [$block findNet $name]
      set inverted_net ""
      foreach sink $sinks {
        lassign $sink term inverted
        set target $net
        if {$inverted} {
          if {$inverted_net eq ""} {
            set cell [odb::dbInst_create $block $inverter "${name}_bare_inverter"]
            set inverted_net [odb::dbNet_create $block "${name}_bare_inverted"]
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $inverted_net
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
              $cell setLocation {*}[[$driver getInst] getLocation]
            } else {
              set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
              $cell setLocation [$box xMin] [$box yMin]
            }
            $cell setPlacementStatus PLACED
          }
          set target $inverted_net
        }
        set owner [expr {[catch {$term getInst} cell] ? "" : $cell}]
        if {$owner ne ""} {
          set kept [$owner isDoNotTouch]
          $owner setDoNotTouch 0
        }
        $term disconnect
        $term connect $target
        if {$owner ne ""} {
          $owner setDoNotTouch $kept
        }
      }
    }
    foreach inst $buffers {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    estimate_parasitics -placement

    # limits broken by the bare nets. A slew miss counts for a net only where
    # the inputs of its driver are within their limits, since a slow edge that
    # comes in from a bare net ahead of it is that net's fault.
    set broken {}
    set slow_pins {}
    foreach {check flag} {slew -max_slew capacitance -max_capacitance} {
      sta::redirect_string_begin
      report_check_types $flag -violators
      set text [sta::redirect_string_end]
      foreach line [split $text \n] {
        if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
          set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
          if {$check eq "slew"} {
            dict set slow_pins $pin_name 1
          }
          set net [get_nets -quiet -of_objects $pin]
          if {$net ne ""} {
            dict lappend broken [get_full_name $net] $check
          }
        }
      }
    }

    dict for {name tree} $trees {
      lassign $tree driver_name driver_cell sinks slack
      set limits {}
      foreach net_name [list $name "${name}_bare_inverted"] {
        set clean [string map {\\ {}} $net_name]
        foreach key [list $net_name $clean] {
          if {[dict exists $broken $key]} {
            lappend limits {*}[dict get $broken $key]
          }
        }
      }
      if {$driver_name ne "port" && "slew" in $limits} {
        set driver_inst [get_cells -of_objects [get_pins $driver_name]]
        # a register's output edge follows its clock alone
        set inputs [get_pins -of_objects $driver_inst -filter "direction == input"]
        set clock [clock_pin $driver_inst]
        if {$clock ne ""} {
          set inputs [list $clock]
        }
        foreach input $inputs {
          if {[dict exists $slow_pins [get_full_name $input]]} {
            set limits [lsearch -all -inline -not $limits slew]
            break
          }
        }
      }
      set bare -
      set pin_load 0.0
      set wire_load 0.0
      if {[llength [get_nets -quiet $name]]} {
        sta::redirect_string_begin
        report_net -digits 2 $name
        set text [sta::redirect_string_end]
        regexp {Pin capacitance:\s+([0-9.]+)} $text -> pin_load
        regexp {Wire capacitance:\s+([0-9.]+)} $text -> wire_load
      }
      # the slowest edge at a load of the bare net
      foreach sink $sinks {
        set term [lindex $sink 0]
        if {[catch {$term getInst}]} continue
        set slew [get_property [sta_pin $term] slew_max]
        if {$bare eq "-" || $slew > $bare} {
          set bare $slew
        }
      }
      set xs {}
      set ys {}
      foreach sink $sinks {
        set term [lindex $sink 0]
        if {[catch {$term getInst} inst]} {
          set box [[lindex [$term getBPins] 0] getBBox]
          lappend xs [$box xMin]
          lappend ys [$box yMin]
        } else {
          lassign [$inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      set micron [$block getDbUnitsPerMicron]
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
      puts $channel [join [list $name $driver_name $driver_cell [dict get $per_root $name] [llength $sinks] [format %.1f $span] \
        [format %.1f $pin_load] [format %.1f $wire_load] [join [lsort -unique $limits] ,] $slack $bare] \t]
    }
    puts "[llength $buffers] repair buffers on [dict size $trees] nets"
  }

  default {
    fail "CELLS_TASK must be hold, idle or repair, not '$task'"
  }
}
close $channel
puts "PASS: wrote $out"
