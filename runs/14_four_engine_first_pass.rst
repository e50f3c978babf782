Four-engine derivative: first synthesis, layout and sign-off
============================================================

The derivative builds the same RTL with four engines, as a second product
of the block (plan, section Four-engine derivative). This run is its first
pass through synthesis, placement, routing and sign-off at both levels,
``iwerne_cabac_x4`` and ``cabac_enh_x4``. The layouts and figures below
are those of commit 558bef5, built into an empty ``build/`` with the
default thread counts (4, 8 for placement, 8 for routing).

Engine count and the three-engine product
-----------------------------------------

``CABAC_ENGINES`` chooses the engine count, three by default, and the scan
chains follow it: 14 always-on chains and six for each enhancement engine.
No other RTL changed, since every unit already follows ``ENGINES``. The
three-engine product built at 9cbffa9, which holds the same change, has
the routed netlists, DEF, parasitics, LEF and Liberty views of both levels
of release 1.0 byte for byte (the checksums of ``doc/handoff.sha256``,
run 13).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area
     - estimate
     - ceiling
   * - ``cabac_enh_x4``
     - 40,289
     - 7,238
     - 5,645 um2
     - 40,000
     - 80,000
   * - ``iwerne_cabac_x4``
     - 43,660
     - 10,129
     - 6,370 um2
     - 45,000
     - 90,000

The partition holds six SRAMs (two for each engine and the two inter-layer
stores) and the top four, ten in all.

Outline
-------

Sized from synthesis, the first core was 242.784 by 151.2 um, which routed
at 55.71% of cells and memories over the core, outside the project's
utilization band of 53 +/- 0.5%. The frozen core is 247.104 by 155.52 um
(1.59:1), with the partition in the north 51% of it, and routes at 53.27%.
Core widths from 247.968 to 251.424 um leave the east context memory
between two M7 VDD straps, which the grid stage's check of supply reaches
found at a trial width of 248.832 um.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - area
   * - ``iwerne_cabac_x4``
     - 251.424 by 159.840 um
     - 40,187.6 um2
   * - ``cabac_enh_x4``
     - 247.104 by 79.920 um
     - 19,748.5 um2

Layout
------

.. list-table::
   :header-rows: 1

   * - stage (SS setup, FF hold)
     - ``cabac_enh_x4``
     - ``iwerne_cabac_x4``
   * - global placement, WNS
     - -6.0 ps
     - +1.2 ps
   * - placement, WNS and TNS
     - +40.1 ps, 0
     - +46.3 ps, 0
   * - clock tree, setup and hold
     - +19.6, +10.0 ps
     - +32.8, -3.0 ps (one endpoint)
   * - global route before repair, setup and hold
     - -3.3, +6.7 ps
     - +17.3, -1.9 ps
   * - global route, setup and hold
     - +9.3, +10.2 ps
     - +14.1, +9.6 ps
   * - global-route overflow
     - 0
     - 0
   * - routed, setup and hold
     - +23.2, +7.8 ps
     - +17.2, +9.7 ps
   * - router markers, antenna faults
     - 0, 0
     - 0, 0

Placed timing is within 5% of the period at both levels with scan flops,
clock gates, OCV and uncertainty in, so no path needed a fix. The worst
paths at both levels are the parsers' next-state paths, as at three
engines. Every engine's context read path has at least 690 ps of slack out
of the memory and 158 to 272 ps into it at placement. The partition's 12
chains hold 603 or 604 flops, and the top's longest chain 773. The
floorplan check passes all ten items at both levels.

.. image:: ../doc/layout_cabac_enh_x4.png
   :width: 480

.. image:: ../doc/layout_x4.png
   :width: 480

Bench
-----

The four-engine top-level bench covers engine tags up to 3, every
``bs_ready`` bit, both pairs with coupled access units at once, and the
power-down and power-up of engines 2 and 3 together. Its workload run gave
1,214, 1,222, 1,250 and 1,216 cycles per 1,000 bins on engines 0 to 3, a
worst switch of 4 cycles and a peak window from 8,445 to 13,161 ns, so the
aggregate throughput is 4 x 891 MHz / 1.250 = 2.85 Gbin/s against 2.7. The
partition testbench passes at four engines too, but drives engine 2 alone,
so engine 3 of the partition is exercised only by the top-level bench,
which is an extra bench of ``cabac_enh_x4``.

Own checks
----------

