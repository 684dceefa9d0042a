kind = "block"
kit = "asap7"

# BIST from the test pins, with each slice at its own BIST run's power. The
# window holds the BIST that the pin starts (cycles 315 to 6,175 of the run
# at 1.176 ns).
[power]
mode = "bist"
workload = "test=bist,seed=9"
from_ns = 500
to_ns = 7000
