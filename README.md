# Yeovil-LLTLB

Yeovil-LLTLB is the 8,192-entry shared last-level TLB of an eight-core server
cluster, in ASAP7 at 850 MHz. Eight core ports reach eight address-interleaved
slices, each a hardened partition with four 256x128 SRAM ways and a miss-merge
table, over a request and a return crossbar. The top also holds the walk
arbiter chain and fill return, the shootdown sequencer, AHB-Lite registers and
the test controller. Full scan shifts in four staggered phases, and every SRAM
has memory BIST.

<img src="doc/images/lltlb_top.png" alt="routed top, run r17 (layout of the RTL of commit 1931b57, built at 458ec1b)" width="600">

The routed top of run r17: the eight slices in two rows of four with 10 um
channels, the crossbar's buses over the south row on M7, and the strip along
the south edge with the ports, the walk and fill logic, the registers and the
test controller.

**Release 1.1.** Release 1.0 (run r16, commit ef814c3) was laid out before
the AHB-Lite slave took every reset term from one register that samples the
synchronized fabric reset, with its held bundle loaded whole at each launch
(commit 1931b57), so that a reset falling between its flops' paths can no
longer run an earlier transfer again or end a waiting read OKAY with zero
data. Run r17 laid both levels out again from nothing (at 1931b57, whose design
files 458ec1b keeps) and signed them off in that build at commit 458ec1b
(`runs/r17_release.rst`): SIGNOFF PASS with
the release bars for the slice in its functional-, shift- and BIST-power runs
(the slice is unchanged, every recorded figure equals r16's, and its picture
differs in no pixel); SIGNOFF PASS for the top's new layout in its
functional-power run (every mode, func, shift, BIST and capture, at SS, TT
and FF), which wrote the top's record, and again for the same layout with the
release bars (30 checks, `record` among them); the top's shift-power
power and IR run; the own checks, among them the new reset skew check
(`make check-reset-skew`); the flat IR analysis; and the hand-off set
(HANDOFF PASS, every read-back passing, a manifest of 61 files naming run
r17 and commit ac06ea8). `signoff/pending` is empty.

## Targets and measured results

