# ============================================================================
# spare_clock.tcl : the undecided spare flops moved onto a datapath leaf
# ============================================================================
#
# Analysis only, not part of the flow (run eq_spare_clock). Reads a routed
# top database, moves the CLK pin of each spare flop that the equivalence
# check left undecided onto one leaf net of the datapath gate's tree and
# writes the result, on which `signoff run signoff/orust_pcs.toml --only
# equiv` is then run in a scratch checkout. Environment:
#   IN      the routed database (6_final.odb of run spares_make_signoff)
#   OUT     the database to write
#   SPARES  the spare flops' numbers, for example "23 24 25"
#   LEAF    the leaf net, for example clknet_leaf_44_datapath_clk_regs
read_db $::env(IN)
set block [ord::get_db_block]
set leaf [$block findNet $::env(LEAF)]
if {$leaf eq "NULL"} {
  error "no net $::env(LEAF)"
}
foreach number $::env(SPARES) {
  set inst [$block findInst spare_flop_$number]
  if {$inst eq "NULL"} {
    error "no spare_flop_$number"
  }
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $leaf
}
write_db $::env(OUT)
