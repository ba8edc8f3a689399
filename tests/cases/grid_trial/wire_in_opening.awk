# deliberate test bug: a block wire on M7 56 nm east of the first VDD strap,
# inside the opening that the chip's vias need; reads the abstract as written
/^  SIZE / { width = $2; height = $4 }
/^  PIN VDD$/ { pin = 1 }
/^  END VDD$/ { pin = 0 }
pin && !found && $1 == "RECT" { edge = $4; found = 1 }
END {
  if (!found) { print "no VDD strap in the abstract" > "/dev/stderr"; exit 1 }
  print "VERSION 5.8 ;"
  print "DIVIDERCHAR \"/\" ;"
  print "BUSBITCHARS \"[]\" ;"
  print "DESIGN wasaga_iqc ;"
  print "UNITS DISTANCE MICRONS 1000 ;"
  printf "DIEAREA ( 0 0 ) ( %d %d ) ;\n", width * 1000 + 0.5, height * 1000 + 0.5
  print "NETS 1 ;"
  print "    - wire_beside_vdd"
  printf "      + ROUTED M7 ( %d 60000 ) ( * 70000 ) ;\n", (edge + 0.056) * 1000 + 0.5
  print "END NETS"
  print "END DESIGN"
}
