# Cut scan chain

# Disconnect the scan input of the flop that drives scan_out[3]
set block [ord::get_db_block]
set net [[$block findBTerm {scan_out[3]}] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
}
while {[$inst findITerm SCD] eq "NULL"} {
  set inst [[lindex [lmap iterm [[[$inst findITerm A] getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
}
[$inst findITerm SCD] disconnect
