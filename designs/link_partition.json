{
  "top": "link_partition",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128_sp.sv",
    "rtl/common/sram_256x32_sp.sv",
    "rtl/common/sram_64x21_sp.sv",
    "rtl/common/sram_64x28_sp.sv",
    "rtl/common/sram_64x64_2p.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/partition/admission.sv",
    "rtl/partition/link_counters.sv",
    "rtl/partition/link_egress.sv",
    "rtl/partition/link_ingress.sv",
    "rtl/partition/link_partition.sv",
    "rtl/partition/local_path.sv",
    "rtl/partition/local_queue.sv",
    "rtl/partition/local_slot_pool.sv",
    "rtl/partition/local_staging.sv",
    "rtl/partition/phase_table.sv",
    "rtl/partition/queue_index.sv",
    "rtl/partition/queue_pointers.sv",
    "rtl/partition/spine_port.sv",
    "rtl/partition/transit_buffer.sv",
    "rtl/partition/transit_landing.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_shuffle_top",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_256x128_sp.sv",
      "rtl/common/sram_256x32_sp.sv",
      "rtl/common/sram_64x21_sp.sv",
      "rtl/common/sram_64x28_sp.sv",
      "rtl/common/sram_64x64_2p.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/spine/apb_bridge_core.sv",
      "rtl/spine/apb_slave.sv",
      "rtl/spine/cfg_master.sv",
      "rtl/spine/core_registers.sv",
      "rtl/spine/eject_collection.sv",
      "rtl/spine/flit_buffer.sv",
      "rtl/spine/host_egress.sv",
      "rtl/spine/host_ingress.sv",
      "rtl/spine/phase_sequencer.sv",
      "rtl/spine/ring_direction.sv",
      "rtl/spine/steering.sv",
      "rtl/spine/transit_switch.sv",
      "rtl/spine/turn_merge.sv",
      "rtl/top/shuffle_top.sv",
      "tb/shuffle_tb_pkg.sv",
      "tb/shuffle_scoreboard_pkg.sv",
      "tb/apb_master.sv",
      "tb/host_source.sv",
      "tb/host_sink.sv",
      "tb/link_peer.sv",
      "tb/tb_shuffle_top.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=routes +seed=3",
      "+test=registers +seed=4",
      "+test=core_reset +seed=5",
      "+test=apb_reset +seed=6",
      "+test=reset_sweep +seed=7",
      "+test=bubble +seed=8",
      "+test=neighbour +seed=9",
      "+test=host +seed=10",
      "+test=phase_heads +seed=11",
      "+test=random +seed=12"
    ],
    "instance": "dut.u_link_xp"
  },
  "spec": "doc/partition.rst",
  "model": "model/shuffle_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x28",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/link_partition/setup.tcl",
    "sdc": [
      "constraints/link_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
