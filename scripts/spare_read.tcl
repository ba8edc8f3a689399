proc stop {message} {
  puts "FAIL: $message"
  flush stdout
  exit 1
}

proc setting {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
  return $::env($variable)
}

proc read_csv {path header} {
  if {![file readable $path]} {
    stop "$path does not exist"
  }
  set channel [open $path]
  set first [gets $channel]
  if {$first ne $header} {
    stop "$path: the header is '$first', not '$header'"
  }
  set rows {}
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line ,]
    if {[llength $fields] != [llength [split $header ,]]} {
      stop "$path line $number: cannot read '$line'"
    }
    lappend rows $fields
  }
  close $channel
  if {[llength $rows] == 0} {
    stop "$path has no rows"
  }
  return $rows
}

# the kit's views, then the layout. The reader stops on a master that the
# kit lacks, so the spare masters are looked up in the layout's text first.
proc read_layout {layout lefs} {
  foreach path [concat $lefs $layout] {
    if {![file readable $path]} {
      stop "$path does not exist"
    }
  }
  foreach lef $lefs {
    read_lef $lef
  }
  set channel [open $layout]
  set text [read $channel]
  close $channel
  if {![regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text -> components]} {
    stop "$layout has no COMPONENTS section"
  }
  set unknown {}
  foreach {match name master} [regexp -all -inline -line {^\s*-\s+(spare_\S+)\s+(\S+)} $components] {
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      puts "FAIL: spare $name has the master $master, which is not in the kit's libraries"
      lappend unknown $name
    }
  }
  if {[llength $unknown] > 0} {
    stop "$layout cannot be read with [llength $unknown] spare masters that the kit lacks"
  }
  if {[catch {read_def $layout} message]} {
    stop "$layout cannot be read: $message"
  }
  puts "layout $layout"
  return [ord::get_db_block]
}
