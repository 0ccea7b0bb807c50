# PENDING LIST
# A row of signoff/pending whose key has no colon is one of our own items. Its key may hold *
# and covers the items under it as well (flat_timing covers flat_timing/func/slow/setup). A miss
# that it covers is printed as open and does not fail the run.
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    set key [lindex [regexp -inline {^\S+} [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key] && [string first : $key] < 0} {
      lappend pending $key
    }
  }
  close $stream
}

# RESULTS
set failed 0
set opened 0
proc result {key passed detail} {
  global pending failed opened
  if {$passed} {
    puts "PASS $key: $detail"
    return
  }
  foreach pattern $pending {
    if {[string match $pattern $key] || [string match $pattern/* $key]} {
      puts "OPEN $key: $detail"
      incr opened
      return
    }
  }
  puts "FAIL $key: $detail"
  incr failed
}

# The last line names the check and its verdict, and the exit code follows it. Each script sets
# verdict_name and verdict_subject first.
proc verdict {} {
  global failed opened verdict_name verdict_subject
  set word [expr {$failed ? "FAIL" : $opened ? "OPEN" : "PASS"}]
  puts "$verdict_name $word $verdict_subject: $failed failed, $opened open"
  exit [expr {$failed ? 1 : 0}]
}

# A step that can't run ends the check with a failure, whatever the pending list says.
proc give_up {key detail} {
  global failed
  puts "FAIL $key: $detail"
  incr failed
  verdict
}
