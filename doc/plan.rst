Iwerne-CABAC plan
=================

Iwerne-CABAC is the CABAC entropy decoder of a scalable and multiview H.264
decoder SoC. The host parses slice headers and sends each slice as one
command of 128-bit beats. Three engines decode slices in parallel into
syntax-element records, and an output packer merges the records into one
128-bit stream tagged by engine. Engines 0 and 1 decode the base layer or base
view. Engine 2 decodes the SVC enhancement layer or the MVC second view and
sits, with its memories and the inter-layer store, on a switched supply in
the north of the block. The block is built in ASAP7 at 891 MHz.

The ports, registers, record formats and error behaviour are specified in the
interface specification ("Iwerne-CABAC interface"). This note gives the
structure, the clocking, the floorplan and the budgets behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - supply
   * - top
     - ``iwerne_cabac``
     - engines 0 and 1 with their memories, dispatcher, packer, register
       file, AHB bridge, reference-bus stages, isolation clamps, the
       ``cabac_enh`` instance ``u_enh``
     - VDD
   * - partition
     - ``cabac_enh``
     - engine 2 with its memories, the inter-layer store and
       ``cabac_il_ctrl``
     - VDD_ENH

``cabac_enh`` is hardened on its own and placed as one macro at the top. It
holds no always-on cell. Every output of the partition is a flop output and
every data input lands on a flop inside it, so a crossing of the domain
boundary is one flop-to-flop path with a clamp on the always-on side.

The engine count is ``ENGINES`` in ``cabac_pkg``. Base engines are
(``ENGINES``\ +1)/2 and enhancement engines the rest, so the base layer keeps
at least half. Enhancement engine k is paired with base engine k.

Four engines were planned. The first synthesis of the full RTL gave 44,832
cells at the top (two base engines and the shared units) and 39,151 in the
partition (two enhancement engines), 83,983 in all. One engine is about
17,000 to 19,500 cells, against about 10,000 in the plan. Three engines give
about 64,800 cells and five about 101,000, so ``ENGINES`` is 3, the count
nearest the planned 48,000 cells (run record "First synthesis and the engine
count"). The block then has one coupling pair and seven SRAMs.

Engine
------

Each engine is ``cabac_engine`` with a parameter that selects a base or an
enhancement engine. It contains:

- ``cabac_in_fifo``: the input buffer, as deep as the engine's credits (see
  Credits).
- ``cabac_aligner``: removes emulation prevention bytes and keeps a bit
  window ahead of the arithmetic decoder, so that a renormalization of up to
  seven bits never waits for a beat.
- ``cabac_bin_pipe``: the two-stage bin pipeline with the context model
  reservoir and the context memory (``cabac_ctx_ram``).
- ``cabac_arith_dec``: regular, bypass and terminate decoding.
- ``cabac_ctx_select``, ``cabac_debin``, ``cabac_mb_parser``: context
  selection, de-binarization and the macroblock-layer syntax flow.
- ``cabac_se_predict``: the syntax-element type predictor.
- ``cabac_neighbor``: left-neighbour registers and the top-neighbour store
  (``cabac_nb_ram``).
- ``cabac_se_format``: the 32-bit records for the packer.

Bin pipeline
~~~~~~~~~~~~

Stage 1 reads a 64-bit word of eight context models from the context memory
while the context increment is computed. Stage 2 picks the model from the
reservoir, decodes the bin and writes the updated model back into the
reservoir. This follows Yi and Park, "High-Speed H.264/AVC CABAC Decoding",
sections III-A and III-B. The context memory uses a word-aligned layout
(ibid., Fig. 4(b)), given in the interface specification as the model address
map. Significant and last flags of one scanning position share a word, so the
significance map runs at one bin a cycle with the next word fetched ahead.

Two timing rules drive the engine:

- The regular-bin loop (range, offset, bin decision, renormalization and
  context update) closes in one cycle. The requests into it come straight
  from flops, and the decoded bin only selects among next states that were
  computed in parallel.
- A syntax-element switch reaches the next element's first bin within the
  switch limit below, context read included.

Each engine carries a simulation monitor that measures these latencies in
every run. We count cycles between decoded bins, so two bins in consecutive
cycles are one cycle apart. An element ends at the bin after which the
parser pushes a record, takes a step without a bin, or shows another element
or block position. The measures are:

- Switch: from the last bin of an element to the first bin of the next one,
  at most 4 cycles.
- Significance map: from a significant or last flag to the next significant
  or last flag of the same block, at most 1 cycle.
- Misprediction: after a skip, coded block or base mode flag whose next
  element reads the word of the predictor's second hint, the cycles in which
  that element's first bin is requested but not decoded, counted from the
  third cycle after the flag came into view, at most 1. The third cycle is
  the first in which the predicted word could be used.

