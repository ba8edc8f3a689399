# the first routed statement of the solver's gated clock root moves 36 nm up,
# as if the router had shifted a clock trunk while fitting a tie net
/^    - clknet_0__010604_ / { found = 1 }
found && !done && /\+ ROUTED M[0-9]+ \( [0-9]+ [0-9]+ \)/ {
  match($0, /\( [0-9]+ [0-9]+ \)/)
  split(substr($0, RSTART + 2, RLENGTH - 4), point, " ")
  $0 = substr($0, 1, RSTART - 1) "( " point[1] " " point[2] + 36 " )" substr($0, RSTART + RLENGTH)
  done = 1
}
{ print }
END { if (!done) exit 1 }
