Iwerne-CABAC interface
======================

Iwerne-CABAC decodes H.264 CABAC slice data into syntax elements. The host
parses slice headers, computes the initial context states and sends each
slice as one command on the bitstream port. Three engines decode slices in
parallel and the output packer merges their syntax-element records into one
stream. This document specifies what is seen at the ports and in the
registers, fully enough to verify the block from.

All numbers are decimal unless written as 0x hexadecimal. Bit 0 is the least
significant bit. "Core cycle" means one period of ``core_clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 891 MHz
   * - ``fabric_clk``
     - in
     - 1
     - 
     - AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric domain reset, active low
   * - ``enh_rst_n``
     - in
     - 1
     - core_clk
     - enhancement domain reset, active low, synchronous
   * - ``enh_iso_en``
     - in
     - 1
     - core_clk
     - clamps the enhancement domain's outputs to 0 while high
   * - ``bs_valid``
     - in
     - 1
     - core_clk
     - a bitstream beat is offered
   * - ``bs_engine``
     - in
     - 3
     - core_clk
     - engine that the beat is for (0 to 2)
   * - ``bs_last``
     - in
     - 1
     - core_clk
     - last beat of a slice command
   * - ``bs_data``
     - in
     - 128
     - core_clk
     - beat payload
   * - ``bs_ready``
     - out
     - 3
     - core_clk
     - engine e takes a beat in this cycle if ``bs_ready[e]`` is high
   * - ``se_valid``
     - out
     - 1
     - core_clk
     - a syntax-element beat is offered
   * - ``se_engine``
     - out
     - 3
     - core_clk
     - engine whose records the beat holds
   * - ``se_last``
     - out
     - 1
     - core_clk
     - the beat holds the END record of a slice
   * - ``se_data``
     - out
     - 128
     - core_clk
     - four 32-bit records
   * - ``se_ready``
     - in
     - 1
     - core_clk
     - the sink takes the beat in this cycle
   * - ``ref_in_data``, ``ref_in_ctrl``
     - in
     - 256, 16
     - core_clk
     - reference-pixel bus from the memory fabric (west)
   * - ``ref_out_data``, ``ref_out_ctrl``
     - out
     - 256, 16
     - core_clk
     - reference-pixel bus to motion compensation (east), two cycles later
   * - ``ahb_*``
     - 
     - 
     - fabric_clk
     - AHB-Lite slave (``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``,
       ``hwdata[31:0]``, ``hready`` in; ``hrdata[31:0]``, ``hreadyout``,
       ``hresp`` out)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - 
     - scan chains (chain 0 fabric, 1 to 13 core always-on, 14 to 19
       enhancement domain)

Every output is driven by a flop, except ``scan_out[19:14]``, which leave
the enhancement domain through its clamps. Every input lands on a flop
except these, whose logic is timed against the port budgets:

- ``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready`` (to the HREADYOUT and
  response flops), and ``ahb_hsize`` (one gate to the size flag);
