# Damages the scan chains of a copy of a database (CHECK_SOURCE) and writes
# its netlist (CHECK_NETLIST) for the scan shift check, which must then
# disagree with the undamaged database. SCAN_FAULT_CHAINS names two chains:
# the first loses its second flop, the second gets an inverter in front of
# its first flop.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
lassign $::env(SCAN_FAULT_CHAINS) shortened inverted

# First scan input reached from a net through buffers.
proc next_scan_input { net } {
  for {set depth 0} {$depth < 16} {incr depth} {
    set buffer ""
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [string match SDF* [$master getName]] && [[$iterm getMTerm] getName] == "SI" } {
        return $iterm
      }
      if { [regexp {^(BUF|HB)} [$master getName]] } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer == "" } {
      break
    }
    set net [[$buffer findITerm Y] getNet]
  }
  error "no scan flop found from net [$net getName]"
}

proc first_scan_input { bit } {
  return [next_scan_input [[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getNet]]
}

# SECOND FLOP OFF THE CHAIN
# Its successor takes the second flop's scan input instead of its output.
set first [first_scan_input $shortened]
set second [next_scan_input [[[$first getInst] findITerm QN] getNet]]
set third [next_scan_input [[[$second getInst] findITerm QN] getNet]]
set net [$second getNet]
$third disconnect
$third connect $net
puts "chain $shortened: [[$second getInst] getName] taken off the chain"

# INVERTER IN FRONT OF THE FIRST FLOP
set first [first_scan_input $inverted]
set net [$first getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_fault_inverter]
set inverted_net [odb::dbNet_create $block scan_fault_inverted]
$first disconnect
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted_net
$first connect $inverted_net
puts "chain $inverted: inverter in front of [[$first getInst] getName]"

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
