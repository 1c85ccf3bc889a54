{
  "top": "samarkand_dsm",
  "files": [
    "rtl/halfband_coefficients.sv",
    "rtl/ahb_slave.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/coefficient_macro.sv",
    "rtl/coefficient_store.sv",
    "rtl/config_bridge_core.sv",
    "rtl/config_bridge_host.sv",
    "rtl/core_config.sv",
    "rtl/elastic_buffer.sv",
    "rtl/halfband_branch.sv",
    "rtl/halfband_first.sv",
    "rtl/halfband_second.sv",
    "rtl/lane_alignment.sv",
    "rtl/lane_receiver.sv",
    "rtl/modulator.sv",
    "rtl/modulator_far.sv",
    "rtl/modulator_slot.sv",
    "rtl/nco_mixer.sv",
    "rtl/nco_phase.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/samarkand_dsm.sv",
    "rtl/sample_assembler.sv",
    "rtl/sine_table.sv",
    "rtl/slot_mixer.sv",
    "rtl/status_register.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "rx0_clk",
      "period_ns": 3.55556,
      "target_ns": 3.55556
    },
    {
      "port": "rx1_clk",
      "period_ns": 3.55556,
      "target_ns": 3.55556
    },
    {
      "port": "rx2_clk",
      "period_ns": 3.55556,
      "target_ns": 3.55556
    },
    {
      "port": "rx3_clk",
      "period_ns": 3.55556,
      "target_ns": 3.55556
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "samarkand_dsm_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/lane_source.sv",
      "tb/code_monitor.sv",
      "tb/samarkand_dsm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=restarts +seed=1",
      "+test=resets",
      "+test=config",
      "+test=band_switch",
      "+test=lane_errors",
      "+test=window",
      "+test=bridge",
      "+test=strobe",
      "+test=pointer_jump",
      "+test=bands"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/samarkand.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": 38883
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Marin, Frappe, Kaiser: Digital complex delta-sigma modulators with highly configurable notches for multi-standard coexistence in wireless transmitters (IEEE TCAS-I, 2018)",
      "Gautier et al.: Improved delta sigma modulators for high speed applications (MWSCAS, 2009)"
    ]
  }
}
