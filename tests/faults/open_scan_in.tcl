read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set chain $::env(FAULT_CHAIN)

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# trace back from the chain's output port
set port [$block findBTerm "scan_out\[$chain\]"]
if {$port eq "NULL"} {
  error "no port scan_out\[$chain\]"
}
set net [$port getNet]
set flops {}
set steps 0
while {[set iterm [driver $net]] ne ""} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^SDF[HL]x} { lappend flops $inst; set pin SI }
    {^(BUFx|HB[0-9]x|INVx|CKINVDCx)} { set pin A }
    {^D[HL]Lx} { set pin D }
    default { error "chain $chain passes through $master [$inst getName]" }
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$pin of [$inst getName] is already open"
  }
  if {[incr steps] > 100000} {
    error "chain $chain does not end"
  }
}
if {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] "scan_in\[$chain\]"] < 0} {
  error "chain $chain does not start at scan_in\[$chain\]"
}

# Count the middle from scan_out, as chains.py --break-chain does, so that
# both open the same flop.
set count [llength $flops]
set victim [lindex $flops [expr {$count / 2}]]
[$victim findITerm SI] disconnect
puts "opened SI of [$victim getName], flop [expr {$count - $count / 2}] of $count in chain $chain"
write_db $::env(FAULT_DB)
