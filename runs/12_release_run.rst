Release run with the partition testbench and the lower core
===========================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 THREADS=4
PLACE_THREADS=8 ROUTE_THREADS=8 CHECK_THREADS=4`` ran in one call from a
fresh clone of commit 10eecbd with an empty ``build/``. It built both levels
to GDS and their views, ran the partition's whole sign-off, then the top's,
then ``make checks``, and wrote ``runs/signoff.csv`` in that order. Two
changes since run 10 led to it.

Partition testbench
-------------------

The partition's mutant check missed its bar by two. Survivors 11 and 18 of
its draw change only cycles, and with assertions on the engine monitor
fails them::

   engine 2: switch from element 22 (block 0, position 0) to 15 (block 0, position 0) took 6 cycles, 167 waits left out, the limit is 4
   engine 0: significance map from element 19 to 18 (block 5, position 0 to 0) took 3 cycles, the limit is 1

The mutant check simulates the RTL without assertions, and the top-level
bench cannot see bins. Commit 02230f5 adds a second bench that drives the
partition alone and judges the gap between every two pulses of
``bin_pulse`` against the plan's switch and significance-map limits, from
a per-bin trace that the case generator writes beside each case set
("Testbench", section Partition testbench). A new case set, enh_switch,
has base_mode_flag followed at once by coded_block_pattern. On mutated
copies of the RTL without assertions, survivor 18 fails all four of the
bench's runs, and survivor 11 fails ``layer1`` and ``base_mode`` and passes
``inter``. In the mutant check's own build, 11 fails ``inter`` too. On the
original RTL, 48 runs (three tests, seeds 1 to 8, with and without
assertions) pass with a worst switch of 4 cycles and a worst map gap of 1.
Each check of the bench fails on a bad trace or record.

A copy of the RTL with the top's survivor 6 (``SLICE_B`` read as
``SLICE_P`` in the predictor's word table) and assertions on gave no
monitor message in seven runs of the top-level bench. It costs engine 1 of the workload run 55 busy cycles (5,652 to
5,707) and stays within every latency that the specification states, so
only a cycle-exact model of the predictor and reservoir could see it.

Lower core
----------

The frozen outline held 52.33% of cells and memories in run 10, since the
top synthesizes to 195 um2 fewer cells at high effort. Commit 7370820
lowers the top's core by one macro grid step (2.16 um) and pins the
partition's share of the height, so that the partition keeps its outline.
A trial of the top's layout gave the same figures as this run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 12
   * - top core
     - 209.088 by 133.920 um
     - 209.088 by 131.760 um
   * - top die
     - 29,501.5 um2
     - 29,040.6 um2 (goal at most 29,502)
   * - utilization, both levels over the top's core
     - 52.33%
     - 53.34%
   * - top setup after routing, SS
     - +16.5 ps
     - +19.6 ps
   * - top hold after routing, FF
     - +8.2 ps
     - +5.9 ps
   * - top router markers
     - 0
     - 0

The partition's routed DEF is bit for bit that of run 10, and so are both
netlists. The west and east pin groups moved about 1.1 um south, and the
bumps' rows 2.16 um south.

Partition
---------

The partition's run passed::

   PASS  coverage     3 of 3 items passed, 885 s
   PASS  mutants      2 of 2 items passed, 1023 s
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 3739 s
   SIGNOFF PASS cabac_enh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It caught 26 of 30 mutants (1 more proved equivalent) and 20 of 20 in
control logic. Survivors 17, 22, 23 and 26 remain, of which 17 and 22 are
proved to change no output (run 11). The other figures equal those of
run 10, from the same layout: setup +42.7 ps (func, SS), hold +9.7 ps
(func, FF), 22.14 mW, static drop 0.28% on VDD and 0.33% on VSS against
0.4%, coverage 98.9% of lines and 98.3% of branches.

Top
---

