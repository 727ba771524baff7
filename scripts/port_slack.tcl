source flow/common.tcl

# One corner a session, as the flow's reports: setup at slow, hold at fast.
set corner [expr {[info exists ::env(PORT_CORNER)] ? $::env(PORT_CORNER) : "slow"}]
set check  [expr {$corner eq "slow" ? "max" : "min"}]

open_corners final [list $corner]
set ::clock_tree_built 1
read_timing constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef

# PORT GROUPS
set groups {
  "pix inputs"   -from {pix_valid pix_data[*] pix_sof pix_eol pix_eof}
  "res_ready"    -from {res_ready}
  "pix_ready"    -to   {pix_ready}
  "res outputs"  -to   {res_valid res_data[*]}
  "axil_clk_en"  -from {axil_clk_en}
  "axi inputs"   -from {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                        axil_bready axil_arvalid axil_araddr[*] axil_rready}
  "axi outputs"  -to   {axil_awready axil_wready axil_bvalid axil_bresp[*]
                        axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}
  "tms tdi"      -from {tms tdi}
  "trst_n"       -from {trst_n}
  "tdo"          -to   {tdo}
  "rst_n"        -from {rst_n}
  "reg_rst_n"    -from {reg_rst_n}
}

puts "port slack, $corner corner, $check (ps)"
foreach {name direction ports} $groups {
  set worst ""
  set where "no check"
  foreach path [find_timing_paths $direction [get_ports $ports] -path_delay $check \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  puts [format "%-12s %10s  %s" $name [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $where]
}
