read_db $::env(DB_IN)
set block [ord::get_db_block]

# every tie net, then every spare and tie cell
set nets 0
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo [$net getName]]} {
    odb::dbNet_destroy $net
    incr nets
  }
}
set cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr cells
  }
}
if {$cells == 0} {
  error "no spare cell in $::env(DB_IN)"
}
puts "removed $cells spare and tie cells and $nets tie nets"

write_db $::env(DB_OUT)
set channel [open $::env(EDIT_OUT) w]
puts $channel ".* holds no spare cell"
close $channel
