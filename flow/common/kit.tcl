set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_vts {L R SL}

proc read_kit_lefs {} {
  global kit_dir kit_vts
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $kit_vts {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_lef $kit_dir/lef/$macro.lef
  }
}

# SS is the slow corner (WC in the platform) and FF the fast one (BC).
# The macros have only a typical view, used at both corners.
proc read_kit_liberty {corners} {
  global kit_dir kit_vts
  source $kit_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set suffix [string toupper $corner]
    foreach vt $kit_vts {
      set prefix $kit_dir/lib/NLDM/asap7sc7p5t
      read_liberty -corner $corner ${prefix}_AO_${vt}VT_${suffix}_nldm_211120.lib.gz
      read_liberty -corner $corner ${prefix}_INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz
      read_liberty -corner $corner ${prefix}_OA_${vt}VT_${suffix}_nldm_211120.lib.gz
      read_liberty -corner $corner ${prefix}_SIMPLE_${vt}VT_${suffix}_nldm_211120.lib.gz
      read_liberty -corner $corner ${prefix}_SEQ_${vt}VT_${suffix}_nldm_220123.lib
    }
    foreach macro {fakeregfile_128x64 fakeram_256x64} {
      read_liberty -corner $corner $kit_dir/lib/NLDM/$macro.lib
    }
  }
}

# Wire RC follows the platform's correlation, except that the clock is
# estimated on M5 (19 ohm/um) where the tree will be routed, not at the
# platform's 51 ohm/um.
proc set_kit_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Cells that neither repair nor resizing may pick: the platform's own list
# without the scan flops, and the Q-output flop that has no scan twin.
proc set_kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* SDFL*}
}

proc open_stage {database sdc {corners {ss}}} {
  read_kit_liberty $corners
  read_db $database
  read_sdc $sdc
  set_kit_rc
  set_kit_dont_use
}
