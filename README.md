# Yeovil-LLTLB

Yeovil-LLTLB is the 8,192-entry shared last-level TLB of an eight-core server
cluster, in ASAP7 at 850 MHz. Eight core ports reach eight address-interleaved
slices, each a hardened partition with four 256x128 SRAM ways and a miss-merge
table, over a request and a return crossbar. The top also holds the walk
arbiter chain and fill return, the shootdown sequencer, AHB-Lite registers and
the test controller. Full scan shifts in four staggered phases, and every SRAM
has memory BIST.

![routed top, run r13 (layout of commit 902b579)](doc/images/lltlb_top.png)

The routed top of run r13: the eight slices in two rows of four with 10 um
channels, the crossbar's buses over the south row on M7, and the strip along
the south edge with the ports, the walk and fill logic, the registers and the
test controller.

The design is **not signed off**. The slice is: SIGNOFF PASS in run r13, in
both its functional-power and its shift-power run, with the new capture mode.
The top's whole functional-power run of r13 had not ended when this was
written: 21 checks had passed and none had failed (timing in all four modes
at SS, TT and FF, electrical, crossings, power, DRC, LVS as traced, mutants,
coverage, macros and the rest), and routing, IR, clocks, the constraint checks,
goals, levels and record were still running. The figures of every
unfinished check are those of the runs named in the table.

## Targets and measured results

