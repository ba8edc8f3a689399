# deliberate test bug: one gate of the patch is left out, so its register
# keeps the cone of release 1.1
read_db $::env(DB_IN)
set block [ord::get_db_block]

set gate [$block findInst $::env(LEAVE_OUT)]
if {$gate eq "NULL"} { utl::error ECO 30 "no cell $::env(LEAVE_OUT) in the patch" }
set output [[$gate findITerm Y] getNet]

# the cone of release 1.1 is the gate's one input that the patch did not make
set cones {}
foreach iterm [$gate getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && ![string match eco_* [$net getName]]} { lappend cones $net }
}
if {[llength $cones] != 1} { utl::error ECO 31 "$::env(LEAVE_OUT) has [llength $cones] inputs from the release" }
set cone [lindex $cones 0]

foreach iterm [$output getITerms] {
  if {[$iterm getInst] eq $gate} continue
  $iterm disconnect
  $iterm connect $cone
}
odb::dbInst_destroy $gate
odb::dbNet_destroy $output

write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(VERILOG_OUT)
