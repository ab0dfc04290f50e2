# Staggered shift at the tester's rate
[power]
workload = "test=shift"
mode = "shift"
