# Gated clock net weights

# Weight the net from each inferred gate to its registers ahead of global placement, so that the
# placer keeps a gate's registers together and the gate drives them with no buffer level of its own.
# The ranging gate's net spans the block and keeps the usual weight. The same hook after placement
# sets the weights back to 1.
if {[info exists ::gate_nets_weighted]} {
  set weight 1
  unset ::gate_nets_weighted
} else {
  set weight $::env(GATE_NET_WEIGHT)
  set ::gate_nets_weighted 1
}
set weighted 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]] || [string match u_ranging_gate.* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    $net setWeight $weight
    incr weighted
  }
}
puts "place_gates: $weighted gated clock nets at weight $weight"
