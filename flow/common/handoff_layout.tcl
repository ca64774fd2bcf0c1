# ============================================================================
# handoff_layout.tcl : abstract, netlist and parasitics of one level
# ============================================================================

source flow/common/session.tcl
set_thread_count 4

set level  $::env(VIEW_LEVEL)
set build  build/$level
set views  $build/views_handoff
file mkdir $views

read_db $build/6_final.odb

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/$level.lef

# Filler and tap cells have no signal pins and no timing or function, so
# the netlist leaves them to the GDS.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$level.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the SPEF of every corner is
# the same extraction. Extraction comes last, because it rewrites the
# routed wires of the database held in this session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${level}_ss.spef
foreach corner {tt ff} {
  file copy -force $views/${level}_ss.spef $views/${level}_$corner.spef
}
