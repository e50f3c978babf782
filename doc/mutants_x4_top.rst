Mutant survivors of the four-engine top
=======================================

The four-engine top (``iwerne_cabac`` built with ``CABAC_ENGINES=4``)
holds base engines 0 and 1, and the partition holds enhancement engines 2
and 3 (``u_enh.g_pair[0]`` and ``u_enh.g_pair[1]``). Its mutant check runs
the top-level bench, which sees the block at its ports only. The last
whole sign-off of this top caught 22 of 30 mutants over all modules (bar
26) and 17 of 20 in control logic (bar 14). We read each survivor against
the RTL and sorted it into one of three groups:

- A port shows it, and the bench should test it.
- It changes no output of its unit, which a proof in ``make mutant-proofs``
  shows.
- Neither, with the input that would reach it and why none does.

Where a survivor is the same change in the same unit as one of the
three-engine top's survivors, we say so and reuse that reading
("Mutant check: proofs for the survivors" and "Mutant check: tests for the
survivors", section Survivors left).

Draw after the response register fix
-------------------------------------

The fix for the core-reset fault takes the reset off ``response_rdata``
and ``response_error`` in ``cabac_regs``. That removes mutant 10 of the old
draw (the reset value of ``response_error`` inverted, which the workload
run caught), so the draw moved by two places. The old 11 (``oldest`` in
engine 2's bin pipeline) is now 10, and the new 11 is ``!error_pending[e]``
stuck at 0 in the register file, which ``+test=errors`` catches. Every other
mutant and every survivor is the same, and so are the figures.

.. list-table::
   :header-rows: 1

   * - run
     - ``--out``
     - over all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - last whole sign-off, before the fix
     - ``build/prev``
     - 22 of 30
     - 17 of 20
   * - fix, bench unchanged
     - ``build/x4top_mut``
     - 22 of 30
     - 17 of 20
   * - fix, with the tests below
     - ``build/x4top_mut5``
     - 22 of 30
     - 18 of 20 (96 caught)

Draw after the held-command fix
-------------------------------

Release 1.1 keeps an engine enabled while it holds a command that was taken
before its enable fell (section Registers of the interface specification).
That adds a new survivor 0, in base engine 1: ``beat_last`` stuck at 1 in
``command_open <= !beat_last``, so the engine never marks a command as
open. The flag only lets an open command's beats through while the
engine's enable is low. A command is held from the cycle after its first
beat is taken at the port until its END record is retired, which comes
after its last beat, and the engine's enable is ENGINE_ENABLE OR held, so
it is high whenever a command is open. The flag therefore reaches no
output at the top's ports. This is argued from the RTL and not proved. The
three-engine top has the same survivor, also numbered 0.

``signoff run signoff/iwerne_cabac_x4.toml --only mutants`` at ccd9d82
caught 21 of 30 over all modules and 18 of 20 in control logic, with
survivors 0, 1, 2, 7, 8, 16, 20, 24 and 28, and 93 and 103 in control.
The same run after the proof of 28 was added, with the bench unchanged
(``build/x4top_mut``, 1409 s), gives the same figures and survivors. Its
list gives 28 without a source line, because Yosys made that inversion
from the flag store and it is not written in the RTL.

Draw of run 16
--------------

The fixes of run 16 (the faults of the RTL) move the draw by one place
from 16 on. ``signoff run signoff/iwerne_cabac_x4.toml --only mutants``
at a5924ab (``build/so_mut_top4``, 1219 s) caught 21 of 30 over all
modules and 18 of 20 in control logic. Its survivors over all modules are
0, 1, 2, 7, 8, 17, 20, 24 and 28, with 15 proved equivalent by the check.
Each is the same change as the survivor of the same number in the table
below, but 17, which is the table's 16 (bit 38 of the record data clamp,
enable stuck at 1). In control logic 90 (``!bin_go_q`` inverted in
``alt_keep`` of engine 3's bin pipeline) and 105 (``read_col == col_b``
stuck at 0 in ``want_b`` of engine 2's neighbour unit) survive; neither
was read further, since that draw passes its bar.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - survivor
     - place
     - three-engine top
     - verdict
   * - 1
     - engine 2 neighbour unit, ``issue_b`` stuck at 1 in the store address
     - 1
     - neither
   * - 2
     - packer engine 2, ``end_count[2]`` stuck at 1 in the abort marking
     - 2
     - neither
   * - 7
     - base engine 1 predictor, ``SLICE_B`` read as ``SLICE_P``
     - 6
     - neither (cycles only)
   * - 8
     - base engine 0, ``level_inc`` of 8 for chroma DC on path 1
     - 7
     - proved (``top7_activation``)
   * - 16
     - record data clamp of pair 1, bit 6, enable stuck at 1
     - none
     - proved (``top_x4_16``)
   * - 20
     - core reset synchronizer, ``test_mode`` stuck at 0 at the inverter
     - 21
     - proved (``top21``)
   * - 24
     - write clock of base engine 1's context memory inverted
     - 22
     - proved (``top22_activation``)
   * - 28
     - engine 3 parser path 0, bit 0 kept when a list 1 flag of 0 is stored
     - none
     - proved (``top_x4_28_activation``)
   * - 93
     - packer engine 2, ``rec_clear`` held high
     - none
     - neither
   * - 96
     - engine 2 bin pipeline, ``window_ok`` stuck at 1
     - none
     - caught (``+test=basic``)
   * - 103
     - engine 2 neighbour unit, the read-ahead's in-flight test stuck at 0
     - none
     - neither (store pins only)

Shown at a port
---------------

- 96 lets engine 2 decode a bin before the aligner's window holds the
  bits that the bin may use (seven for a regular bin, one for a bypass
  bin). Every other run feeds the engines faster than they take bits, so
  the window never ran short inside a slice. ``+test=basic`` now ends with
  the second I slice of each enhancement engine of ``i_basic``, with the
  source offering a beat only every 400 core cycles. An I slice takes a
  beat in about 180 cycles, so each engine waits for bitstream many times
  within the slice, and the decoded records must still match. The mutant
  fails it on engine 2 (``COEFF`` and ``BLOCK`` records of slice 16), and
  the run passes on the RTL. The run's core cycles grow from 35,966 to
  98,417. All twelve runs of the bench check take 15.8 s together
  (``build/bench4``), and the three-engine top's bench check passes with
  the same bench in 9.9 s (``build/bench3``).

Proved to change no output
--------------------------

- 8 is survivor 7 of the three-engine top, at the same place. A chroma DC
  block holds four coefficients at most, so a level bin never follows four
  earlier levels above 1 and the value 8 is never used.
  ``top7_activation`` proves it on the parser, whose RTL is the same in
  both products.
- 16 leaves bit 38 of ``enh_rec_data`` (pair 1, bit 6) unclamped while the
  partition is isolated. The top loads ``land_rec_data`` only with
  ``iso_rec_valid``, which the clamp holds at 0 then, so the bit never
  reaches a register. ``top_x4_16`` proves that on the four-engine top
  with its engines, partition, dispatch, packer, register file, bridge and
  reference-bus stages cut out as the memories are. Their outputs become
  inputs that both copies share, and their inputs are compared. It is
  proved in frame 2, in about 20 s. A near variant, the same stuck enable
  on bit 1 of the ``rec_valid`` clamp, is refuted in step 1, so the cut
  leaves the path to the landing registers in place.
- 20 is survivor 21 of the three-engine top. With the inverter's input at
  0 the reset output is ``settled``, or the port in test mode. The port's
  fall clears ``settled`` at once, so the output is the same in both modes
  at the cycle level. ``top21`` proves it with every input free. In test
  mode the port behaviour that the interface specification gives
  (section Resets) is therefore kept, and the ``test_mode`` release at the
  end of ``+test=reset_core`` passes with the mutant.
- 24 is survivor 22 of the three-engine top. The inverted write clock moves
  writes to the falling edge, which only a read of the word written in the
  same cycle could see. ``top22_activation`` proves that base engine 1
  never issues one, and the engine's RTL does not depend on the engine
  count.
- 28 lies where path 0 of engine 3's parser stores a coded
  ``motion_prediction_flag`` of list 1 (``n.mp_l1[cur.part] = b``). On
  path 0 the bin is 0, so the check reads the store as ``mp_l1`` AND the
  inverted one-hot of ``part``. The mutant holds bit 0 of that inversion at
  1, so a flag of 0 for partition 0 leaves ``mp_l1[0]`` as it was. We first
  read it as the reference-index pass mask, which is a 4-bit inversion of
  the flags in the same block. That was wrong, as the check's netlist
  shows. The pass mask with bit 0 stuck at 1 on path 0 of engine 3 fails
  ``+test=svc`` at record 7 of engine 3's first slice (``REF_IDX`` where an
  ``MVD`` was expected), and on list 1 alone at record 47 of its fifth
  slice.

  ``begin_mb`` clears ``mp_l1`` at the start of every macroblock, each
  flag of a macroblock is decoded once, and a slice whose flags are
  inferred decodes none. ``mp_l1[0]`` is therefore already 0 when the flag
  of partition 0 is stored, and the mutant changes no state.
  ``top_x4_28_activation`` proves this on the enhanced parser with every
  input free. Its ``mutant_active`` is path 0 at a list 1 flag of
  partition 0 with ``mp_l1[0]`` set, and it is proved in frame 2 in 172 s
  and 205 s. The same check with ``mp_l0[0]`` in its place is refuted in
  step 26, so the check does reach the flag. In simulation the ``svc`` run
  reaches the store 9 times on engine 3 and the ``reset_enh`` run 4 times,
  always with ``mp_l1`` at 0000, and all twelve runs pass with the
  mutation built into engine 3 of a copy of the RTL.

Neither
-------

- 1 is survivor 1 of the three-engine top, in engine 2. With ``issue_b``
  stuck, a read of the next column issued directly (``issue_a``) goes to
  the column after it. Such a read is issued after a slice start, and
  otherwise only if the read two columns ahead has not filled its slot by
  a commit, which the design avoids. After a slice start the next column is the slice's second macroblock,
  whose top neighbour lies before the slice's first macroblock and is
  unavailable, so the word read is never used. At a width of two the next
  column is always served from the write buffer. The ``basic``,
  ``slices``, ``workload`` and ``svc`` runs pass with the change made in
  all four engines. A proof would need the store's contents, since the
  wrong address shows on the memory's pins.
- 2 is survivor 2 of the three-engine top, in the same packer engine. In
  the first cycle of an abort it leaves every forwarded command after the
  first unmarked, and the next cycle of the abort marks them. An abort
  lasts at least two cycles (the enhancement reset and one cycle past it),
  and we found no input that shows it. With free inputs the packer shows
  the mutant only after a fifth command is pushed into a full queue of
  four (``top2``), which the dispatch's command credits rule out. With
  that rule added the proof (``top2_rules``) stayed undecided.
- 7 is survivor 6 of the three-engine top. It changes the predictor's word
  for ``mb_type`` in B slices on base engine 1, which costs cycles and
  never a record. On the three-engine top it cost engine 1 of the workload
  run 55 busy cycles, inside every latency that the interface
  specification states, so no port check can demand the shorter time.
- 103 drops the test for a read of the column two ahead that is already in
  flight, so engine 2 reads that column a second time when the store port
  is otherwise idle. The second read has the lowest priority and delays
  nothing. Its result comes back one cycle after the first, when the slot
  for that column is already valid, also after a commit in between, so it
  is dropped. We found no input that shows it. Only the store's pins change, the class
  that the check sets aside when its own analysis finishes. Our proofs
  compare a cut memory's pins, so they cannot show this directly. The
  activation form on the neighbour unit alone (``top_x4_103_activation``,
  which watches for the dropped result being taken) is refuted in step 3
  with free inputs, from a commit that comes before any slice start after
  reset, so that the next two columns are the same. The parser always
  starts a slice before its first commit and keeps the width within a
  slice, which was read and not proved.
- 93 makes ``rec_clear`` of packer engine 2 always high. The packer holds
  it low from an abort until its record buffer is empty, and that only
  lasts beyond the abort when records of a slice that ended before the
  reset, with the slice's last record, are still in the buffer. The
  mutant then lets ``bs_ready[2]`` rise before they have left, against the
  interface specification (section Resets), but only if the sink holds
  them back after the reset. Two tries at that state with the sink held
  failed. The slices of the ``enh_abort`` and ``enh_abort_four`` sets
  either fill the buffer before their last record or send only END
  records, which come from the command queue and not the buffer. In both
  ``bs_ready[2]`` rose three cycles after the reset on the unchanged RTL,
  so neither became a test. A slice of one to eight records queued behind
  one of skipped macroblocks, with the sink held, should reach it, and we
  did not find one among the case sets.

The draw over all modules stays at 21 of 30, against 26. Its survivors 8,
16, 20, 24 and 28 are proved to change no output of their unit, but the
check's own proof, bounded at about a minute, leaves them undecided and
counts them as survivors. With the five proofs counted it would be 26 of
30. The control draw catches 18 of 20 and passes.

Proof times
-----------

``make mutant-proofs`` runs every proof that closes, each under its own
time-out, which is about twice the longest time seen for it. A time-out or
an undecided proof fails the target, and ``make mutant-proofs-bad``
checks both that a refuted proof and a time-out fail it. Times are in
seconds, alone (one job) and at the target's three jobs.

.. list-table::
   :header-rows: 1

   * - proof
     - alone
     - three jobs
     - time-out
   * - ``top7_activation``
     - 1139
     - 786, 742
     - 2400
   * - ``top22_activation``
     - 279
     - 298, 296
     - 600
   * - ``enh17_activation``
     - 250
     - 306, 297
     - 600
   * - ``enh_x4_3_activation``
     - 214
     - 250, 249
     - 600
   * - ``enh_x4_97_activation``
     - 207
     - 243, 212
     - 600
   * - ``enh22_activation``
     - 184
     - 195, 244
     - 450
   * - ``top_x4_28_activation``
     - 172, 205
     - not run
     - 400
   * - ``top_x4_16``
     - 21
     - 22
     - 120
   * - ``top16``
     - 14
     - 13, 18
     - 60
   * - ``enh23_rules``
     - 7
     - 6, 8
     - 60
   * - ``enh23_dispatch``
     - 5
     - 6, 7
     - 60
   * - ``top21``
     - 1
     - 1, 1
     - 60

The whole target took 786 s and 754 s at three jobs, bound by
``top7_activation``, which converged in frame 31 in the first of these
runs and in frame 2 in the second. Its time alone (frame 34) was measured
while a mutant check and a simulator build shared the machine, which may
be why it was the slowest of the three. The bad input ``enh2`` is refuted in step 1 within
its 60 s, and ``top7_activation`` cut to 30 s ends undecided on its
time-out.

Not checked
-----------

- Survivors 1, 2, 7, 93 and 103 rest on reading the RTL. The rules that
  the try at 103 would need (a slice start before the first commit, and a
  width that holds within a slice) were not proved for the parser.
- The proof of 16 was checked against one near variant only.
- The state that 93 needs was not reached.
- ``make mutant-proofs`` was not run again as a whole with
  ``top_x4_28_activation`` in it, so its time at three jobs is not known.
  The first of its two times alone was measured while a mutant check
  shared the machine.
- Cycle counts of 7 were not measured on this top.
