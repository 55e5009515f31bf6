# A fast model with the slow corner's delays, written from a session that holds both corners. The
# sign-off's closing notes (sky130hd at size) saw a fast view take the slow clock-to-output in such a
# session. The layout tool installed here writes the named scene's delays, so the slow scene is named
# to give that file.
define_corners slow fast
foreach lib $::env(MODEL_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(MODEL_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(MODEL_ODB)
read_spef -corner slow $::env(MODEL_SLOW_SPEF)
read_spef -corner fast $::env(MODEL_FAST_SPEF)
read_sdc $::env(MODEL_SDC)
write_timing_model -scene slow -library_name wpe_func_ff_n40C_1v95 -cell_name wpe $::env(MODEL_LIB)
