# Steps of a check script run in their tools

proc fail {text} {
  puts "FAIL: $text"
  incr ::failures
}

# Run steps, WIDTH at once, each a list {label command settings}: the command with SCRIPT as its script and
# the settings in its environment. A step passes when it exits cleanly and prints "step NAME done", NAME
# being the label up to its first colon. Each step's output goes to a log in WORK, and its lines are
# returned by label; a step that fails gives none.
proc run_steps {steps width work script prefix} {
  set results [dict create]
  for {set first 0} {$first < [llength $steps]} {incr first $width} {
    set running {}
    foreach step [lrange $steps $first [expr {$first + $width - 1}]] {
      lassign $step label command settings
      foreach {name value} $settings {
        set ::env($name) $value
      }
      set log [file join $work [string map {: _} $label].log]
      puts "$prefix: $label started"
      lappend running $label [open "|$command -no_init -no_splash -exit $script 2>@1" r] $log
    }
    foreach {label channel log} $running {
      set text [read $channel]
      set status [catch {close $channel} message]
      set output [open $log w]
      puts -nonewline $output $text
      close $output
      set lines [split $text \n]
      if {$status != 0 || "step [lindex [split $label :] 0] done" ni $lines} {
        fail "$label did not finish, see $log"
        foreach line [lrange [lsearch -all -inline -regexp $lines {rror}] 0 4] {
          puts "  $line"
        }
        set lines {}
      } else {
        puts "$prefix: $label finished"
      }
      dict set results $label $lines
    }
  }
  return $results
}