``make checks PRODUCT=_x4`` passed on the routed layouts, each check after
its bad input had failed.

.. list-table::
   :header-rows: 1

   * - check
     - figures
   * - scan shift
     - 26 chains, 17,363 scan flops, 0 failed, 3,108 shift cycles
   * - reset with unknown state
     - 200 cycles after reset, no unknown control output
   * - clamp count from the UPF
     - 88 of 88 outputs clamped as the UPF gives
   * - isolation
     - 7,321 cycles, 1,454 and 1,395 records right, no difference
   * - power-down and power-up
     - 8,450 cycles, 4,603 records right, the slices of engines 2 and 3
       aborted, no unknown always-on flop or output
   * - SLVT share and utilization
     - SLVT 0% of 101,852 cells, utilization 53.27%
   * - flat timing
     - +17.2 ps setup (SS), +7.8 ps hold (FF), in every mode

Sign-off
--------

A whole ``signoff run --record -j 6`` of each level ran alone on the
layouts of 558bef5, the partition first at commit ebd73e2 (the partition
testbench with ``+lane``), then the top at 2d03d36.

``cabac_enh_x4`` ran from 15:55 to 18:45 and ended SIGNOFF FAIL on the
mutant check alone::

   PASS  bench        15 of 15 items passed, 1142 s
   PASS  power        3 of 3 items passed, 1482 s
   PASS  drc          3 of 3 items passed, 1608 s
   PASS  gatesim      24 of 24 items passed, 1638 s
   PASS  ir           2 of 2 items passed, 1746 s
   FAIL  mutants      1 of 2 items passed, 1999 s
   PASS  rtl          7 of 7 items passed, 9336 s
   SIGNOFF FAIL cabac_enh_x4 (not signed off): 26 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``cabac_enh_x4``
   * - setup slack, SS; hold slack, FF
     - +30.5 ps; +7.2 ps
   * - coverage, lines and branches
     - 98.9% and 98.5% (97.6% and 97.4% by its own bench alone)
   * - mutants, all modules
     - 25 of 30, bar 26 (23 of 30 by its own bench alone); survivors 3,
       7, 17, 25 and 26
   * - mutants, control logic
     - 19 of 20 (95%); survivor 97
   * - power at TT, workload
     - 43.08 mW
   * - static IR drop
     - 0.33%
   * - cells: synthesized, logic, placed
     - 40,289; 40,048; 46,892
   * - die
     - 19,748.6 um2

The rtl check took 2.6 hours and about 20 GB; 39 of 22,468 compare points
rest on random cycles. ``--record`` wrote the level's first rows into
``runs/signoff.csv`` (commit 4779df9).

``iwerne_cabac_x4`` ran alone next, from 18:45 to 19:56 at commit
2d03d36, whose top-level files are those of ebd73e2, and ended SIGNOFF
FAIL on three checks::

   FAIL  gatesim      22 of 24 items passed, 3154 s
   PASS  rtl          6 of 6 items passed, 3335 s
   PASS  drc          3 of 3 items passed, 3590 s
   FAIL  mutants      1 of 2 items passed, 4127 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL iwerne_cabac_x4 (not signed off): 26 passed; failed: mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure or failing item
     - ``iwerne_cabac_x4``
   * - setup slack, SS; hold slack, FF
     - +34.7 ps; +8.4 ps (the partition timed by its views)
   * - coverage, lines and branches
     - 98.7% and 97.9%
   * - mutants, all modules
     - fail: 22 of 30, bar 26; survivors 1, 2, 7, 8, 16, 20, 24 and 28
   * - mutants, control logic
     - 17 of 20 (85%); survivors 93, 96 and 103
   * - gatesim
     - fail: ``+test=reset_core`` on the synthesized netlist from random
       start 3 and from all ones, and on the routed netlist from all ones
       (``ID read 0x00000000 across the core reset``), the core-reset fault
       below
   * - levels
     - fail: the partition's whole run says FAIL (its mutant check)
   * - power at TT, workload, with the partition
     - 83.64 mW
   * - static IR drop
     - 0.94%; with the partition at 1.25 times the workload's power,
       VDD 1.06%, VDD_ENH 1.02%, VSS 1.59% (``doc/ir/mission_x4.rst``)
   * - cells: synthesized, logic, placed; both levels
     - 43,660; 43,465; 54,960; 83,513
   * - die
     - 40,187.6 um2

