# Yeovil-LLTLB

Yeovil-LLTLB is the 8,192-entry shared last-level TLB of an eight-core server
cluster, in ASAP7 at 850 MHz. Eight core ports reach eight address-interleaved
slices, each a hardened partition with four 256x128 SRAM ways and a miss-merge
table, over a request and a return crossbar. The top also holds the walk
arbiter chain and fill return, the shootdown sequencer, AHB-Lite registers and
the test controller. Full scan shifts in four staggered phases, and every SRAM
has memory BIST.

![routed top, run r08](doc/images/lltlb_top.png)

The design is **not signed off**. Both levels are routed to GDS on the frozen
outline. The slice's sign-off is OPEN on its mutant bar alone, and the top's
fails on its scan ports in function mode, slew, IR and the grid's DRC. The open items
are listed below and in `signoff/pending`.

## Targets and measured results

Figures at SS (0.63 V, 100 C) unless stated. A run names its record in
`runs/`; SRAM power and everything that rests on it are estimates from the
macro's abstract model.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, mutants 25 of 30 (26 needed) | r08 | 26afa99 |
| slice setup slack, all modes and corners, routed | >= 0 at 1.176 ns | +2.8 ps | r08 | 26afa99 |
| slice hold slack, SS and FF, routed | >= 0 | +4.5 ps | r08 | 26afa99 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: see r08 and signoff/pending | r08 | 26afa99 |
| top setup slack, routed | >= 0 | functional paths met; scan ports -0.73 ns in function mode | r08 | 26afa99 |
| hit latency, port to port | at most 10 cycles | 9 cycles | bench `latency` | 832b6ca |
| hit throughput, uniformly interleaved | at least 7,960 per kcycle | 8,000 per kcycle | bench `throughput` | 832b6ca |
| random slice choices (expected, not a target) | about 4,900 per kcycle | 4,961 per kcycle | bench `random` | 832b6ca |
| miss-merge table | 8 to 24 entries, nearest 26,000 slice cells | 21 entries, 26,250 cells synthesized | r01, r04 | 30b52cf |
| top's own cells | about 16,000 (estimate) | 27,667 synthesized | r03 | f34da87 |
| slice static IR drop at the workload | at most 0.6% | 0.31% (slice pins as ideal sources) | r08 | 26afa99 |
| slice utilization, routed, first pass | 53% | 59.2%, outline then fixed | r04 | 30b52cf |
| slice SLVT share | at most 32% | 7.4% placed | r02 | ae16adb |
| slice clock skew and latency | none stated | 24 ps skew, 251 ps latency | r08 | 26afa99 |
| slice clock-pin slew | 60 ps (ASAP7, typical) | 30 ps | r08 | 26afa99 |
| chain length | at most 600 flops | slice 14 chains of at most 582 | r02 | ae16adb |
| DRC, routed slice | no class beyond a stock block's | 0 judged | r04 | 30b52cf |
| mutants caught, all modules / control | at least 85% / 70% | slice 83.3% / 85% (open), top 27 of 30 / 14 of 20 | r08 | 26afa99 |
| shift edge separation, closest pair of groups | at least 1.0 ns, SS and FF | 1,066 ps SS, 1,132 ps FF (own check) | r07 | c8ba4c2 |
| chain shift simulation, every chain | passes in every group | 132 chains pass, longest 582 flops (own check) | r07 | c8ba4c2 |
| BIST on the final netlist | passes on all 32 macros | passes, and fails on a planted stuck bit (own check) | r07 | c8ba4c2 |
| no unknown control output after reset | none | none on RTL and synthesized netlist (own check) | r07 | c8ba4c2 |
| top channels | at most 12 um | 9.83 to 10.53 um | r06 | c8ba4c2 |
| SLVT share, block | at most 32% | 4.2% | r07 | c8ba4c2 |
| slice routed utilization after freeze | 53% | 53.1% | r08 | 26afa99 |
| top static IR, top flat timing, top sign-off | see the plan | not measured yet | | |

### RTL freeze and outline

The RTL is frozen at commit 9f924ba. From there on an RTL change needs a reason
from a report, a review or a failing test, given in its commit and in
`runs/`. The outline is fixed from the routed area of the first full pass:
the slice is 165.996 x 129.87 um (21,558 um2, routing at 52.9%) and the top
702.54 x 351.27 um (246,781 um2, 2:1, channels 9.8 and 10.5 um). Both stand as
`die_area_um2` goals in the sign-off configurations.

### Closed and open

- Closed: the RTL at full size at both levels, frozen; the testbench's twelve runs passing on it; the protocol models; both levels routed to DRC-clean GDS on the frozen outline with the planned clock trunk and shift phase trees; the slice's timing, power, IR, DRC, LVS, equivalence, coverage and gate-level checks passing at sign-off; the own checks (four-state run, chain shift in every group, BIST on all 32 macros, shift edge separation, layout targets) passing; CI.
- Open, each listed in `signoff/pending`: the slice's mutant bar (25 of 30, 26 needed); the top's scan ports in function mode and four slew misses; the top's IR (stale bump feed points) and its grid's V6 and M7 DRC markers; the shift-mode power and IR run, which has no bench workload yet; an own flat timing script; the scan definition written at the final stage. The top's whole sign-off ran out of time before its clocks, sdc, constrained, exceptions and levels checks (see `runs/r08_signoff.rst`).

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, sizes and margins.
- `doc/interface.rst`: ports, words, credits, registers, ordering and resets.
- `doc/integration.rst`: notes for the chip team.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`: the test plan.
- `doc/protocol_models.rst`: the protocol models.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

The tools that the project needs are the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, the open tools on the machine
(OpenROAD, Verilator, KLayout) and the sign-off command `signoff`, which is
the only judge of sign-off.

| command | what it does |
|---|---|
| `make test` | the test command: source sign-off with bench and mutants at both levels, the flow through global placement of the slice, equivalence, early sign-off, floorplan check |
| `make signoff` | every level to GDS and views, the whole sign-off in both power modes, and the own checks |
| `make` | every result from the committed files, through placement of both levels |
| `make bench` | the testbench runs |
| `make model` | the protocol models (needs `rumur`), outside CI |

`.ci/run` installs what is missing and runs `make test` on a clean clone. It passed on a clean clone of 783e6b4 with an empty HOME in 32 minutes at 5 jobs.
