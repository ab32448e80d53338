# ============================================================================
# eco1_place_wrong_cell.sed : a gate set beside a new gate
# ============================================================================
# Applied to a copy of eco/eco1/eco1_place.txt. The patch stage must stop on
# the status bit's gate, which names a gate of the patch as a frozen cell.
s/^\(near eco1_cell_status_busy  *_47546_ \)_68737_$/\1eco1_cell_log_write/
