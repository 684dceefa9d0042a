kind = "block"
kit = "asap7"

# Peak functional load, with each slice at its own run's power.
[power]
mode = "func"
workload = "test=workload,seed=4"
