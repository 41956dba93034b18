# The clock gates have no function in Liberty and get no model here, so the
# project's own clock-gate model must be compiled beside these.
set lib $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {
    AO_%s_TT_nldm_211120.lib.gz
    INVBUF_%s_TT_nldm_220122.lib.gz
    OA_%s_TT_nldm_211120.lib.gz
    SIMPLE_%s_TT_nldm_211120.lib.gz
    SEQ_%s_TT_nldm_220123.lib
  } {
    set file $lib/asap7sc7p5t_[format $group $vt]
    if {![file exists $file]} {
      error "missing Liberty $file"
    }
    yosys read_liberty -ignore_miss_func $file
  }
}
yosys write_verilog -noattr $env(CELL_MODELS)
