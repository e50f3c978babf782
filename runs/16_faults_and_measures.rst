Faults of the RTL and measures restored
=======================================

Eight faults of the RTL broke rules of the requirements or of the
specification on legal input, in both products, and three measures were
weaker than the requirements they stand for. This run adds a test for
each, mends the RTL, lays out all four levels again with the committed
flow on the frozen outlines, and signs them off as far as the session
allowed. The review table has the faults as T12 to T21.

Tests first
-----------

Every new test was run on the RTL of release 1.1 first, at three and at
four engines, and failed there:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - fault
     - test (bench run)
     - first message on the RTL of release 1.1
   * - access unit after a refused enhancement start (T12)
     - ``svc_reopen`` (``reset_enh``)
     - ``engine 2 slice 28 record 35: seen RESIDUAL_PRED index 0 value
       0x0000 (0x4c000000), expected ... 0x0001``; with a higher error
       limit the run stops on ``no progress for 20000 core cycles``
   * - later enhancement slices of that unit (T13)
     - ``svc_rejoin`` (``reset_enh``)
     - ``engine 2 slice 22 record 1: seen END index 0 value 0xb304
       (0x5000b304), expected SLICE index 9 value 0x1cb3 (0x04091cb3)``
   * - CurrMbAddr past 8191 (T14)
     - ``high_address`` (``slices``, partition ``errors``)
     - ``engine 0 slice 14 record 86: seen MB index 0 value 0x0000
       (0x08000000), expected MB index 0 value 0x2000 (0x08002000)``
   * - late ``bs_last`` (T15)
     - ``late_last`` (``errors`` of both benches)
     - ``engine 1 slice 44: END status 0, expected 5``
   * - end of data found one read late (T16)
     - ``cut_data`` (``errors`` of both benches)
     - ``engine 0 slice 57 record 9: seen PREV_INTRA_FLAG index 2 value
       0x0001 (0x1c020001), expected END index 0 value 0xe006
       (0x5000e006)``
   * - first access after a fabric reset (T17)
     - ENGINE_ENABLE sweep (``reset_fabric``, both seeds)
     - ``ENGINE_ENABLE read in the first cycle after a fabric reset of 1.26
       ns (1.92 ns into the write's data phase) answered ERROR``, and after
       longer resets ``ERROR response without its second cycle``
   * - switches of SVC layer 1 (T18)
     - ``svc_switch`` (``svc``, partition ``layer1``)
     - ``engine 2: switch from element 1 ... to 24 ... took 5 cycles, 0
       waits left out, the limit is 4``; with inferred records counted the
       worst is 10 cycles, sub_mb_type to mvd
   * - misprediction after a full record buffer (T19)
     - ``slow_sink`` (``slices``, partition ``disable``)
     - ``engine 2: mispredicted flag 17 costs 2 cycles before element 18,
       the limit is 1``
   * - workload with SVC layer 1 slices (T20)
     - ``workload`` of both benches
     - ``engine 2: 1310 cycles per kbin in the sustained phase, the budget
       is 1300`` (1,318 at four engines)

The bench's ERROR-pair rule now starts at the second fabric edge after a
fabric reset, since it missed the broken ERROR response of T17 when it
started at the fourth. The engine monitor and the partition bench now
count the cycles of inferred records in the switch (9a14947, f985a60).

Fixes
-----

- Dispatcher (7e2fc00). The phase of each pair tracks the base side
  alone, and two flags per pair note whether the open unit's enhancement
  side has begun and whether an enhancement start was refused during the
  suspension. The rules are in the specification's Inter-layer coupling
  section.
- Macroblock address (e8e526c). The parser's address and the store's read
  and release addresses have 14 bits. The base write address still
  crosses into the partition with 13 bits, and the store controller
  rebuilds its top bit from its written mark, which rises in address
  order within an access unit. The inter-layer record holds the address
  modulo 8192.
- Late ``bs_last`` (ce70372). The parser tells the aligner when it has
  stopped taking bits, the aligner drops the rest of the command and
  catches a cut beat in any state, and the parser sends END only after
  the command has ended, with code 5 where it was cut.
- End of data (74da834). A step whose bin read past the end drops its
  record and ends the slice in the next cycle. The model sends a PCM
  record for each sample pair read in full (c8f35d7).
- Bridge (2791fc8). In a long fabric reset only address phases taken in
  reset count towards ERROR.
- Latencies (a686d2b, 8903dd4, 0ed96e5, e1bb132, 4356449, 057a9b5).
  Inferred motion_prediction_flag records leave the parser as one entry,
  which the record formatter expands, an inferred base_mode_flag starts
  residual_prediction_flag at once, the predictor names the SVC and
  ref_idx words after layer 1 elements, and the bin pipe keeps an unread
  second hint over a stall of the record buffer.
- Throughput (f72ede8, d23ece1). The view of mb_qp_delta names the first
  residual block, and the last motion item and the last level of a block
  name the words of the elements after them.

Measures
--------

- The switch is measured with the cycles of inferred records, in the
  engine monitor and in the partition bench.
- The workload gives the enhancement engines coupled and uncoupled SVC
  layer 1 I, P and B slices, with decoded and inferred SVC flags, besides
  the second-view slices (0e44ee3).
- ``make checks`` runs the floorplan check of the top as well as the
  partition's, each first on its bad cases (1255712). CI's floorplan check
  covers the placed partition.

Bench figures after the fixes (sign-off ``--only bench``, at f315ab6):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this run
   * - cycles per 1,000 bins, three engines (engines 0, 1, 2)
     - 1,259, 1,236, 1,310 (failing)
     - 1,219, 1,196, 1,263
   * - cycles per 1,000 bins, four engines (engines 0 to 3)
     - 1,247, 1,273, 1,318, 1,286 (failing)
     - 1,211, 1,235, 1,264, 1,248
   * - worst switch, inferred records counted
     - 10 cycles
     - 4 cycles
   * - worst misprediction cost
     - 2 cycles
     - 1 cycle

Layout
------

Each level was laid out again by the committed flow on its frozen
outline, from the RTL of f315ab6, at the flow's default thread counts.
The router's own figures:

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold FF
     - markers
     - routed cell area
   * - ``cabac_enh``
     - +36.8 ps
     - +9.5 ps
     - 0
     - 3,486 um2 (52.9%)
   * - ``iwerne_cabac``
     - +20.0 ps
     - +5.8 ps
     - 0
     - 7,487 um2
   * - ``cabac_enh_x4``
     - +23.2 ps
     - +9.3 ps
     - 0
     - 6,862 um2 (54.1%)
   * - ``iwerne_cabac_x4``
     - +19.0 ps
     - +6.1 ps
     - 0
     - 8,293 um2

Against release 1.1 the three-engine top lost 4.6 ps of setup at sign-off
(+28.9 against +33.5 ps). Its worst path is still base engine 0's parser
state, now loaded by the last-level mark of the view. The three-engine levels
together route at 53.37% of the core, the four-engine levels at 53.62%,
which is outside the band of 53 +/- 0.5% (the four-engine top grew from
43,660 to 44,837 cells after synthesis and from 8,176 to 8,293 um2 of
routed cells).

Sign-off
--------

The three-engine top's whole run started at 9d61947, whose RTL and
layouts are those of f315ab6, with ``--record``::

   PASS  bench        16 of 16 items passed, 470 s
   PASS  power        4 of 4 items passed, 842 s
   PASS  gatesim      24 of 24 items passed, 1253 s
   PASS  ir           3 of 3 items passed, 1297 s
   PASS  drc          3 of 3 items passed, 1317 s
   OPEN  mutants      1 of 2 items passed, 1696 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
   PASS  rtl          7 of 7 items passed, 5718 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail cabac_enh: no run of its own has judged this GDS
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL iwerne_cabac (not signed off): 27 passed; failed: levels; open: mutants

Setup is +28.9 ps and hold +5.4 ps on the top's own paths, against +33.5
and +6.5 ps in release 1.1, with 40,485 cells after synthesis. The check
of levels and the power of the partition read a finished run of the
partition on the same GDS, and none had finished, since the partition's
release run had been stopped. So the top's 38.7 mW
and its static drop (1.27% on VDD, 1.14% on VSS, 0.00% on VDD_ENH) leave
out the partition's load, and ``--record`` wrote that power into
``runs/signoff.csv``. The rtl check took 95 minutes, 134 of 28,856 compare
points resting on random cycles.

The mutant check's bench there did not yet have the cases of 612bae6 and
7ad9125, which catch survivor 5 and control survivor 91 of this draw. A
``--only mutants`` at a5924ab caught 21 of 30 and 19 of 20. The pending
row gives the reason of each of the nine survivors: 8, 16, 21 and 22 are
proved to change no output of their unit by ``make mutant-proofs``, which
passed at f315ab6 (12 proofs), 7 changes only cycle counts, and 0, 1, 2
and 30 are reached by no input found.

The partition's release run (``signoff run --release``) started at ff4797d
on the same layouts. 25 checks passed and the mutant check failed, its
own bench catching 23 of 30 mutants (11, 17, 20, 22, 23, 24 and 28
survived), while its control draw passed. The run was then stopped in its
rtl check so that the top's whole run could start, since one whole
sign-off runs at a time. The partition testbench then gained flags judged either way against the
hints, the ``motion_mix`` set and a store reset pass in the reset runs
(5540dfd, bd2058d, 26ab803), which catch 11, 20 and 24: ``--only
mutants`` of the design file's bench at fd35b46 caught 26 of 30 and 20 of
20. Survivor 17 is proved to change no output (``enh17_activation``). 23
is the state after a bin of 1 reading the residual mask after
mb_qp_delta, which always ends on a bin of 0, and 22 and 28 are reached
by no input found ("Testbench", section Partition
testbench).

With the figures of ``runs/signoff.csv`` renewed by an ``--only`` run with
``--record`` (bench, size, power, slack, routing, placement and the
timing checks), since a release run compares with the record and may not
write it, the partition's release run was started again into
``build/signoff``, after the top's whole run had ended, at e134f13 with the
record of 86de11b. It passed, in 37 minutes::

   PASS  bench        14 of 14 items passed, 210 s
   PASS  gatesim      22 of 22 items passed, 254 s
   PASS  power        3 of 3 items passed, 261 s
   PASS  ir           2 of 2 items passed, 300 s
   PASS  mutants      2 of 2 items passed, 338 s
   PASS  rtl          7 of 7 items passed, 2199 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cabac_enh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +48.7 ps and hold +7.7 ps, 22.20 mW, 21,084 cells after
synthesis, static drop 0.30% on VDD and 0.33% on VSS. In the rtl check 12
of 11,440 compare points rest on random cycles.

The top's ``--only levels,power,ir --record`` then ran on the same
layouts: levels passed on the partition's PASS, and power and IR passed
with the partition counted at the 22.2 mW of its run, 60.90 mW in all and
a static drop of 1.27% on VDD, 0.21% on VDD_ENH and 1.14% on VSS. So every
check of the top has passed on run 16's layouts but the mutant check,
which is open.


Sign-off ``--only`` runs of the partition at a5924ab (coverage, slack,
power, IR, size): setup +48.7 ps, hold +7.7 ps, 22.20 mW, static drop
0.30% on VDD and 0.33% on VSS, 21,084 cells after synthesis, coverage by
its own bench 97.7% of lines and 97.4% of branches.

``make checks`` passed on the three-engine layouts: flat setup +20.0 ps
and hold +5.5 ps (SS and FF, func), SLVT 0% of 74,580 cells, utilization
53.37%, and the floorplan check of both levels, 10 of 10 items each.

Four engines
------------

Both levels passed sign-off ``--only`` runs of every check they ran but
the top's mutants: the partition's gatesim (24 of 24), slack, electrical,
clocks, power, IR, DRC, LVS, grid, routing, macros, placement and size
(setup +29.6 ps, hold +5.6 ps, 43.16 mW), and the top's gatesim (24 of 24) and the same checks (setup +30.2 ps,
hold +5.8 ps, 83.1 mW, which counts the partition with the 43.16 mW of its
``--only`` run). The
partition's own bench caught 26 of 30 and 18 of 20 at fd35b46, and the
top's bench 21 of 30 and 18 of 20 at a5924ab. ``make checks PRODUCT=_x4``
failed on utilization alone, 53.62% against the band of 53 +/- 0.5%; flat
timing gave +19.0 ps of setup and +6.1 ps of hold, and every other check
passed.

Not run
-------

- A whole sign-off of either four-engine level, and the release run of
  the three-engine partition after the bench round of fd35b46.
- ``make signoff`` from a clean clone, ``make handoff`` and ``make
  ir-maps``; the hand-off manifests and IR maps are still those of runs
  15 and 14.
- Weaknesses found by reading and not tested: a macroblock whose last
  element runs out of data still writes its inter-layer record, where the
  model writes none; BIN_COUNT counts the bin that ran out of data; and a
  coupled unit whose only enhancement slice was refused keeps coupling in
  use, so above about 248 base macroblocks its base engine would wait for
  ever on the store.
