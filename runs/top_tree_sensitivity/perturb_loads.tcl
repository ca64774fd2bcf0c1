# ============================================================================
# perturb_loads.tcl : the datapath gate's southern loads moved north
# ============================================================================
#
# Experiment only, not part of the flow (run tree_outliers_north). Reads
# build/orust_pcs/4_1_scan_kept.odb, a copy of the kept layout's scan-stage
# database, and writes build/orust_pcs/4_1_scan_perturbed.odb.
#
# Moves the datapath gate's loads that lie in the strip south of the
# partitions (20 registers at y < 90 um in the kept scan-stage database)
# to just north of the partitions, at the same x, and legalizes: the loads'
# bounding box then spans y 90 to 185 um, as in run top_rtl_names.
source flow/common/session.tcl
read_db build/orust_pcs/4_1_scan_kept.odb
set block [ord::get_db_block]
set gate [$block findInst u_clock_gate_datapath.u_icg]
set n 0
foreach it [[[$gate findITerm GCLK] getNet] getITerms] {
  if {[$it isOutputSignal]} continue
  set inst [$it getInst]
  lassign [$inst getLocation] x y
  if {$y < 90000} { $inst setLocation $x 91000; incr n }
}
puts "moved $n loads north"
detailed_placement
write_db build/orust_pcs/4_1_scan_perturbed.odb
