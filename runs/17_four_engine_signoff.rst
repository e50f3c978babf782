Four-engine layouts within the band, and whole sign-off of every level
======================================================================

Run 16 left the four-engine levels at 53.62% of the frozen core, outside
the band of 53 +/- 0.5% that ``make checks PRODUCT=_x4`` holds, and no
whole sign-off of either four-engine level or of the three-engine top on
the partition's passed release run. This run finds the cause of the lost
area, lays the four-engine levels out again with the fix, and runs the
whole sign-off of the three-engine top and of both four-engine levels.
The RTL is that of f315ab6, as in run 16; no fault was mended here.

Cause
-----

The fixes of run 16 added about 130 um2 of cells to the four-engine top.
A breakdown of the routed cells by kind showed hold repair as the largest
share that the flow controls: 2,588 buffers and 215.5 um2 in the
partition and 3,076 buffers and 247.7 um2 at the top, all of them
BUFx2 and larger, because the flow bars every cell of under one drive
(``*xp*``) and so bars the delay cells HB1xp67 and HB2xp67 with them.
Those two give more hold delay for each um2 than any buffer.

Fix
---

The flow's ``HOLD_CELLS`` setting names cells that hold repair alone may
use: they are freed just before hold repair at the clock tree and global
route stages and barred again after it (ab25a7f; "Physical flow", section
Clock tree). Both four-engine levels free HB1xp67 and HB2xp67 in their R and L
forms. The three-engine levels free none.

Layout
------

Both four-engine levels were laid out again by the committed flow on their
frozen outlines, from the RTL of f315ab6, at the flow's default thread
counts. Hold cells fell from 2,588 buffers (215.5 um2) to 2,168 cells
(135.7 um2) in the partition and from 3,076 buffers (247.7 um2) to 2,758
cells (166.6 um2) at the top. The router's own figures:

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold FF
     - markers
     - routed cell area
   * - ``cabac_enh_x4``
     - +24.2 ps
     - +8.6 ps
     - 0
     - 6,803 um2 (6,862 in run 16)
   * - ``iwerne_cabac_x4``
     - +18.3 ps
     - +10.1 ps
     - 0
     - 8,255 um2 (8,293 in run 16)

Global route left gcell edges above the capacity that it keeps for the
detailed router, 25 edges by 26 tracks in the partition and 54 by 55 at
the top, all within their free tracks, and the detailed router ended with
no marker.

``make checks PRODUCT=_x4`` passed on these layouts: utilization 53.37%,
flat setup +18.3 ps and hold +6.1 ps (SS and FF, func), and every other
check. A clean clone at 4064798 rebuilt both four-engine levels into an
empty ``build/``, and its DEF, netlist and Liberty views were the same,
file for file, as those of the first build; only the GDS differed, in the
dates of its headers. A clean clone of the three-engine product at the
same commit rebuilt DEFs that are the same as those of f315ab6, so the new
setting leaves the three-engine layouts as run 16 made them.

Three-engine top
----------------

The top's whole run (``signoff run --record``) at 4064798, after the
partition's release run of run 16 had passed on the same GDS, ended
SIGNOFF OPEN with 28 checks passed and the mutant check open, and nothing
failed. Setup is +28.9 ps and hold +5.4 ps on the top's own paths, 60.90
mW with the partition, static drop 1.27% on VDD, coverage 98.78% of lines
and 98.21% of branches, 40,485 cells after synthesis, no DRC marker, and
the check of levels passed. The rtl check took 6,225 s. The mutant check
caught 21 of 30 and 19 of 20, with the survivors of the pending row (0, 1,
2, 7, 8, 16, 21, 22 and 30). The figures of ``runs/signoff.csv`` did not
move.

``make ir-maps`` drew the maps of this run and of the partition's run 16
release run into ``doc/ir/``: at 1.25 times the workload's power the drop
is 1.58% on VDD, 0.64% on VDD_ENH and 1.83% on VSS, against 3%. ``make
handoff HANDOFF_RUN="run 17"`` wrote ``doc/handoff.sha256``; its DEFs are
those of f315ab6.

Four-engine partition
---------------------

