# Kit, libraries and cell rules shared by every step of the flow

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours
# All three are mixed. LVT comes first, so it names the flops and clock buffers where a tool picks one flavour.
set vt_flavours {LVT RVT SLVT}

# Standard-cell Liberty of one corner (SS, TT or FF), every flavour
proc corner_libs {corner} {
  global lib_dir vt_flavours

  set libs {}
  foreach vt $vt_flavours {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $libs
}

set slow_libs [corner_libs SS]
set typical_libs [corner_libs TT]
set fast_libs [corner_libs FF]

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# SRAM macros by level
# The kit gives each a typical view only, which every corner uses.
set level_macros(sge_slice) {fakeram7_128x64 fakeram_256x128 fakeregfile_64x64}
set level_macros(sge_top) {fakeram_256x64 fakeram_256x128}

proc macro_lib {name} {
  global lib_dir
  return $lib_dir/$name.lib
}

proc macro_lef {name} {
  global lef_dir
  return $lef_dir/$name.lef
}

# Cells kept out of synthesis and repair
# The platform bars the fractional sizes for pin access. Scan flops come from the scan swap, and
# DFFHQx4 has no scan twin, so the swap could not replace it. Clock gates stand in the RTL alone.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# Reset inputs by level
set level_resets(sge_slice) {rst_n}
set level_resets(sge_top) {rst_n presetn}
