Placement of both levels with three engines
===========================================

Both levels went through synthesis, floorplan, power grid, scan swap,
global placement, scan stitching by location and a setup repair that keeps
the synthesized logic (so the placed netlist still proves equal to the
RTL). Timing is core_clk at SS, 0.63 V, 100 C with 5% OCV and 34 ps of
uncertainty, with ideal clocks and estimated wires.

The partition's figures come from the continuous-integration flow on a clean
checkout of commit 177f915 with the flow of that day. The top's come from
the flow's own run on the same RTL.

.. list-table::
   :header-rows: 1

   * - level
     - cells placed
     - core
     - utilization
     - WNS after global placement
     - WNS after repair
     - overflow
   * - ``cabac_enh``
     - 23,074 instances
     - 206.9 x 47.5 um
     - 50.5% of its own core
     - +54.0 ps
     - +61.5 ps, TNS 0
     - 0.098
   * - ``iwerne_cabac``
     - 53,691 cells, 13,917 LVT, no SLVT
     - 209.1 x 133.9 um
     - 53.1% over both levels
     - +6.3 ps
     - +36.0 ps, TNS 0
     - 0.099

The worst paths of both levels are inside ``cabac_mb_parser``, from its
state register back to itself (25 to 35 cells) and from the state register
into the arithmetic decoder's range and offset (24 to 33 cells). With four
engines, before the count was set, global placement was 56 ps short in the
partition and 69 ps short at the top, through a descriptor field that fed
the parser's next-state logic. That path is now a register.

Not checked here: clock trees, hold, the scan and functional-off modes, and
routing. The congestion figures are the layout tool's estimate (worst spot
128% in the partition, 117% at the top).
