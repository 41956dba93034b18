if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_128x64.lef \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeregfile_64x64.lef]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set row_height 0.270
set site_width 0.054

# corners
set corner_tag(ss) SS
set corner_tag(ff) FF
set corner_tag(tt) TT

# Logic and the clock gates are LVT. RVT is read only for the port driver
# that the constraints name, and SLVT only for the top's last timing repair.
proc kit_liberty {corner} {
  global platform_dir corner_tag
  set lib $platform_dir/lib/NLDM
  set tag $corner_tag($corner)
  set files {}
  foreach group {
    AO_LVT_%s_nldm_211120.lib.gz
    INVBUF_LVT_%s_nldm_220122.lib.gz
    OA_LVT_%s_nldm_211120.lib.gz
    SIMPLE_LVT_%s_nldm_211120.lib.gz
    SEQ_LVT_%s_nldm_220123.lib
    INVBUF_RVT_%s_nldm_220122.lib.gz
    AO_SLVT_%s_nldm_211120.lib.gz
    INVBUF_SLVT_%s_nldm_220122.lib.gz
    OA_SLVT_%s_nldm_211120.lib.gz
    SIMPLE_SLVT_%s_nldm_211120.lib.gz
    SEQ_SLVT_%s_nldm_220123.lib
  } {
    lappend files $lib/asap7sc7p5t_[format $group $tag]
  }
  foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_64x64} {
    lappend files [macro_view $lib/$macro.lib $macro]
  }
  return $files
}

# Sign-off leaves every block out of the mean clock arrival that the port
# budgets count from. The constraints' reference procedure does the same in
# this flow's tools only for cells whose Liberty view marks them as macros,
# which the kit's memory views don't, so it took a register file's clock pin
# as the reference and read rsp_ready 57 ps better than sign-off. The flow reads
# run-time copies of those views, marked as macros, from the build folder.
set kit_cache [file normalize [file join [file dirname [info script]] .. .. build kit]]

proc macro_view {file name} {
  global kit_cache
  set source [open $file]
  set text [read $source]
  close $source
  set pattern [string map [list NAME $name] {cell\s*\(\s*"?NAME"?\s*\)\s*\{\s*\n}]
  if {![regexp -indices $pattern $text head]} {
    error "no cell $name in $file"
  }
  set at [expr {[lindex $head 1] + 1}]
  set text "[string range $text 0 [expr {$at - 1}]]    is_macro_cell : true ;\n[string range $text $at end]"
  set copy $kit_cache/$name.lib
  if {[file exists $copy]} {
    set existing [open $copy]
    set same [expr {[read $existing] eq $text}]
    close $existing
    if {$same} {
      return $copy
    }
  }
  file mkdir $kit_cache
  set temporary $copy.[pid]
  set out [open $temporary w]
  puts -nonewline $out $text
  close $out
  file rename -force $temporary $copy
  return $copy
}

# Plain flops are limited to those with an SDFH twin, so that every one can
# become a scan flop after synthesis. Tiny cells are left out for routability.
set slvt_cells {*_ASAP7_75t_SL}
set dont_use [concat {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  SDF* ICG* DHL* DLL* DFFLQ* DFFHQx4*
  *_ASAP7_75t_R
} $slvt_cells]

set port_buffer BUFx2_ASAP7_75t_L

set scan_twin {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

proc read_kit {corner} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [kit_liberty $corner] {
    read_liberty $lib
  }
}

# The platform's clock wire figure is far above M5's own, so clocks are
# estimated on M5 where the tree is routed.
proc set_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Extraction reads each cut layer's resistance from the database in ohms,
# where the kit's RC script leaves its per-cut figures in kilohms, so vias
# came out at a thousandth of their resistance. They are set in ohms first.
proc extract_kit {spef} {
  global platform_dir
  set script [open $platform_dir/setRC.tcl]
  foreach line [split [read $script] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $script
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
