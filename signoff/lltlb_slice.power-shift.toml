kind = "block"
kit = "asap7"
# Peak shift load: random scan data, with every way deselected.
[power]
mode = "shift"
workload = "test=shift"
macro_mw.fakeram_256x128 = 0.2
