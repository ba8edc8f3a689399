source [file dirname [info script]]/read_layout.tcl

set out [setting VT_SLACK_OUT]

# worst setup slack through each standard cell, read at its outputs
set stream [open $out w]
set written 0
set untimed 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  set slack ""
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && abs($value) < 1e6 && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    set slack untimed
    incr untimed
  } else {
    set slack [format %.1f $slack]
  }
  puts $stream "[get_full_name $cell]\t$master\t$slack"
  incr written
}
close $stream

if {$written == 0} {
  puts "FAIL: no standard cells in $layout_def"
  exit 1
}
puts "PASS: setup slack of $written cells at corner $corner in $out, $untimed without a timed output"
