{
  "top": "acl_top",
  "files": [
    "rtl/common/acl_pkg.sv",
    "rtl/slice/acl_bist_pkg.sv",
    "rtl/common/acl_clock_mux.sv",
    "rtl/common/acl_reset_mux.sv",
    "rtl/common/acl_reset_sync.sv",
    "rtl/common/acl_sync.sv",
    "rtl/slice/acl_and_tree.sv",
    "rtl/slice/acl_bist_controller.sv",
    "rtl/slice/acl_misr.sv",
    "rtl/slice/acl_priority_encoder.sv",
    "rtl/slice/acl_table_sram.sv",
    "rtl/slice/acl_table_channel.sv",
    "rtl/slice/acl_update_engine.sv",
    "rtl/slice/acl_slice.sv",
    "rtl/top/acl_shift_divider.sv",
    "rtl/top/acl_reset_stretch.sv",
    "rtl/top/acl_version.sv",
    "rtl/top/acl_tap.sv",
    "rtl/top/acl_bist_control.sv",
    "rtl/top/acl_ingress.sv",
    "rtl/top/acl_translator.sv",
    "rtl/top/acl_config_queue.sv",
    "rtl/top/acl_descriptor_ram.sv",
    "rtl/top/acl_rule_manager.sv",
    "rtl/top/acl_slot_scheduler.sv",
    "rtl/top/acl_slice_port.sv",
    "rtl/top/acl_action_ram.sv",
    "rtl/top/acl_result_merge.sv",
    "rtl/top/acl_result_buffer.sv",
    "rtl/top/acl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.908,
      "target_ns": 0.908
    },
    {
      "port": "scan_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acl_tb",
    "files": [
      "tb/acl_tb_pkg.sv",
      "tb/acl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=lookup",
      "+test=workload",
      "+test=resets",
      "+test=bist",
      "+test=backpressure",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=slots",
      "+test=drain",
      "+test=trst",
      "+test=testmode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256",
    "acl_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acl_top/config.mk",
    "sdc": [
      "sdc/acl_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
