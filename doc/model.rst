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
  layout of the inter-layer store. An enhancement slice reads records from a
  dictionary indexed by base macroblock address.

Emulation prevention bytes are inserted after two zero bytes when the next
byte is 0x00 to 0x03 and when the data end in a zero byte. The decoder drops
a 0x03 that follows two zero bytes of the carried stream, and its zero count
starts at the first byte of the slice data.

Decoding errors
~~~~~~~~~~~~~~~

The decoder ends a slice with END code 6 at the first of these events. The
records of every syntax element that was completed before it are sent, and
the element in error gives no record.

.. list-table::
   :header-rows: 1

   * - event
     - detected at
   * - a bit is needed beyond the last byte of the slice data
     - the bit read (initialisation, renormalisation, bypass bin or I_PCM
       sample)
   * - ref_idx_lX above num_ref_idx_lX_active_minus1
     - the bin equal to 1 that makes the value too large
   * - mb_qp_delta outside -26 to 25
     - the 53rd bin equal to 1, or the last bin of the value
   * - mvd_lX outside -32768 to 32767
     - the 13th bin equal to 1 of the Exp-Golomb prefix, or the sign bin
   * - coefficient level outside -32768 to 32767
     - the 16th bin equal to 1 of the Exp-Golomb prefix, or the sign bin
   * - end_of_slice_flag equal to 0 in macroblock ``mb_count``
     - the terminate bin

A value of 510 or 511 in codIOffset after initialisation is not checked.

Case sets
---------

``model/gen_cases.py`` writes every case set into ``tests/cases``. Each set
has three files. ``SET.in.hex`` holds the beats, ``SET.out.hex`` the expected
records and ``SET.txt`` a summary of the slices with engine, macroblock count
and bins. Both hex files start with a comment line and end with a line whose
flag nibble is F.

.. list-table:: SET.in.hex, one beat a line (34 hex digits)
   :header-rows: 1

   * - bits
     - contents
   * - 135:132
     - flags: bit 132 ``bs_last``, bit 133 descriptor beat
   * - 131:128
     - engine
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
engines may be sent in any order, with one exception. Because an
enhancement domain reset suspends coupling, the first coupled base slice of
a pair (it has ``au_start`` set) must reach the dispatcher before the first
coupled enhancement slice of that pair, and the file lists it first.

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
     - 25,674
   * - pcm
     - I_PCM in I, P and B slices, first and last in a slice and back to back
     - 0x0
     - 5,155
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
     - sustained phase: I, P and B slices of a 1080p picture (120
       macroblocks a row) at QP 26 to 32, about 5,000 bins an engine
     - 0x0
     - 20,513
   * - peak
     - intra slices at QP 18 to 23 on every engine
     - 0x0
     - 18,873
   * - svc_1to1
     - coupled access units on both pairs at 1:1, adaptive and default SVC
       flags, uncoupled layer 1 slices
     - 0x3
     - 28,884
   * - svc_2to1
     - as svc_1to1 at 2:1
     - 0x3
     - 28,475
   * - mvc
     - second-view slices (layer 2) on engines 2 and 3 beside base-view
       slices
     - 0x0
     - 14,612
   * - bad_descriptor
     - rejections with codes 1 to 4 on every engine, each followed by a
       good slice, and a coupled enhancement slice rejected while its pair
       is suspended
     - 0x3
     - 26,723
   * - corrupt
     - randomly corrupted slice data and planted range errors (END code 6),
       each followed by a good slice
     - 0x0
     - 25,324
   * - length
     - ``bs_last`` early in the data, in the image or on the descriptor, and
       late by two beats (END code 5), and slice data followed by unused
       bytes
     - 0x0
     - 13,524

The workload images are adapted states, which we get by coding 120
macroblocks of the same statistics from equiprobable states. The bin mix is
then close to that of real video (about 10% bypass bins, about half of the
macroblocks skipped in P slices and 60% in B slices). At 1.3 cycles a bin, the
longest engine of any set needs under 18,000 cycles.

Regenerating
------------

The case files are committed. After a change to the model or the generator
we regenerate them and run the self-test::

   python3 model/gen_cases.py
   python3 model/test_model.py

``gen_cases.py`` takes set names to write only those sets and ``--seed`` to
change the base seed (2024). The generator decodes every slice command it
writes and stops if the decoder and the encoder disagree. The self-test
codes 150 random slices and decodes them again, checks emulation prevention
and descriptor packing, decodes corrupted data, and checks that the committed
case files match the generator.

Limits
------

- The model decodes only what the interface specification accepts: frame
  pictures, 4:2:0, 8-bit, full scan range.
- Decoding and encoding share the syntax walker, so a misreading of the
  standard would appear in both and pass the round trip. The syntax was
  checked by reading against the standard, not against a second decoder.
- Dispatcher rejections, length errors and coupling suspension are written
  as expected END records by the generator, not modelled in time. Aborts by
  an enhancement reset (code 7) are not generated.
- The inter-layer store is modelled as a dictionary, so waits and releases
  between base and enhancement engines are not modelled.
