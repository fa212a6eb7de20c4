{
  "top": "nvme_tx_digest",
  "files": [
    "rtl/crc32c_pkg.sv",
    "rtl/digest_pkg.sv",
    "rtl/beat_fold.sv",
    "rtl/clock_gate.sv",
    "rtl/context_store.sv",
    "rtl/crc32c_fold.sv",
    "rtl/crc32c_init_term.sv",
    "rtl/crc32c_mul64.sv",
    "rtl/crc32c_shift.sv",
    "rtl/digest_writer.sv",
    "rtl/fold_lane.sv",
    "rtl/header_table.sv",
    "rtl/input_stage.sv",
    "rtl/output_stage.sv",
    "rtl/pass_pipe.sv",
    "rtl/pdu_locator.sv",
    "rtl/reset_sync.sv",
    "rtl/residue_loop.sv",
    "rtl/ring_link.sv",
    "rtl/ring_node.sv",
    "rtl/ring_server.sv",
    "rtl/segment_tracker.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/nvme_tx_digest.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nvme_tx_digest_tb",
    "files": [
      "model/nvme_tx_digest_model_pkg.sv",
      "tb/nvme_tx_digest_tb_pkg.sv",
      "tb/nvme_tx_digest_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=pdu_types",
      "+test=replay_errors",
      "+test=small_pdus",
      "+test=backpressure",
      "+test=gap_sweep",
      "+test=cut_lengths",
      "+test=ring",
      "+test=ring_reset",
      "+test=ring_race",
      "+test=main_reset",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nvme_tx_digest_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
