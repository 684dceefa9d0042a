r01: miss-merge table sizing from the first synthesis
=====================================================

The slice was synthesized at the slow corner with the RTL as first written,
once with ``MMT_ENTRIES`` = 16 (the flow's own synthesis target) and once with a
copy of the RTL at 24 entries in a scratch folder. Both used the same script,
libraries and constraints.

.. list-table::
   :header-rows: 1

   * - entries
     - cells
     - registers
     - area, um2
     - estimated clock miss, ps
   * - 16
     - 22,622
     - 6,865
     - 9,111
     - 90
   * - 24
     - 27,739
     - 8,305
     - 9,942
     - 126

Lines from the synthesis logs::

    [FLOW-040] 22622 cells, 6865 of them registers, area 9111.1; the clock of 1176 ps is missed by 90 ps
    [FLOW-040] 27739 cells, 8305 of them registers, area 9941.8; the clock of 1176 ps is missed by 126 ps

Each entry costs about 640 cells and 180 registers. The specification asks
for the size within 8 to 24 that brings the slice nearest 26,000 instances,
which is 21 entries (about 25,800 cells). We set ``MMT_ENTRIES`` = 21.

The latest path in both runs starts at ``slice_id``, which reached the fill
check through a port path with the flow's temporary 80% input delay. The slice
now registers ``slice_id`` at its pin like every other input. The 21-entry
count was not synthesized here; the next synthesis of the flow gives it.
