# ============================================================================
# write_guard_miss_as_hit.sed : log window forgets a miss about to reserve
# ============================================================================
# Applied to a copy of the write guard of functional ECO 1
# (build/eco1/src/rtl/lmse_write_guard.sv after make eco1-src). The log
# window then holds a miss of a logged guest for one cycle only, as if it
# had hit, so a LOG_BASE or LOG_SIZE write decided two cycles after the
# miss is taken and test log_window_pending_events of run log_window must
# fail on its miss case.
s/(filter_compare_valid & filter_compare_enabled) | filter_accept/(filter_compare_valid \& filter_compare_enabled)/
