Mutant check: tests for the survivors
=====================================

The mutant check's draw over all modules (30 mutants, bar 26) left eleven
survivors after the RTL reading was fixed. Each was read against the
interface specification and the plan, and the bench was given a test for
every survivor whose effect a port can show. The RTL and the draw are
unchanged.

Tests added
-----------

- ``il_hold`` ignored by the base engine's store writes (12): the
  ``svc_store`` set has coupled access units of 320 base macroblocks at
  1:1 and 2:1, more than the 256 records of the store. The enhancement
  slice decodes heavy macroblocks while the base runs through skipped
  ones, so the base must wait on the store, and the records it would
  overwrite too early differ in the intra and residual bits that the
  enhancement layer reads. Caught by ``+test=svc`` (record mismatch).
- ``coupling_on`` in the store controller's zero read (20): in the same
  set a coupled enhancement slice is still decoding when the next
  enhancement descriptor is rejected and the pair is suspended; its later
  reads must then get the zero record. The base records of that unit read
  as zeros, so the expected records do not depend on when the suspension
  lands. Caught by ``+test=svc`` (watchdog).
- Bridge's view of the core reset (23): ``+test=reset_core`` now requires
  ERROR for an access accepted during a core reset unless it falls in the
  reset's last two fabric cycles (the bench allowed the last 40 ns), and
  adds 16 core resets of three to nine fabric cycles with an access at
  least two fabric cycles before the end. Caught by ``+test=reset_core``.
- Packer abort count (2): ``+test=reset_enh`` adds an enhancement reset
  while engine 2 holds two commands, the first decoding with its records
  backed up and the second open (case set ``enh_abort``); both must come
  back cut. The mutant survives it (see below).
- Neighbour-read ordering (1): the ``narrow`` set, in ``+test=basic``,
  decodes pictures one, two and three macroblocks wide on every engine.
  The mutant survives it (see below).
- Scan-out clamp (16): every run now checks that ``scan_out[19:14]`` is 0
  while the enhancement domain is isolated. The mutant survives it (see
  below).
- Predictor (6): the workload run now fails if an engine needs more than
  1.3 cycles per bin, the plan's throughput budget. The mutant survives it.

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant check
     - ``--out``
     - draw over all modules
     - control draw
   * - before, bench as committed
     - ``build/bench_mut/m1``
     - 19 of 30
     - passes
   * - after, ``svc_order`` reduced to one small coupled access unit
     - ``build/bench_mut/m2_variant``
     - 22 of 30 (12, 20 and 23 now caught)
     - passes (18 caught, 2 equivalent, 2 survivors)
   * - after, bench as committed
     - ``build/bench_mut/m3_committed``
     - not run: with no mutant on, ``+test=svc`` fails on the RTL
     - not run

The bar of 26 of 30 is not met. The committed bench cannot pass the mutant
check until the two RTL faults below are fixed, because two of its runs
fail with no mutant on. The 22 is therefore measured with the ``svc_order``
case files replaced, for that run only, by a set of one small coupled
access unit; the committed files were restored after it.

The bench check (``build/bench_mut/bench``) passes 14 of its 16 items:
ten runs pass and the two coupling runs fail on the faults below; all
twelve runs take 5.0 s together, and the workload run prints
``cycles_per_kbin`` 1252, as before. The coverage check on the committed
bench (``build/bench_mut/cov``) stops on the same failing run; with
``svc_order`` reduced as above (``build/bench_mut/cov_v``) it reaches 98.9%
of lines and 98.2% of branches, against 98.7% and 97.8% before. The model
self-test passes with the four new sets.

RTL faults found
----------------

Both faults below are fixed in commit 2ae5ac9, and the interface
specification, section Inter-layer coupling, now states the rule for a
base slice that ends a suspension. Under that rule a coupled enhancement
slice with ``au_start`` that is taken while such a base slice is held joins
the new access unit instead of being rejected. The slice of ``svc_order``
that is rejected with code 4 after the suspension therefore has no
``au_start`` (``cut_unit(..., late_au_start=0)`` in the generator). With
both, the bench check passed 16 of its 16 items.

The ``svc_order`` set (``+test=svc`` and ``+test=svc +seed=2``) fails on
the present RTL. Both faults break the interface specification, section
Inter-layer coupling:

- When a coupled enhancement slice starts, the store controller takes the
  release point of the enhancement engine's previous slice as the new
  slice's, so after a slice that ended low in the picture the base engine
  overwrites records that the new unit's enhancement slice still needs.
  The run ends with 20 record mismatches, the first::

     ERROR 81311.901 ns: engine 2 slice 21 record 946: seen RESIDUAL_PRED
     index 0 value 0x0001 (0x4c000001), expected RESIDUAL_PRED index 0 value
     0x0000 (0x4c000000)

