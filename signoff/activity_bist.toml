# March C- on all eight SRAMs
[power]
workload = "test=bist"
mode = "bist"