- ``bs_valid``, ``bs_engine`` and ``bs_last`` (through up to seven gates to
  the dispatcher's credits, ``bs_ready`` and command state);
- ``ref_in_data`` and ``ref_in_ctrl`` (one gate, the synchronous clear of
  the reference bus's first stage);
- ``se_ready`` (load enable of the syntax-out register);
- ``enh_rst_n`` (through two to four gates to five flops of the top);
- ``enh_iso_en`` (the clamps, and through them ``scan_out[19:14]``).

The engine count is 3 (``ENGINES``). Engines 0 and 1 are base engines (base
layer or base view). Engine 2 is the enhancement engine (SVC enhancement
layer or MVC second view) and sits in the enhancement domain. The only
coupling pair, pair 0, is base engine 0, inter-layer store 0 and enhancement
engine 2. In the register map, bits and registers of engine numbers of 3 and
above do not exist.

Bitstream port
--------------

A beat moves in a cycle with ``bs_valid`` high and ``bs_ready[bs_engine]``
high. ``bs_ready`` is a registered vector that does not depend on
``bs_valid``. A beat offered to an engine whose ready bit is low, or with
``bs_engine`` above 2, is not taken, and the source must hold it or offer
another beat. ``bs_ready[e]`` is low in every cycle in which engine e is
disabled between slices, is in reset, or has its domain isolated.

The dispatcher gives each engine credits for its input buffer, more for
engine 2, whose credit loop crosses the domain boundary ("Iwerne-CABAC
plan", section Credits). An engine never loses a beat that it has taken,
except as stated under Resets.

Slice command
~~~~~~~~~~~~~

A slice command is one descriptor beat, 64 context-image beats and
ceil(``data_bytes``/16) slice-data beats, all for one engine, with ``bs_last``
high on the last slice-data beat and on no other beat.

Descriptor beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - accepted values
   * - 2:0
     - ``slice_type`` (slice_type modulo 5: 0 P, 1 B, 2 I, 3 SP, 4 SI)
     - 0, 1, 2
   * - 8:3
     - ``slice_qp`` (SliceQP_Y)
     - 0 to 51
   * - 10:9
     - ``layer``: 0 base layer or base view, 1 SVC enhancement layer, 2 MVC
       second view
     - 0 on engines 0 and 1; 1 or 2 on engine 2
   * - 23:11
     - ``first_mb`` (first_mb_in_slice)
     - below ``pic_width_mbs`` times 256
   * - 36:24
     - ``mb_count``, the most macroblocks the slice may hold
     - 1 to 8191
   * - 44:37
     - ``pic_width_mbs``
     - 1 to 128
   * - 64:45
     - ``data_bytes``, slice-data bytes as carried, emulation prevention
       bytes included
     - 1 to 1048575
   * - 65
     - ``coupled``: the slice belongs to a coupled access unit
     - 0 or 1; 0 for layer 2
   * - 66
     - ``pair`` (k)
     - 0 when ``coupled`` (pair 0 is the only pair; another value is
       rejected with code 4)
   * - 67
     - ``ratio_2to1``: enhancement to base resolution 2:1 (else 1:1)
     - with 2:1, ``pic_width_mbs`` of an enhancement slice is even
   * - 72:68
     - num_ref_idx_l0_active_minus1
     - 0 to 31
   * - 77:73
     - num_ref_idx_l1_active_minus1
     - 0 to 31
   * - 78
     - transform_8x8_mode_flag
     - 
   * - 79
     - direct_8x8_inference_flag
     - 
   * - 80
     - adaptive_base_mode_flag
     - 0 unless layer 1
   * - 81
     - default_base_mode_flag
     - 0 unless layer 1
   * - 82
     - adaptive_motion_prediction_flag
     - 0 unless layer 1
   * - 83
     - default_motion_prediction_flag
     - 0 unless layer 1
   * - 84
     - adaptive_residual_prediction_flag
     - 0 unless layer 1
   * - 85
     - default_residual_prediction_flag
     - 0 unless layer 1
   * - 89:86
     - scan_idx_start
     - 0
   * - 93:90
     - scan_idx_end
     - 15
   * - 94
     - field_pic_flag
     - 0
   * - 95
     - MbaffFrameFlag
     - 0
   * - 97:96
     - chroma_format_idc
     - 1
   * - 100:98
     - bit_depth_luma_minus8
     - 0
   * - 103:101
     - bit_depth_chroma_minus8
     - 0
   * - 104
     - ``au_start``: first slice of its layer in an access unit
     - 
   * - 111:105
     - reserved
     - 0
   * - 119:112
     - ``slice_id``, echoed in the SLICE and END records
     - any
   * - 127:120
     - command code
     - 0xC5

A descriptor with any field outside its accepted values is rejected (see
Errors). Note that SP and SI slices, field pictures, MBAFF, chroma formats
other than 4:2:0, bit depths above 8 and partial scan ranges are all
rejected here.

Context image: beats 1 to 64 hold the 1,024 initial context models in model
address order. Byte j of beat i (bits 8j+7:8j) is model 16(i-1)+j, with
pStateIdx in bits 5:0, valMPS in bit 6 and bit 7 zero. Model address a lies in
context-memory word a/8, slot a mod 8. The host writes the states that the
standard's initialization gives for the slice's cabac_init_idc and SliceQP_Y
at the addresses of the model address map below, and zero elsewhere.

Slice data: the bytes of slice_data(), from the first byte after
cabac_alignment_one_bit, as they stand in the NAL unit. Byte n of the slice
data is in beat 65 + n/16, bits 8(n mod 16)+7 : 8(n mod 16). Bytes past
``data_bytes`` in the last beat are ignored. The engine removes emulation
prevention bytes: a byte 0x03 that follows two bytes 0x00 of the carried
stream, wherever the pattern falls across beats, is dropped and the zero
count restarts. The zero count starts at 0 on the first slice-data byte.

Model address map
~~~~~~~~~~~~~~~~~

Context sets are aligned to context-memory words, after Yi and Park, "High-Speed
H.264/AVC CABAC Decoding", section III-B, Fig. 4(b). Address =
8 x word + slot. ctxIdx is the standard's context index (ITU-T H.264, clause
9.3.3.1). The SVC flags have no ctxIdx below 1024 and are listed by name.

.. list-table::
   :header-rows: 1

   * - word
     - contents (slot: model)
   * - 0
     - mb_type, I slices: slot s is ctxIdx 3+s (s = 0 to 7)
   * - 1
     - mb_skip_flag, P slices: slots 0 to 2 are ctxIdx 11 to 13
   * - 2
     - mb_type, P slices: slots 0 to 6 are ctxIdx 14 to 20
   * - 3
     - sub_mb_type, P slices: slots 0 to 2 are ctxIdx 21 to 23
   * - 4
     - mb_skip_flag, B slices: slots 0 to 2 are ctxIdx 24 to 26
   * - 5, 6
     - mb_type, B slices: ctxIdx 27 to 35 at addresses 40 to 48
   * - 7
     - sub_mb_type, B slices: slots 0 to 3 are ctxIdx 36 to 39
   * - 8
     - mvd, horizontal: slots 0 to 6 are ctxIdx 40 to 46
   * - 9
     - mvd, vertical: slots 0 to 6 are ctxIdx 47 to 53
   * - 10
     - ref_idx: slots 0 to 5 are ctxIdx 54 to 59
   * - 11
     - mb_qp_delta: slots 0 to 3 are ctxIdx 60 to 63
   * - 12
     - intra_chroma_pred_mode: slots 0 to 3 are ctxIdx 64 to 67
   * - 13
     - slot 0 prev_intra_pred_mode_flag (ctxIdx 68), slot 1
       rem_intra_pred_mode (69), slots 4 to 6 transform_size_8x8_flag (399
       to 401)
   * - 14
     - coded_block_pattern, luma: slots 0 to 3 are ctxIdx 73 to 76
   * - 15
     - coded_block_pattern, chroma: slots 0 to 7 are ctxIdx 77 to 84
   * - 16, 17, 18
     - coded_block_flag, ctxIdx 85 to 104 at addresses 128 to 147
       (ctxBlockCat c, ctxIdxInc i at 128 + 4c + i)
   * - 19 to 35
     - significance map of frame-coded blocks, ctxBlockCat 0 to 4 (below)
   * - 36 to 45
     - coeff_abs_level_minus1, ctxBlockCat c: word 36 + 2c holds ctxIdxInc 0
       to 4 in slots 0 to 4, word 37 + 2c holds ctxIdxInc 5 to 9 in slots 0
       to 4 (ctxIdx 227 + ctxBlockCatOffset + ctxIdxInc)
   * - 46, 47
     - significant_coeff_flag, ctxBlockCat 5, frame: ctxIdx 402 to 416 at
       addresses 368 to 382
   * - 48, 49
     - last_significant_coeff_flag, ctxBlockCat 5, frame: ctxIdx 417 to 425
       at addresses 384 to 392
   * - 50, 51
     - coeff_abs_level_minus1, ctxBlockCat 5: ctxIdxInc 0 to 4 in word 50,
       5 to 9 in word 51, slots 0 to 4 (ctxIdx 426 to 435)
   * - 52
     - SVC: slots 0 to 2 base_mode_flag (ctxIdxInc 0 to 2), slot 3
       motion_prediction_flag_l0, slot 4 motion_prediction_flag_l1, slots 5
       and 6 residual_prediction_flag (ctxIdxInc 0 and 1)
   * - 53 to 127
     - unused

Significance map, ctxBlockCat 0 to 4: the block's first word is 19, 23, 27,
31 and 32 for ctxBlockCat 0, 1, 2, 3 and 4. For ctxIdxInc i of
significant_coeff_flag the model is in word first + i/4, slot i mod 4; for
last_significant_coeff_flag in word first + i/4, slot 4 + (i mod 4). The
ctxIdxInc and ctxIdx are the standard's (105 and 166 plus the
ctxBlockCatOffset 0, 15, 29, 44, 47).

The regular-bin contexts of each syntax element follow the standard's
ctxIdxInc rules, clause 9.3.3.1, for frame macroblocks. The SVC flags, whose
rules stand in Annex G of the standard, are decoded with these rules in this
design:

- base_mode_flag: ctxIdxInc = condTermFlagA + condTermFlagB, where
  condTermFlagN is 1 when neighbour N is available, in the slice, and has
  base_mode_flag equal to 1.
- motion_prediction_flag_l0 and _l1: one context each.
- residual_prediction_flag: ctxIdxInc 0 when the co-located base macroblock
  record shows residual, else 1.

Syntax decoded
~~~~~~~~~~~~~~

The engine decodes slice_data() of a frame picture as ITU-T H.264 clause
7.3.4 gives it for CABAC: mb_skip_flag (P and B slices), macroblock_layer()
with mb_pred(), sub_mb_pred(), residual() including 8x8 transform blocks and
I_PCM, and end_of_slice_flag after each macroblock. In an SVC enhancement
slice (layer 1) each macroblock that is not skipped is decoded as follows:

1. base_mode_flag, if adaptive_base_mode_flag, else it takes
   default_base_mode_flag.
2. With base_mode_flag 0: mb_type and mb_pred() or sub_mb_pred() as in the
   base layer, where each partition that uses list X (X = 0, 1) first has
   motion_prediction_flag_lX if adaptive_motion_prediction_flag (otherwise
   it takes default_motion_prediction_flag), and a partition with
   motion_prediction_flag_lX equal to 1 has no ref_idx_lX.
3. With base_mode_flag 1 the macroblock has no mb_type, mb_pred() or
   sub_mb_pred(). It is decoded as I_NxN without prediction modes when the
   co-located base record is intra, else as an inter macroblock whose
   partitions are all 8x8 or larger.
4. residual_prediction_flag, if adaptive_residual_prediction_flag and the
   macroblock is not intra (base_mode_flag 1 with an inter base record
   counts as not intra), else it takes default_residual_prediction_flag.
5. coded_block_pattern, transform_size_8x8_flag, mb_qp_delta and residual()
   as in the base layer.

A skipped macroblock of an enhancement slice is decoded as in the base
layer. A macroblock whose co-located base macroblock is needed
(base_mode_flag or residual_prediction_flag present) reads that record from
inter-layer store k. In an uncoupled layer 1 slice the record is taken as
all zeros (inter, no residual).

Syntax-element records
~~~~~~~~~~~~~~~~~~~~~~

Every record is 32 bits: bits 31:26 ``kind``, 25:16 ``index``, 15:0
``value``. Records of one slice come in decoding order.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - index
     - value
   * - 0x00
     - (empty slot)
     - 0
     - 0
   * - 0x01
     - SLICE
     - bits 2:0 slice_type, bits 4:3 layer
     - bits 7:0 slice_id, bits 13:8 slice_qp
   * - 0x02
     - MB
     - 0
     - CurrMbAddr
   * - 0x03
     - SKIP
     - 0
     - mb_skip_flag (P and B slices, every macroblock)
   * - 0x04
     - MB_TYPE
     - 0
     - mb_type as the standard numbers it for the slice type (P: intra
       types from 5, B: from 23)
   * - 0x05
     - SUB_MB_TYPE
     - mbPartIdx
     - sub_mb_type
   * - 0x06
     - TRANSFORM_8X8
     - 0
     - transform_size_8x8_flag, when present
   * - 0x07
     - PREV_INTRA_FLAG
     - luma4x4BlkIdx or luma8x8BlkIdx
     - prev_intra4x4_pred_mode_flag or prev_intra8x8_pred_mode_flag
   * - 0x08
     - REM_INTRA_MODE
     - as PREV_INTRA_FLAG
     - rem_intra pred mode, 0 to 7 (only when the flag is 0)
   * - 0x09
     - CHROMA_PRED_MODE
     - 0
     - intra_chroma_pred_mode
   * - 0x0A
     - REF_IDX
     - 4 x list + mbPartIdx
     - ref_idx_lX
   * - 0x0B
     - MVD
     - 32 x list + 16 x comp + 4 x mbPartIdx + subMbPartIdx (comp 0
       horizontal)
     - mvd_lX, two's complement
   * - 0x0C
     - CBP
     - 0
     - coded_block_pattern (0 to 47)
   * - 0x0D
     - QP_DELTA
     - 0
     - mb_qp_delta, two's complement
   * - 0x0E
     - BLOCK
     - 128 x ctxBlockCat + 64 x iCbCr + block index
     - number of nonzero coefficients (0 when coded_block_flag is 0)
   * - 0x0F
     - COEFF
     - coefficient index i of coeffLevel[i] in the standard's
       residual_block() (for ctxBlockCat 1 and 4, index 0 is the first AC
       coefficient)
     - coefficient level, two's complement
   * - 0x10
     - PCM
     - sample pair n (0 to 191)
     - bits 7:0 sample 2n, bits 15:8 sample 2n+1
   * - 0x11
     - BASE_MODE
     - 0
     - base_mode_flag (layer 1, decoded or inferred)
   * - 0x12
     - MOTION_PRED
     - 4 x list + mbPartIdx
     - motion_prediction_flag_lX (layer 1, decoded or inferred)
   * - 0x13
     - RESIDUAL_PRED
     - 0
     - residual_prediction_flag (layer 1, decoded or inferred)
   * - 0x14
     - END
     - 0
     - bits 3:0 status (0 normal end, else the error code), bits 15:8
       slice_id

For every residual block that residual() visits, one BLOCK record is
followed by a COEFF record for each nonzero coefficient, highest scanning
position first. The block index is luma4x4BlkIdx for ctxBlockCat 1 and 2,
luma8x8BlkIdx for ctxBlockCat 5, the chroma 4x4 block for ctxBlockCat 4, and
0 for ctxBlockCat 0 and 3. A block whose coded_block_pattern bit is 0 is not
visited. A luma 8x8 block of an I_NxN or inter macroblock with
transform_size_8x8_flag is one ctxBlockCat 5 block.

A slice produces: SLICE, then for each macroblock MB, SKIP (P and B), and the
macroblock's records, and finally END. A slice that is rejected or fails
produces only END with its error code (the SLICE and MB records already sent
stay sent).

Syntax-out port
---------------

A beat moves in a cycle with ``se_valid`` and ``se_ready`` high. Record slot r
of a beat is in bits 32r+31:32r. A beat holds records of one engine,
``se_engine``, in order from slot 0. An engine's records are sent in beats of
four, except that the beat holding an END record may have empty slots after
it, and ``se_last`` marks it. An END record is always the last record of its
beat, and every slot after it is empty (0). The packer serves engines with a
full beat or an END record round-robin, so the order of beats between engines
is free, and the order within one engine is its decoding order. ``se_valid`` and the beat
stay stable until taken.

Reference-pixel bus
-------------------

``ref_out_data`` and ``ref_out_ctrl`` equal ``ref_in_data`` and
``ref_in_ctrl`` of two core cycles earlier. The bus is always on and ignores
every reset but ``core_rst_n``, which clears both stages.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:2]`` and accepts only 32-bit
accesses (``ahb_hsize`` = 2). An access to an address outside the table, or of
another size, gets a two-cycle ERROR response and has no effect. BUSY
transfers and ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are taken but
change nothing. Every access inserts wait states until the core domain has
answered.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x43414201
     - block identifier and version
   * - 0x004
     - ENGINE_ENABLE
     - RW
     - 0x7
     - bit e enables engine e
   * - 0x008
     - COUPLING_ENABLE
     - RW
     - 0x0
     - bit 0 enables coupling of pair 0
   * - 0x00C
     - STATUS
     - RO
     - 
     - bits 2:0 busy, bits 6:4 error pending, bit 8 coupling of pair 0
       suspended, bit 10 enhancement domain in reset or isolated, bits
       14:12 command held
   * - 0x010
     - ERROR_CLEAR
     - WO
     - 
     - writing 1 to bit e clears engine e's error pending bit and the whole
       of ERROR_CODE[e], slice_id included
   * - 0x014
     - COUNTER_CLEAR
     - WO
     - 
     - writing 1 to bit e clears engine e's bin and busy counters
   * - 0x020 + 4e (e = 0 to 2)
     - ERROR_CODE[e]
     - RO
     - 0
     - bits 3:0 code of the first error since the last clear, bits 15:8 its
       slice_id
   * - 0x040 + 8e (e = 0 to 2)
     - BIN_COUNT[e]
     - RO
     - 0
     - bins decoded by engine e, wrapping at 2^32
   * - 0x044 + 8e (e = 0 to 2)
     - BUSY_COUNT[e]
     - RO
     - 0
     - core cycles in which engine e held a slice, wrapping at 2^32

