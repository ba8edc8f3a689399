# deliberate test bug: the first M7 strap of VSS is cut to 7 um, so the
# chip's straps no longer reach it
/^  PIN VSS$/ { pin = 1 }
/^  END VSS$/ { pin = 0 }
pin && !done && $1 == "RECT" {
  printf "        RECT  %s 8.0 %s 15.0 ;\n", $2, $4
  done = 1
  next
}
{ print }
