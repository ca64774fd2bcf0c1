# ============================================================================
# scan_swap.tcl : plain flops onto their SDFH scan twins
# ============================================================================

# SDFH has only QN, like the DFFHQN it replaces, so the functional wiring
# stays as synthesized and chains will invert. SI is parked on the flop's
# own QN until the chains are stitched.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set enable_term [$block findBTerm $enable_port]
  set enable      [$enable_term getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $enable_port]
    $enable_term connect $enable
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      lappend flops [list $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
    }
  }

  foreach flop $flops {
    lassign $flop inst master
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block "${name}_QN"]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {term net} $nets {
      [$scan findITerm $term] connect $net
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $nets QN]
  }
  return [llength $flops]
}
