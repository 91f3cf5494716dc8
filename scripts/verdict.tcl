# VERDICT
# The fault count and exit status shared by the project's own STA checks.
# The sourcing script sets label (what is judged), verdict_name (its name in
# the last line) and, if it writes figures rather than judging them,
# verdict_pass (the last line's word for a clean run).
set faults 0
if { ![info exists verdict_pass] } {
  set verdict_pass passes
}

proc fault { message } {
  global faults label
  puts "FAIL $label: $message"
  incr faults
}

proc finish {} {
  global faults label verdict_name verdict_pass
  if { $faults } {
    puts "$verdict_name: $faults faults in $label"
    exit 1
  }
  puts "$verdict_name: $label $verdict_pass"
  exit 0
}

proc required_file { path } {
  if { $path == "" || ![file readable $path] } {
    fault "missing file [expr {$path == "" ? "(none given)" : $path}]"
    finish
  }
  return $path
}
