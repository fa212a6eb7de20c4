rtl/crc32c_pkg.sv
rtl/digest_pkg.sv
rtl/crc32c_fold.sv
rtl/crc32c_shift.sv
rtl/crc32c_mul64.sv
rtl/crc32c_init_term.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/ring_link.sv
rtl/ring_server.sv
rtl/ring_node.sv
rtl/input_stage.sv
rtl/header_table.sv
rtl/segment_tracker.sv
rtl/pdu_locator.sv
rtl/context_store.sv
rtl/fold_lane.sv
rtl/beat_fold.sv
rtl/pass_pipe.sv
rtl/residue_loop.sv
rtl/digest_writer.sv
rtl/output_stage.sv
rtl/nvme_tx_digest.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
tb/cells/fakeram_256x64.sv
tests/unit/pipeline/pipeline_tb.sv
