Reference model and test cases
==============================

The reference model is a Python description of what one engine does with a
slice command. It decodes the command exactly as the interface specification
gives it and produces the record stream that the engine must send. An encoder
built on the same syntax code writes the slice data, so that the case
generator can pick every syntax element value and still produce a valid
stream. The model uses the Python 3.11 standard library only, and every case
set is reproducible from its seed.

Model
-----

``model/cabac_model.py`` contains the model. It is organised like the
decoder itself:

- The arithmetic decoder and encoder follow ITU-T H.264 clause 9.3.3.2 and
  9.3.4.2, with regular, bypass and terminate bins, the encoder flush and
  the re-initialisation after I_PCM samples. The range and state transition
  tables are typed in from Table 9-44 and Table 9-45.
- Context models are addressed by the model address map of the interface
  specification, and the context image of a command is loaded as it stands.
  The model holds no initialisation table.
- One walker class (``SliceSyntax``) implements slice_data() for I, P and B
  slices with the SVC enhancement rules. It is driven by the decoder or by
  the encoder. When it is driven by the encoder, it takes the value of each
  syntax element from a ``Macroblock`` object and writes its bins. When it
  is driven by the decoder, it reads the bins and fills the object. The
  records are emitted by the walker in both cases.
- Neighbour data A and B are kept per macroblock of the current slice only,
  so availability outside the slice never needs a separate check.
- A coupled base slice produces one inter-layer record per macroblock in the
  layout of the inter-layer store. A coupled enhancement slice reads records
  from a dictionary indexed by base macroblock address, and an uncoupled one
  reads zeros.
- ``check_descriptor`` returns the dispatcher's error code for a descriptor
  on engine 0, 1 or 2 (0 when it is accepted). The model keeps no state
  between slices, so the caller passes the state of pair 0 (COUPLING_ENABLE
  bit 0, suspension, and whether a coupled access unit is open).

