# Functional activity: the sustained workload
[power]
workload = "test=workload"
mode = "func"