Reads of WO registers return 0. Writes to RO registers are ignored and
answered OKAY.

The busy bit of engine e in STATUS is set from the start of a slice until
the engine has passed the slice's END record to the output packer, and stays
set if the engine has started its next slice by then. BUSY_COUNT[e] counts
the core cycles in which the bit is set. Of each engine's records, the
packer holds at most the beat on the syntax-out port, the beat being
assembled and eight more records, so the bit can fall while the last
records of a slice still wait for the sink. While the sink holds back, the
bit stays set as long as an END record of a slice that the engine has taken
lies beyond those two beats and eight records.

The command-held bit of engine e (bit 12 + e) is set from the cycle after
the first beat of a command for engine e is taken until the output packer
has put that command's END record into a syntax-out beat. It covers a
command that waits behind the slice being decoded, which the busy bit does
not, and a rejected command until its END record.

Same-cycle outcomes:

- When an error and an ERROR_CLEAR of the same engine fall in one core
  cycle, the error is recorded, so the pending bit stays set with the new
  code.
- When a counter increment and a COUNTER_CLEAR of it fall in one core cycle,
  the counter reads 1 afterwards, because the clear applies to the value
  before that cycle's increment.
- When ENGINE_ENABLE is written to 0 while the engine decodes, the engine
  finishes every slice command that the block has already taken, including
  one that waits behind the current slice. The block takes the remaining
  beats of a command whose first beat it has taken, and then no beat for
  the engine until it is enabled again.
