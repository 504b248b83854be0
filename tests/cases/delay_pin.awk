# Netlist with flip-flop inputs delayed

BEGIN {
  print "// Written by tests/cases/delay_pin.awk: D of every " cell " matching " instance " delayed by " stages " cycles"
  count = 0
}

# Hold back each matching instance until its last line
!inside && $1 ~ "^(" cell ")$" && index($2, instance) {
  inside = 1
  text = ""
}

inside {
  text = text $0 "\n"
  if (index($0, ");")) {
    inside = 0
    delay_instance()
  }
  next
}

# Add the delay flip-flops at the end of the module that holds them
/^endmodule/ {
  printf "%s", added
  added = ""
}

{
  print
}

# Feed the D pin through a chain of flip-flops on the instance's own clock, never reset
function delay_instance(    clock, data, stage, net) {
  if (!match(text, /\.CLK\([^)]*\)/)) {
    print "delay_pin.awk: no CLK pin in " text > "/dev/stderr"
    exit 1
  }
  clock = substr(text, RSTART + 5, RLENGTH - 6)
  if (!match(text, /\.D\([^)]*\)/)) {
    print "delay_pin.awk: no D pin in " text > "/dev/stderr"
    exit 1
  }
  data = substr(text, RSTART + 3, RLENGTH - 4)
  count++
  for (stage = 1; stage <= stages; stage++) {
    net = "delay_" count "_" stage
    added = added " sg13g2_dfrbpq_1 " net "_reg (.CLK(" clock "), .RESET_B(1'b1), .D(" data "), .Q(" net "));\n"
    data = net
  }
  sub(/\.D\([^)]*\)/, ".D(" data ")", text)
  printf "%s", text
}

END {
  if (count == 0) {
    print "delay_pin.awk: no " cell " matching " instance > "/dev/stderr"
    exit 1
  }
  print "delay_pin.awk: " count " instances of " cell " matching " instance " delayed by " stages " cycles" > "/dev/stderr"
}