Figures from run r17 in the build of commit 458ec1b (`runs/r17_release.rst`),
and from the runs named in the table, at SS (0.63 V, 100 C) unless stated.
SRAM power and everything that rests on it
are estimates from the macro's abstract model.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| slice sign-off, functional and shift power | SIGNOFF PASS | SIGNOFF PASS, 29 checks each, with the release bars, figures equal to the record | r17 | 458ec1b |
| top sign-off, functional power | SIGNOFF PASS | SIGNOFF PASS, 29 checks, writing the record; with the release bars on the same build, SIGNOFF PASS, 30 checks, the record's 28 figures passed | r17 | 458ec1b |
| top sign-off, shift power (power and IR only) | pass | both checks pass | r17 | 458ec1b |
| slice setup slack, every mode and corner, routed | >= 0 at 1.176 ns | +1.0 ps (func and BIST at SS) | r17 | 458ec1b |
| slice hold slack, every mode, SS and FF, routed | >= 0 | +3.7 ps (FF) | r17 | 458ec1b |
| top setup slack, every mode and corner, routed (slices by their views) | >= 0 at 1.176 ns | +9.6 ps (func and BIST at SS) | r17 | 458ec1b |
| top hold slack, every mode, SS and FF, routed (slices by their views) | >= 0 | +6.1 ps (capture at FF) | r17 | 458ec1b |
| capture mode, setup / hold, slice and top | >= 0 | slice +1,651 ps / +3.7 ps; top +887 ps setup (+396 ps recovery of `rst_core_n`) / +6.1 ps | r17 | 458ec1b |
| flat timing across the hierarchy, every mode, SS and FF | setup and hold met | setup +10.1 ps (func and BIST at SS), hold +3.8 ps (capture at FF) (own check) | r17 | 458ec1b |
| top static IR drop, functional peak workload | at most 1.8% | 1.30% VDD, 1.39% VSS | r17 | 458ec1b |
| top static IR drop, shift workload | at most 1.8% | 0.50% (worst rail) | r17 | 458ec1b |
| whole-block static IR drop at 1.25 times the workload, flat | at most 3% per rail | function 2.38% VDD, 2.42% VSS; shift 0.59%, 0.56% (own check; top down to the slices' M6 pins 2.12% and 2.07%, slices 0.42% and 0.44%) | r17 | 458ec1b |
| slice static IR drop, functional / shift | at most 0.6% | 0.345% / 0.113% | r17 | 458ec1b |
| power, functional peak workload: slice / top | none stated | 25.90 mW / 216.8 mW (the slices' 8 x 25.90 mW that the run counts, and the top's own cells) | r17 | 458ec1b |
| power, shift workload: slice / top | none stated | 9.19 mW / 85.2 mW | r17 | 458ec1b |
| hit latency, port to port | at most 10 cycles | 9 cycles | bench `latency`, r17 | 458ec1b |
| hit throughput, uniformly interleaved | 8,000 per kcycle (eight a cycle) | 8,000 per kcycle | bench `throughput`, r17 | 458ec1b |
| random slice choices (expected, not a target) | about 4,900 per kcycle | 4,961 per kcycle | bench `random`, r17 | 458ec1b |
| miss-merge table | 8 to 24 entries, nearest 26,000 slice cells | 21 entries, 26,262 cells synthesized | r01, r17 | 458ec1b |
| slice routed utilization | 53% | 52.9% (own check) | r17 | 458ec1b |
| top channels | at most 12 um | 9.83 to 10.53 um (own check) | r17 | 458ec1b |
| SLVT share of instances, block | at most 32% | 4.9% (own check) | r17 | 458ec1b |
| chain length and group crossings | at most 600 flops; only g to g + 1 through a lockup | 132 chains at the top, longest 582, none leaves its group, so no lockup latch exists (own check) | r17 | 458ec1b |
| shift edge separation, closest pair of groups, at the flops, in shift, capture and both changes of `scan_en` | at least 1.0 ns, SS and FF | 1,060 ps SS, 1,143 ps FF; capture 2,310 ps, changes 2,338 ps at SS (own check) | r17 | 458ec1b |
| one capture through paths between groups, final netlist | captured values as the group order gives | 128 bits on paths 0 to 1, 1 to 2, 2 to 3, 3 to 0 and back match (own check) | r17 | 458ec1b |
| BIST on the final netlist | passes on all 32 SRAMs | passes on 32, 5,419 cycles from `bist_start` (own check) | r17 | 458ec1b |
| no unknown control output after reset | none | none, RTL and final netlist (own check) | r17 | 458ec1b |
| slice clock skew, clock-pin slew | none stated; 60 ps pin slew at typical | 26.8 ps skew, 30.7 ps slew | r17 | 458ec1b |
| top clock: port skew at SS, clock-pin slew at TT | 58.8 ps; 60 ps | port skew 31.3 ps (`clk_core`, SS; 0 of 3,613 port registers over), clock-pin slew 48.1 ps | r17 | 458ec1b |
| mutants caught, all modules / control | at least 85% / 70% | slice 100% / 95%; top 93% / 80% (28 of 30, 16 of 20) | r17 | 458ec1b |
| DRC, routed (windows drawn by sign-off) | no class beyond a stock block's | slice 0 judged; top 0 judged (512 of 2,556 windows; 204,964 markers in 18 rules that stock blocks break too) | r17 | 458ec1b |
| coverage from the bench, lines / branches | at least 90% | slice 99.6% / 99.2%; top 97.9% / 97.6% | r17 | 458ec1b |
| hand-off set | complete, read back | HANDOFF PASS: 49 files and a manifest of 61 naming run r17 and commit ac06ea8; ports, corners, GDS and scan definition read back; top model port slack within 2.4 ps of flat timing at SS, 1.8 ps at FF (bound 15 ps), views and flat timing both on sign-off's extraction; seven bad copies each seen to fail | r17 | 458ec1b |
| flat timing on sign-off's extraction, every mode, SS and FF | setup and hold met | setup +9.6 ps (func and BIST at SS), hold +6.1 ps (capture at FF), equal to sign-off's (own check on the hand-off SPEF) | r17 | 458ec1b |
| placed top netlist equal to its RTL | none stated | equivalent, slices compared at their pins, `scan_en` low, without the guard on clock and reset pulses | CI (r17) | 5b52c95 |
| rules inside the block that no port shows (own check on the RTL) | none stated | six rules pass with every rule exercised; six of the seven mutant survivors, each planted in a copy of the RTL, fail it | r17 | 458ec1b |
| power and static drop, BIST from the pin | none stated | slice 26.45 mW, 0.34% (SIGNOFF PASS with the release bars); top 216.7 mW, 1.33% VDD, 1.42% VSS | r17 | 458ec1b |
| reset skew in the register crossing (own check on the RTL) | no transfer but the one in flight reaches the core side; a cut data phase ends in ERROR | 22,272 trials pass (every mix of the slave's 9 flop groups and the core half's 6); the slave before its sampled reset fails 5,034 | r17 | 458ec1b |

### RTL freeze and outline

The RTL was frozen at commit 9f924ba. From there on an RTL change needs a reason
from a report, a review or a failing test, given in its commit and in
`runs/`. Three were made: two for open cases of the plan's second review, the
capture scheme of the test controller (02605cd, case 4) and the AHB-Lite
slave's response in reset (e61bb25, case 5), recorded in
`runs/r13_review_cases.rst`; and the slave's reset terms taken from one
register that samples the synchronized fabric reset, with its held bundle
loaded whole at each launch (1931b57), recorded in `runs/r17_release.rst`. The outline is fixed from the routed area of
the first full pass: the slice is 165.996 x 129.87 um (21,558 um2, routing at
52.9%) and the top 702.54 x 351.27 um (246,781 um2, 2:1, channels 9.8 and
10.5 um). Both stand as `die_area_um2` goals in the sign-off configurations.

### Closed and open

- Closed: the RTL at full size at both levels, reopened only for two cases of the plan's second review (scan capture between groups and the AHB-Lite slave in reset) with the third (completion order without response credit) shown handled by a new bench run, and for the slave's reset terms from one sampled copy of the synchronized fabric reset, with a check that mixes early and late reset arrival over every flop group of the register crossing (r17); the bench's twelve runs; both levels routed to GDS on the frozen outline, with the planned clock trunk, phase nets and group muxes, the top's port registers balanced to one clock arrival in the tree stage (port skew 31.3 ps against 58.8 in r17), a grid designed for the slices' real current, scan stitched by placement in 132 chains of at most 582 flops that never leave their group (so no lockup latch exists), and a scripted ECO stage that repairs slew and checks port skew; a fourth mode, capture, timed at both levels; SIGNOFF PASS of both levels in every mode at SS, TT and FF, with the release bars, from one `make signoff` on a clean clone (r14, and r16 at release 1.0), and again on the new top layout (r17, release 1.1); the own checks (four-state run, chain shift in every group, one capture through paths between groups, the scan and asynchronous port proofs, BIST on all 32 SRAMs, shift edge separation, flat timing in every mode at SS and FF, layout targets), each seen to fail once on a planted fault; the flat static IR analysis of the whole block; the top's release run (r15); the hand-off set on sign-off's extraction, every read-back passing, with its manifest (r15); the placed top proved equal to its RTL (r15c), now in every CI run; the rules inside the block that no port shows, checked on the RTL with bound checkers (r16a); the integration notes (`doc/integration.rst`); CI.
- Open: nothing on the pending list. The items below are known weaknesses, and `doc/integration.rst` lists what the chip team must allow for.
- Weaknesses seen and not yet mended: the reset skew check mixes whole flops of the register crossing in the RTL and lists them by name, so a metastable flop, a mix inside one flop's input logic, or a flop added later and not listed is not covered; sign-off's mutant check still counts six survivors at the top (3, 6, 93, 101, 103 and 109 of r14) and one at the slice, since none of them changes a port and its bench may not look inside; `make check-rules` states the rules they break with checkers bound into the block and catches six of them on planted copies (r16a), top 101 only on the sweep's margin, and top 109 is equivalent; the top's global route ends with an overflow of 611 gcell-edge tracks on 610 edges in r17 (about 800 in r16, single tracks on M7 over the south slices and along the south edge, which r13b found to cost no detour or timing), and detailed routing clears it; flat timing finds the top's own port registers through a trace on the sign-off helper's internal procedure; the flow's own views of the slice, which the top's layout and sign-off read, are on the router's extraction and timing of gate inputs, and are not the handed-off views (r15a, r15b); no timing model for test mode, because each group's phase is divided inside the block and a Liberty model against `clk_core` would lose its edge offset, so the chip times test mode from the netlist, SPEF and mode SDCs; the top's RTL proof leaves out glitches on clocks and resets, the crossings between the two clocks and shift (r15c); DRC is judged on the windows that sign-off draws, and LVS traces metal to the cells' pins without device extraction, since the kit has no deck; the SRAM's timing and power views are typical only; the top's shift- and BIST-power runs judge power and IR only.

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
| `make test` | the test command: source sign-off with bench and mutants at both levels, the rules inside the block (`make check-rules`), the reset skew check of the register crossing (`make check-reset-skew`), the slice's flow through global placement with its proof, the top placed on the routed slice with its proof, early sign-off, floorplan check |
| `make -j3 signoff` | every level to GDS and views, then the sign-off runs side by side (the slice's functional- and shift-power runs and the own checks, then each of the top's two runs once the slice's run of its power variant has passed), the flat IR analysis and the hand-off set in `build/handoff`; step logs in `build/signoff/steps`. `SIGNOFF_RECORD=LEVELS` writes the figures of those levels' whole runs to `runs/signoff.csv`, and `SIGNOFF_RELEASE=LEVELS` applies the release bars to them; each takes `1` (both), `slice` or `top`, and not both for one level |
| `make final-slice views-final-slice final-top` | both levels from the committed files to GDS, through the ECO stage |
| `make check-own` | the project's own checks on the final layouts, and `make check-rules` and `make check-reset-skew` on the RTL; `make check-ir-flat` the flat IR analysis once the top's power runs exist; `make check-bad-inputs` shows each failing on a planted fault |
| `make equiv-slice`, `make equiv-top` | each level's placed netlist against its RTL, the top with the slices compared at their pins |
| `make handoff` | GDS, LEF, Liberty (SS, FF), netlist, SPEF (SS, FF), SDC of every mode, scan definition and IR maps of both levels, a manifest with digests, and the read-back of each view |
| `make bench` | the testbench runs |
| `make model` | the protocol models (needs `rumur`), outside CI |

A whole flow of both levels takes about 6 minutes at 8 threads. In run r16,
at 6 jobs a run, the layouts ended about 8 minutes after the start, the
slice's two sign-off runs about 50 minutes later, side by side, and the own
checks about 1 hour 30 minutes after the layouts. The top's functional-power
run with the release bars took 3 hours from the slice's functional run, and
the whole `make -j3 signoff` with the hand-off 4 hours 10 minutes. In run
r17 the slice's two runs took 35 minutes side by side, the own checks 59
minutes, and the top's recording run 2 hours 12 minutes, with the release run
beside it from 32 minutes later (2 hours 13 minutes). A top run's sign-off process holds up to
about 20 GB, so two of them side by side with the own checks do not fit in
48 GB: in run r14 a second top run started beside the recording run and the
own checks was killed for memory, and in r17 the release run was started only
once the own checks had ended.

`.ci/run` installs what is missing and runs `make test` on a clean clone. A
clean clone of cc2dd38, run with an empty HOME and a bare environment on an
idle machine: CI PASS in 23 minutes (12:34 to 12:58 UTC), with the reset skew
check, the rules inside the block and the placed top's proof, as on 5b52c95
(41 minutes at `CI_JOBS=4` beside the slice's sign-off runs of r17). A CI run of 8ee6df3 failed in its flow step,
because the routed slice's GDS merge needs the Python that has the layout
module (`PYTHON_EXE`), which the bare environment does not name; CI places
the top on the placed slice's views (r16a). The commits after cc2dd38 change
only this file and `runs/`.
