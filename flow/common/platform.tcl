# ============================================================================
# platform.tcl : ASAP7 kit paths, libraries and cell choices
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

# The first flavour takes the flops, ties, taps and clock buffers.
set vt_flavours [expr {[info exists ::env(VT_FLAVOURS)] ? $::env(VT_FLAVOURS) : "L R"}]
set vt_primary  [lindex $vt_flavours 0]
set vt_all      {L R SL}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_all {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set site_name   asap7sc7p5t
set site_width  0.054
set row_height  0.270
set tap_cell    TAPCELL_ASAP7_75t_$vt_primary
set tap_spacing 25

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

# SS 0.63 V 100 C, FF 0.77 V 25 C, TT 0.70 V 0 C
array set corner_code {ss SS ff FF tt TT}

proc liberty_files {corner flavours} {
  global lib_dir corner_code
  set code $corner_code($corner)
  set files {}
  foreach vt $flavours {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${tag}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${tag}_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${tag}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${tag}_${code}_nldm_220123.lib
  }
  return $files
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

# Flops without a scan twin are barred, so every plain flop can be swapped
# for an SDFH of the same drive after synthesis.
set dont_use_cells {
  *x1p*_ASAP7*  *xp*_ASAP7*
  DFFHQx4_*     DFFLQx4_*     DFFLQN*
  SDF*          ICG*          DHL*          DLL*
}

set tie_high    [list TIEHIx1_ASAP7_75t_$vt_primary H]
set tie_low     [list TIELOx1_ASAP7_75t_$vt_primary L]
set port_driver BUFx4_ASAP7_75t_$vt_primary
set abc_driver  BUFx2_ASAP7_75t_$vt_primary
set abc_load_ff 3.898