Emulation prevention bytes are inserted after two zero bytes when the next
byte is 0x00 to 0x03 and when the data end in a zero byte. The decoder
removes them as the interface specification gives ("Iwerne-CABAC
interface", section Slice command).

Decoding errors
~~~~~~~~~~~~~~~

The decoder ends a slice with END code 6 at the first of the events that
the interface specification lists ("Iwerne-CABAC interface", section
Errors), and the element in error gives no record. The table gives the bin
at which the model detects each event.

.. list-table::
   :header-rows: 1

   * - event
     - detected at
   * - a bit is needed beyond the last byte of the slice data
     - the bit read (initialisation, renormalisation, bypass bin or I_PCM
       sample)
   * - ref_idx_lX out of range
     - the bin equal to 1 that makes the value too large
   * - mb_qp_delta out of range
     - the 53rd bin equal to 1, or the last bin of the value
   * - mvd_lX out of range
     - the 13th bin equal to 1 of the Exp-Golomb prefix, or the sign bin
   * - coefficient level out of range
     - the 16th bin equal to 1 of the Exp-Golomb prefix, or the sign bin
   * - end_of_slice_flag equal to 0 in macroblock ``mb_count``
     - the terminate bin

Each I_PCM sample counts as an element of its own. When the data end
inside the samples, every pair of samples that lies within the data keeps
its PCM record, and when they end after the samples, all 192 records are
sent and the initialisation that follows fails as the first bit read of
end_of_slice_flag.

A value of 510 or 511 in codIOffset after initialisation is not checked.

Case sets
---------

``model/gen_cases.py`` writes every case set into ``tests/cases``. Each set
has three files. ``SET.in.hex`` holds the beats, ``SET.out.hex`` the expected
records and ``SET.txt`` a summary of the slices with engine, macroblock count
and bins. The sets whose bins the partition testbench judges (p_basic,
b_basic, svc_1to1, svc_2to1, svc_store, narrow, enh_switch, large_mvd,
motion_mix, svc_switch, slow_sink, inferred_base, no_motion, sink_base_mode,
workload and peak) also have ``SET.bins.hex``, the per-bin trace
of engine 2's slices. The sets with coupled access units that it sends
(svc_1to1, svc_2to1, svc_store, inferred_base, no_motion and workload) also
have ``SET.il.hex``, the
store records that base engine 0 writes, in case file order with engine 2's
commands. Both files are
described in "Testbench", section Partition testbench. The hex files start
with a comment line and end with a line whose flag nibble is F.

.. list-table:: SET.in.hex, one beat a line (34 hex digits)
   :header-rows: 1

   * - bits
     - contents
   * - 135:132
     - flags: bit 132 ``bs_last``, bit 133 descriptor beat
   * - 131:128
     - engine (0 to 2, 0 to 3 in ``tests/cases_x4``)
   * - 127:0
     - beat data

.. list-table:: SET.out.hex, one record a line (10 hex digits)
   :header-rows: 1

   * - bits
     - contents
   * - 39:36
     - flags: bit 36 END record, bit 37 not compared, bit 38 any nonzero
       status
   * - 35:32
     - engine
   * - 31:0
     - record

When an END line has bit 37 set, the testbench skips the engine's records up
to its next END record. Lines before it that also have bit 37 set are the
model's records for that slice, kept for debugging only. With bit 38 set,
any nonzero status in that END record is accepted.

The slices of one engine must be sent in file order. Beats of different
engines may be sent in any order that the dispatcher's access-unit
sequencing allows. In the SVC sets every coupled access unit has its base
slices on engine 0 and at least one enhancement slice on engine 2, and the
file lists the base slices first. The first base slice has ``au_start`` set
and ends a suspension of pair 0 left by an earlier enhancement reset, so it
must reach the dispatcher before the first enhancement slice of the set.
Every enhancement slice lies on base rows of the same access unit, because
a read of a base record that is never written would stall the enhancement
engine.

The svc_store and svc_order sets follow the same rules. Their units that
fill the store need the enhancement slice to lag the base, which the heavy
enhancement macroblocks at the top of the picture and the mostly skipped
base macroblocks give at any back-pressure the bench applies.

The svc_reopen and svc_rejoin sets are sent in rounds, each after an
enhancement reset that suspends the pair. A round opens with a coupled
enhancement slice with ``au_start``, which the suspension rejects (code 4),
and its unit's base slices follow. In svc_reopen that unit (A) has no other
enhancement slice, and the next unit (B) follows with base and enhancement
slices. A's base records read as zeros to the enhancement layer and B's
mostly as intra with residual, so each enhancement slice of B decodes
otherwise with A's records, which the generator checks. In svc_rejoin the
unit's later enhancement slices, without ``au_start``, follow its base
slices. The unit is decoded without coupling, so these slices are written as
coded slices but expected as a lone END record with code 4. Pictures are
two to nine base macroblocks wide and one or two rows high, at 1:1 and 2:1.

The svc_refused set is sent in the same rounds, each a rejected enhancement
start, the base slices of unit A and then unit B with base and enhancement
slices. Its pictures are 20 to 40 base macroblocks wide with 320 to 384
macroblocks, at 1:1, so unit A holds more base macroblocks than the
inter-layer store. Unit A is mostly skipped P macroblocks and unit B has
intra macroblocks, so B's enhancement slices decode otherwise with A's
records, which the generator checks.

The enhancement reset run sends svc_reopen and svc_refused a second time
with another enhancement reset between the rejected start and unit A's
base slices. The expected records stay valid, because the refused start
still belongs to unit A, which is decoded without coupling.

The svc_late set is sent in rounds after an enhancement reset too, but no
enhancement slice of a round is rejected. Each round holds the base slices
of units A and B, as in svc_reopen, then the enhancement slices of A
(with ``au_start`` on the first) and one enhancement slice of B. The
generator checks that A's enhancement slices decode otherwise with B's
records and B's with A's.

The bad_descriptor set must start with no coupled access unit open (after a
core reset, for example). Its first coupled enhancement slice has no
``au_start`` and is expected to be rejected for that reason. The set leaves
pair 0 suspended.

.. list-table::
   :header-rows: 1

   * - set
     - contents
     - COUPLING_ENABLE
     - bins
   * - i_basic
     - I slices on every engine, 4x4 and 8x8 transforms, random and adapted
       context images, narrow pictures
     - 0x0
     - 25,747
   * - pcm
     - I_PCM in I, P and B slices, first and last in a slice and back to back
     - 0x0
     - 5,593
   * - p_basic
     - P slices with every partition and sub-macroblock type, 1 to 32
       reference pictures, intra macroblocks
     - 0x0
     - 13,918
   * - b_basic
     - B slices with direct, skip, every partition, direct_8x8_inference_flag
       0 and 1
     - 0x0
     - 11,027
   * - skip_run
     - P and B slices of 160 macroblocks, nearly or fully skipped
     - 0x0
     - 3,904
   * - back_to_back
     - pairs of slices on one engine, the first ending and the second
       starting in the same context word with opposite valMPS
     - 0x0
     - 13,676
   * - epb
     - emulation prevention bytes in I_PCM samples and in arithmetic-coded
       data, across beat boundaries, a genuine 00 00 03 in the RBSP and
       cabac_zero_words
     - 0x0
     - 11,863
   * - workload
     - sustained load with an I, a P and a B slice of a 1080p picture (120
       macroblocks a row) at QP 26 to 32 on each engine, 4,400 to 5,200 bins
       an engine; the enhancement engine's share adds layer 1 slices (see
       below), about 10,800 bins in all
     - 0x1
     - 22,370
   * - peak
     - two intra slices at QP 18 to 23 on each engine
     - 0x0
     - 13,593
   * - svc_1to1
     - three coupled access units on pair 0 at 1:1 with adaptive and default
       SVC flags, uncoupled layer 1 slices on engine 2 and uncoupled base
       slices on engine 1
     - 0x1
     - 20,091
   * - svc_2to1
     - as svc_1to1 at 2:1, with odd base widths
     - 0x1
     - 18,440
   * - mvc
     - second-view slices (layer 2) on engine 2 beside base-view slices on
       engines 0 and 1
     - 0x0
     - 16,734
   * - svc_store
     - coupled access units of 320 base macroblocks at 1:1 and 2:1, more
       than the 256 records of the inter-layer store, so the base engine
       must wait on the store; each follows an uncoupled layer 1 slice at the
       top of the picture. Then a coupled enhancement slice that is still
       decoding when the next enhancement descriptor is rejected (code 2)
       and the pair is suspended, and a coupled enhancement slice without
       ``au_start`` rejected while suspended (code 4). The set leaves pair 0
       suspended.
     - 0x1
     - 40,631
   * - svc_order
     - the units of svc_store in an order that depends on the state of
       the store and of the pair at the start of a unit: a 1:1 unit that
       fills the store with no uncoupled slice before it (after svc_store,
       the enhancement engine's last slice ended at base macroblock 47),
       the 2:1 unit right after it (its enhancement slice ended at base
       macroblock 159), and the suspension in mid-slice followed at once by
       a coupled access unit. As in svc_store, the slice rejected with code
       4 after the suspension has no ``au_start``, because a start refused
       while the pair is suspended belongs to the unit that ends the
       suspension, which is then decoded without coupling.
     - 0x1
     - 42,440
   * - svc_reopen
     - four rounds on pair 0 (1:1 five wide and two rows, 2:1 three wide
       and one row, 2:1 two wide and two rows, 2:1 six wide and one row),
       each a rejected enhancement start, the base slices of unit A and
       then unit B with two enhancement slices
     - 0x1
     - 15,213
   * - svc_rejoin
     - two rounds on pair 0 (1:1 six wide and two rows, 2:1 four wide and
       one row), each a rejected enhancement start, the unit's base slices
       and two later enhancement slices without ``au_start``, which are
       refused (code 4)
     - 0x1
     - 1,920
   * - svc_refused
     - two rounds on pair 0 at 1:1 (24 wide and 14 rows, 40 wide and 8
       rows), each a rejected enhancement start, the two base slices of
       unit A and then unit B with two base and two enhancement slices
     - 0x1
     - 28,155
   * - svc_late
     - two rounds on pair 0 (1:1 four wide and two rows, 2:1 three wide
       and one row), each the base slices of units A and B, then two
       enhancement slices of A and one of B
     - 0x1
     - 7,668
   * - narrow
     - I, P and B slices on pictures one, two and three macroblocks wide on
       every engine, and an uncoupled layer 1 slice two macroblocks wide
     - 0x0
     - 18,858
   * - enh_switch
     - six uncoupled layer 1 P and B slices for engine 2 with
       residual_prediction_flag inferred, so that base_mode_flag of 1 is
       followed at once by coded_block_pattern; read only by the partition
       testbench
     - 0x0
     - 21,141
   * - large_mvd
     - seven P and B slices for engine 2 on pictures one to four
       macroblocks wide, two of them uncoupled layer 1, with motion vector
       differences spread over both thresholds of the context increment
       (neighbour sums of 3 and 33) and above the 63 that the neighbour
       store keeps; read only by the partition testbench
     - 0x0
     - 25,068
   * - motion_mix
     - twelve P and B slices for engine 2 on pictures three to eleven
       macroblocks wide, six of them uncoupled layer 1 with
       motion_prediction_flag decoded, with one to three references per
       list and mostly B_8x8 macroblocks whose first sub-macroblocks are
       direct and whose others use list 0, list 1 or both, so that the
       motion loops start and continue at every partition of either list;
       read only by the partition testbench
     - 0x0
     - 32,642
   * - svc_switch
     - uncoupled layer 1 slices for each enhancement engine in which SVC
       flags stand between two decoded elements: base_mode_flag inferred as
       1 before a decoded or inferred residual_prediction_flag (P and I
       slices), motion_prediction_flag decoded before ref_idx (ref_idx of
       list 1 only in the B slice), B_Direct_16x16 with motion prediction
       inferred and residual prediction decoded, and P_8x8 and bi-predicted
       B_8x8 with motion_prediction_flag inferred as 1 (up to eight records
       between sub_mb_type and mvd)
     - 0x0
     - 9,206
   * - slow_sink
     - an I, a P and a B slice of a 1080p picture on every engine at QP 26
       to 32, with coded chroma in most macroblocks and coded_block_flag at
       even odds, so that many chroma DC flags are mispredicted; sent
       behind a slow sink
     - 0x0
     - 15,555
   * - inferred_base
     - uncoupled layer 1 I, P and B slices for each enhancement engine with
       base_mode_flag inferred as 1 and residual_prediction_flag decoded,
       the first before any coupled slice and each of the others right
       after a coupled slice of the same engine whose base records all show
       residual; the first macroblock of each is coded, and contexts 421
       and 422 stand at state 62 with opposite valMPS, so that the flag
       decoded with the other context takes the other value
     - 0x1
     - 29,278
   * - no_motion
     - macroblocks without a motion item for engine 2: B_8x8 with four
       B_Direct_8x8 and B_Direct_16x16 in layer 1 B slices with the SVC
       flags decoded or inferred, intra and base-mode macroblocks in a
       layer 1 P slice, the same shapes in second-view slices, and two
       coupled access units whose enhancement B slices decode
       base_mode_flag and residual_prediction_flag
     - 0x1
     - 21,621
   * - sink_base_mode
     - uncoupled layer 1 P and B slices for each enhancement engine with
       base_mode_flag and residual_prediction_flag decoded and 80% of the
       coded macroblocks in base mode; sent behind a sink of any speed
     - 0x0
     - 25,777
   * - enh_abort
     - three slices for engine 2: six I_NxN macroblocks without residual
       (about 28 records in few bytes each), then a P and a B slice; the
       bench cuts the first two with an enhancement reset
     - 0x0
     - 3,096
   * - enh_abort_four
     - five slices for engine 2: a P slice of 17 or 18 records, two P
       slices of one skipped macroblock, then a P and a B slice of eight
       macroblocks; the bench cuts the first four with a reset of one cycle
     - 0x0
     - 1,490
   * - enh_kept
     - four slices of one skipped macroblock for engine 2, then a B slice
       of eight macroblocks
     - 0x0
     - 1,279
   * - busy_tail
     - on every engine a P slice of 17 or 18 records and a P slice of one
       skipped macroblock, for the STATUS busy check while the sink holds
       back
     - 0x0
     - 182
   * - bad_descriptor
     - rejections with codes 1 to 4 on every engine, each followed by a
       good slice, including coupled slices on engine 1 or naming pair 1, a
       coupled enhancement slice with no access unit open and one while pair
       0 is suspended, and an odd width with ratio_2to1 (rejected on layer 1,
       accepted on layers 0 and 2)
     - 0x1
     - 29,224
   * - corrupt
     - randomly corrupted slice data and planted range errors (END code 6),
       each followed by a good slice
     - 0x0
     - 24,487
   * - length
     - ``bs_last`` early in the data, in the image or on the descriptor, and
       late by two beats (END code 5), and slice data followed by unused
       bytes
     - 0x0
     - 13,524
   * - late_last
     - on every engine, ``bs_last`` one to three beats after the beat that
       ``data_bytes`` gives, twice with 300 unused bytes after the slice
       end and three times without (END code 5), each followed by a good
       slice
     - 0x0
     - 10,283
   * - cut_data
     - slice data that end at a byte boundary inside an element (END code
       6 in place of its record): on each base engine an I slice with its
       first two bytes, and on every engine one cut for each kind of bit
       read (regular bin, significance map, bypass bin of a coefficient and
       of an mvd, a terminate bin where a cut gives one, I_PCM sample,
       initialisation after I_PCM), in the last bin of an element where
       the slice has such a cut
     - 0x0
     - 14,173
   * - high_address
     - base slices of 4 and 40 macroblocks from 8188 to 8190 on pictures 64
       to 128 macroblocks wide, so that CurrMbAddr passes 8191
     - 0x0
     - 6,410

The workload images are adapted states, which we get by coding 120
macroblocks of the same statistics from equiprobable states. The bin mix is
then close to that of real video (about 10% bypass bins, about half of the
macroblocks skipped in P slices and 60% in B slices).

The workload's layer 1 share is generated apart from the other slices, so
that these are the same as without it. It opens with a coupled access unit
at 1:1 on each pair: an I slice of 8 and a P slice of 62 base macroblocks,
coded coarser than the enhancement layer as in quality scalability, so that
the enhancement engine seldom waits for a base record, and enhancement I, P
and B slices over the same macroblocks. The enhancement engine also gets
uncoupled layer 1 I, P and B slices of 8, 30 and 40 macroblocks after its
second-view slices. The I and P slices of the unit and the uncoupled I and B
slices decode every SVC flag, the others infer them (base_mode_flag 0,
motion_prediction_flag 1, residual_prediction_flag 1). The enhancement
slices use the statistics of the other slices with base_mode_flag 1 in 35%
of the macroblocks that are not skipped. At the throughput
budget, the longest engine of any set needs under 19,000 cycles (engine 2 in
bad_descriptor).

Four engines
------------

The model follows the release's three engines unless ``configure(4)``
switches it to the four-engine build. Pair k is then base engine k and
enhancement engine 2 + k, and ``check_descriptor`` accepts a coupled slice
only on an engine of the pair that its ``pair`` bit names. The caller passes
the state of that pair. ``gen_cases.py --engines 4`` writes the same sets
for four engines into ``tests/cases_x4``, so the three-engine files stay as
they are. Their summaries give ENGINE_ENABLE 0xF and, for the coupled sets,
COUPLING_ENABLE 0x3.

The sets change as follows:

- Sets that spread slices over the engines take engine 3 into the rotation,
  which makes it an MVC second-view engine (layer 2). The workload set
  gives engine 3 an I, a B and a P slice, 4,453 bins, and the layer 1
  share of pair 1 with base engine 1, 10,854 bins in all.
- svc_1to1 and svc_2to1 hold the three units of pair 0 and the same units
  on pair 1, whose slices come before the uncoupled ones of engines 1 and
  2. svc_store and svc_order repeat their whole sequence on pair 1, so both
  pairs fill their stores and both are left suspended. svc_reopen,
  svc_rejoin, svc_refused and svc_late run as many rounds on pair 1 as on
  pair 0, with other picture sizes.
- In bad_descriptor, engine 1 refuses a coupled slice only when it names
  pair 0, engine 3 gets its own field, layer and coupling errors (naming
  pair 0), and both enhancement engines suspend their pairs at the end.
- enh_abort, enh_abort_four and enh_kept hold their slices for engines 2
  and 3, and corrupt plants range errors on engine 3 as well.

A rejected coupled enhancement slice suspends the pair of its engine,
whichever pair its descriptor names, as the dispatcher does.

Regenerating
------------

The case files are committed. After a change to the model or the generator
we regenerate them and run the self-test::

   python3 model/gen_cases.py
   python3 model/gen_cases.py --engines 4
   python3 model/test_model.py

``gen_cases.py`` takes set names to write only those sets and ``--seed`` to
change the base seed (2024). The generator decodes every slice command it
writes and stops if the decoder and the encoder disagree, or if the
descriptor of a good slice would be rejected. The self-test
codes 150 random slices and decodes them again, checks emulation prevention,
descriptor packing and the descriptor checks at three and four engines,
decodes corrupted data, decodes the coupled base slices of svc_store and
svc_order of every pair to check the records that their units rely on (see
Limits), and checks that the committed case files of both folders match the
generator.

Limits
------

- The model decodes only what the interface specification accepts: frame
  pictures, 4:2:0, 8-bit, full scan range.
- Decoding and encoding share the syntax walker, so a misreading of the
  standard would appear in both and pass the round trip. The syntax was
  checked by reading against the standard, not against a second decoder.
- Dispatcher rejections, length errors and coupling suspension are written
  as expected END records by the generator, not modelled in time. The holds
  between the layers of an access unit are not modelled either. Aborts by
  an enhancement reset (code 7) are not generated.
- The inter-layer store is modelled as a dictionary, so waits and releases
  between base and enhancement engines are not modelled. The expected
  records do not depend on them: in the svc_store and svc_order units that
  fill the store, base records 256 to 319 differ from records 0 to 63 in the
  intra and residual bits that the enhancement layer reads, so a record
  overwritten before its last read changes the decoded records, and the
  self-test checks this. In the unit cut by a suspension every base record
  has both bits clear, so the slice decodes the same from the store and from
  the zeros that a suspended pair gives. Unit B of svc_refused can fill the
  store too, but its records carry no such difference, so there an early
  overwrite need not change the decoded records. The other SVC sets hold at
  most 70 base macroblocks per access unit (24 outside the workload), so
  there the store never fills.
  ``SET.il.hex`` gives the base records without their timing, which the
  partition testbench chooses.
