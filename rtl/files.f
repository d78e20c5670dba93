rtl/evd_pkg.sv
rtl/clock_gate.sv
rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/sram_256x32.sv
rtl/feed_through.sv
rtl/ring_node.sv
rtl/config_sync.sv
rtl/status_sync.sv
rtl/cov_receiver.sv
rtl/matrix_queue.sv
rtl/cmac_lane.sv
rtl/householder_setup.sv
rtl/householder_engine.sv
rtl/rsqrt_unit.sv
rtl/phase_normalizer.sv
rtl/qr_core.sv
rtl/rotation_pipeline.sv
rtl/vector_store.sv
rtl/eigen_sorter.sv
rtl/mdl_estimator.sv
rtl/result_sender.sv
rtl/job_sequencer.sv
rtl/evd.sv