- When COUPLING_ENABLE is written while a coupled access unit is decoding,
  the new value takes effect at the next descriptor of pair k.

Errors
------

.. list-table::
   :header-rows: 1

   * - code
     - cause
     - detected by
   * - 1
     - command code is not 0xC5
     - dispatcher
   * - 2
     - a descriptor field outside its accepted values
     - dispatcher
   * - 3
     - layer does not match the engine
     - dispatcher
   * - 4
     - coupled slice on an engine other than its pair's (every coupled
       slice on engine 1, or naming pair 1), or a coupled
       enhancement slice while the pair's COUPLING_ENABLE bit is clear or
       its coupling is suspended, or a coupled enhancement slice without
       ``au_start`` while no coupled access unit of the pair is open
     - dispatcher
   * - 5
     - ``bs_last`` not on the beat that ``data_bytes`` gives
     - dispatcher
   * - 6
     - the slice data do not decode: a value outside its range, data
       exhausted, or ``mb_count`` reached without end_of_slice_flag
     - engine
   * - 7
     - slice aborted by an enhancement domain reset or isolation
     - packer

The dispatcher checks a descriptor in the order of the codes and reports
the first that applies. Engine-independent fields come under code 2,
including ``layer`` 3, ``coupled`` with layer 2, ``data_bytes`` of 0 and an odd
``pic_width_mbs`` in a layer 1 slice with ``ratio_2to1``. The ratio bit is
ignored on layers 0 and 2. A coupled base slice is never rejected for
disabled or suspended coupling: it is decoded uncoupled.

