# Yeovil-LLTLB

Yeovil-LLTLB is the 8,192-entry shared last-level TLB of an eight-core server
cluster, in ASAP7 at 850 MHz. Eight core ports reach eight address-interleaved
slices, each a hardened partition with four 256x128 SRAM ways and a miss-merge
table, over a request and a return crossbar. The top also holds the walk
arbiter chain and fill return, the shootdown sequencer, AHB-Lite registers and
the test controller. Full scan shifts in four staggered phases, and every SRAM
has memory BIST.

![routed top, run r12 (layout of commit 8c3030e)](doc/images/lltlb_top.png)

The routed top of run r12: the eight slices in two rows of four with 10 um
channels, the crossbar's buses over the south row on M7, and the strip along
the south edge with the ports, the walk and fill logic, the registers and the
test controller.

The design is **not signed off**. The slice is: SIGNOFF PASS in run r12, in
both its functional-power and its shift-power run. The top's run r12 is
SIGNOFF FAIL: 26 checks pass, two fail (port skew at SS, 65.5 ps against
58.8 ps on 4 of 3,613 port registers; `bist_start`'s input delay in shift
mode) and one is open (static IR drop, 2.69% against 1.8%). Each is listed
below and in `signoff/pending` with its figure.

## Targets and measured results

Figures at SS (0.63 V, 100 C) unless stated. Each names the run whose record
in `runs/` holds it, and the commit whose layouts it measured. SRAM power and
everything that rests on it are estimates from the macro's abstract model.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | r12 | 8c3030e |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; clocks (port skew) and sdc (`bist_start` in shift) fail; IR open | r12 | 8c3030e |
| slice setup slack, all modes and corners, routed | >= 0 at 1.176 ns | +1.0 ps | r12 | 8c3030e |
| slice hold slack, all modes, SS and FF, routed | >= 0 | +3.7 ps | r12 | 8c3030e |
| top setup slack, all modes and corners, routed (slices by their views) | >= 0 at 1.176 ns | +10.2 ps | r12 | 8c3030e |
| top hold slack, all modes, SS and FF, routed (slices by their views) | >= 0 | +16.4 ps | r12 | 8c3030e |
| flat timing across the hierarchy, every mode, SS and FF | setup and hold met | setup +19.6 ps, hold +15.0 ps (own check) | r12 | 8c3030e |
| top static IR drop, functional peak workload | at most 1.8% | 2.69% VSS, 2.59% VDD (open) | r12 | 8c3030e |
| top static IR drop, shift workload | at most 1.8% | 0.96% VSS, 0.95% VDD (each slice at its own 9.19 mW) | r12 | 8c3030e |
| slice static IR drop, functional / shift | at most 0.6% | 0.345% / 0.113% | r12 | 8c3030e |
| power, functional peak workload: slice / top | none stated | 25.90 mW / 216.4 mW | r12 | 8c3030e |
| power, shift workload: slice / top | none stated | 9.19 mW / 85.4 mW | r12 | 8c3030e |
| hit latency, port to port | at most 10 cycles | 9 cycles | bench `latency` | 832b6ca |
| hit throughput, uniformly interleaved | at least 7,960 per kcycle | 8,000 per kcycle | bench `throughput` | 832b6ca |
| random slice choices (expected, not a target) | about 4,900 per kcycle | 4,961 per kcycle | bench `random` | 832b6ca |
| miss-merge table | 8 to 24 entries, nearest 26,000 slice cells | 21 entries, 26,262 cells synthesized | r01, r12 | 8c3030e |
| slice routed utilization | 53% | 52.9% (own check) | r12 | 8c3030e |
| top channels | at most 12 um | 9.83 to 10.53 um (own check) | r12 | 8c3030e |
| SLVT share of instances, block | at most 32% | 4.4% (own check) | r12 | 8c3030e |
| chain length and group crossings | at most 600 flops; only g to g + 1 through a lockup | 132 chains at the top, longest 582; every chain shifted in every group (own check) | r12 | 8c3030e |
| shift edge separation, closest pair of groups, at the flops | at least 1.0 ns, SS and FF | 1,044 ps SS, 1,126 ps FF (own check) | r12 | 8c3030e |
| BIST on the final netlist | passes on all 32 SRAMs | passes on 32, and fails on a planted stuck bit (own check) | r12 | 8c3030e |
| no unknown control output after reset | none | none, RTL and final netlist (own check) | r12 | 8c3030e |
| slice clock skew, insertion delay, clock-pin slew | none stated; 60 ps pin slew at typical | 26.8 ps, 254.5 ps, 30.7 ps | r12 | 8c3030e |
| mutants caught, all modules / control | at least 85% / 70% | slice 100% / 95%; top 90% / 75% | r12 | 8c3030e |
| DRC, routed (windows drawn by sign-off) | no class beyond a stock block's | slice 0 judged (45 of 221 windows); top 0 judged (512 of 2,556) | r12 | 8c3030e |
| coverage from the bench, lines / branches | at least 90% | slice 99.6% / 99.2%; top 98.0% / 98.0% | r12 | 8c3030e |
| top clock: port skew at SS, clock-pin slew at TT | 58.8 ps; 60 ps | 65.5 ps (fails); 41.8 ps | r12 | 8c3030e |