``make signoff PRODUCT=_x4 PARTITION_SIGNOFF_FLAGS=--release
TOP_SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` ran in one call at 3f74c80,
with a clean tree, into an empty ``build/``. It built both levels by the
committed flow, with the router figures above, then ran the partition's
release run from 06:01 to 08:48::

   PASS  bench        15 of 15 items passed, 1414 s
   PASS  power        3 of 3 items passed, 1436 s
   PASS  ir           2 of 2 items passed, 1646 s
   PASS  drc          3 of 3 items passed, 1831 s
   PASS  gatesim      24 of 24 items passed, 2010 s
   FAIL  mutants      1 of 2 items passed, 2350 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  rtl          7 of 7 items passed, 9553 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL cabac_enh_x4 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +35.1 ps and hold +2.7 ps, 43.17 mW, static drop 0.33%, 40,421
cells after synthesis, and the die of 19,748.6 um2 meets its goal. In the
rtl check 27 of 22,490 compare points rest on random cycles. The mutant
check failed by one mutant: the design file's bench caught 25 of 30, and
18 of 20 in control logic, which passes. Its survivors were 3, 17, 19, 24
and 27. Survivors 3 and 17 are proved to change no output
(``enh_x4_3_activation``, ``enh17_activation``). Survivor 19 holds
``alt_keep`` of engine 3's bin pipeline low, so an unread second hint is
replaced over a stall of the record buffer. On the slices that the bench
sent behind its slow sink no bin moved with it, and the flags there were
judged by the engine monitor alone, which the mutant check does not run.

Each ``disable`` run of the partition testbench now ends with a pass of
traced ``narrow`` and ``slow_sink`` slices behind the slow sink, on every
lane, with the flags judged from the record that ends a stall of the
record queue (2dbeaa8). Survivor 19 then fails it::

   BENCH FAIL    predicted base_mode_flag costs 2 cycles to mb_type after the record queue got room, limit 1 (narrow engine 2 command 5, macroblock 5, bin 7058)

``signoff run --only bench,coverage,mutants`` at 7a0c662
(``build/so_enh4_mut``, 1150 s) caught 26 of 30 by the design file's
bench alone and 18 of 20 in control logic, and passed. The survivors are
3, 17, 24 and 27. Coverage by the design file's bench is 97.7% of lines
and 97.5% of branches. The same pass with the ``enh_switch`` slices fails
on the RTL as it stands and stays in as a listed miss of the bench
(``+test=slow_switch``, "Testbench", section Partition testbench). The
engine monitor judges those flags at cost 0, within the plan's measures,
and the miss comes from the bench dating a flag's view before a stall that
holds the flag itself.

The release run was not made again with the new bench, since its rtl check
alone takes 2.7 hours, so the partition is not signed off.

Four-engine top
---------------

The top's whole run (``--record``) followed at 08:48 in the same call. It
could not end in SIGNOFF PASS, since the partition's release run had
failed. Every check it finished passed but the mutant check, which is open
on its pending row::

   PASS  bench        16 of 16 items passed, 1212 s
   PASS  slack        63 of 63 items passed, 1219 s
   PASS  power        4 of 4 items passed, 2115 s
   PASS  coverage     3 of 3 items passed, 2384 s
   PASS  ir           3 of 3 items passed, 3293 s
   PASS  gatesim      24 of 24 items passed, 4026 s
   PASS  drc          3 of 3 items passed, 4492 s
   OPEN  mutants      1 of 2 items passed, 5126 s
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

The mutant check caught 21 of 30 and 18 of 20 in control logic. Its
survivors are 0, 1, 2, 7, 8, 17, 20 and 24, and the check's own proof
decided 28 this time, which the pending row still counts as a survivor
proved by ``make mutant-proofs``. The static drop of the top is 0.88% on
VDD and 0.49% on VDD_ENH (the run's IR logs). The run ended after the
first version of this record was written::

   PASS  rtl          7 of 7 items passed, 11860 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail cabac_enh: build/signoff/cabac_enh_x4/report.json says FAIL
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL iwerne_cabac_x4 (not signed off): 27 passed; failed: levels; open: mutants

Setup is +29.5 ps and hold +9.4 ps on the top's own paths, 83.22 mW with
the partition, 44,832 cells after synthesis, and the die meets its goal.
In the rtl check 194 of 31,941 compare points rest on random cycles. The
check of levels failed only on the partition's failed release run. The
figures that ``--record`` wrote into ``runs/signoff.csv`` were not
committed, so the file still holds the top's rows of run 14.

``make checks PRODUCT=_x4``, run beside the rtl check on the same
layouts, passed, flat timing among them (6 runs, 0 failures).

Not run
-------

- The partition's release run with the bench of 7a0c662, a top's run
  after it, ``make ir-maps PRODUCT=_x4`` and ``make handoff
  PRODUCT=_x4`` on these layouts. The four-engine IR maps and
  ``doc/handoff_x4.sha256`` are still those of run 14.
- No ECO or metal change was made in runs 16 and 17, so no such script
  stands in the tree.
- Weaknesses found by reading and not tested: a macroblock whose last
  element runs out of data still writes its inter-layer record, where the
  model writes none; BIN_COUNT counts the bin that ran out of data; and a
  coupled unit whose only enhancement slice was refused keeps coupling in
  use, so above about 248 base macroblocks its base engine would wait for
  ever on the store.
