# Writes the netlist of a copy of the top (CHECK_SOURCE) with 40 delay cells
# in front of the clock pin of u_bank3 (CHECK_NETLIST), the last of them also
# loaded by six clock buffers. Flat timing must then find the latest flop
# inside u_bank3, above the insertion and skew limits, and those buffers'
# inputs above the clock slew limit.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set clock_pin [[$block findInst u_bank3] findITerm core_clk]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set stage 0} {$stage < 40} {incr stage} {
  set cell [odb::dbInst_create $block $delay bank3_clock_delay_$stage]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block bank3_clock_delayed_$stage]
  [$cell findITerm Y] connect $net
}
$clock_pin connect $net
set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
for {set load 0} {$load < 6} {incr load} {
  set cell [odb::dbInst_create $block $buffer bank3_clock_load_$load]
  [$cell findITerm A] connect $net
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
