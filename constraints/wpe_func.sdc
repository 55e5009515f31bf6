source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_smp -period 11.1 [get_ports clk_smp]

# Defined at the outputs of the clk_h gates and their copies, found by the gate cell's name. A gate passes
# every second clk_smp pulse, the one that ends the phase enable's cycle, so clk_h is high for the first
# half of that clk_smp cycle.
create_generated_clock -name clk_h -source [get_ports clk_smp] -edges {1 2 5} \
    [get_pins -of_objects [get_cells -hierarchical *u_phase_cell*] -filter "direction == output"]

# Defined at the outputs of the clk_q gates and their copies, found by the gate cell's name. A gate passes
# every fourth clk_smp pulse, the one that ends the clk_q phase enable's cycle, so clk_q is high for the
# first half of that clk_smp cycle.
create_generated_clock -name clk_q -source [get_ports clk_smp] -edges {1 2 9} \
    [get_pins -of_objects [get_cells -hierarchical *u_q_cell*] -filter "direction == output"]

# Defined at the SRAM divider's scan-mux output, where the SRAM branch starts, and never on the divider
# register. Its duty cycle is one half, so the SRAMs keep a 22.2 ns half cycle for their read.
create_generated_clock -name clk_q_sram -source [get_ports clk_smp] -divide_by 4 \
    [get_pins -of_objects [get_cells -hierarchical *u_mux_q?u_cell] -filter "direction == output"]

set_clock_uncertainty -setup 0.333 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.666 [get_clocks clk_h]
set_clock_uncertainty -setup 1.332 [get_clocks {clk_q clk_q_sram}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_smp clk_h clk_q clk_q_sram}]

# MODE
# The functional mode: the scan muxes select the functional clocks.
set_case_analysis 0 [get_ports scan_mode]

# The functional mode: every scan flop loads D and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# The SRAM Liberty limits address and mask pins to 0.04 ns, which no cell meets. They are held to the kit's cell limit instead.
set_max_transition 1.5 [current_design]

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# FILL PORT
set outside [at_mean_arrival clk_smp]
set fill_inputs [get_ports fill_* -filter "direction == input"]
set_input_delay {*}$outside -max 4.4 $fill_inputs
set_input_delay {*}$outside -min 0.0 $fill_inputs
set_output_delay {*}$outside -max 5.0 [get_ports fill_ready]
set_output_delay {*}$outside -min 0.0 [get_ports fill_ready]

# READBACK PORT
set rb_outputs [get_ports rb_* -filter "direction == output"]
set_output_delay {*}$outside -max 5.0 $rb_outputs
set_output_delay {*}$outside -min 0.0 $rb_outputs
set_input_delay {*}$outside -max 4.4 [get_ports rb_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rb_ready]

# TRIGGER
set_input_delay {*}$outside -max 5.0 [get_ports trig_in]
set_input_delay {*}$outside -min 0.0 [get_ports trig_in]

# SAMPLE PORT
set_output_delay {*}$outside -max 5.5 [get_ports smp_*]
set_output_delay {*}$outside -min 0.0 [get_ports smp_*]

# SCAN PORTS
# The flops ignore SCD while scan_en is 0, so the value on the scan inputs does not matter.
set_case_analysis 0 [get_ports scan_in*]

# Nothing samples the scan outputs in this mode. They get the west port's output budget to stay timed.
set_output_delay {*}$outside -max 5.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# RESET
# rst_n is asserted asynchronously and released through the hub's synchronizer, so only its wire and buffers into the synchronizer are bounded.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]

# Assertion is asynchronous and release is synchronized, so rst_n has no hold relation to clk_smp.
set_false_path -hold -from [get_ports rst_n]