Wait cycles are left out of every measure and counted apart. A cycle is a
wait when the record buffer has no room, when a bin is requested and not
decoded because the aligner's bit window lacks the bits it needs, when a
read of the inter-layer store is outstanding, or when the store holds the
base engine with a macroblock record still to be written. A measure is
dropped when the slice starts or ends, or when I_PCM samples are read
within it.

Inferred records count in the switch, so they must not each take a parser
step between two decoded elements. The parser puts all inferred
motion_prediction_flags of a macroblock into one entry of the record
buffer, which sends a MOTION_PRED record for each partition in it. A
base-mode macroblock takes its intra flags from the base record in the
step that starts residual_prediction_flag or sends its inferred record,
and in an uncoupled slice an inferred base_mode_flag of 1 starts
residual_prediction_flag in the step that sends its record.

The predictor follows Son and Park, "Prediction-based Real-time CABAC Decoder
for High Definition H.264/AVC", sections III-C and IV. A table serves branches
that depend on the element type alone, and an MPS-based two-bit predictor
serves flag branches. The predictor also reads the context word of the branch
it did not predict, in the cycle after the predicted one, so a mispredicted
flag costs one cycle and not two. A hinted word can be used from the third
cycle after its element came into view, which is too late for the element
after a one-bin flag. The last motion item of a macroblock therefore names the
words of residual_prediction_flag and coded_block_pattern, and the last level
of a block names those of the next block's coded_block_flag and significance
map. An unread word of the second hint gives way only to the hints of a cycle
that decoded a bin, because the hints move on to the waiting element while a
request is held, for example by a full record buffer. While no request is
shown, such a word is also read ahead of a predicted word named in a cycle
without a bin, since it may be the waiting element's own word.

When a descriptor is accepted, the reservoir is invalidated without
write-back and the context image load has sole use of the write port. The
load takes 128 write cycles. A fetch of a word that is dirty in the
reservoir or being written back takes the newest data by bypass, since the
two-port memory gives no defined read data when one address is read and
written in the same cycle.

Top-neighbour store
~~~~~~~~~~~~~~~~~~~

Each engine keeps two 64-bit words per macroblock column in a 256x64 store,
for pictures up to 128 macroblocks (2048 pixels) wide. The record holds what
the context rules of the next macroblock row need (macroblock type class,
skip, coded block pattern, coded block flags, transform size, intra chroma
mode, reference indices above zero and absolute motion vector differences of
the bottom row). A skipped macroblock reads and writes the store at most once
each way.

Inter-layer coupling
~~~~~~~~~~~~~~~~~~~~

Coupling works by access unit on a fixed pair: base engine 0, inter-layer
store 0 and enhancement engine 2. The base engine writes one 64-bit record
per macroblock, and the enhancement engine reads the co-located record for
base_mode_flag and residual_prediction_flag. The store is a ring of 256
records indexed by base macroblock address. ``cabac_il_ctrl`` stalls the
enhancement engine until its record is written and holds the base engine
before it overwrites a record that is still needed, releasing base rows as
the interface specification gives ("Iwerne-CABAC interface", section
Inter-layer coupling). A ring of 256 records covers two base rows at the
largest widths (128 macroblocks at 1:1, 64 at 2:1), so neither side waits in
steady state.

Coupling is suspended on the events that the same section lists, so the base
engine never waits on a record that nobody will read.

Shared units
------------

- ``cabac_dispatch`` routes beats by ``bs_engine``, keeps a credit counter for
  each input buffer, checks descriptors and lengths, and rejects bad slice
  commands.
- ``cabac_packer`` holds the records of each engine and sends a beat of four
  records, or the beat with an END record, round-robin over engines.
- ``cabac_ahb_bridge`` (fabric clock) and ``cabac_regs`` (core clock) form the
  AHB-Lite slave. Accesses cross by a four-phase request and acknowledge
  through ``cabac_sync2``.
- ``cabac_refbus_pipe`` holds the two stages of the reference-pixel bus,
  stage A at the west edge and stage B at the east edge.
- ``cabac_iso_clamp`` places one AND gate per partition output, enabled by
  ``enh_iso_en`` AND NOT ``test_mode``.