Figures at SS (0.63 V, 100 C) unless stated. Each names the run whose record
in `runs/` holds it, and the commit whose layouts it measured. SRAM power and
everything that rests on it are estimates from the macro's abstract model.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| slice sign-off, functional and shift power | SIGNOFF PASS | SIGNOFF PASS, 28 checks each | r13 | 902b579 |
| top sign-off | SIGNOFF PASS | run in progress at landing: 21 checks pass, none failed; routing, ir, clocks, sdc, constrained, exceptions, goals, levels and record not yet reported | r13 | 902b579 |
| slice setup slack, every mode and corner, routed | >= 0 at 1.176 ns | +1.0 ps | r13 | 902b579 |
| slice hold slack, every mode, SS and FF, routed | >= 0 | +3.7 ps | r13 | 902b579 |
| top setup slack, every mode and corner, routed (slices by their views) | >= 0 at 1.176 ns | +22.5 ps (func and BIST at SS) | r13 | 902b579 |
| top hold slack, every mode, SS and FF, routed (slices by their views) | >= 0 | +14.8 ps (capture at FF) | r13 | 902b579 |
| capture mode, setup / hold, slice and top | >= 0 | slice +1,651 ps / +3.7 ps; top +866 ps / +14.8 ps | r13 | 902b579 |
| flat timing across the hierarchy, every mode, SS and FF | setup and hold met | setup +27.2 ps, hold +11.1 ps (own check, capture at FF) | r13 | 902b579 |
| top static IR drop, functional peak workload | at most 1.8% | 1.30% VDD (r13, from the run's own node voltages; its verdict pending), 1.39% VSS (r13c, same grid) | r13 | 902b579 |
| top static IR drop, shift workload | at most 1.8% | 0.46% VDD, 0.50% VSS | r13 | 902b579 |
| whole-block static IR drop at 1.25 times the workload, flat | at most 3% per rail | function 2.38% VDD, 2.42% VSS; shift 0.65%, 0.58% (own check; top's share 2.12% and 2.07%) | r13 | 902b579 |
| slice static IR drop, functional / shift | at most 0.6% | 0.345% / 0.113% | r13 | 902b579 |
| power, functional peak workload: slice / top | none stated | 25.90 mW / about 216.7 mW (the slices' 8 x 25.90 mW that the run counts, and the top's own cells at 9.45 mW from its cell powers) | r13 | 902b579 |
| power, shift workload: slice / top | none stated | 9.19 mW / 85.2 mW | r13 | 902b579 |
| hit latency, port to port | at most 10 cycles | 9 cycles | bench `latency`, r13 | 902b579 |
| hit throughput, uniformly interleaved | at least 7,960 per kcycle | 8,000 per kcycle | bench `throughput`, r13 | 902b579 |
| random slice choices (expected, not a target) | about 4,900 per kcycle | 4,961 per kcycle | bench `random`, r13 | 902b579 |
| miss-merge table | 8 to 24 entries, nearest 26,000 slice cells | 21 entries, 26,262 cells synthesized | r01, r13 | 902b579 |
| slice routed utilization | 53% | 52.9% (own check) | r13 | 902b579 |
| top channels | at most 12 um | 9.83 to 10.53 um (own check) | r13 | 902b579 |
| SLVT share of instances, block | at most 32% | 5.3% (own check) | r13 | 902b579 |
| chain length and group crossings | at most 600 flops; only g to g + 1 through a lockup | 132 chains at the top, longest 582, none leaves its group, so no lockup latch (own check) | r13 | 902b579 |
| shift edge separation, closest pair of groups, at the flops, shift, capture and both changes of `scan_en` | at least 1.0 ns, SS and FF | 1,070 ps SS, 1,141 ps FF; capture 2,320 ps, changes 2,361 ps at SS (own check) | r13 | 902b579 |
| one capture through paths between groups, final netlist | captured values as the group order gives | 128 bits on paths 0 to 1, 1 to 2, 2 to 3, 3 to 0 and back match (own check) | r13 | 902b579 |
| BIST on the final netlist | passes on all 32 SRAMs | passes on 32 (own check) | r13 | 902b579 |
| no unknown control output after reset | none | none, RTL and final netlist (own check) | r13 | 902b579 |
| slice clock skew, insertion delay, clock-pin slew | none stated; 60 ps pin slew at typical | 26.8 ps, 254.5 ps, 30.7 ps | r13 | 902b579 |
| mutants caught, all modules / control | at least 85% / 70% | slice 100% / 95%; top 93% / 80% (28 of 30, 16 of 20) | r13 | 902b579 |
| DRC, routed (windows drawn by sign-off) | no class beyond a stock block's | slice 0 judged; top 0 judged (sign-off's windows) | r13 | 902b579 |
| coverage from the bench, lines / branches | at least 90% | slice 99.6% / 99.2%; top passes (at least 90%; 12 lines and branches left uncovered) | r13 | 902b579 |
| top clock: port skew at SS, clock-pin slew at TT | 58.8 ps; 60 ps | 29.3 ps by the ECO stage's own measure (sign-off's clocks check pending in r13; 32.9 ps in r13b's, which passed the flow's measure); 41.8 ps slew in r12 | r13 | 902b579 |

### RTL freeze and outline

The RTL was frozen at commit 9f924ba. From there on an RTL change needs a reason
from a report, a review or a failing test, given in its commit and in
`runs/`. Two were made, both for open cases of the plan's second review: the
capture scheme of the test controller (02605cd, case 4) and the AHB-Lite
slave's response in reset (e61bb25, case 5), recorded in
`runs/r13_review_cases.rst`. The outline is fixed from the routed area of
the first full pass: the slice is 165.996 x 129.87 um (21,558 um2, routing at
52.9%) and the top 702.54 x 351.27 um (246,781 um2, 2:1, channels 9.8 and
10.5 um). Both stand as `die_area_um2` goals in the sign-off configurations.

### Closed and open

