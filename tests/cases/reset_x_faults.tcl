# Writes a copy of the bank's RTL in which the reset leaves the tag clear
# counter alone: tclsh tests/cases/reset_x_faults.tcl RTL_FILE COPY
# The counter then stays unknown after reset, and so do clear_done and
# every ready that waits for it.
lassign $argv source copy
set channel [open $source r]
set text [read $channel]
close $channel
if { [regsub {(if \(core_reset\) begin\s+clear_done <= 1'b0;)\s+clear_address <= '0;} $text {\1} text] != 1 } {
  error "the reset of clear_address was not found in $source"
}
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "reset_x_faults: $copy written without the reset of clear_address"
