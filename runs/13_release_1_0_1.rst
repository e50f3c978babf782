Release 1.0.1: the partition's release run on its own bench
===========================================================

Release 1.0 signed off ``cabac_enh``, but its release run failed the
mutant check. A release counts only the design's own bench, which was then
the top-level bench with the partition at ``dut.u_enh``, and that bench
catches 24 of the partition's 30 mutants against a bar of 26. This run
changes only the verification. The layouts, netlists and hand-off views
are those of release 1.0.

Bench
-----

Commit 1d7c2c6 makes the partition testbench (``tb/cabac_enh_tb.sv``) the
partition's own bench in ``designs/cabac_enh.json``, and keeps the
top-level bench as an extra bench of ``signoff/cabac_enh.toml``. An
integrator of the partition expects its bench at the partition's ports,
and the top's dispatcher, packer and store writer shape every input that
the partition gets inside the top ("Testbench", section Partition
testbench). The bench grew from four runs to eleven:

- coupled slices, with base engine 0's store writes played on the store's
  write ports from a file that the case generator writes beside each set
  with coupled access units, and a wait on the inter-layer store judged
  outside the engine monitor (four cycles after the record is written)
- the cost of a mispredicted skip, coded-block or base-mode flag, judged
  against the one cycle of the specification from the per-bin trace
- errors, resets in mid-slice, engine disable with late record credits,
  and the throughput budget of the workload run
- inputs driven at the falling clock edge, without which the synthesized
  netlist failed every run in gate-level simulation

Every new check failed once on a bad trace, a bad record file or a mutated
copy of the RTL built without assertions. The fault table is in the
testbench notes. The 11 runs take 0.03 to 0.37 s each in Verilator.

Because the peak window now comes from this bench,
``signoff run --only bench --record`` renewed the partition's bench
figures in ``runs/signoff.csv`` before the run (peak 6,679 to 11,967 ns,
1,244 cycles per 1,000 bins).

Release run
-----------

The release run is that of commit 9cbffa9, where the bench change stands
with the four-engine build's changes (an engine count chosen per build,
three by default), and with ``runs/signoff.csv`` renewed as above.

``make LEVEL=cabac_enh gds abstract`` and ``make LEVEL=iwerne_cabac gds
abstract``, with the default thread counts (4, 8 for placement, 8 for
routing), rebuilt both levels of 9cbffa9 into an empty ``build/``. Their
DEF, netlist, parasitics, LEF and three Liberty views have the checksums
of release 1.0 in ``doc/handoff.sha256``, and ``make checks`` passed on
them. ``signoff run --release -j 6 signoff/cabac_enh.toml`` then passed::

   PASS  coverage     3 of 3 items passed, 766 s
   PASS  power        3 of 3 items passed, 854 s
   PASS  gatesim      22 of 22 items passed, 967 s
   PASS  mutants      2 of 2 items passed, 1101 s
   PASS  rtl          7 of 7 items passed, 4402 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cabac_enh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13, release run
   * - release run
     - SIGNOFF FAIL (mutants), 28 passed
     - SIGNOFF PASS, 29 passed
   * - mutants over all modules, own bench
     - 24 of 30 (top-level bench)
     - 26 of 30 (partition testbench)
   * - mutants in control logic, own bench
     - 20 of 20
     - 20 of 20
   * - coverage, lines and branches
     - 98.9%, 98.3%
     - 98.6%, 98.2%
   * - setup slack, SS
     - +42.7 ps
     - +42.7 ps
   * - hold slack, FF
     - +9.7 ps
     - +9.7 ps
   * - power at TT, workload
     - 22.14 mW
     - 22.15 mW
   * - gate-level simulation
     - top-level bench
     - partition testbench, 22 items

Mutant figures of the two benches on the same draw of 30:

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
     - survivors
   * - top-level bench alone (run 12)
     - 24 of 30
     - 20 of 20
     - 11, 17, 18, 22, 23, 26
   * - partition testbench alone (this run)
     - 26 of 30
     - 20 of 20
     - 17, 22, 23, 26
   * - both (``--only mutants`` on 94e41ae)
     - 26 of 30
     - 20 of 20
     - 17, 22, 23, 26

The run of both benches is at 94e41ae, whose partition testbench also
takes ``+lane``, with every run at lane 0 printing what it printed at
9cbffa9. Mutant 13 is proved equivalent in every run. Survivors 17 and 22 are
proved to change no output (run 11). The power figure now takes its
activity from the partition testbench's workload run. The top was not run,
since its mutant check stays open with 23 of 30.

Weaknesses
----------

- 26 of 30 is exactly the bar. Survivor 23 (a reset value of the store's
  row start) could be reached at the partition's ports by a base slice
  start without an access-unit start as the first start after reset, which
  the top never sends, so no test uses it.
- The misprediction cost counts from the third cycle after the flag came
  into view, so after a short gap it allows up to the switch limit, and
  the bench takes the predictor's counter rule from the RTL, since the
  plan names only an MPS-based two-bit counter.
- Only ``+test=coupled +seed=2`` makes store reads wait for their record
  (about six reads), and a write count that reaches the read side two
  cycles late passes with seed 1.
- ``il_hold`` is judged only by its effect on records and the watchdog,
  and bins are not judged in the ``errors`` and ``disable`` runs.
