# Faults that the revision-3 bench must catch. Each patch is a deliberate test fault on the revision-3
# sources in build/rev3.

[[fault]]
name = "rev3_repeat_read_group_only"
patch = "eco/faults/rev3_repeat_read_group_only.patch"
fails = "bench:run/test=directed"
