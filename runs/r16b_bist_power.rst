r16b: power and static drop in BIST mode
========================================

The sign-off runs measured power and drop in function and shift mode only,
so the integration notes had no figure for BIST, in which the March reads or
writes all 32 SRAMs in nearly every cycle. We added a BIST power variant at
both levels (commit 36e714c): the testbench's ``bist`` run, BIST started from
the pin, counted from 500 to 7,000 ns, with each SRAM at 3.0 mW as if read in
every cycle. They ran on run r14's build (layouts of commit 52e63b8, which
r16 rebuilt byte for byte), in the clean clone at commit 36e714c:

::

    signoff run signoff/lltlb_slice.toml -j 6 -D power_variant=-bist
    signoff run signoff/lltlb_top.toml -j 4 -D power_variant=-bist -D slice_variant=-bist --only power,ir

A first try ran the slice with ``--only power,ir`` as well. The top then
counted each slice only at what its Liberty view states, 4.91 mW for the
whole block, because it takes a slice's power only from a whole run of the
slice. The slice's whole run passed 27 checks and failed ``record``, since
``runs/signoff.csv`` has no row for a BIST variant and the run was not made
with ``--record``. It was then run once more with ``--record`` (the same
command with that flag), which passed and wrote the variant's 25 figures
into ``runs/signoff.csv``:

::

    SIGNOFF PASS lltlb_slice-bist: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its timing, power and drop are those of the slice's other runs apart from
the workload. The top's BIST run read the earlier whole run's report, whose
power and drop are the same.

.. list-table::
   :header-rows: 1

   * - figure
     - function (r14)
     - shift (r14)
     - BIST (r16b)
   * - slice power
     - 25.90 mW
     - 9.19 mW
     - 26.45 mW
   * - slice static drop, VDD / VSS
     - 0.34% / 0.31%
     - 0.11% / 0.09%
     - 0.34% / 0.31%
   * - top power, slices included
     - 216.7 mW
     - 85.2 mW
     - 216.5 mW
   * - top static drop, VDD / VSS
     - 1.30% / 1.39%
     - 0.46% / 0.50%
     - 1.33% / 1.42%

::

    PASS  power        4 of 4 items passed, 730 s
            note: each lltlb_slice counts with the 26.45 mW of its own run
    PASS  ir           2 of 2 items passed, 1410 s
    lltlb_top-bist drop/VDD  1.329 % (at most 1.8), 8.37 mV at u_slice7 (615.222, 251.043)
    lltlb_top-bist drop/VSS  1.4175 % (at most 1.8), 8.93 mV at u_slice6 (439.398, 250.753)

BIST draws about as much as the functional peak, and its drop at the top is
0.03 points higher. Nearly all of it is in the slices (211.6 of 216.5 mW),
and within a slice in its SRAMs (21.7 of 26.45 mW), which draw the same
current in both modes. The flat
analysis of the whole block at 1.25 times the workload was not run for BIST,
and the specification sets its 3% for function and shift only.
