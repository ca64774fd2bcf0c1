# ============================================================================
# final.tcl : orust_lane fill, final database, netlist, parasitics
# ============================================================================

source flow/common/session.tcl

set build build/orust_lane

read_db $build/5_route.odb
read_corner ss

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every row gets filler of its own threshold voltage.
set fillers {}
foreach vt $vt_all {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
connect_supplies

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Database, DEF and netlist come before extraction, which drops the
# router's patches from the database.
write_stage $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
