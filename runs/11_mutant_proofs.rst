Mutant check: proofs for the survivors
======================================

The mutant check's runs on commit aa417d7 left survivors 1, 2, 6, 7, 16,
21 and 22 of the top's draw and 11, 17, 18, 22, 23 and 26 of the
partition's. Several were argued to change no output (Mutant check: tests
for the survivors, section Survivors left). An argument does not count, so
we tried to prove or refute each such claim on the RTL. Every mutation is
a sed script of a copy of the RTL in ``tests/cases`` (``mutant_*.sed``).
Survivors 6, 11 and 18 change only cycle counts and are left out.

``make mutant-proofs`` (``scripts/mutant_proofs.py``) rebuilds every proof
that closes and fails on any other result. Its bad input is mutant 2 of the
partition's draw (the load of the inter-layer controller's ``enh_data``),
which the bench catches. It comes out refuted one cycle after reset, and
``make mutant-proofs-bad`` checks that.

How the proofs are built
------------------------

Yosys reads the unit with read_slang and flattens it. The kit cells get
plain models, and each clock gate becomes a load enable of its registers,
since the proof has one clock. The memory macros are cut out. A macro's
read data is an input that both copies share, and its address, enable,
clock and data pins are compared outputs. Equal pins from the same start
give equal read data, so the cut loses nothing. Unknown constants become 0
in both copies alike. ABC's PDR engine, run through SymbiYosys, then proves
the property for every depth or returns a trace.

A proof takes one of two forms:

- Equivalence. The original and the mutated unit share their inputs and
  power up in the same state, with every register arbitrary but equal in
  both. The reset is held in the first cycle, and every output and every
  cut macro pin must agree from the second cycle on.
- Activation. A single copy of the original RTL gets a signal
  ``mutant_active``, which is 1 when the mutated expression would take
  another value than the original one, and the proof shows that it is
  never 1 after reset. While it stays 0 the mutated design follows the
  original state for state, so this proves equivalence without a second
  copy. It also asks more, since a changed value need not reach an output.

Free inputs can do more than a unit's neighbours ever do, so a proof with
free inputs holds in the design. A trace with free inputs can instead rest
on an input sequence that the neighbours never give, and then only shows
where to look. Where a rule of the neighbours is needed, a second sed
script adds a signal ``proof_assume`` to both copies, which is held at 1.
Such a proof holds only as far as the rule does.

Each activation proof was checked against a near variant that must be
reachable, so that no proof rests on an empty assumption. The variants
were run once and are not committed:

- a level bin after three levels above 1 instead of four: reached in
  cycle 40;
- the blocks after ``mb_qp_delta`` on path 0 instead of path 1: reached in
  cycle 23;
- ``bin_valid`` outside ``S_BIN`` with the parser alone, its bins from a
  free input: reached in cycle 1 (``enh17_parser``);
- a context memory write: reached in cycle 3. A read was not reached in
  123 frames, and a read and a write in the same cycle at any words not in
  20, before both were stopped. The engine's unit bench, run once on the
  ``i_basic`` set with a probe added to a copy of it, shows base engine 1's
  first context write in cycle 4 after reset, its first read in cycle 138,
  its first bin in cycle 140 and its first read and write in one cycle in
  cycle 191. Both ports are thus used together, only never on one word.

Results
-------

The depth of a proof is the PDR frame in which it converged, and that of a
trace is the cycle after reset in which it shows the difference. Times of
the eight proofs that ``make mutant-proofs`` runs are from one such run with
three jobs, the others from single runs, and they vary with the load.

