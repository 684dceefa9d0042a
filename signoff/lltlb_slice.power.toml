kind = "block"
kit = "asap7"
# Peak functional load: every way is read in every cycle.
[power]
mode = "func"
workload = "test=workload,seed=4"
macro_mw.fakeram_256x128 = 3.0
