# SUPPLY CONNECTIONS
# Every supply pin of every instance must be on a supply net.
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      if { $open < 10 } {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open
    }
  }
}
if { $open } {
  error "$open supply pins unconnected"
}
