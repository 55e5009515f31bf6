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
proof: read_slang --keep-hierarchy --top link_stage_clock_proof cells.sv wpe_clock_reset.sv wpe_sync.sv wpe_clock_gate.sv wpe_phase_gate.sv wpe_q_gate.sv wpe_clock_mux.sv wpe_sram_256x32.sv wpe_link_table.sv link_stage_clock.sv
fault: read_slang -D EITHER_EDGE --keep-hierarchy --top link_stage_clock_proof cells.sv wpe_clock_reset.sv wpe_sync.sv wpe_clock_gate.sv wpe_phase_gate.sv wpe_q_gate.sv wpe_clock_mux.sv wpe_sram_256x32.sv wpe_link_table.sv link_stage_clock.sv
mutate -mode inv -module wpe_link_table$link_stage_clock_proof.u_mutant -cell u_gate_stage -port clk -portbit 0
prep -top link_stage_clock_proof

[files]
cells.sv
link_stage_clock.sv
../../rtl/wpe_clock_reset.sv
../../rtl/wpe_sync.sv
../../rtl/wpe_clock_gate.sv
../../rtl/wpe_phase_gate.sv
../../rtl/wpe_q_gate.sv
../../rtl/wpe_clock_mux.sv
../../rtl/wpe_sram_256x32.sv
../../rtl/wpe_link_table.sv
