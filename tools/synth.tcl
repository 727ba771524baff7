# INPUTS
set out     $::env(SYNTH_OUT)
set lib_dir $::env(KIT_LIB_DIR)
set rtl     $::env(RTL_FILES)
set top     $::env(TOP)

file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# The first file sets the time unit (ps). The fakeram views are typical-only and
# in ns, so they are read last.
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Every register has to be replaced by SDFHx1 after synthesis, so only flops with
# that footprint are allowed (the TAP's DFFASRHQNx1 aside). Latches and other
# clock gates are left to the scan and clock steps.
set_dont_use {
  DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFLQN* DFFLQx4_*
  SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7*
}

# REGISTERS
# Registers keep the RTL's names and polarity, so equivalence and the sign-off
# RTL check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set options {}
if {[info exists ::env(RTL_INC)]} {
  foreach dir $::env(RTL_INC) { lappend options -include $dir }
}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) { lappend options -define $define }
}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend options -parameter LANES=$::env(LANES)
}
read_rtl -top $top {*}$options {*}$rtl
link_design $top

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# gatesyn keeps no margin of its own for what placement and repair lose, so
# its late derate stands 5% above that of the layout.
set_timing_derate -late 1.10

# BUILD
synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv

write_netlist $out/synth.v
