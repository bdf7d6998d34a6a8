# The derivative has helena_vce's ports, clocks, resets and port budgets, and no constraint names a
# buffer macro, so its shift mode is helena_vce's.
source [file join [file dirname [info script]] helena_vce.shift.sdc]
