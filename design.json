{
  "top": "suhl_sde",
  "files": [
    "rtl/sde_sync.sv",
    "rtl/sde_reset_sync.sv",
    "rtl/sde_icg.sv",
    "rtl/sde_sram_lb.sv",
    "rtl/sde_sram_fifo.sv",
    "rtl/sde_lb_pkg.sv",
    "rtl/sde_input.sv",
    "rtl/sde_lb_reader.sv",
    "rtl/sde_lb_pair.sv",
    "rtl/sde_sequencer.sv",
    "rtl/sde_linebuf.sv",
    "rtl/sde_mean.sv",
    "rtl/sde_gabor.sv",
    "rtl/sde_reliab.sv",
    "rtl/sde_eye.sv",
    "rtl/sde_filters.sv",
    "rtl/sde_lane_pkg.sv",
    "rtl/sde_divider.sv",
    "rtl/sde_atan_rom.sv",
    "rtl/sde_mag_rom.sv",
    "rtl/sde_lane.sv",
    "rtl/sde_delay.sv",
    "rtl/sde_select.sv",
    "rtl/sde_conf.sv",
    "rtl/sde_lanes.sv",
    "rtl/sde_outfifo.sv",
    "rtl/sde_rev.sv",
    "rtl/sde_regs.sv",
    "rtl/sde_status.sv",
    "rtl/sde_tap.sv",
    "rtl/sde_bist.sv",
    "rtl/suhl_sde.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.68, "target_ns": 0.68},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "suhl_sde_tb",
    "files": [
      "sim/fakeram_256x128.sv",
      "sim/fakeram_256x64.sv",
      "tb/sde_tb_rev_pkg.sv",
      "tb/sde_tb_pkg.sv",
      "tb/sde_tb_axil.sv",
      "tb/sde_tb_tap.sv",
      "tb/suhl_sde_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=shifts",
      "+test=edges",
      "+test=stall",
      "+test=resets",
      "+test=tap",
      "+test=bist",
      "+test=bist_fault +mem_fault=g_row[3].u_right +mem_fault_zero=g_bank[3].u_sram +mem_fault_read=g_row[4].u_right",
      "+test=bist_stream",
      "+test=axil",
      "+test=protocol"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sde_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc", "constraints/capture.sdc", "constraints/bist.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
