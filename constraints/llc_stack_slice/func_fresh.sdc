set aged 0
set shift 0

# The flow may read a copy of this file from its build folder, so the body is
# found from PROJECT_ROOT where that is set.
if {[info exists ::env(PROJECT_ROOT)]} {
    set constraints [file join $::env(PROJECT_ROOT) constraints]
} else {
    set constraints [file dirname [file dirname [file normalize [info script]]]]
}
source [file join $constraints llc_stack_slice llc_stack_slice.sdc]