- Closed: the RTL at full size at both levels, reopened only for two cases of the plan's second review (scan capture between groups and the AHB-Lite slave in reset) with the third (completion order without response credit) shown handled by a new bench run; the bench's twelve runs passing, with coverage over 98% of lines and branches at both levels; both levels routed to GDS on the frozen outline, with the planned clock trunk, phase nets and group muxes, the top's port registers balanced to one clock arrival in the tree stage, a grid designed for the slices' real current, scan stitched by placement in 132 chains of at most 582 flops that never leave their group (so no lockup latch exists), and a scripted ECO stage that repairs slew and checks port skew; a fourth mode, capture, timed at both levels; the slice's whole sign-off, SIGNOFF PASS in both power modes; the own checks (four-state run, chain shift in every group, one capture through paths between groups, the scan and asynchronous port proofs, BIST on all 32 SRAMs, shift edge separation in shift, capture and both changes of `scan_en`, flat timing in every mode at SS and FF, layout targets), each seen to fail once on a planted fault; a flat static IR analysis of the whole block, which passes the specification's 3% at 1.25 times the workload; CI.
- Open: the top's whole sign-off verdict of run r13 (its clocks, IR, routing and constraint checks had not reported at landing, so `signoff/pending` holds no row: a miss there fails the run rather than leaving it open); `make handoff` from that run, which needs its IR maps; one `make signoff` from a clean clone.
- Weaknesses seen and not yet mended: seven mutants survive at the top (a counter's saturation that needs 2^32 stray fills, the reset value of an arbiter flop, the BIST engines' enables and busy flag that a fault-free SRAM model cannot show, a sweep's end three cycles early, and a fill check shown equivalent by reasoning) and one at the slice (an SRAM enable that only costs power); the assertions that an idle SRAM is deselected and that BIST reaches every word are not written in the RTL; the top's global route ends with an overflow of about 800 gcell-edge tracks (single tracks on M7 over the south slices and along the south edge), which costs no detour or timing and which detailed routing clears; flat timing finds the top's own port registers through a trace on the sign-off helper's internal procedure; the top's Liberty view and flat timing agree within 15 ps only with the flow's extraction, not with sign-off's (up to 104 ps of hold apart on the slices' scan and core ports, not explained); no timing model for test mode (the notes say that shift, capture and BIST are applied through the block's pins under the mode SDCs); DRC is judged on the windows that sign-off draws, and LVS traces metal to the cells' pins without device extraction, since the kit has no deck; the SRAM's timing and power views are typical only; `flow/settings/lltlb_top.tcl` still sets an M9 strap that the grid stage no longer reads.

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
(OpenROAD, OpenSTA, Verilator, KLayout), Python 3 with NumPy and SciPy (the
flat IR analysis; `pip install scipy`), and the sign-off command `signoff`,
which is the only judge of sign-off. The flow reads the ASAP7 platform under
`FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `make test` | the test command: source sign-off with bench and mutants at both levels, the flow through global placement of the slice, equivalence, early sign-off, floorplan check |
| `make -j3 signoff` | every level to GDS and views, then the sign-off runs side by side (the slice's functional- and shift-power runs and the own checks, then each of the top's two runs once the slice's run of its power variant has passed), the flat IR analysis and the hand-off set in `build/handoff`; step logs in `build/signoff/steps`; `SIGNOFF_RECORD=1` also writes `runs/signoff.csv` |
| `make final-slice views-final-slice final-top` | both levels from the committed files to GDS, through the ECO stage |
| `make check-own` | the project's own checks on the final layouts; `make check-ir-flat` the flat IR analysis once the top's power runs exist; `make check-bad-inputs` shows each failing on a planted fault |
| `make handoff` | GDS, LEF, Liberty (SS, FF), netlist, SPEF (SS, FF), SDC of every mode, scan definition and IR maps of both levels, a manifest with digests, and the read-back of each view |
| `make bench` | the testbench runs |
| `make model` | the protocol models (needs `rumur`), outside CI |

A whole flow of both levels takes about 10 minutes at 8 threads. In run r13
the slice's two sign-off runs took about an hour side by side and the top's
functional-power run more than two hours and ten minutes (its clock audits run one session at a time).

`.ci/run` installs what is missing and runs `make test` on a clean clone. It
passed on a clean clone of b1a726c with an empty HOME and a bare environment
in 64 minutes at 3 jobs, beside run r13's sign-off; the commits after it
change the hand-off fragment, the Makefile's hand-off section and stamps of
the top's views SDC, `runs/` and the documents.