The top's run ended open on the mutant check alone, and its check of levels
passed on the partition's PASS of the same call::

   PASS  slack        63 of 63 items passed, 511 s
   PASS  ir           3 of 3 items passed, 1731 s
   PASS  drc          3 of 3 items passed, 1759 s
   PASS  gatesim      24 of 24 items passed, 1850 s
   OPEN  mutants      1 of 2 items passed, 2121 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  rtl          7 of 7 items passed, 6853 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN iwerne_cabac (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off's own)
     - ``cabac_enh``
     - ``iwerne_cabac``, run 10
     - ``iwerne_cabac``, run 12
   * - setup slack, SS
     - +42.7 ps
     - +27.4 ps
     - +34.8 ps
   * - hold slack, FF
     - +9.7 ps
     - +8.0 ps
     - +5.8 ps
   * - power at TT, workload
     - 22.14 mW
     - 60.80 mW
     - 60.84 mW, the partition's counted
   * - static drop
     - 0.28% VDD, 0.33% VSS
     - 1.26% VDD, 0.21% VDD_ENH, 1.13% VSS
     - 1.27% VDD, 0.21% VDD_ENH, 1.13% VSS
   * - coverage, lines and branches
     - 98.9%, 98.3%
     - 98.7%, 97.9%
     - 98.7%, 97.9%
   * - mutants over all modules
     - 26 of 30
     - 23 of 30
     - 23 of 30
   * - excepted endpoints
     - 0
     - 1,996
     - 1,996
   * - die area (goal at most 29,502 um2 at the top)
     - 10,387 um2
     - 29,501.5 um2
     - 29,040.6 um2

The top's hold slack fell by 2.2 ps with the new placement and stays
positive at every corner and mode. The top's survivors are 1, 2, 6, 7, 16,
21 and 22, as in run 10. Added to the partition's drops and taken at 1.25
times the workload's power, the rails come to 1.59% (VDD), 0.61% (VDD_ENH)
and 1.83% (VSS) against 3% (``doc/ir/mission.rst``). ``runs/signoff.csv``
holds both levels' figures, written by ``--record`` with the partition
first.

Own checks
----------

``make checks`` then passed, each check after its bad input had failed as
it should.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - scan shift
     - pass
     - 20 chains, 12,839 scan flops, 0 failed, 2,812 shift cycles
   * - reset with unknown state
     - pass
     - 200 cycles after reset, no unknown control output
   * - clamp count from the UPF
     - pass
     - 44 of 44 outputs clamped as the UPF gives, no other load of the
       enable
   * - isolation
     - pass
     - 13,236 cycles, 2,703 and 1,877 records right, no difference
   * - power-down and power-up
     - pass
     - 8,735 cycles, 2,836 records right, engine 2's slice aborted after 272
       records, no unknown always-on flop or output
   * - SLVT share and utilization
     - pass
     - SLVT 0% of 74,698 cells; utilization 53.34% of the top's core
   * - flat timing
     - pass
     - +19.6 ps setup (SS), +5.6 ps hold (FF), core_clk skew 45.4 ps at SS
       over both levels

Release bars and hand-off
-------------------------

``signoff run --release -j 4 signoff/cabac_enh.toml`` on the same build
ended SIGNOFF FAIL on the mutant check alone, with 28 checks passed. A
release counts only the design's own bench, the top-level one, by which 24
of 30 of the partition's mutants are caught::

   FAIL  mutants      1 of 2 items passed, 1808 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL cabac_enh (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was not made, since its mutant check is open.
``make ir-maps`` drew the maps of both levels' rails from this run into
``doc/ir/``, and ``make handoff HANDOFF_RUN="run 12"`` wrote the views of
both levels from the same build. The manifest's first line names commit
10eecbd "with changes", because the clone then held the maps and
``runs/signoff.csv`` of this run.

Not checked: the partition testbench under gate-level simulation, and the
misprediction limit at the partition's ports, which only the engine monitor
judges.
