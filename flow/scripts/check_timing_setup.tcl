# TIMING SETUP
# check_setup returns 1 when it finds nothing.
if { ![check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks] } {
  error "timing setup is incomplete"
}

# check_setup also lists endpoints that only a set_max_delay bounds, such as
# the first stage of a reset synchroniser. An endpoint is taken as open only
# when it has no finite slack either.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listed [sta::redirect_string_end]
set open {}
foreach line [split $listed "\n"] {
  set name [string trim $line]
  if { $name == "" || [string match Warning* $name] } {
    continue
  }
  set object [get_pins -quiet $name]
  if { ![llength $object] } {
    set object [get_ports -quiet $name]
  }
  set slack [expr {[llength $object] ? [get_property $object slack_max] : "INF"}]
  if { ![string is double -strict $slack] || $slack > 1e29 } {
    lappend open $name
  }
}
if { [llength $open] } {
  puts "unconstrained endpoints: [lrange $open 0 9]"
  error "[llength $open] endpoints unconstrained"
}
