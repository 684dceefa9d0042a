r15a: the cause of the SS model-timing miss, and the views that follow sign-off
===============================================================================

Run r14's hand-off failed one read-back: through the top's SS timing view the
``walk_req_data`` outputs had 15.5 to 19.9 ps less hold than flat timing of
the routed netlists (75 ports beyond the 15 ps bound), while setup agreed
within 0.5 ps and the FF view passed (10.7 ps). This run found the cause on
r14's build (commit 52e63b8; the layouts are byte-identical to r13's) and
wrote the top's views again at commit eac2031.

What was read
-------------

``u_walk_port.u_fifo`` drives each ``walk_req_data`` bit through its read mux,
an OA222x2 whose A2 and C1 inputs both take the same entry register (and B2
and C2 the other), then a NOR2, the output buffer and a hold buffer. For
``walk_req_data[20]``, at SS with the check's constraints:

.. list-table::
   :header-rows: 1

   * - session
     - min arrival at the port
     - OA222 A2 to Y, falling
   * - flat timing (OpenSTA, both netlists, the flow's extraction)
     - 936.15 ps
     - 45.86 ps
   * - OpenSTA on the top's netlist with the slices as their SS views
     - 936.15 ps
     - 45.86 ps
   * - the router's session that writes the view, as in r14
     - 916.83 ps
     - 27.16 ps
   * - the same session with that timing turned off (``tools/view_hooks.tcl``)
     - 936.32 ps
     -

The clock paths agree to 0.2 ps in all four. The router's 27.16 ps lies below
every entry of the cell's falling A2 tables (the smallest, at 5 ps slew and
1.44 fF, is 40.6 ps): the router times inputs of a gate that carry one signal
as switching together, which sign-off and OpenSTA do not. Only the
``walk_req_data`` pins of the r14 view were marked as behind such inputs.

Result
------

With the setting off for the session that writes the top's views (hook file
``tools/view_hooks.tcl``, commit 1d526aa; the hand-off's view target takes
it, commit eac2031), the views were written again on r13's build and read
back against r14's flat reports (same layouts):

::

    CHECK VIEWS PASS: model timing at SS within 15.0 ps of flat timing: setup on 1429 ports,
      worst -1.1 ps at core7_rsp_data[16], hold on 1692 ports, worst -1.5 ps at scan_out[52]
    CHECK VIEWS PASS: model timing at FF within 15.0 ps of flat timing: setup on 1429 ports,
      worst -1.1 ps at core7_rsp_data[31], hold on 1692 ports, worst -1.6 ps at scan_out[72]

The inputs that had differed by up to 13.9 ps of hold at SS in r14
(``ahb_hwrite``, ``core5_req_valid``, ``walk_req_ready``) agree within the
same 1.6 ps. The corners read-back of the new views passes (1,568 delay arcs
and clock limits faster at FF, slow to fast 1.27 to 2.43). OpenSTA's own
model writer was tried as well: it writes one arc a pin with late delays
alone, so it can't give the hold of a port.

The same probe shows that the views' arcs hold no derate, although the
views' constraints set 0.95 early and 1.05 late: the router's session put
``walk_req_data[20]``'s early arrival at 916.83 ps with the derates and
965.09 ps without, and the r14 view's arc at that load is 964.4 ps. The
read-back derates the model as a cell, which is why it agrees.

The slice's final views keep the router's default, because the top's layout
and sign-off read them. Written again with the setting off, they differed from
the flow's by at most 9.95 ps at SS and 6.95 ps at FF (on input constraints,
worst at ``req_data[23]``).

The ``make handoff`` of this run, on r13's build, stopped as it should: that
build's top predates commit b87db36, which changed the top's settings file, so
its netlist, GDS and SPEF were refused as stale, and it holds no report of the
top's functional-power run. The hand-off of record is to be made on r14's
build.
