# ============================================================================
# session.tcl : OpenROAD session set-up shared by every stage
# ============================================================================

source [file dirname [info script]]/platform.tcl

set_thread_count 8

proc read_kit_lefs {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
}

# One corner a session, so each view and report sees that corner alone.
proc read_corner {corner} {
  global vt_all platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [liberty_files $corner $vt_all] {
    read_liberty $lib
  }
}

# Several corners in one session, for repair only. Views and reports that
# the top reads are written from one-corner sessions.
proc read_corners {corners} {
  global vt_all platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner $vt_all] {
      read_liberty -corner $corner $lib
    }
  }
}

proc apply_dont_use {} {
  global dont_use_cells vt_all vt_flavours
  set_dont_use $dont_use_cells
  foreach vt $vt_all {
    if {$vt ni $vt_flavours} {
      set_dont_use *_ASAP7_75t_$vt
    }
  }
}

proc set_layers {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_routing_layers -signal M2-M6 -clock M4-M6
}

# Any STA warning while the constraints are read, such as a get_* that
# matches nothing, stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^.*\[WARNING STA-.*$} $log]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warning(s), first: [lindex $warnings 0]"
  }
}

proc write_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}
