[tasks]
parse
proof
fault

[options]
parse: mode prove
parse: depth 1
proof: mode prove
proof: depth 4
fault: mode bmc
fault: depth 16
multiclock on
timeout 1800

[engines]
parse: smtbmc yices
proof: smtbmc yices
fault: smtbmc yices

[script]
parse: read_slang -D PARSE_TASK --top window_valid_proof cells.sv wpe_phase_gate.sv wpe_line_buffer.sv window_valid.sv
proof: read_slang --top window_valid_proof cells.sv wpe_phase_gate.sv wpe_line_buffer.sv wpe_window.sv window_valid.sv
fault: read_slang -D NO_RULE --top window_valid_proof cells.sv wpe_phase_gate.sv wpe_line_buffer.sv wpe_window.sv window_valid.sv
prep -top window_valid_proof

[files]
cells.sv
window_valid.sv
../../rtl/wpe_phase_gate.sv
../../rtl/wpe_line_buffer.sv
../../rtl/wpe_window.sv