- When a coupled enhancement descriptor is rejected while the slice before
  it still decodes, a following coupled base slice with ``au_start`` is
  released at once and clears the store's counters. The decoding slice
  then waits for a base record that is never written, and the run stops
  on the watchdog. The committed run stops on the first fault before it
  gets there; with ``svc_order`` cut down to its last two units the run
  ends::

     engine 2: 141 beats to send, 623 records expected, 24 descriptors
     taken, 21 END records, bs_ready 0
     ERROR 103294.125 ns: no progress for 20000 core cycles

  A debug build with a probe on the store controller showed the counters
  cleared by the new unit's base slice while the enhancement slice of the
  unit before waited at macroblock 16.

Survivors left
--------------

- 1, ``issue_b`` stuck in the store address of engine 2's neighbour
  reads: it changes only reads of the next column that are issued
  directly, which follow a slice start, and that column is the top
  neighbour of the slice's second macroblock, outside the slice. Narrow
  pictures and runs of skipped macroblocks under varied rows did not reach
  it otherwise.
- 2, packer ``end_count[2]`` in the abort marking: it leaves all but the
  first forwarded command unmarked in the first cycle of an abort, and
  the abort lasts at least two cycles, in which the next one is marked.
  The two-command reset reaches the case and passes with the mutant on.
- 6, predictor word for B-slice ``mb_type``: costs 66 cycles on engine 1
  of the workload (1246 to 1261 cycles per kbin), inside the budget; the
  specification states no tighter figure that a port shows.
- 7, ``level_inc`` of 8 for chroma DC: needs four earlier levels above 1
  in a block of four coefficients, so the value is never used.
- 16, scan-out clamp enable: the clamped signal is a constant 0 in the
  RTL, so no input changes the output.
- 17, ``empty`` of engine 1's record queue: only lets the busy flag fall a
  few cycles early when an END record waits behind another; STATUS and
  BUSY_COUNT carry no exact figure to judge it by.
- 21, first stage of the fabric reset synchronizer: the bridge leaves
  reset one fabric cycle earlier; no specified behaviour depends on it.
- 22, inverted write clock of engine 1's context memory: writes land half
  a cycle earlier, which only changes reads that meet a write of the same
  word, and those are bypassed.

Short fabric resets
-------------------

Survivor 21 of the top's draw (first stage of the fabric reset
synchronizer stuck at 1) releases the bridge one fabric edge earlier. The
only port behaviour that this changes is an access in the first cycle after
a fabric reset that no rising edge of ``fabric_clk`` sees. The
``reset_fabric`` run, given ``+short_resets``, ends with 16 such resets of
0.30 to 0.75 ns, each followed by an ID read in the first cycle after it. The interface
specification serves that read normally and gives ``fabric_rst_n`` no
minimum width. The present RTL answers every one ERROR, in both fabric reset
runs (bench check ``build/bench_mut2/bench1``, 14 of 16 items pass, all
twelve runs take 8.7 s together)::

   ERROR 7324.410 ns: ID read in the first cycle after a fabric reset of
   0.30 ns answered ERROR with 0x00000000
   ...
   BENCH FAIL (16 errors)

The pulse clears the bridge's reset synchronizer, which keeps the bridge in
reset for the next two edges. The bridge holds an access that starts in
reset only after two edges that saw the reset, so the read starts its data
phase and is answered ERROR while the bridge is still in reset. With
mutant 21 switched on the run passes. The test is kept, behind
``+short_resets``, and the fault is a listed miss (``short_fabric_reset`` in
``signoff/pending``). The twelve sign-off runs leave it out, since a failing
run would stop the bench, coverage and mutant checks as a whole. Mutant 21
therefore still survives them.

Mutant figures on the fixed RTL
-------------------------------

Both mutant checks were run on the tree with the coupling fix and the
bench as committed, before the short fabric resets were added.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``--out``
     - draw over all modules (bar 26 of 30)
     - control draw (bar 14 of 20)
   * - top, before the new tests (from above)
     - ``build/bench_mut/m1``
     - 19 of 30
     - passes
   * - top, fixed RTL
     - ``build/bench_mut2/top1``
     - 22 of 30 (survivors 1, 2, 6, 7, 16, 17, 21, 22)
     - 18 of 20 caught, 2 equivalent
   * - partition, older bench
     - ``build/lead/enh_whole1``
     - 24 of 30, 1 equivalent
     - 16 of 20 caught
   * - partition, fixed RTL
     - ``build/bench_mut2/enh1``
     - 24 of 30, 1 equivalent (survivors 11, 17, 18, 20, 22, 26)
     - 18 of 20 caught, 1 equivalent (survivors 94, 96)

