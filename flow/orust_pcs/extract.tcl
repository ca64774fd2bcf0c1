# ============================================================================
# extract.tcl : orust_pcs parasitics of a routed database, in a session of
# its own
# ============================================================================
#
# Extraction rewrites the routed wires of the database that it reads and
# drops the detailed router's patches from them. The routed repair stage
# routes again on the database that it reads itself, so it has the
# parasitics extracted here, from a copy read in this session, which writes
# nothing but the SPEF.
#
#   EXTRACT_ODB   routed database to read
#   EXTRACT_SPEF  SPEF to write

source flow/common/session.tcl
set_thread_count 8

foreach name {EXTRACT_ODB EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extract.tcl: $name is not set"
  }
}
read_db $::env(EXTRACT_ODB)

# The kit has one set of extraction rules, which both corners read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
