First synthesis and the engine count
====================================

The first synthesis of the full RTL, with four engines, set the engine count.
Synthesis ran at SS with LVT and RVT cells, the scan flops not yet swapped in.

.. list-table::
   :header-rows: 1

   * - engines
     - clock gates
     - partition cells (flops)
     - top cells (flops)
     - total
   * - 4
     - instantiated only
     - 43,079 (7,348)
     - 49,140 (9,902)
     - 92,219
   * - 4
     - instantiated and inferred
     - 39,145
     - 44,827
     - 83,972
   * - 3
     - instantiated and inferred
     - 20,717 (3,676)
     - 44,594 (9,143)
     - 65,311

One engine came to 17,000 to 19,500 cells, against about 10,000 in the plan.
The syntax half holds both candidate next states of the regular-bin loop in
full, which is what keeps that loop to one cycle, and the input buffers hold
four or eight 130-bit beats. With the shared units at about 10,000 cells, five
engines would give about 101,000 cells, four 84,000 and three 65,000. Three is
the count nearest the planned 48,000, so ``ENGINES`` is 3 from here on: two
base engines, one enhancement engine and one coupling pair, with seven SRAMs.

Inferred clock gates (eight registers or more) saved 14% of the cells and
were proved equal to the RTL, so they stay on.

Not checked here: timing after layout, which the next run covers.
