read_db $::env(DB_IN)
set block [ord::get_db_block]

# area of each cluster
set channel [open $::env(SPARES_PLAN)]
gets $channel
set areas {}
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  dict set areas [lindex $fields 0] [lindex $fields 2]
}
close $channel

# the first spare inverter by name, and the first nand2 of its cluster
set names [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]]
set driver [lsearch -inline -regexp $names {^spare_.+_inv[0-9]+$}]
if {$driver eq ""} {
  error "no spare inverter in $::env(DB_IN)"
}
regexp {^spare_(.+)_inv[0-9]+$} $driver -> cluster
set load [lsearch -inline -regexp $names "^spare_${cluster}_nand2\[0-9\]+\$"]
if {$load eq ""} {
  error "no nand2 in cluster $cluster"
}

# the inverter drives a new net, and the nand2 leaves its tie net for it
set net [odb::dbNet_create $block fix_trial_net]
set output ""
foreach iterm [[$block findInst $driver] getITerms] {
  if {[$iterm isOutputSignal]} {
    set output $iterm
  }
}
set input ""
foreach iterm [[$block findInst $load] getITerms] {
  if {[$iterm isInputSignal] && $input eq ""} {
    set input $iterm
  }
}
foreach name [list $driver $load] {
  [$block findInst $name] setDoNotTouch 0
}
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect $net
$output connect $net
puts "connected $driver/[[$output getMTerm] getName] to $load/[[$input getMTerm] getName] on [$net getName]"

write_db $::env(DB_OUT)
set channel [open $::env(USED_OUT) w]
puts $channel "instance,master,cluster,area,function,role"
puts $channel "$driver,[[[$block findInst $driver] getMaster] getName],$cluster,[dict get $areas $cluster],inv,drives fix_trial_net"
puts $channel "$load,[[[$block findInst $load] getMaster] getName],$cluster,[dict get $areas $cluster],nand2,load of fix_trial_net"
close $channel