.. list-table::
   :header-rows: 1

   * - survivor
     - place
     - unit and assumptions
     - form
     - verdict
     - depth, time
   * - top 16
     - clamp of the partition's ``scan_out`` bit 2, pin B stuck at 0
     - the partition with the scan-out clamp, clamp enable free (both
       modes)
     - equivalence
     - proved
     - frame 0, 10 s
   * - top 21
     - core reset synchronizer, ``test_mode`` stuck at 0 at the inverter
     - ``cabac_reset_sync``, every input free (both modes, reset at any
       time)
     - equivalence
     - proved
     - frame 2, 1 s
   * - top 7
     - ``level_inc`` of 8 for chroma DC on path 1 of base engine 0
     - ``cabac_mb_parser`` (base), inputs free; active on either path at a
       level bin of a chroma DC block after four levels above 1
     - activation
     - proved
     - frame 2, 450 s
   * - top 22
     - write clock of base engine 1's context memory inverted
     - ``cabac_engine`` (base engine 1), macros cut, ``scan_en`` 0; active
       when the memory reads the word it writes in the same cycle
     - activation
     - proved
     - frame 5, 220 s
   * - partition 17
     - ``cur.step == S_BIN`` stuck at 1 in the choice of the parser's next
       state
     - ``cabac_engine`` (enhancement engine), macros cut, ``scan_en`` 0;
       active on ``bin_valid`` outside ``S_BIN``
     - activation
     - proved
     - frame 2, 225 s
   * - partition 22
     - ``!t8x8`` inverted in the blocks that follow ``mb_qp_delta`` on
       path 1
     - ``cabac_mb_parser`` (enhancement), inputs free; active when path 1
       ends ``mb_qp_delta`` with a luma ``coded_block_pattern`` other than 0
     - activation
     - proved
     - frame 2, 155 s
   * - top 2
     - abort marking of packer engine 2 (``end_count[2]`` stuck at 1 in the
       first pass of the marking loop)
     - ``cabac_packer``, inputs free, ``scan_en`` 0
     - equivalence
     - refuted with free inputs only (a fifth command into a full queue)
     - cycle 13, 690 s
   * - top 2
     - as above
     - as above, and no command is pushed into a full queue
     - equivalence
     - undecided (time-out, PDR in frame 10)
     - 1520 s
   * - partition 23
     - reset value of the inter-layer controller's ``row_start``, bit 9
     - ``cabac_il_ctrl``, inputs free
     - equivalence
     - refuted
     - cycle 4, 3 s
   * - partition 23
     - as above
     - as above, and ``coupling_on`` stays low after a reset until the
       first access-unit start
     - equivalence
     - proved
     - frame 12, 5 s
   * - partition 23
     - the rule above, at the top
     - ``cabac_dispatch``, inputs free but ``enh_run``, which follows
       ``enh_stop`` and the reset as at the top; active when
       ``coupling_on`` would reach the controller before that access-unit
       start
     - activation
     - proved
     - frame 3, 4 s
   * - partition 23
     - as above
     - ``cabac_enh``, macros cut, ``scan_en`` and ``test_mode`` 0
     - equivalence
     - undecided (stopped in frame 5)
     - 17 minutes
   * - partition 26
     - ``seek`` stuck at 1 for the load of the neighbour unit's ``cur_col``
     - ``cabac_engine`` (enhancement engine), macros cut, ``scan_en`` 0;
       active when the column loaded differs from ``seek_col``
     - activation
     - reachable
     - cycle 13, 780 s
   * - partition 26
     - as above
     - as above
     - equivalence
     - undecided (stopped in frame 4)
     - 19 minutes

Survivors 7, 16, 21 and 22 of the top and 17 and 22 of the partition are
proved to change no output, and partition 23 is proved for the top in two
parts (see below). These eight proofs are what ``make mutant-proofs`` runs.
They took 7.5 minutes with three jobs, so the check is not one of the own
checks run by ``make checks``.

Survivor 16 holds for the RTL only, where the partition drives
``scan_out`` with 0. In the netlist the chains are stitched and the clamp
matters. The mutant check draws from the RTL, so the proof answers it,
while the clamp count and isolation checks cover the clamp itself.

Survivor 21 is proved at the cycle level, where a cleared flop reads as
cleared at once. In a timed netlist the mutant delays the test-mode
reset's assertion by the synchronizer flop's clear-to-output time, which
neither a cycle-level proof nor a simulation shows.

Survivor 22 of the top moves every write of the context memory half a
cycle earlier, to the falling edge. Only a read of the word written in
the same cycle can see that, and the proof shows the engine never issues
one. This is also the engine's ``same_word`` assertion, now proved.

