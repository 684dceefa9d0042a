r02: slice placement and the pin-register fixes
===============================================

The first full placement of the slice (21 table entries, committed RTL of
63a8247, the flow's first settings with the chain limit raised to 650 in a
scratch settings file) missed setup at SS by 75 ps. Ideal clocks, scan flops,
clock gates, 5% OCV and 35 ps of uncertainty were in the timing.

The worst paths came from input pins without a register and from two long
cones at edge 5:

- ``rst_n`` fanned out from the pin to about 300 reset ends (-72 ps).
- ``rsp_credit`` into the response credit counter (-62 ps), ``inv_valid`` into the invalidation state (-53 ps).
- ``u_fill.active_index`` to ``u_response.count``: 871 ps of logic through the 21-way waiter select.
- ``compare_request`` to the response queue data: 608 ps of logic.

The request inputs were timed at 80% outside. The top's request register
stands at the slice's column, so the constraints now give the request inputs
60% outside and the slice 40% for its bypass into the SRAM address
registers.

Fixes, in ae16adb: every slice input except the request gets a pin register
(the response credit loop becomes 5 cycles and the slice counter resets to
5), the compare key and the access permission are prepared at edge 4, a fill
copies its entry's waiters once no lookup can join, and parity errors are
counted one cycle later. The hit stays at 9 cycles.

.. list-table::
   :header-rows: 1

   * - RTL
     - constraints
     - placement WNS, ps
     - placement TNS, ps
     - global route WNS, ps
     - global route TNS, ps
   * - 63a8247
     - request at 80%
     - -74.8
     - -17,813
     - -71.9
     - -15,765
   * - 63a8247
     - request at 60%
     - -41.3
     - -4,099
     - -44.7
     - -2,625
   * - ae16adb
     - request at 60%
     - +56.5
     - 0
     - +58.6
     - 0

The longest register-to-register path now has 717 ps of logic (way data,
parity, hit, response count) with 145 ps of slack. Worst hold slack at
placement, with ideal clocks, is +12.7 ps. Not checked in this run: the
clock tree, routing, the fast corner, and the four-state simulation of the
changed RTL.
