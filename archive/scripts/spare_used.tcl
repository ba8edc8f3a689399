# the spares that a metal-only fix used, by instance, from its list; comment
# lines may stand ahead of the header
proc read_used {path} {
  if {![file readable $path]} {
    stop "$path does not exist"
  }
  set channel [open $path]
  set header ""
  set number 0
  while {[gets $channel header] >= 0} {
    incr number
    if {![string match #* $header]} break
  }
  if {$header ne "instance,master,cluster,area,function,role"} {
    stop "$path: unexpected header '$header'"
  }
  set used {}
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      stop "$path line $number: [llength $fields] fields where 6 are expected: '$line'"
    }
    lassign $fields instance master cluster area function role
    foreach value [lrange $fields 0 4] {
      if {$value eq ""} {
        stop "$path line $number: cannot read '$line'"
      }
    }
    if {[dict exists $used $instance]} {
      stop "$path line $number: $instance is listed twice"
    }
    dict set used $instance [dict create master $master cluster $cluster area $area function $function role $role]
  }
  close $channel
  if {[dict size $used] == 0} {
    stop "$path lists no used spare"
  }
  return $used
}

proc used_list_given {} {
  expr {[info exists ::env(USED_LIST)] && $::env(USED_LIST) ne ""}
}
