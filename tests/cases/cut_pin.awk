# Netlist with one pin tied off

BEGIN {
  print "// Written by tests/cases/cut_pin.awk: " pin " of " cell " " instance " tied to " value
}

$1 == "module" {
  module = $2
}

# Take the first instance of a cell matching the pattern whose own or enclosing module's name holds the
# text, so that hierarchical netlists from synthesis and flat ones from the flow both work
!done && !inside && $1 ~ ("^(" cell ")$") && index(module " " $2, instance) {
  inside = 1
  name = $2
  parent = module
}

inside {
  if (sub("\\." pin "\\([^)]*\\)", "." pin "(" value ")")) {
    done = 1
  }
  if (index($0, ");")) {
    inside = 0
  }
}

{
  print
}

END {
  if (!done) {
    print "cut_pin.awk: no " pin " pin on a " cell " matching " instance > "/dev/stderr"
    exit 1
  }
  print "cut_pin.awk: " pin " of " name " (module " parent ") tied to " value > "/dev/stderr"
}
