# ============================================================================
# parasitic_annotation.tcl : loaded drivers without parasitics
# ============================================================================

# Loaded drivers without parasitics, and the number of drivers without a
# load, which have no wire to extract.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {[regexp -all {Found \d+ (partially )?unannotated drivers} $report] != 2} {
    error "no count of unannotated drivers in the parasitics report"
  }
  set missing {}
  set unloaded 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [[get_pins $name] net]
    }
    if {$net in {"" NULL}
        || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  list $missing $unloaded
}