### RTL freeze and outline

The RTL is frozen at commit 9f924ba. From there on an RTL change needs a reason
from a report, a review or a failing test, given in its commit and in
`runs/`; none was needed since. The outline is fixed from the routed area of
the first full pass: the slice is 165.996 x 129.87 um (21,558 um2, routing at
52.9%) and the top 702.54 x 351.27 um (246,781 um2, 2:1, channels 9.8 and
10.5 um). Both stand as `die_area_um2` goals in the sign-off configurations.

### Closed and open

- Closed: the RTL at full size at both levels, frozen; the testbench's runs passing on it, with coverage over 98% of lines and branches at both levels; both levels routed to GDS on the frozen outline, with the planned clock trunk, phase nets and group muxes, scan stitched by placement in 132 chains of at most 582 flops with lockup latches between groups, and a scripted ECO stage on the routed database; the slice's whole sign-off, SIGNOFF PASS in both power modes; at the top, timing in every mode and corner, electrical limits, equivalence, gate-level simulation, crossings, constraints and exceptions, LVS as traced, DRC and routing passing at sign-off; the own checks (four-state run, chain shift in every group, the scan and asynchronous port proofs, BIST on all 32 SRAMs, shift edge separation, flat timing in every mode at SS and FF, layout targets), each seen to fail once on a planted fault (`make check-bad-inputs`, run r07; the asynchronous port proof in r12); CI.
- Open, each listed in `signoff/pending`: the top's static IR drop in function (2.69% against 1.8%; runs r10, r12x and r12y tried wider M9, three times the M8 and four cut columns on the slices' stacks, none enough); the top's port skew at SS (65.5 ps against 58.8 ps, new with r12's layout); `bist_start`'s input delay in shift mode (its bound from the pin counts from the clock's source, which the shift mode's port budget check does not accept).
- Weaknesses seen and not yet mended: `make handoff` failed after r12 on the dates of the slice's views, which its staleness test compares although the views stage is stamped by content (see `runs/r12_signoff.rst`); the top's global route ends with a congestion figure of 679 (gcell-edge tracks over capacity) before detailed routing, which then finishes with no marker; the slice's one surviving control mutant (`ce_q` of way 2 stuck at 1) and the top's eight survivors are listed in the runs' reports and not yet killed by a sharper test; the flat timing's port budgets count from registers that it picks itself, so its port figures are not comparable with sign-off's; the analysis puts each slice's current on its centre line rather than where the slice's own run finds it; DRC is judged on the windows that sign-off draws, and LVS traces metal to the cells' pins without device extraction, since the kit has no deck; the SRAM's timing and power views are typical only.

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
(OpenROAD, OpenSTA, Verilator, KLayout) and the sign-off command `signoff`,
which is the only judge of sign-off. The flow reads the ASAP7 platform under
`FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `make test` | the test command: source sign-off with bench and mutants at both levels, the flow through global placement of the slice, equivalence, early sign-off, floorplan check |
| `make signoff` | every level to GDS and views, the whole sign-off (slice, then the top's functional-power run `lltlb_top-func`, then both levels' shift-power IR runs), the own checks and the hand-off set in `build/handoff`; `SIGNOFF_RECORD=1` also writes `runs/signoff.csv` |
| `make final-slice views-final-slice final-top` | both levels from the committed files to GDS, through the ECO stage |
| `make check-own` | the project's own checks on the final layouts; `make check-bad-inputs` shows each failing on a planted fault |
| `make handoff` | GDS, LEF, Liberty (SS, FF), netlist, SPEF, SDC by mode, scan definition and IR maps of both levels |
| `make bench` | the testbench runs |
| `make model` | the protocol models (needs `rumur`), outside CI |

A whole flow of both levels takes about 10 minutes at 8 threads; the whole
sign-off about five hours (the top's run is most of it).

`.ci/run` installs what is missing and runs `make test` on a clean clone. It
passed on a clean clone of 36b6512 with an empty HOME and a bare environment
in 56 minutes at 3 jobs, beside run r12's sign-off (run r12); the commits
after it change only `scripts/run_signoff.sh`, `signoff/pending`, `runs/` and
the documents.