The crossing check passes (10 of 10) with the stitcher's fix, and the rtl
check took 56 minutes alone. ``--record`` wrote the level's first rows
into ``runs/signoff.csv``. ``make handoff PRODUCT=_x4`` then wrote the
derivative's manifest, ``doc/handoff_x4.sha256``, and ``make ir-maps
PRODUCT=_x4`` its drop maps under ``doc/ir/``.

After the run, commit 592c1a0 adds the ``large_mvd`` case set, whose P and
B slices give most macroblocks a top neighbour with motion vector
differences of 32 and more, as ``+test=motion`` on both lanes in a second
extra bench of ``signoff/cabac_enh_x4.toml`` (the design file's bench holds
twelve runs, the most that sign-off takes). Its lane 1 run catches
survivor 7 (bit 53 of engine 3's stored top neighbour, the list 1 vertical
mvd of column 2), which no earlier case reached; ``--only mutants`` on the
same files then gave 26 of 30, the bar, and 19 of 20 in control logic.
Commit 2d03d36 proves that survivors 3 and 97 change no output of the
parser (``python3 scripts/mutant_proofs.py enh_x4_3_activation
enh_x4_97_activation``): 3 makes a macroblock-type tree end at bin 38,
which no tree reaches, and 97 changes the next phase only with ``egk``
above 0 in a phase where it is always 0. Added to ``make mutant-proofs``
they pushed an older proof past its time-out, so they run by name. A
release counts only the design file's bench, which catches 23 of 30.


Crossings. The scan stitcher paired a synchronizer's first and second
stages only among the flops of one clock, so it never saw a first stage
whose source is on the other clock, and a first sign-off of the top at an
earlier build failed its crossing check on chain 8, which ended on the
request synchronizer's first stage. At three engines no chain happened to
end on one. ``flow/scan_stitch.py`` now moves a chain's last other flop to
its end (558bef5); the chains of both three-engine levels and of the
four-engine partition come out as before, and only the top's chain 8
changes.

Mutants. Up to 558bef5 the partition testbench drove enhancement engine 2
alone, so every mutant drawn in engine 3 (``g_pair[1]``) survived it, and
the first sign-off at an earlier build caught 22 of 30. Commit 248e925
lets the bench drive either lane (``+lane``) and adds ``+test=coupled
+lane=1`` as the four-engine bench's twelfth run, the most that the design
file takes; the whole run above then gave 25 of 30 and 19 of 20 in control
logic, with survivors 3, 7 and 97 in engine 3 and 17, 25 and 26 in
engine 2. None of the eleven tests at lane 1 catches 3, 7 or 97; the
``motion`` run and the two proofs above settle them.

Gate-level simulation. In the first sign-off of the top at an earlier
build, the ``reset_core`` run failed on the
synthesized netlist from random start state 3 and on the routed netlist
from all ones::

   ERROR 11013.552 ns: ID read 0x00000000 across the core reset

This is a fault of the RTL, in both products. The register file answers an
access with ``response_rdata`` and ``response_error``, which reset with the
core. The bridge takes them without a synchronizer once its two-flop
synchronizer shows the acknowledge. When ``core_rst_n`` falls within about
two fabric cycles after an acknowledge, the next core edge clears both
while the acknowledge is still on its way through the synchronizer, and the
bridge completes the access with OKAY and 0 (an unmapped access would also
get OKAY). The start state only moves the reset relative to the AHB
traffic. Traces of the failing run show the acknowledge with the ID at
359.611 ns, the reset at 363.628 ns, both registers cleared at 364.099 ns
and the OKAY with 0 at 366.920 ns. A sweep of the reset over 40 ns after
one ID read in RTL simulation gave OKAY with 0 at 50 of 400 offsets, from
0.02 to 6.7 ns after the acknowledge, at three and four engines alike.
The three-engine top-level bench fails the same way in RTL simulation with
``+test=reset_core +seed=9`` and ``+seed=12``; its listed runs pass only
because their resets fall outside the window. No fix is made here, since
it changes the released netlists. Taking the reset off the two response
registers, which load only on an access, would keep the answer until the
bridge has taken it.

From an all-ones start state, the dispatcher's ``credit_overflow``
assertion fires at 1 ns, before the reset has taken hold.

Not run: equivalence in CI for the derivative, and a release run of
either level (neither has its mutant bar by its own bench).
