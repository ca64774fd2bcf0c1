# ============================================================================
# mirror_case.tcl : optimize_mirroring against the heap's layout
# ============================================================================
#
# Experiment only, not part of the flow (run mirror_heap_case). Reads the
# database that DB names, runs optimize_mirroring on one thread and writes
# the database that OUT names. With HOLES set, that many blocks of 4 to 64
# kB are allocated and every second one freed before the database is read,
# so the nets land at other relative addresses; nothing else changes.
set_thread_count 1

set holes [expr {[info exists ::env(HOLES)] ? $::env(HOLES) : 0}]
for {set i 0} {$i < $holes} {incr i} {
  set filler($i) [string repeat x [expr {4096 + ($i * 977) % 61440}]]
}
for {set i 0} {$i < $holes} {incr i 2} {
  unset filler($i)
}

read_db $::env(DB)

# Net addresses relative to the first net. SWIG writes a pointer's bytes in
# memory order, so they are reversed here.
proc address {object} {
  regexp {^_([0-9a-f]+)_p_} $object -> packed
  set hex ""
  for {set i [expr {[string length $packed] - 2}]} {$i >= 0} {incr i -2} {
    append hex [string range $packed $i [expr {$i + 1}]]
  }
  return [expr {"0x$hex"}]
}

set base    ""
set offsets {}
foreach net [[ord::get_db_block] getNets] {
  set value [address $net]
  if {$base eq ""} {
    set base $value
  }
  lappend offsets [expr {$value - $base}]
}
puts "net offsets: [llength $offsets] nets, digest [lindex [exec md5sum << [join $offsets \n]] 0]"

# The debug lines list the candidates in the order in which they are tried.
set_debug_level DPL opt_mirror 1
optimize_mirroring
write_db $::env(OUT)
