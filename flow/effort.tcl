# REPAIR EFFORT
# The deep path from gnt_ready to the grant registers closes only with the
# repair's higher effort, which costs under a minute a stage here.
set_effort $::env(REPAIR_EFFORT)
