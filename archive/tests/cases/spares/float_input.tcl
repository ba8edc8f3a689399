read_db $::env(DB_IN)
set block [ord::get_db_block]

# the first spare gate by name
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![regexp {_tie(lo|hi)$} $name]} {
    lappend names $name
  }
}
if {[llength $names] == 0} {
  error "no spare gate in $::env(DB_IN)"
}
set inst [$block findInst [lindex [lsort -dictionary $names] 0]]

# its first input leaves the tie net and is left floating
set freed ""
foreach iterm [$inst getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set freed $iterm
    break
  }
}
if {$freed eq ""} {
  error "[$inst getName] has no connected input"
}
set pin [$inst getName]/[[$freed getMTerm] getName]
set tie [[$freed getNet] getName]
$inst setDoNotTouch 0
$freed disconnect
puts "freed $pin from $tie"

write_db $::env(DB_OUT)
set channel [open $::env(EDIT_OUT) w]
puts $channel "spare input $pin is not on $tie "
close $channel
