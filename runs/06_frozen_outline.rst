Power grid, RTL freeze and outline
==================================

This run took both levels from synthesis to GDS on the frozen RTL (commit
d5bea55) and the frozen outline (commit 24a1c55), in one call of
``make LEVEL=iwerne_cabac gds abstract``. Every stage of both levels was
redone. These layouts are the ones that the whole sign-off of run 07 reads.

Grid at the top
---------------

With one bump feed point for each pad and M8 and M9 straps 12 um apart,
sign-off read 2.16% on VDD and 2.34% on VSS at the top, against the top's
share of 2.0%, with the worst drops at the context memories of the two
south corners. Wider straps were refused by the grid generator::

   [ERROR PDN-0107] Width (3.2000 um) specified for layer M8 is greater than maximum width (2.0000 um).

The M8 and M9 pitch for each pair was halved to 6 um instead. An
``--only ir`` run on the layout before the freeze (``build/lead/top_ir1``)
then read:

.. list-table::
   :header-rows: 1

   * - net
     - 12 um pitch
     - 6 um pitch
   * - VDD
     - 2.16%
     - 1.26% (8.85 mV at the east context memory)
   * - VSS
     - 2.34%
     - 1.14% (7.95 mV at the west neighbour store)

That run gave the partition no power at the top (``u_enh`` at 0 W), because
no sign-off run of the partition stood in its default folder, so its VDD_ENH
figure of 0% means nothing. Run 07 gives the drop with the partition's own
power.

Freeze
------

Three changes came before the freeze, each from a failing check:

- 2ae5ac9: two coupling faults found by the bench cases of run 05 (a stale
  release point at the start of each enhancement slice, and a base slice
  that ended a suspension too early).
- d5bea55: the first whole sign-off of the top failed its crossing check,
  because the raw ``core_rst_n`` reached 3,067 functional registers and
  clock-gate enables with ``test_mode`` at 0. Synthesis had folded the port
  into a redundant term of the reset synchronizer's test multiplexer::

     fail reset/core_rst_n: core_rst_n reaches g_north[0].u_gate.u_icg.ENA, which is no flip-flop, ... and 3064 more

  The multiplexer is now an AO22 and an inverter from the kit. The top
  then synthesized to 42,433 cells instead of 45,079.
- fa013b0: the same run's structure check found ``ahb_hwdata[3]`` unread
  and unlisted; with three engines every writable register holds bits 2:0.

Each change moved the routed utilization, so the frozen core was set three
times:

.. list-table::
   :header-rows: 1

   * - RTL
     - core (um)
     - routed utilization
   * - before 2ae5ac9
     - 209.088 by 133.920 (sized from synthesis)
     - 53.92%
   * - before 2ae5ac9
     - 212.544 by 133.920
     - 53.18%
   * - 2ae5ac9
     - 212.544 by 133.920
     - 53.60%
   * - 2ae5ac9
     - 215.136 by 133.920
     - 53.08%
   * - d5bea55
     - 215.136 by 133.920
     - 51.84%
   * - d5bea55
     - 210.816 by 133.920
     - 52.57%
   * - d5bea55
     - 209.088 by 133.920
     - 53.02%

The last row is the frozen outline:

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cell area (um2)
     - router markers
     - die (um)
   * - ``cabac_enh``
     - +33.5
     - +10.3
     - 3,477
     - 0
     - 209.088 by 49.680
   * - ``iwerne_cabac``
     - +21.0
     - +8.2
     - 7,638
     - 0
     - 213.408 by 138.240

Global routing left no overflow at either level. Synthesis gave 20,698 cells
in the partition and 42,433 at the top, and the routed levels hold 23,816
and 52,643 cells.

Own checks
----------

``make checks`` on these layouts passed, each check after failing on its bad
input: scan shift through all 20 chains (2,804 shift cycles), the
four-state reset simulation (200 cycles after reset, none with an unknown
control output), 44 of 44 partition outputs clamped, the isolation
simulation with the partition's outputs unknown (13,255 cycles, no
differing output or flop, all 4,580 base records right), SLVT 0% of 76,459
cells, and utilization 53.02%. Flat timing of both netlists with their
parasitics::

   corner mode          level       setup ps   hold ps
   SS     func          flat            21.0      24.9
   SS     func_enh_off  flat            21.0      24.9
   SS     scan_shift    flat          7339.2      24.9
   FF     func          flat           248.1       8.4
   FF     func_enh_off  flat           361.3       8.4
   FF     scan_shift    flat          7615.3       8.4

The core clock reaches its 12,746 registers between 248.0 and 286.7 ps at
SS (skew 38.7 ps flat) and between 139.6 and 163.2 ps at FF (23.6 ps).

Not checked here: the figures of sign-off itself, which run 07 gives.
