# deliberate test bug: the first M7 strap of VDD moves 1.08 um east, off the
# opening that was cut for it
/^  PIN VDD$/ { pin = 1 }
/^  END VDD$/ { pin = 0 }
pin && !done && $1 == "RECT" {
  printf "        RECT  %.3f %s %.3f %s ;\n", $2 + 1.08, $3, $4 + 1.08, $5
  done = 1
  next
}
{ print }