SRAMs, clock gates, synchronizers and clamps are used only through their
wrappers (``cabac_ctx_ram``, ``cabac_nb_ram``, ``cabac_il_ram``,
``cabac_clock_gate``, ``cabac_sync2``, ``cabac_reset_sync``,
``cabac_iso_clamp``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
     - use
   * - context memory
     - fakeregfile_128x64, one read and one write port
     - 3
     - 8.36 x 33.6
     - 1,024 context models of one engine, eight a word
   * - top-neighbour store
     - fakeram_256x64
     - 3
     - 16.72 x 42.0
     - two words per macroblock column
   * - inter-layer store
     - fakeram_256x64
     - 1
     - 16.72 x 42.0
     - one record per base macroblock of pair 0, a ring of 256

The macros have abstract views with typical timing only, so every timing and
power figure that involves them is an estimate. Their pins are all on the
west edge on M4. The project's own simulation models follow the LEF pins and
return unknown data for a read that meets a write of the same address.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 1.122 ns (891 MHz, 1.5 times the 594 MHz pixel clock)
     - everything but the AHB slave side
   * - ``fabric_clk``
     - 2.500 ns (400 MHz)
     - ``cabac_ahb_bridge`` slave side

The two clocks are asynchronous. The only crossings are the request and
acknowledge of the register handshake, the core reset state seen by the
bridge, and the address, data and read data, which are held stable while the
handshake is up. Each crossing is a two-flop synchronizer or a held bus, and
is bounded by a maximum delay ("Timing exceptions").

``core_rst_n`` and ``fabric_rst_n`` are asynchronous at the ports. Each is
synchronized by ``cabac_reset_sync`` (asynchronous assertion, synchronous
release) and then used as a synchronous reset, because no ASAP7 scan flop has
a reset pin. ``enh_rst_n`` is synchronous to ``core_clk``. It reaches flops of
the top through a few gates and resets the partition together with the core
reset.
``cabac_clock_gate`` ORs its domain's reset into the enable, so every gated
flop is clocked while its reset is asserted.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``scan_en`` 0, ``test_mode`` 0
     - core 1.122 ns, fabric 2.5 ns
   * - ``func_enh_off``
     - as ``func``, ``enh_iso_en`` 1, ``enh_rst_n`` 0
     - as ``func``
   * - ``scan_shift``
     - ``scan_en`` 1, ``test_mode`` 1, ``enh_iso_en`` 0
     - both 10 ns

Scan and clock gating
---------------------

Every flop except those of the reset synchronizers is a scan flop. Chains
stay within one clock domain and one power domain, numbered as the port
table of the interface specification gives them, and the partition's six
chains leave through its own scan ports. No chain is longer
than 1,000 flops. Scan ports stand in the RTL with their outputs tied low
until the flow stitches them. The clamps are open in test mode, so the
partition's chains shift through them.

Floorplan
---------

The outline is about 1.6:1, wider east to west, and sized for 53%
utilization of the standard cells and SRAMs of both levels over the core.

::

   north +--------------------------------------------------------------+
         | cabac_enh (VDD_ENH)                                          |
         | [nb2][ctx2]          engine 2           [IL0]                |
         +---------------------- clamp row (VDD) -----------------------+
    west | ref stage A ===== reference bus, M4 and M6 ===== ref stage B | east
    ref  |                                              packer          | ref, se
         | [nb0][ctx0] engine 0  dispatcher  regs, bridge  engine 1 [ctx1][nb1]
   south +--------------------------------------------------------------+
           bs_*, ahb_*, enh_*, clocks, resets, scan

- The partition takes a band across the north, as tall as its share of the
  cell and memory area (about a third with one engine), with its pins on
  its south edge, facing the clamp row and the always-on logic.
- Each engine's two memories stand side by side at the nearest west or east
  edge. The top-neighbour store is against the edge and the context memory
  inboard of it, about 4 um clear, with its pins facing the engine. Stacked,
  the two macros need 75.6 um against a half edge of about 59.5 um, and the
  other order would leave the context memory's 210 pins facing the back of
  the neighbour store.
- The inter-layer store stands on the partition's south side, close to
  both engines of its pair.
- The reference bus pins sit at the middle of the west and east edges. Its
  272 wires run east on M4 and M6 across the band between the partition and
  the base engines.
- The syntax-out pins sit on the east edge beside the bus, with the packer
  next to them. The 406 east pins need about 11 um at one track a pin on M4
  and M6.
- Bitstream in, AHB-Lite, power control, clocks, resets and scan are on the
  south edge.
- Long routes (dispatcher to engine 2, engine 2 to the packer) have a
  register stage on each side of the domain boundary.
- Signals use M2 to M7 at the top and M2 to M6 in the partition, with M1
  for pin access only. M8 and M9 carry power only.

Budgets
-------

Throughput
~~~~~~~~~~

Three engines at 891 MHz and 1.3 cycles per bin give 2.06 Gbin/s (four
would give 2.74). Each engine must average at most 1.3 cycles per bin on the
sustained workload of I, P and B slices, measured by the testbench's
workload run.

Credits
~~~~~~~

A base engine's credit loop is two cycles each way (port flop to the input
buffer, then the pop flop back to ``bs_ready``), so four credits keep a
base engine at full rate. An enhancement engine's loop adds the flop before
the domain boundary and the landing flop inside it in each direction, about
eight cycles in all, so it has eight credits and an eight-beat buffer.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - outside
     - left inside (of the period, less uncertainty)
     - path inside
   * - bitstream in
     - 450 ps
     - 638 ps
     - south pins to the dispatcher's port flops
   * - syntax out
     - 500 ps
     - 588 ps
     - packer flops to the east pins, and ``se_ready`` to the load enable
   * - reference bus
     - 560 ps
     - 528 ps
     - west pins to stage A, stage B to the east pins
   * - AHB-Lite in
     - 1.0 ns
     - 1.425 ns
     - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready`` through a few gates to
       HREADYOUT
   * - AHB-Lite out
     - 1.1 ns
     - 1.325 ns
     - bridge flops to the south pins
   * - power control
     - 450 ps
     - 638 ps
     - ``enh_rst_n`` to its port flop, ``enh_iso_en`` through the clamp
       buffer tree

