# ASAP7 views, read where the PDK installs them

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

# Threshold flavours, first one for flops, clock cells and taps
set vt_flavors {L R SL}
set vt_names {L LVT R RVT SL SLVT}

set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty of one corner (SS, TT or FF) for every flavour
proc cell_libs {corner} {
  global lib_dir vt_flavors vt_names
  set libs {}
  foreach vt $vt_flavors {
    set flavor [dict get $vt_names $vt]
    set simple_date [expr {$corner eq "FF" && $vt eq "R" ? "250407" : "211120"}]
    lappend libs \
      $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_${simple_date}.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Macros, typical view only
set macro_masters {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Kit cells the flow leaves alone. The fractional drives xp5, xp67 and x1p5 are in use: they carry the
# logic off the critical paths in about a seventh less area (13,208 against 15,346 um2 synthesized
# with every xp and x1p cell left out). The weakest, xp33 and xp25, stay out. With them the synthesis
# falls to 12,866 um2, but the placement repair buffers their nets for slew, so the placed area comes
# out the same, and setup at placement misses by 29 ps against 8 ps without them.
set dont_use_cells {*xp33*_ASAP7* *xp25*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set hold_buffer BUFx2_ASAP7_75t_L
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# Wire parasitics before extraction
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Physical views, for a session that starts from the netlist
proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Timing views of one or more corners (SS, TT, FF)
proc read_timing {corners} {
  global macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner] $macro_libs] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}
