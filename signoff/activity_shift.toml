# Staggered shift at the tester's rate, over the shift cycles of the run alone
[power]
workload = "test=shift_load"
mode = "shift"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
