r12: whole sign-off of both levels after the r11 fixes
=====================================================

Both levels were rebuilt from a clean clone with the flow of commit 8c3030e
(the ECO stage between routing and fill, the new asynchronous input and scan
input constraints, a GDS without timestamps), in 10 minutes at 8 threads.
The slice's DEF, netlist, SPEF, LEF and Liberty views are byte-identical to
r11's; its GDS differs from r11's only in the date fields that are no
longer written. The top's layout is new: the constraints that its flow reads
changed, and its ECO stage resized 4 cells and added one buffer for slew
(headroom 4.3% against the 20% that the stage keeps).

Sign-off then ran each step of ``make signoff`` by hand, with the
configuration of commit 36b6512 (the top's functional-power run named
``lltlb_top-func``) and its IR pending row: the slice
(16:01 to 16:43); the slice's shift-power run, whole (17:17 to 18:35, and
again with ``--record`` from 18:43 to 19:43, since its record check had no
row); the top's functional-power run with ``--record`` (16:44 to 19:41); the
top's shift-power IR run, once the slice's shift-power run had passed
(19:43 to 20:16); the own checks (``make check-own``, 16:39 to 17:51).
The rows for the top's two new misses (commit af75585) came after its run,
so its verdict was read with the IR row alone.

Slice: SIGNOFF PASS
-------------------

::

    SIGNOFF PASS lltlb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       27 of 27 items passed
    SIGNOFF PASS lltlb_slice-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r12
   * - setup slack, worst mode and corner (func and BIST, SS)
     - +1.0 ps
   * - hold slack, worst mode and corner (FF)
     - +3.7 ps
   * - power at the functional workload / shift workload
     - 25.90 mW / 9.19 mW
   * - static IR drop, functional / shift (limit 0.6%)
     - 0.345% / 0.113%
   * - routed utilization (limit 53%)
     - 52.9%
   * - clock skew, mean insertion delay (SS), worst clock-pin slew (TT)
     - 26.8 ps, 254.5 ps, 30.7 ps
   * - mutants caught, all modules / control
     - 100% (30 of 30) / 95% (19 of 20)
   * - coverage, lines / branches
     - 99.6% / 99.2%
   * - DRC
     - 0 judged; 21,365 markers in 11 rules that stock blocks break too, on 45 of 221 windows
   * - placed cells, die area
     - 35,497, 21,557.9 um2

The control mutant that survives is ``rtl/lltlb_slice_way.v:33``,
``ce_q`` of way 2 stuck at 1.

Top
---

::

    PASS  slack        63 of 63 items passed
    PASS  electrical   19 of 19 items passed
    PASS  constrained  26 of 26 items passed
            note: timed by set_max_delay alone, with no port budget: bist_start, rst_core_n, rst_fabric_n
    PASS  exceptions   3 of 3 items passed
    FAIL  clocks       28 of 30 items passed
            fail port_skew/func/SS/clk_core: 0.065538 ns (at most 0.0588), u_fill_port.u_skid.entry1[0]$_DFF_P_/CLK at 0.7462, mean 0.8117; 4 of 3613 port registers over
            fail port_skew/bist/SS/clk_core: (the same)
    FAIL  sdc          32 of 33 items passed
            fail input_delay/shift: bist_start: [-0.0516, -0.0516] ns against the mean clock arrival at SS (min at most 0, max at least 0.25)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.5889 % (at most 1.8), 16.3 mV at u_slice1 (263.574, 110.643)
            fail drop/VSS: 2.6889 % (at most 1.8), 16.9 mV at u_slice3 (615.222, 110.353)
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lltlb_top-func (not signed off): 26 passed; failed: clocks, sdc; open: ir

The other checks passed: lock, size, structure, design, equiv, rtl,
placement, coverage (98.0% of lines and branches), bench, gatesim, lvs
(traced to the cells' pins), crossings, grid, mutants (90% of all, 75% of
control), parasitics, corners, macros, drc (512 of 2,556 windows; 208,732
markers in 18 rules that stock blocks break too, not judged), power
(216.4 mW), routing, levels and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - setup slack, worst mode and corner (func and BIST, SS)
     - +14.8 ps
     - +10.2 ps
   * - hold slack, worst mode and corner (FF)
     - +13.7 ps
     - +16.4 ps
   * - worst slew against 0.32 ns (SS)
     - 0.358 ns (fail)
     - passes
   * - port skew at SS, clk_core (limit 58.8 ps)
     - passes
     - 65.5 ps (fail)
   * - static IR drop, VSS / VDD (limit 1.8%)
     - 2.69% / 2.59%
     - 2.69% / 2.59%
   * - power at the functional workload
     - 216.6 mW
     - 216.4 mW
   * - placed cells at the top, cells of all levels
     - 67,389
     - 69,763, 237,624

