# lists the registers of an AXI slave source that the core reset flag can split:
# every target of a nonblocking assignment outside the blocks with an
# asynchronous clear, which fall with the flag and are not split by it

/always_ff/ {
  asynchronous = ($0 ~ /negedge/)
}

/^[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]*<=/ {
  name = $1
  sub(/<=.*/, "", name)
  if (asynchronous) {
    if (!(name in cleared)) {
      cleared[name] = 1
      cleared_list = cleared_list " " name
    }
  } else if (!(name in seen)) {
    seen[name] = 1
    names[count++] = name
  }
}

END {
  if (count == 0) {
    print "no register found" > "/dev/stderr"
    exit 1
  }
  print "// written by make from " FILENAME ", do not edit"
  print "// left out, cleared at once by a reset:" cleared_list
  print "`define SPLIT_REGISTER_COUNT " count
  print "`define SPLIT_REGISTERS \\"
  for (number = 0; number < count; number++) {
    print "  `SPLIT_REGISTER(" number ", " names[number] ")" (number < count - 1 ? " \\" : "")
  }
}
