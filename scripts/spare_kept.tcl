source [file dirname [info script]]/spare_read.tcl

set layout [setting SPARES_DB]
if {![file readable $layout]} {
  stop "$layout does not exist"
}
read_db $layout
set block [ord::get_db_block]

# the database keeps what its DEF cannot show: locks and the guard against change
set spares 0
set faults 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spares
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![$inst isDoNotTouch]} {
    puts "FAIL: spare [$inst getName] is [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? "" : " and open to change"}]"
    incr faults
  }
}
set ties 0
foreach net [$block getNets] {
  if {![string match spare_*_tie_lo [$net getName]]} continue
  incr ties
  if {![$net isDoNotTouch]} {
    puts "FAIL: tie net [$net getName] is open to change"
    incr faults
  }
}
if {$spares == 0 || $ties == 0} {
  stop "$layout holds $spares spares and $ties tie nets"
}
if {$faults > 0} {
  stop "$faults spares or tie nets of $layout are not locked and kept"
}
puts "PASS: $spares spares locked and kept from change, $ties tie nets kept, in $layout"