The engine stops a slice with code 6 at the first of these points:

- a bit is needed past the last slice-data byte;
- ref_idx_lX exceeds num_ref_idx_lX_active_minus1, at the bin that makes it
  too large;
- mb_qp_delta outside -26 to 25;
- an mvd or a coefficient level outside -32768 to 32767 (at the 13th or 16th
  one-bin of its Exp-Golomb prefix, else after its sign);
- end_of_slice_flag 0 on the macroblock that reaches ``mb_count``.

Every element completed before that point keeps its record. A BLOCK record is
complete once its significance map is decoded, so an error in a coefficient
level keeps it and the COEFF records before that level.
When a bit is needed past the last byte, the element in error is the one
whose bin or I_PCM sample needs it. A PCM record is sent for each sample pair
read in full. The nine bits that start the decoding engine are needed before
the slice's first MB record, and after I_PCM samples they belong to the
end_of_slice_flag that follows.

``bs_last`` on the descriptor or an image beat, and a ``bs_last`` later than
the beat that ``data_bytes`` gives, end the slice with code 5 even if the data
decoded, and code 5 then replaces a code 6 found earlier in the slice. The
engine therefore sends the END record only after it has taken the beat that
``data_bytes`` gives, or an earlier beat with ``bs_last``. Bytes within
``data_bytes`` after the slice's end are ignored.

