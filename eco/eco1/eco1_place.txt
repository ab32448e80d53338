# ============================================================================
# eco1_place.txt : ECO 1 gates placed beside named frozen cells
# ============================================================================
#
# Every other gate starts at the centre of the pins that it reaches. These
# stand at the centre of the frozen cells named, because the centre of their
# pins lies far from where their timing needs them: the BUSY bit's last
# gates beside its loads and its old driver in the configuration unit, and
# the filter's pending event beside its three registers, 120 um to the
# south, from where the buffer drives the long wire. Placed at the centres
# of their pins, the first gates stood 22 um from their loads, and the
# pending event's gate drove the 120 um wire with a single OAI21.

# gate                          frozen cells
near eco1_cell_status_busy      _47546_ _68737_
near eco1_cell_early_busy_n     _47545_ _47546_
near eco1_cell_log_hit_n_0      _47546_ _68737_
near eco1_cell_log_hit_n_1      _47546_ _68737_
near eco1_cell_log_pending      log_accept$_SDFF_PP0_ u_dirty_filter.e2_valid$_SDFF_PP0_ u_dirty_filter.e2_enabled$_DFF_P_
near eco1_cell_log_pending_far  log_accept$_SDFF_PP0_ u_dirty_filter.e2_valid$_SDFF_PP0_ u_dirty_filter.e2_enabled$_DFF_P_
