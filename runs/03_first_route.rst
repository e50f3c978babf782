First routing of both levels
============================

The partition and then the top went through clock tree, timing repair at SS
and FF, global and detailed routing, fill and GDS. These are the flow's own
working runs on the three-engine RTL, made while the flow's routing stages
were written (between commits 177f915 and 8f82e6e), not a run from a clean
checkout. Slack is from the layout tool's own extraction after each stage.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - router markers
     - cell area (um2)
   * - ``cabac_enh``
     - clock tree
     - +25.5
     - +10.0
     - 
     - 3,364
   * - ``cabac_enh``
     - first global route
     - -1.5 (one endpoint)
     - +7.6
     - 
     - 3,364
   * - ``cabac_enh``
     - global route after repair
     - +17.8
     - +10.7
     - 
     - 3,396
   * - ``cabac_enh``
     - detailed route
     - +35.0
     - +9.9
     - 0
     - 3,396
   * - ``iwerne_cabac``
     - clock tree
     - +22.0
     - +5.3
     - 
     - 7,900
   * - ``iwerne_cabac``
     - detailed route
     - +20.2
     - +8.2
     - 0
     - 8,020

The detailed router ended with no violation at either level, and the
antenna check found none. The first global route of the partition left one
endpoint 1.5 ps short, which the repair after global routing recovered.

The project's own checks ran on these routed netlists (``doc/checks.rst``):
the scan shift through all 20 chains (12,815 scan flops, 78 to 697 a chain),
the four-state reset simulation, the clamp count (44 partition outputs, all
clamped), the isolation simulation and flat timing (worst setup +17.0 ps at
SS, worst hold +10.2 ps at FF, 34.3 ps of flat core_clk skew) passed. SLVT is
0% of 78,624 cells. Utilization over both levels rose from 53.1% placed to
53.95% routed, above the 53% target, and stands in the pending list.

Not run: a whole sign-off at either level, the IR drop (no bump feed points
yet), and the functional-off and scan modes in the flow's own timing.
