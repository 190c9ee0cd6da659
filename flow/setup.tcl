# ASAP7 kit setup

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Technology and cell views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Macros
set macro_names {fakeram_256x128 fakeregfile_32x46 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $platform_dir/lef/$name.lef
  lappend macro_libs $lib_dir/$name.lib
}

# Liberty per corner
set corners {SS TT FF}
foreach corner $corners {
  set cell_libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend cell_libs($corner) $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend cell_libs($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}

# Flops come from the primary flavour only
set flop_lib(SS) $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Parasitics and rows
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# Cells kept out of mapping
# DFFHQx4 has no scan twin, and the sub-x1 cells crowd the M1 pins. Scan flops, clock gates and latches
# come only from the scan swap, the RTL's wrappers and the stitching.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Cells kept out of repair, which may resize scan flops
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Fill, decoupling capacitance first
set filler_cells {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend filler_cells ${name}_ASAP7_75t_R
}
set physical_only_cells {DECAP* FILLER* TAPCELL*}
set rcx_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
