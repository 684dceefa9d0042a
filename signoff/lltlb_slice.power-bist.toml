kind = "block"
kit = "asap7"

# BIST from the test pins: the March reads or writes every way in nearly every
# cycle, so each SRAM counts as read in every cycle. The window holds the
# BIST that the pin starts (cycles 315 to 6,175 of the run at 1.176 ns).
[power]
mode = "bist"
workload = "test=bist,seed=9"
from_ns = 500
to_ns = 7000
macro_mw.fakeram_256x128 = 3.0
