{
  "top": "voxelizer",
  "files": [
    "rtl/carry_save_adder.sv",
    "rtl/clock_gate.sv",
    "rtl/config_registers.sv",
    "rtl/desc_ram.sv",
    "rtl/descriptor_queue.sv",
    "rtl/egress.sv",
    "rtl/frame_stack.sv",
    "rtl/ingress.sv",
    "rtl/job_ram.sv",
    "rtl/job_setup.sv",
    "rtl/job_table.sv",
    "rtl/lane_array.sv",
    "rtl/leaf_queue.sv",
    "rtl/leaf_ram.sv",
    "rtl/loop_datapath.sv",
    "rtl/map_passthrough.sv",
    "rtl/scheduler.sv",
    "rtl/setup_multiplier.sv",
    "rtl/slot_ring.sv",
    "rtl/stack_ram.sv",
    "rtl/sync_reset.sv",
    "rtl/test_lane.sv",
    "rtl/traversal.sv",
    "rtl/write_back.sv",
    "rtl/voxelizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "voxelizer_tb",
    "files": [
      "tb/voxelizer_reference.sv",
      "tb/voxelizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stalls +seed=3",
      "+test=depths",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets +seed=4",
      "+test=passthrough",
      "+test=loop_latency",
      "+test=framing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/voxelizer_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_node_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}