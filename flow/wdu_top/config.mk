# ===========================================================================
# config.mk
# Top settings by stage
# ===========================================================================

# ---- Synthesis ------------------------------------------------------------
export SYNTH_RESETS         = rst_n cfg_rst_n
export SYNTH_BLACKBOXES     = wdu_slice
export SYNTH_DONT_USE       =
