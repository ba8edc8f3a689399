read_db $::env(DB_IN)
set block [ord::get_db_block]
set channel_name $::env(CHANNEL)

# both clusters of the channel, their tie nets first and then their cells
set clusters {}
foreach net [$block getNets] {
  if {[regexp "^spare_(${channel_name}_\[0-9\]+)_tie_lo\$" [$net getName] -> cluster]} {
    lappend clusters $cluster
    odb::dbNet_destroy $net
  }
}
if {[llength $clusters] != 2} {
  error "found [llength $clusters] clusters of $channel_name, not two"
}
set removed 0
foreach inst [$block getInsts] {
  foreach cluster $clusters {
    if {[string match spare_${cluster}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "removed $removed cells of [join [lsort $clusters] { and }]"

write_db $::env(DB_OUT)
set channel [open $::env(EDIT_OUT) w]
foreach cluster [lsort $clusters] {
  puts $channel "cluster $cluster \\(channel, $channel_name\\) of the plan is missing"
}
puts $channel "register .* um from the nearest uniform cluster .*, over the bound"
close $channel
