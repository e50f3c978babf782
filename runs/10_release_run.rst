Release run: make signoff from a clean clone
============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 THREADS=4
PLACE_THREADS=8 ROUTE_THREADS=8 CHECK_THREADS=4`` ran in one call from a
fresh clone of commit aa417d7 with an empty ``build/``. It built both levels
to GDS and their views, ran the partition's whole sign-off, then the top's,
then ``make checks``, and wrote ``runs/signoff.csv`` in that order, so the
top's power includes the partition's.

A first attempt at commit c4337da stopped being useful after the
partition's run. Its rtl check could not read the RTL::

   ERROR rtl          0 of 1 items passed, 114 s
           error run: read_slang: ... wire for symbol cabac_pkg::se_switch_worst is missing

The latency monitor kept the worst switch over all engines in a package
variable and compared it in a plain ``if``. The equivalence reader drops
assertions, found the variable read outside them and stopped. Its mutant
check also failed the ``mutants.keep`` entry of the monitor, since the
mutant reader finds no instance of a module that drives nothing. Commit
aa417d7 moved every use of the variable into assertions and dropped the
entry. Both netlists synthesize bit for bit the same from either commit,
and the top's run of the first attempt was stopped before its end.

Layouts
-------

The flow ran in about 12 minutes for both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cabac_enh``
     - ``iwerne_cabac``
   * - cells after synthesis
     - 21,320
     - 40,463
   * - setup after routing, SS
     - +32.8 ps
     - +16.7 ps
   * - hold after routing, FF
     - +10.5 ps
     - +8.2 ps
   * - router markers
     - 0
     - 0
   * - utilization of the level's core (layout tool)
     - 53.0%
     - 70.8% of the region outside the partition

Partition
---------

The partition's run ended open on the mutant check alone::

   PASS  rtl          7 of 7 items passed, 3028 s
   OPEN  mutants      1 of 2 items passed, 924 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN cabac_enh (not signed off): 27 passed; open: mutants

Sign-off's own figures: setup +42.7 ps (func, SS), hold +9.7 ps (func,
FF), power 22.14 mW, static drop 0.28% on VDD and 0.33% on VSS against
0.4%, coverage 98.9% of lines and 98.3% of branches, cycles per kbin 1242,
se_switch_cycles_max 4, no excepted endpoint.

Top
---

The top's run of the one call checked everything but mutants and rtl
before it was stopped, and failed one item::

   FAIL  electrical   18 of 19 items passed, 476 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   PASS  gatesim      24 of 24 items passed, 1731 s
   Killed

Setup repair at the clock tree removes some 3,500 buffers, and this time
the buffer behind ``core_rst_n`` was one of them. The run's orchestrating
process, at 22 GB, was then killed for memory, because a second top run
had been started beside it. Commit 87212a1 puts a buffer back behind any
such input after the global-route repairs. The top was rebuilt from the
same netlists (+16.5 ps setup SS, +8.2 ps hold FF, 0 router markers,
partition bit for bit the same) and its whole sign-off run again
(``signoff run --record -j 8``) with the partition's run of the one call
in place, with no other top run beside it.

The second run, on the layout of 87212a1, ended open on the mutant check
and on the check of levels, which waits for the partition's PASS::

   PASS  electrical   19 of 19 items passed, 1356 s
   PASS  drc          3 of 3 items passed, 2132 s
   PASS  gatesim      24 of 24 items passed, 2152 s
   OPEN  mutants      1 of 2 items passed, 2471 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
   PASS  rtl          7 of 7 items passed, 7275 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN iwerne_cabac (not signed off): 27 passed; open: mutants, levels

.. list-table::
   :header-rows: 1

   * - figure (sign-off's own)
     - ``cabac_enh``
     - ``iwerne_cabac``
   * - setup slack, SS
     - +42.7 ps
     - +27.4 ps
   * - hold slack, FF
     - +9.7 ps
     - +8.0 ps
   * - power at TT, workload
     - 22.14 mW
     - 60.80 mW, the partition's counted
   * - static drop
     - 0.28% VDD, 0.33% VSS
     - 1.26% VDD, 0.21% VDD_ENH, 1.13% VSS
   * - coverage, lines and branches
     - 98.9%, 98.3%
     - 98.7%, 97.9%
   * - mutants over all modules
     - 24 of 30
     - 23 of 30
   * - excepted endpoints
     - 0
     - 1,996 (8,650 in run 07)
   * - goals
     - die area
     - cycles per kbin 1242, switch 4, die area

Added to the partition's drops and taken at 1.25 times the workload's
power, the rails come to 1.58% (VDD), 0.61% (VDD_ENH) and 1.83% (VSS)
against 3% (``doc/ir/mission.rst``). ``runs/signoff.csv`` holds both
levels' figures from these two runs, written by ``--record`` with the
partition first.

Own checks
----------

``make checks`` ran on the layouts of the second top run (commit 87212a1,
partition unchanged), each check after its bad input had failed as it
should:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - scan shift
     - pass
     - 20 chains, 0 failed, 2,812 shift cycles
   * - reset with unknown state
     - pass
     - 200 cycles after reset, no unknown control output
   * - clamp count from the UPF
     - pass after the UPF fix
     - 44 of 44 outputs clamped as the UPF gives; before commit 6baab73 the
       clamp of ``rec_valid[0]``, sized up to AND2x4 by repair, was not
       among the UPF's cells, and the check failed
   * - isolation
     - pass
     - 13,236 cycles, 2,703 and 1,877 records right, no difference
   * - power-down and power-up
     - pass
     - 8,735 cycles, 2,836 records right, engine 2's slice aborted after 272
       records, no unknown always-on flop or output
   * - SLVT share and utilization
     - fail
     - SLVT 0% of 74,318 cells; utilization 52.33% of the top's core,
       below the 52.5% to 53.5% that the check allows
   * - flat timing
     - pass
     - +16.5 ps setup (SS), +8.2 ps hold (FF), core_clk skew 39.9 ps at SS
       over both levels

The utilization miss follows from the top's synthesis at high effort
(40,463 cells against 42,438 at the freeze) in an outline that the die-area
goal freezes. No logic is added to reach a size, so the miss is listed in
``signoff/pending``.

Hand-off and maps
-----------------

``make ir-maps`` drew the maps of both levels' rails from these runs into
``doc/ir/``, the top's VDD_ENH included, which has one load point, the
partition's pin. ``make handoff HANDOFF_RUN="run 10"`` then wrote the views
of both levels from the same build. The manifest's first line names commit
87212a1 "with changes": the clone held the UPF of 6baab73, the new maps and
the records of this run. The UPF change reran the top's layout stages,
which gave the same routed DEF, so the GDS stage was not redone.

Not run: ``signoff run --release``, which admits nothing open.
