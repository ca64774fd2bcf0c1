# ============================================================================
# route_checks.tcl : checks on a routed orust_pcs database
# ============================================================================

# Fails unless every signal net with two or more pins has wires. A detailed
# route can end with no violations and yet have left nets without wires
# (run top_eco_kept_guides_cleared wrote back wires for 175 of 42,494 nets
# and reported 0 violations), and the router's violation count does not
# see that.
proc require_signal_wires {block} {
  set unwired {}
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    if {[$net getWire] eq "NULL"} {
      lappend unwired [$net getName]
    }
  }
  if {[llength $unwired]} {
    error "[llength $unwired] of $nets signal nets have no wires, first [lrange $unwired 0 4]"
  }
  puts "route check: all $nets signal nets with two or more pins have wires"
}
