r06: outline at RTL freeze, trunk and shift edge balance
========================================================

Two changes went into one pass of both levels (flow of c8ba4c2, RTL of
f34da87 with the BIST pin fix):

- The slice outline was grown from the routed area of r04 so that it routes at 53%: 165.996 x 129.87 um in place of 156.06 x 123.39 um, with the top's 2:1 outline following at 702.54 x 351.27 um. The derivation is in the plan's Outline section.
- The top's clock trunk and phase trees (53629bb) were routed with a balance step for the shift edges, and the router's crosstalk buffering, which had added 14,808 buffers to the top and which no limit asks for, was turned off.

The earlier trunk run had left groups 1 and 2 only 963 ps apart at SS (the
rule is 1.0 ns), because phases 0 and 1 reached their muxes 60 to 70 ps later
than phases 2 and 3 and trees 0 and 1 routed 50 to 70 ps longer than their
estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 / trunk run
     - r06
   * - slice routed utilization
     - 59.2%
     - 52.9%
   * - slice setup / hold at SS, flow
     - -1.7 / +32.4 ps
     - +1.7 / +33.8 ps
   * - slice hold at FF, flow
     - +4.2 ps
     - +5.2 ps
   * - top setup / hold at SS, flow
     - -7.8 / +49.0 ps
     - +13.8 / +39.4 ps
   * - top hold at FF, flow
     - +15.3 ps
     - +13.7 ps
   * - top placed cells
     - 74,370
     - 64,698
   * - shift edge separation, worst pair, SS
     - 963.1 ps
     - 1,069.9 ps
   * - shift edge separation, worst pair, FF
     - 1,074.4 ps
     - 1,141.4 ps
   * - DRC markers, both levels
     - 0
     - 0

Open after this run: the top still carries about 15,900 hold buffers, most on
scan-in paths against the 160 to 195 ps spread within each group, and the
post-route repair added 4,861 of them for 275 endpoints less than 21 ps short
of its 15 ps margin. The slice's hold at FF (+5.2 ps) is under the 4 to 6 ps
that flat timing is expected to lose. The top's worst clock-pin slew is 54.1
ps at SS. These figures are the flow's; sign-off's are in the next records.
