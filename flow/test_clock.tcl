# Test clock tracing

# Follow a net back through buffers to the net that they repeat
proc buffered_from {net} {
  while {$net ne "NULL"} {
    set driver [odb::dbNet_getFirstOutput $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Follow a clock pin back to the core clock pad through buffers, inverters, clock gates and the test-mode
# inputs of the clock muxes. Returns the clock, named after the first of the sample, TCK and host muxes on
# the way, and the edge of the test clock that the pin is active on. Raises an error where the trace stops.
proc test_clock_of {pin} {
  set net [$pin getNet]
  if {$net ne "NULL" && [info exists ::test_clock_cache($net)]} {
    return $::test_clock_cache($net)
  }
  set start $net
  set clock clk_core
  set edge rise
  while {1} {
    if {$net eq "NULL"} {
      error "clock pin [[$pin getInst] getName]/[[$pin getMTerm] getName] is not connected"
    }
    set driver [odb::dbNet_getFirstOutput $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set name [$cell getName]
    switch -glob -- [[$cell getMaster] getName] {
      sg13g2_IOPadIn {
        if {$name ne "u_pad_clk_core"} {
          error "clock comes from pad $name in test mode"
        }
        set ::test_clock_cache($start) [list $clock $edge]
        return $::test_clock_cache($start)
      }
      sg13g2_mux2_2 {
        # Take the test-mode input, so that the edge is counted on the test clock. The host mux passes the
        # inverted core clock there, so the falling-edge host registers shift on the rising test edge.
        if {[buffered_from [[$cell findITerm S] getNet]] ne $::test_mode} {
          error "clock mux $name is not selected by test_mode"
        }
        if {$clock eq "clk_core" && [regexp {u_(sample|tck|host)_mux/} $name -> source]} {
          set clock clk_$source
        }
        set net [[$cell findITerm A1] getNet]
      }
      sg13g2_slgcp_1 {
        set net [[$cell findITerm CLK] getNet]
      }
      sg13g2_inv_* {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        set net [[$cell findITerm A] getNet]
      }
      sg13g2_buf_* -
      sg13g2_dlygate* {
        set net [[$cell findITerm A] getNet]
      }
      default {
        error "clock passes $name, which is not a buffer, inverter, gate or mux"
      }
    }
  }
}
