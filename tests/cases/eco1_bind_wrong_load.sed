# ============================================================================
# eco1_bind_wrong_load.sed : a load pin off the status net
# ============================================================================
# Applied to a copy of eco/eco1/eco1_bind.txt. The patch stage and the
# reference join must both stop on the moved pin.
s|_68737_/B|_68737_/A|