A rejected slice command is taken beat by beat through its ``bs_last`` and
dropped. Errors 1 to 4 are found at the descriptor. For error 5 the engine
has already started, so the dispatcher ends the command at the first beat
with ``bs_last`` (or at the beat that should have had it, dropping beats up
to the next ``bs_last``) and the engine ends the slice with error 5. In every
case the slice ends with exactly one END record carrying the code, the code
and slice_id are latched in ERROR_CODE[e] if none is pending, and the next
beat for that engine is taken as a descriptor.

Inter-layer coupling
--------------------

A coupled access unit sends every coupled base slice to engine 0 and every
coupled enhancement slice to engine 2 (pair k = 0). Base engine k writes one record per
macroblock to store k, and the enhancement engine waits for the record of the
co-located base macroblock before it decodes the syntax element that needs
it. Base engine k waits before it overwrites a record that a later
enhancement macroblock still needs. With 2:1, base row j is released only
after enhancement row 2j+1 has finished. Coupling of pair k is in use for a
slice only when COUPLING_ENABLE bit k is set, the descriptor says
``coupled``, and the pair is not suspended. The base engine never waits on
the store otherwise, nor while the enhancement domain is in reset or
isolated.

Coupling of pair k is suspended when the enhancement domain is reset or
isolated while the core domain runs, or when a coupled enhancement slice of
pair k is rejected or aborted. The first holds in every core cycle after the
core domain leaves reset in which ``enh_rst_n`` is low or ``enh_iso_en`` is
high, so the pair is also suspended when the enhancement domain leaves reset
after the core domain at power-up. While it is suspended, coupled base slices of pair k are decoded
uncoupled and coupled enhancement slices of pair k are rejected with code 4.
The suspension ends at the next coupled base slice of pair k with
``au_start`` set, which starts a new access unit with cleared counters. That
base slice is held until the enhancement engine has retired every earlier
command, or holds only the first slice of the new access unit, because the
slice it was decoding would otherwise read the new access unit's store. A
coupled enhancement slice with ``au_start`` that is taken while such a base
slice is held is not rejected, unless an enhancement start was refused during
the suspension (below): it is held too and belongs to the new access unit. A
core reset clears the suspension.

An access unit of pair k opens when a coupled base slice with ``au_start``
is taken while coupling is in use, and stays open until the next such
slice, a suspension or a core reset. Its enhancement side begins with the
first coupled enhancement slice that is forwarded for it, with or without
``au_start``. While coupling is in use, the dispatcher keeps the two layers
of an access unit in step:

