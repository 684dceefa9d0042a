r13: the RTL reopened for the second review's open cases
=========================================================

The RTL had been frozen at 9f924ba. Three cases of the plan's second review
had no answer in the repository: scan capture between groups (case 4),
AHB-Lite during reset (case 5) and completion order without response
credit (case 6). The first two changed the RTL. They are entered as S4 to S6
in the design review, with the reading of both changes (T1 to T7).

Case 4, scan capture between groups
-----------------------------------

In capture the phases rose 1.25 ns apart, as in shift, so a functional path
of 1.0 to 1.25 ns from group g to g + 1 delivered the old or the new value
by die, and no mode timed it. Commit 02605cd adds two unscanned flops to the
test controller: ``scan_en_q`` holds scan_en from the previous clk_core edge,
and ``pace`` toggles while scan_en is low. The counter advances on every edge
in shift, on every second edge in capture, and holds on the edge after
scan_en changes. One capture is eight clk_core edges with scan_en low, and
groups 0 to 3 capture on edges 2, 4, 6 and 8. scan_en and test_mode change
only while the tester holds clk_core still, which the plan, the interface
note and the integration notes now say, with the capture sequence and what
a path between groups delivers.

- A unit simulation of the test controller (not kept) gave group edges
  1.25 ns apart in shift, 2.5 ns in capture and 2.5 ns across both changes
  of scan_en.
- The capture check on the final netlist (``make check-capture``, new) loads
  every chain, captures once and unloads, and compares 128 register bits on
  paths 0 to 1, 1 to 2, 2 to 3, 3 to 0 and back with a model of the group
  order. It passed on the placed, routed and final top netlists of the new
  RTL (48 s on the final one), and failed on a model with groups 1 and 2
  swapped and on a netlist whose controller has lost its pacing.
- The capture mode of the constraints (run r13a) met timing on r12's
  layouts: top setup +0.333 ns and hold +6.2 ps, slice setup +1.651 ns and
  hold +3.7 ps, worst over SS and FF.
- The reading of the change (T3) asked how long clk_core must stay still
  after scan_en changes. A timer session on r12's routed top at SS, flat with
  every slice's SPEF and no clock, gave the longest path from the scan_en pin
  as 2.96 ns (to an SE pin of ``u_fill_stage2``, through 35 repair buffers
  under ``u_walk_stage3.u_data_gate``) and from test_mode as 1.41 ns. The
  notes ask for 10 ns.

Case 5, AHB-Lite during reset
-----------------------------

``ahb_hreadyout`` was low in reset, so an address phase that another slave's
HREADY accepted while the block was in reset was lost and later answered
OKAY. Commit e61bb25 drives HREADYOUT and HRESP from two registers that the
fabric reset does not clear. HREADYOUT is high in reset while nothing is
owed, and an address phase taken in reset or a data phase cut off by it ends
in the two-cycle ERROR response. The slave's next state is now computed
apart from its registers. The rule that ready outputs are low in reset now
covers only the core and walker ports.

- The release passes a two-flop synchronizer, so an address phase on the
  first two fabric edges after the release still gets ERROR. The bench's
  reset runs read ID right after the release and failed on that (commit
  a71116a puts it in the interface note; the bench now waits out the
  synchronizer).
- The new slave was simulated against the old one on 1,000,000 random
  fabric cycles with the reset released (no output differed) and with the
  reset asserted at random for 400,000 cycles (12,874 address phases taken in
  reset, each ERROR with both cycles). Both were throwaway simulations of the
  module alone.
- The new bench run ``ahb_reset`` puts a second slave on the bus, starts a
  transfer in each cycle around the release of either reset, and cuts data
  phases with the fabric reset. It passes on the new RTL and failed on the
  old one.

Case 6, completion order without response credit
------------------------------------------------

No change. The new bench run ``completion_order`` holds core 0 without
credit while its invalidation A and core 1's B, one cycle later, complete.
B's completion left 22 to 536 cycles after A's. It failed on a copy of the
sequencer that takes a completion as sent without its grant (not kept).

Bench
-----

All twelve runs pass on the merged RTL and bench (commit 8975781, the
simulator's targets): throughput 8,000 lookups per kcycle, random 4,961,
hit latency 9 cycles. Two shootdown phases were added for the r12 mutant
survivors 14 and 91, and the mutant check on the bench before the RTL
change caught 28 of 30 (16 of 20 in control) at the top and 30 of 30 (19 of
20) at the slice. The seven survivors left are argued in the verification
note. The sign-off run r13 judges the bench, coverage and mutants on the
new RTL.

Not run
-------

Equivalence of the top with its RTL is not part of the flow (only the
slice's is), so the new controller and slave were not proved equal to their
netlists. The RTL assertions that an idle SRAM is deselected and that BIST
reaches every word were not written; a bench checker that bound them from
outside was refused by sign-off's design check and taken out.