The crossing between the reference-bus stages has a whole cycle for about
the width of the block.

IR drop
~~~~~~~

The limit is 3% on each rail at 1.25 times the peak-workload power. Static
drop is linear in current, so that is 2.4% at the workload's own power, which
is what sign-off computes. The drops of the two levels add, so we share it
as 2.0% for the top (bumps to cells and to the partition's supply pins) and
0.4% for the partition (its pins to its cells).

Each rail's bumps are 50 um apart. A single feed point per bump would read
about 3.3% over the partition at its power density, about 2 W/mm2, so each
bump is given to sign-off as feed points along the M9 straps of its net
under its 16 um pad, two or three straps a pad at the pitch of the power grid
("Physical flow", section Power grid). For IR analysis each 256x64 macro
counts 3 mW and each 128x64 macro 2 mW.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - setup
     - SS, 0.63 V, 100 C, 5% OCV, uncertainty 34 ps (core) and 75 ps
       (fabric)
   * - hold
     - SS and FF, uncertainty 10 ps
   * - SLVT
     - at most 28% of cells

Four-engine derivative
----------------------

Three engines give 2.15 Gbin/s and seven SRAMs, short of the specification's
throughput of about 2.7 Gbin/s and its ten SRAMs. The derivative builds the
same RTL with four engines (``CABAC_ENGINES`` defined as 4) on its own
outline, as a second product of the block. The three-engine product stays as
released, and its synthesized netlists do not change.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - supply
   * - ``iwerne_cabac_x4``
     - ``iwerne_cabac``
     - engines 0 and 1 and every shared unit, as at three engines, sized for
       four
     - VDD
   * - ``cabac_enh_x4``
     - ``cabac_enh``
     - engines 2 and 3 with their four memories, both inter-layer stores and
       their controller
     - VDD_ENH

- Pair k is base engine k, inter-layer store k and enhancement engine k+2,
  for k = 0 and 1. Clocks, modes and port prefixes are those of three
  engines, and ``bs_ready`` is four bits wide.
- Each level of each product has its own design description, sign-off
  configuration, settings and build folder. The level names carry the
  suffix, the module names do not.
- The scan chains follow the engine count: 14 always-on chains and six
  partition chains for each enhancement engine, so that no chain holds
  more than 1,000 flops. Three engines keep 20 chains, 6 in the partition.
- The first synthesis at four engines gave about 45,000 cells at the top
  and 40,000 in the partition.
- Budgets are those above, except IR, which is shared as 1.8% for the top
  and 0.6% for the partition at the workload's power. The aggregate
  throughput is four times 891 MHz over the worst engine's cycles per bin,
  and must be 2.7 Gbin/s or more.

The outline is again about 1.6:1 at 53% utilization of the cells and SRAMs
of both levels over the top's core. Each pair keeps to its own side, and
every engine's memories stand as at three engines, with the neighbour store
against the edge and the context memory inboard, pins facing the engine.

::

   north +-----------------------------------------------------------------+
         | cabac_enh_x4 (VDD_ENH)                                          |
         | [nb2][ctx2] engine 2   [IL0]      [IL1]   engine 3 [ctx3][nb3]  |
         +----------------------- clamp row (VDD) -------------------------+
    west | ref stage A ======= reference bus, M4 and M6 ======= ref stage B | east
    ref  |                                                  packer         | ref, se
         | [nb0][ctx0] engine 0   dispatcher  regs, bridge   engine 1 [ctx1][nb1]
   south +-----------------------------------------------------------------+
           bs_*, ahb_*, enh_*, clocks, resets, scan

Inter-layer store k stands on the partition's south side at its pair's side.
The bumps, the grid on M8 and M9 and the partition's pins on its south edge
are as at three engines.