- A coupled enhancement slice with ``au_start`` starts the enhancement side
  of the open access unit if that side has not begun, and else of the next
  access unit. It is held (its ``bs_ready`` bit stays low after its
  descriptor) until the base engine has started the access unit that it
  starts.
- A coupled enhancement slice without ``au_start`` belongs to the open
  access unit and is held until the base engine has started that unit. While
  no coupled access unit is open it is rejected with code 4.
- A coupled base slice with ``au_start`` is held until the base engine has
  started the open access unit and its enhancement side has begun, and the
  enhancement engine has retired every earlier command and holds the
  descriptor of the next access unit's enhancement start. Every coupled
  access unit must therefore hold at least one coupled enhancement slice,
  and the source must keep offering beats to both engines. An access unit
  without enhancement slices is sent uncoupled.
- Any rejected coupled enhancement descriptor suspends the pair, whatever
  its code, except in an access unit that is decoded without coupling
  (below).

A coupled enhancement slice with ``au_start`` that is rejected with code 4
while the pair is suspended and its COUPLING_ENABLE bit is set is the
enhancement start of the next access unit of pair k: the one whose coupled
base slice with ``au_start`` the dispatcher takes next, however many times
the enhancement domain is reset or isolated before it. If that base slice is
taken while the enhancement domain is still in reset or isolated, it is
decoded uncoupled, as every base slice then is, and the pair stays suspended
until the next one. If it ends the suspension, that access unit is decoded
without coupling, because its base engine would otherwise wait for
enhancement macroblocks that never come, and its enhancement layer is not
decoded:

- Its base slices are decoded uncoupled, and it opens no coupled access
  unit. The next coupled base slice with ``au_start`` opens one, and is not
  held.
- Its coupled enhancement slices without ``au_start`` are rejected with
  code 4 and leave the pair as it is.
- A coupled enhancement slice with ``au_start`` that is taken after its
  first base slice has left the dispatcher starts the next access unit, and
  is held until the base engine has started that unit. The dispatcher cannot
  tell such a slice from a second copy of the refused start, so the source
  must not send the refused start again.

The SVC elements of a layer 1 macroblock come in this order: all
motion_prediction_flag_l0, then all motion_prediction_flag_l1, after the
sub_mb_type elements and before any ref_idx. A MOTION_PRED record is sent
for each partition that uses the list, decoded or inferred, and none for
direct partitions, intra or base-mode macroblocks. A RESIDUAL_PRED record is
sent for every layer 1 macroblock that is not skipped and not I_PCM (an intra
macroblock carries default_residual_prediction_flag). With
base_mode_flag 1, transform_size_8x8_flag follows coded_block_pattern when
CodedBlockPatternLuma is above 0 and transform_8x8_mode_flag is set.

As a neighbour for context selection, a base-mode macroblock with an intra
base record counts as I_NxN with intra_chroma_pred_mode 0, and one with an
inter base record as an inter macroblock that is neither skipped nor direct,
with reference index 0 and mvd 0. A partition with motion_prediction_flag 1
counts as reference index 0.

.. list-table:: Inter-layer record (64 bits)
   :header-rows: 1

   * - bits
     - contents
   * - 5:0
     - mb_type (0 for a skipped macroblock)
   * - 7:6
     - slice class (0 P, 1 B, 2 I)
   * - 8
     - skip
   * - 9
     - intra (I_PCM included)
   * - 10
     - I_PCM
   * - 16:11
     - coded_block_pattern (implied by mb_type for Intra_16x16, 0 for I_PCM)
   * - 17
     - transform_size_8x8_flag
   * - 18
     - residual, set when some coefficient is nonzero or
       coded_block_pattern is not 0 (0 for I_PCM)
   * - 19
     - base_mode_flag (0 in base records)
   * - 20
     - residual_prediction_flag (0 in base records)
   * - 21, 22
     - any motion_prediction_flag_l0, any motion_prediction_flag_l1 (0 in
       base records)
   * - 35:23
     - macroblock address modulo 8192
   * - 63:36
     - zero

The store is read and written through one port. When a base write and an
enhancement read fall in the same cycle, the write is done first and the
read one cycle later, so the read always returns the newest record.

Resets
------