The partition's svc and store tests caught the control survivors 93 and
101 of the older bench, but none of its survivors in the draw over all
modules. Reading those against the RTL gives:

- 20, ``!t8x8`` inverted in the residual block mask of the bin-value-1
  path: the mask is computed only when mb_qp_delta ends, and its unary
  binarization always ends on a bin of 0, so the mutated path is never
  taken. We found no input that shows it.
- 22, row start of 512 at an enhancement reset: every access unit that
  uses the store starts with a coupled base slice with ``au_start``, which
  sets the row start to 0 before any write, and the pair stays suspended
  from the reset until that slice. We found no input that shows it.
- 17, the parser takes a bin outside its bin step: a bin arrives there only
  after an abort has moved the parser to its end step, where the mutant
  delays the END record by a cycle at most.
- 11, predictor word after base_mode_flag: costs cycles only, as survivor 6
  of the top's draw.
- 18 and 26 change the motion loop order and the top-neighbour column after
  a deferred commit. Tests for them were not written before the short
  fabric reset fault stopped this work.

Not checked: the two-command reset with the END of the first slice already
in the packer's buffer (the packer's ``keep_ptr`` branch stays uncovered).

Partition survivors 18 and 26
-----------------------------

We read both survivors against the RTL and measured the timing they depend
on with a debug build of the bench, in which a probe is bound to every
parser and neighbour block. We found no way for either mutant to change
what a port shows, so no case set was added and the bench is unchanged.

- 18 sits in the copy of ``motion_next`` that path 0 reaches after the
  second mvd component of a motion item (the ``E_MVD`` branch, through
  ``enter_next``). It drops ref_idx_l0 of partition 1 only when the item
  held in the ``nxt`` fields comes before that pass. In this branch the
  held item always follows the current mvd, so its index is 16 or more and
  the mutated term is always 0. The copies used when the loops are entered
  and after a ref_idx are separate cells. Engine 2 goes through them in
  ``p_basic`` (26 ref_idx_l0 records of partition 1), and the run passes
  with the mutant on.
- 26 makes the neighbour block take the parser's column of the previous
  cycle instead of its own. The two differ only for a macroblock whose
  commit fires at least one cycle after its end_of_slice_flag has been
  decoded, that is after a commit wait of two cycles. On the enhancement
  engine only the store port can hold a commit, because the wait on the
  inter-layer store applies to the coupled base engine alone. By our
  reading the port holds a commit for one cycle at most. A second cycle
  would need both words of a motion macroblock in the write buffer and a
  read of the next column still to be made, and every motion macroblock
  takes at least six bins, in which the port finishes its read-ahead.

The probe recorded the longest commit wait of engine 2 and every commit
whose column the mutant would change:

.. list-table::
   :header-rows: 1

   * - stimulus
     - longest commit wait, engine 2
     - commits the mutant changes
   * - the twelve runs
     - 1 cycle
     - none on engine 2, 36 on engine 0 in each svc run
   * - 20 extra sets of ten engine 2 slices in the ``basic`` and
       ``slices`` runs: pictures 1 to 16 macroblocks wide, skipped
       macroblocks after direct and inferred base-mode macroblocks, slices
       starting in several columns
     - 1 cycle
     - none

The engine 0 cases are coupled base slices held by the full store, outside
the partition. The extra sets served this measurement only and are not
committed. Neither conclusion is proved, and the mutant check did not prove
either mutant equivalent.

.. list-table::
   :header-rows: 1

   * - partition mutant check
     - ``--out``
     - draw over all modules (bar 26 of 30)
     - control draw (bar 14 of 20)
   * - before
     - ``build/bench_mut2/enh1``
     - 24 of 30, 1 equivalent
     - 18 of 20, 1 equivalent
   * - after, bench unchanged
     - ``build/bench_mut3/enh1``
     - 24 of 30, 1 equivalent (survivors 11, 17, 18, 20, 22, 26)
     - 18 of 20, 1 equivalent (survivors 94, 96)

Both checks ran on the RTL of commit 1e5326f. The bench check passes 16 of
16 items there (``build/bench_mut3/bench1``, the twelve runs take 7.9 s
together) and on the RTL of 0bd935d, whose changes are confined to checks
(``build/bench_mut3/bench2``). The bar of 26 is not met. Of the six
survivors, 11 and 17 change timing only, and 18, 20, 22 and 26 have no
effect that we found at a port. The coverage check on the RTL
of 0bd935d (``build/bench_mut3/cov1``) gives 98.9% of lines and 98.3% of
branches.
