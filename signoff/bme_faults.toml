# Faults of revision 1 that the bench must catch, for the six databases of revision 1

[[fault]]
name = "res_valid_raw_reset"
patch = "tests/faults/res_valid_raw_reset.patch"
fails = "bench:run/test=core_reset,seed=3"

[[fault]]
name = "reset_sync_one_stage"
patch = "tests/faults/reset_sync_one_stage.patch"
fails = "bench:run/test=core_reset,seed=3"
