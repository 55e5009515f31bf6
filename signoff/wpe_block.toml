patience = 2                       # a 3.3 x 2.2 mm die with half a million filler cells

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wpe_shift.sdc"]

# MACROS
# The layout's LEF copies give each input pin the gate area that antenna repair assumed.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_models.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sram_models.sv"]

# PORTS IN THE OTHER MODE
# Ports that the other mode holds unused stay timed there: scan_out in the functional mode, and the
# functional outputs while the chains shift. The SDCs give them their own mode's output budgets.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["fill_*", "rb_*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
output_ns = [0.0, 5.5]

# A capture cycle on scan_clk samples the functional inputs with their functional budgets. scan_en
# reaches the block within the first half of the scan_clk period, and the block's own tree takes the second.
[[timing.port]]
name = ["fill_valid", "fill_data*", "fill_type*", "fill_last", "rb_ready"]
modes = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["trig_in"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.macro_pin]]
name = ["gen_bank*.u_store_bank.u_sram.u_macro/addr*", "gen_bank*.u_store_bank.u_sram.u_macro/wmask*",
        "u_link_table.u_sram_*.u_macro/addr*", "u_link_table.u_sram_*.u_macro/wmask*"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, which no cell of the kit meets; the SDC holds them to 1.5 ns"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the RTL ties scan_out low and leaves scan_in unread"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the hub's two-register synchronizer"