What r12 fixed: the slew (the ECO stage), the asynchronous inputs and the
fabric chain's scan input (constrained and exceptions pass), the record row,
and the shift run's pending row. What it broke: two registers' clock arrival
of the new layout (port skew), and the shift mode's budget check on
``bist_start``, which the new input delay fails there (the function and BIST
modes accept it with the note above). The drop is unchanged, since the grid
and the power are the same. The three stand in ``signoff/pending``.

Top in shift mode
-----------------

In r11 and in r12's first attempt the slice's shift-power run was
``--only power,ir`` and so PARTIAL, and the top counts a slice with its own
run's power only if that run passed: the top's shift-mode power (11.9 mW)
and drop (4.43 mV, 0.70% on VDD in r11) counted each slice at its Liberty
power alone. With the slice's shift-power run whole (SIGNOFF PASS above),
the top's shift-power run gives:

::

    PASS  power        4 of 4 items passed
            note: each lltlb_slice counts with the 9.185 mW of its own run
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.94968 % (at most 1.8), 5.98 mV at u_slice1 (263.574, 110.643)
            drop/VSS: 0.96095 % (at most 1.8), 6.05 mV at u_slice3 (615.222, 110.353)
    figures: power_mw=85.387
    SIGNOFF PARTIAL lltlb_top-shift (not signed off): 2 passed

PARTIAL by design: this run judges power and IR under the shift workload
alone; every other check is the functional-power run's.

Own checks (all PASS)
---------------------

::

    CHECK XPROP rtl PASS: simulation passed
    CHECK XPROP netlist PASS: simulation passed
    CHECK SCAN slice PASS: level slice: 14 chains, lengths 581 582 582 582 581 582 582 582 582 581 582 582 582 582, 15 loads of 582 shifts; every chain shifted and every cell in place
    CHECK SCAN top PASS: level top: 132 chains, longest 582, 19 loads of 582 shifts; every chain shifted and every cell in place
    CHECK SCAN PORTS lltlb_top PASS: 132 inputs reach 132 scan inputs only, 132 outputs (flop 20 slice 112); 3 asynchronous inputs reach 13 synchronizer register pins only
    CHECK BIST slice PASS: simulation passed, 4 macros
    CHECK BIST top PASS: simulation passed, 32 macros
    CHECK SHIFT EDGES top PASS: every pair of groups at least 1000 ps apart
        closest edges: group 0 and group 3, 1044 ps apart (SS); 1126 ps (FF)
    CHECK FLAT TIMING PASS: setup and hold met in func shift bist at SS FF
       mode corner setup WNS TNS viol. hold WNS TNS viol.  min   GB
       func     SS      19.6 0.0     0     35.2 0.0     0 12.2  9.8
       func     FF     241.2 0.0     0     15.0 0.0     0 12.8 10.0
      shift     SS     299.0 0.0     0     35.2 0.0     0  6.3  6.8
      shift     FF     639.8 0.0     0     15.0 0.0     0  6.5  6.8
       bist     SS      19.6 0.0     0     35.2 0.0     0 12.5  9.1
       bist     FF     241.2 0.0     0     15.0 0.0     0 11.9  9.2
    CHECK TARGETS PASS: stage final: every target met
      slice utilization             52.9%    at most 53%
      widest top channel         10.53 um  at most 12 um
      SLVT share, block              4.4%    at most 32%  15724 of 353739 cells, taps and fill left out
    CHECK OWN PASS

The flat timing's port budgets count from registers that it picks itself,
so its setup figures at the ports are not comparable with sign-off's. The
clock table of the shift edge check gives the top's clk_core insertion from
47.0 ps (the Johnson counter at the root, which makes the phases) to
897.2 ps at SS.

The new asynchronous input proof was seen to fail on
``tests/cases/async_port_functional.v`` (``SEEN TO FAIL: asynchronous input
proof, a reset into a register outside its synchronizer``).

CI
--

``.ci/run`` passed on a clean clone of 36b6512 with an empty HOME and a
bare environment, at 3 jobs beside this run's sign-off: 56 minutes.

Hand-off
--------

``make handoff`` after r12 failed (HANDOFF FAIL): the slice's LEF and SS
and FF Liberty views stood older by date than the slice's final database.
The GDS change of 8c3030e reran the slice's final stage, which rewrote a
database of the same content, and the views stage, stamped by content, was
rightly not redone; the hand-off's staleness test compares dates. The views
are those of the same layout, but the hand-off set was not gathered. To
mend: compare the hand-off inputs with the stage stamps rather than by date,
or let the views stage touch its outputs when its stamp holds.
