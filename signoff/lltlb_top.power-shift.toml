kind = "block"
kit = "asap7"

# Peak shift load: random scan data toggling half the flops.
[power]
mode = "shift"
workload = "test=shift"
