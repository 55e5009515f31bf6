[tasks]
proof
fault

[options]
mode prove
multiclock on
timeout 900

[engines]
abc pdr

[script]
proof: read_slang --top fifo_depth_proof cells.sv wpe_clock_reset.sv wpe_sync.sv wpe_clock_gate.sv wpe_phase_gate.sv wpe_q_gate.sv wpe_clock_mux.sv wpe_sample_pack.sv wpe_sample_fifo.sv wpe_output_stage.sv fifo_depth.sv
fault: read_slang -D DEPTH_LIMIT=30 --top fifo_depth_proof cells.sv wpe_clock_reset.sv wpe_sync.sv wpe_clock_gate.sv wpe_phase_gate.sv wpe_q_gate.sv wpe_clock_mux.sv wpe_sample_pack.sv wpe_sample_fifo.sv wpe_output_stage.sv fifo_depth.sv
prep -top fifo_depth_proof

[files]
cells.sv
fifo_depth.sv
../../rtl/wpe_clock_reset.sv
../../rtl/wpe_sync.sv
../../rtl/wpe_clock_gate.sv
../../rtl/wpe_phase_gate.sv
../../rtl/wpe_q_gate.sv
../../rtl/wpe_clock_mux.sv
../../rtl/wpe_sample_pack.sv
../../rtl/wpe_sample_fifo.sv
../../rtl/wpe_output_stage.sv
