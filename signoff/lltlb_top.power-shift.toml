kind = "block"
kit = "asap7"

# Peak shift load: random scan data toggling half the flops. The shift run is
# not one of the listed runs, so it is named by its plusargs, and the window
# starts once every chain holds random data.
[power]
mode = "shift"
workload = "+test=shift +seed=13"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
