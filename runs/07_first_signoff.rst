First whole sign-off of both levels
===================================

Sign-off ran whole on the layouts of run 06, first on a partition and top
of the RTL before the freeze, then on the frozen RTL. The frozen runs were
made from a clean clone of commit 0e5ba2f with the build of run 06, with
``signoff run --record`` for each level, the partition and the top side by
side. Later commits change only simulation checks inside the RTL, the
sign-off configuration's include of the feed points and documents; both
netlists synthesize bit for bit the same.

Partition
---------

A first whole run of the partition, on the layout before the freeze
(``build/lead/enh_whole1``), passed every check but the mutant check and
the record (no row yet in ``runs/signoff.csv``). It showed that the rtl
check takes about 68 minutes at this size, most of a whole run.

On the frozen layout every check passed but the mutant check::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The run ended ``SIGNOFF FAIL cabac_enh (not signed off): 26 passed; failed:
mutants``. The partition's mutant check was added to ``signoff/pending``
afterwards, so the same run would now end open. Coverage was
99.2% of lines and 98.7% of branches, and the control draw of the mutant
check caught 18 of 20. The rtl check took 56 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
   * - setup slack, func, SS
     - +41.0 ps
   * - hold slack, func, FF
     - +10.1 ps
   * - power at TT on the workload's peak
     - 22.05 mW, 18.0 mW of it the memories' stated power
   * - static drop, VDD and VSS
     - 0.29% (2.00 mV) and 0.33% (2.28 mV), limit 0.4%
       (``doc/ir/cabac_enh_VDD.png``, ``doc/ir/cabac_enh_VSS.png``)
   * - DRC markers judged
     - 0 (29,734 in the 12 rules that stock blocks break too)

Top
---

The first whole top run, on the RTL of 2ae5ac9, failed its structure check
(``ahb_hwdata[3]`` unread and unlisted) and its crossing check (the raw
core reset reached 3,067 registers through a folded test multiplexer).
Both were fixed before the freeze (fa013b0, d5bea55), and the run was
stopped.

On the frozen layout::

   PASS  structure    7 of 7 items passed
   PASS  crossings    10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          30 of 30 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   FAIL  gatesim      0 of 24 items passed
   PASS  ir           3 of 3 items passed
   OPEN  mutants      1 of 2 items passed

The gate-level runs failed from an all-ones start in every run, because the
partition, simulated at the top as its RTL, fired a simulation check of
the bin pipeline before its reset had acted::

   fail synth/test=workload: fails from ones: %Error: cabac_bin_pipe.sv:419: Assertion failed in iwerne_cabac_tb.dut.u_u_enh.g_pair[0].u_engine.u_bin_pipe.known_kind

The checks of the bin pipeline, the aligner and the input buffer are now
armed by a flag that starts at 0 and is set by the reset (1e5326f, 0bd935d
and a77aa97, after a pair of flags failed from a random start). The
netlists are unchanged. The gate-level check run again on a77aa97
(``build/extra/top_gatesim3``) passed, 24 of 24 items: every run on the
synthesized and the final netlist, from three random starts and from all
ones.

The partition's power did not reach the top in the whole run, which ran
beside the partition's, so the power, drop and levels checks were run again
once the partition's run had ended (``build/extra/top_power``): 60.71 mW at
TT, of which 22.05 mW is the partition's, and drops of 1.26% on VDD (8.82 mV
at the east context memory), 0.21% on VDD_ENH and 1.14% on VSS (7.95 mV at
the west neighbour store), against 2.0% (``doc/ir/iwerne_cabac_VDD.png``,
``doc/ir/iwerne_cabac_VSS.png``). The check of levels failed, since the
partition's run had failed on its mutants, and is open with them.

.. list-table::
   :header-rows: 1

   * - figure
     - top
   * - setup slack, func, SS
     - +28.7 ps (the top's own paths)
   * - hold slack, func, FF
     - +7.7 ps
   * - clock skew and latency of core_clk at the top's registers
     - 23.5 ps and 273 ps
   * - coverage, lines and branches
     - 98.9% and 98.3%
   * - mutants, all modules and control
     - 22 of 30 and 18 of 20
   * - DRC markers judged
     - 0 (62,265 in the 14 rules that stock blocks break too)

The top's rtl check passed, 7 of 7 items, after 111 minutes (the
partition's took 56). The whole run ended::

   SIGNOFF FAIL iwerne_cabac (not signed off): 26 passed; failed: gatesim, levels; open: mutants

with gatesim passing on the rerun above and levels open with the
partition's mutants.

``runs/signoff.csv`` holds the figures of both levels, as written by
``signoff run --record`` (``make signoff SIGNOFF_FLAGS=--record``), for the
record check of later runs. The top's power there (38.7 mW) leaves out the
partition's, since the two runs went side by side; a run of the top after
the partition's will read 60.7 mW and needs a new record.

Not run or not judged: the partition's own power at the top in the whole
run (see above), DRC beyond the deck's windows that sign-off draws (36 of
105 in the partition, 62 of 308 at the top), and LVS of the memories, which
have no layout.
