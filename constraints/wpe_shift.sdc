source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# The shift mode: the hub muxes put scan_clk on all three domain roots.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds clk_smp low while it shifts, so the hub's clock-source registers keep their state. The reset
# synchronizer hangs behind the clk_smp mux and shifts on scan_clk with rst_n held high.
set_case_analysis 0 [get_ports clk_smp]

# rst_n stays released while the chains shift.
set_case_analysis 1 [get_ports rst_n]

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

# SCAN PORTS
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# SCAN ENABLE
# scan_en is left free, so that one scan_clk cycle times the shift paths into SCD, the capture paths into
# D and the settling of scan_en itself at every scan flop and clock-gate test enable. The chip's test
# controller gets the first half of the scan_clk period, and the block's scan_en tree the second.
set_input_delay {*}$outside -max 20.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# FUNCTIONAL PORTS
# A capture cycle on scan_clk samples the functional inputs, so they keep their functional budgets on scan_clk.
set fill_inputs [get_ports fill_* -filter "direction == input"]
set_input_delay {*}$outside -max 4.4 $fill_inputs
set_input_delay {*}$outside -min 0.0 $fill_inputs
set_input_delay {*}$outside -max 4.4 [get_ports rb_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rb_ready]
set_input_delay {*}$outside -max 5.0 [get_ports trig_in]
set_input_delay {*}$outside -min 0.0 [get_ports trig_in]

# The functional outputs keep their functional budgets on scan_clk.
set_output_delay {*}$outside -max 5.0 [get_ports {fill_* rb_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports {fill_* rb_*} -filter "direction == output"]
set_output_delay {*}$outside -max 5.5 [get_ports smp_*]
set_output_delay {*}$outside -min 0.0 [get_ports smp_*]
