# ============================================================================
# eco1_bind_wrong_master.sed : status driver named with another master
# ============================================================================
# Applied to a copy of eco/eco1/eco1_bind.txt. The patch stage must stop on
# the binding of status_busy.
s/^\(read   status_busy  *_47545_  *Y  *\)AO21x\*/\1NOR2x*/
