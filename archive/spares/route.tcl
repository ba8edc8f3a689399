set_thread_count $::env(THREADS)

# a scratch session read from the def, since the database's own wires can be
# held only once they are special wiring
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_IN)

set block [ord::get_db_block]

# every net but the tie nets becomes special wiring with its routed shapes,
# so the router treats it as an obstacle and moves none of its wires
set tie_nets {}
set held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[string match spare_*_tie_lo [$net getName]]} {
    lappend tie_nets $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set point [$shape getViaXY]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via [lindex $point 0] [lindex $point 1] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info SPR 21 "$held nets held as special wiring, [llength $tie_nets] tie nets to route"

# the tie nets alone
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(DRC_OUT) -verbose 1

write_def $::env(DEF_OUT)