- ``core_rst_n`` resets the whole core domain: engines, dispatcher, packer,
  registers and the reference bus. While it is asserted, and until its
  synchronizer has released the domain, ``bs_ready`` and ``se_valid`` are 0.
  Every AHB access whose address phase falls while the bridge sees the core
  domain in reset gets an ERROR response. The bridge sees the core's reset
  through a two-flop synchronizer on ``fabric_clk``, so an access in the last
  two fabric cycles of a reset can instead be held with wait states and
  served after the reset ends. A write answered ERROR because of a core
  reset shorter than two fabric cycles may have been done once in the core,
  and is never done twice. An access whose address phase came before the
  reset ends either with the response that the core gave it (the register's
  value and OKAY for a read, OKAY for a write, ERROR at an unmapped address)
  or with ERROR. A read answered OKAY always returns the value that the core
  read, and a write is done in the core at most once, however it is
  answered. Every access is answered. Beats and records in flight are lost.
  After release, the first beat for each engine is a descriptor.
- ``fabric_rst_n`` resets the AHB slave side only. An access in flight when
  it is asserted is answered ERROR if its data phase is still open, and a
  write that the core has already seen completes in the core exactly once.
  Core-side registers keep their values.
- ``enh_rst_n`` low resets engine 2 and the inter-layer controller.
  ``bs_ready[2]`` is 0 from the cycle after ``enh_rst_n``
  is sampled low until the reset has ended and the credits are restored.
  Every command of engine 2 that the block has taken and whose END record
  has not reached the packer ends with one END record with code 7, a
  command that waits behind the current slice included. The dispatcher
  drops the remaining beats of an open command through ``bs_last`` before
  it takes a descriptor, the packer drops partial records of the aborted
  slice, and coupling of the engine's pair is suspended.
- ``enh_iso_en`` high forces every output of the enhancement domain to 0
  and acts on the always-on side as an enhancement reset does.

An access in the first cycle after any reset ends is served normally.

With ``test_mode`` at 1, ``core_rst_n`` and ``fabric_rst_n`` drive the
registers of their domains directly, without the two edges of their
synchronizers, so each domain leaves reset at the first rising edge of its
clock after the port is released. After a core reset ``bs_ready`` therefore
rises two ``core_clk`` edges earlier than with ``test_mode`` at 0.

Enhancement power sequence
--------------------------

Power-down: software clears ENGINE_ENABLE bit 2 and waits until STATUS
shows engine 2 idle and holding no command (bits 2 and 14 clear), the power controller raises ``enh_iso_en``,
then lowers ``enh_rst_n``, and the regulator switches the rail off.
Power-up: the rail is switched on, ``enh_rst_n`` is held low for at least 16
core cycles after the rail is good, ``enh_iso_en`` falls, ``enh_rst_n`` rises,
and software sets the enable bits.

Four-engine build
-----------------

The same RTL builds with four engines when ``CABAC_ENGINES`` is defined as
4. Engines 0 and 1 stay the base engines, and engines 2 and 3 are
enhancement engines in the enhancement domain. Pair k is base engine k,
inter-layer store k and enhancement engine k+2, for k = 0 and 1, and the
``pair`` bit of a coupled descriptor names the pair of its engine. Each pair
keeps its own access units, holds and suspension, so both can decode
coupled access units at the same time. The two enhancement engines share
one beat stage into the domain, so together they take at most one beat a
cycle. Everything else in this document holds, with these changes:

.. list-table::
   :header-rows: 1

   * - item
     - three engines
     - four engines
   * - ``bs_engine`` taken
     - 0 to 2
     - 0 to 3
   * - ``bs_ready``
     - 3 bits
     - 4 bits
   * - ``scan_in``, ``scan_out``
     - 20, chains 14 to 19 in the enhancement domain
     - 26, chains 14 to 25 in the enhancement domain
   * - ``layer`` accepted
     - 1 or 2 on engine 2
     - 1 or 2 on engines 2 and 3
   * - ``pair`` of a coupled descriptor
     - 0
     - 0 on engines 0 and 2, 1 on engines 1 and 3
   * - ENGINE_ENABLE reset
     - 0x7
     - 0xF
   * - COUPLING_ENABLE
     - bit 0, pair 0
     - bits 1:0, bit k for pair k
   * - STATUS
     - bits 2:0 busy, 6:4 error pending, bit 8 pair 0 suspended, 14:12
       command held
     - bits 3:0 busy, 7:4 error pending, bits 9:8 pair k suspended, 15:12
       command held
   * - ERROR_CODE[e], BIN_COUNT[e], BUSY_COUNT[e]
     - e = 0 to 2
     - e = 0 to 3
   * - bits and registers that do not exist
     - engine numbers 3 and above
     - engine numbers 4 and above
   * - error 4 for the pair
     - every coupled slice on engine 1, or naming pair 1
     - a coupled slice whose ``pair`` bit is not its engine's pair

An enhancement reset or isolation resets engines 2 and 3 and both
inter-layer controllers, aborts the open commands of both engines and
suspends both pairs, and ``bs_ready[3:2]`` is 0 while it lasts. Before
power-down, software clears ENGINE_ENABLE bits 2 and 3 and waits until
STATUS shows both engines idle and holding no command (bits 3:2 and
15:14 clear).
