[tasks]
proof
fault

[options]
proof: mode prove
proof: depth 4
fault: mode bmc
fault: depth 24
multiclock on
timeout 1800

[engines]
proof: smtbmc yices
fault: abc bmc3

[script]
proof: read_slang --top window_hit_proof cells.sv wpe_phase_gate.sv wpe_line_buffer.sv wpe_window.sv window_hit.sv
fault: read_slang -D NO_HIT --top window_hit_proof cells.sv wpe_phase_gate.sv wpe_line_buffer.sv wpe_window.sv window_hit.sv
prep -top window_hit_proof

[files]
cells.sv
window_hit.sv
../../rtl/wpe_phase_gate.sv
../../rtl/wpe_line_buffer.sv
../../rtl/wpe_window.sv