Partition 17 needs the bin pipeline. The parser's ``req_valid`` is loaded
with its state and is 1 only in ``S_BIN``, and a bin needs ``req_valid``,
so ``bin_valid`` never comes outside ``S_BIN``. With the parser alone the
mutant is active at once.

Partition 22 and survivor 7 close on the parser alone. ``mb_qp_delta``
ends on a bin of 0, so path 1, which assumes a bin of 1, never completes
it. The count of levels above 1 is cleared when the levels of a block
start, and a chroma DC block holds at most four coefficients, so a level
bin never sees four earlier ones.

Partition 23
------------

With free inputs the controller shows the mutant four cycles after reset.
The trace has no access-unit start. A base slice start sets the row width
to 1, the enhancement side reports release point 558, and the base writes
record 716. At 2:1 with coupling on, the original's release point is row 1
and 716 records are in use, so ``base_hold`` rises. The mutant's
``row_start`` began at 512 and has moved to 513, which leaves 204 records
and no hold.

.. list-table::
   :header-rows: 1

   * - cycle
     - ``row_start``, original and mutant
     - ``written``
     - ``coupling_on``, ``enh_ratio``
     - ``base_hold``, original and mutant
   * - 1
     - 0, 512
     - 0
     - 0, 0
     - 0, 0
   * - 4
     - 1, 513
     - 717
     - 1, 1
     - 1, 0

At the partition's ports this is a base slice start without
``il_au_start`` as the first start after a partition reset, with
``coupling_enable`` high and a coupled 2:1 enhancement slice running. A
bench at the partition's ports could use it.

The controller's ``coupling_on`` and its starts come from the partition's
ports through one flop each. With the rule that ``coupling_on`` stays low
after a reset until the first access-unit start, the mutant changes no
output of the controller (``enh23_rules``), since that start clears
``row_start`` before the value is used.

The second proof (``enh23_dispatch``) shows that the top keeps the rule.
At the top the start reaches the controller through two flops (the north
flops and the partition's input flops), ``coupling_on`` through one, and
the controller's reset is ``enh_run``. The rule at the controller is then
that ``coupling_on`` leaves the dispatch only after a ``base_au_begin`` at
least two cycles earlier and no earlier than the last cycle with
``enh_run`` low. A monitor added to a copy of the dispatch checks exactly
that, with ``enh_run`` made to follow ``enh_stop`` and the reset as its
flop at the top does. The dispatch clears its pair phase on ``enh_stop``,
and ``coupling_on`` rises two cycles after the phase has seen the start.
The wiring between the two proofs was read from the RTL and is not part
of either. A variant that flags every ``coupling_on`` after a reset is
reached in cycle 6. The whole partition alone did not close in 17
minutes.

Survivor 2 and partition 26
---------------------------

The packer alone shows survivor 2 at cycle 13, but only after a fifth
command is pushed into engine 2's full queue of four, which overwrites the
head. The dispatch counts a credit for each queued command
(``cmd_credit``), so it should never do that, which was read from the RTL
and not proved. With that rule the proof neither closed nor found a trace
in 25 minutes. The mutant leaves the commands behind the head unmarked in
the first cycle of an abort, and an abort lasts at least two cycles (Mutant
check: tests for the survivors, section Survivors left), but that remains
an argument.

For partition 26 the activation form is reachable at cycle 13. The parser
drives column 101 on ``seek_col`` while no seek is asserted, and the
mutant loads it into ``cur_col``, which still holds 0 in the original. The
equivalence form, which would show whether that value is used before the
next seek, was stopped in frame 4 after 19 minutes.

Not done
--------

- Survivor 1 of the top was not claimed unreachable and was not tried.
- Survivor 23 of the partition was not tried on the whole top, which
  holds 118 memories and is beyond these engines.
- Only ABC's PDR was used. k-induction and the equivalence checker's own
  sequential mode were not tried.
- The equivalence form of survivors 7, 17 and 22 was not run to an answer,
  since the activation form closes.
