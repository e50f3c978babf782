Testbench
=========

Each level has its own testbench. The top's is ``tb/iwerne_cabac_tb.sv``
(module ``iwerne_cabac_tb``), and the partition's is the partition
testbench (see Partition testbench below). The top-level testbench was
written from the interface specification alone and sees the block only at
its ports, with the design instantiated once as ``dut``. Every run loads
case sets from ``tests/cases``, sends their beats, compares the records that
come back, and ends with ``BENCH PASS`` or with ``BENCH FAIL`` and an
``$error``.

Clocks and stimulus
-------------------

``core_clk`` takes its period from ``+period_ns`` (1.122 ns by default) and
``fabric_clk`` runs at 2.5 ns. The fabric clock starts at a phase that
depends on ``+seed``, so the two clocks drift against each other. Inputs are
driven at the falling edge of their own clock and outputs are sampled at the
rising edge. The bench uses its own random generator, seeded by ``+seed``
(default 1).

All resets are held for 20 core cycles at time zero. Reset rules are judged
from the fourth cycle of that reset and every other output from the moment
all three ``bs_ready`` bits first rise, so a gate-level run from a random
state is judged only after the reset has acted.

The source keeps one queue of beats per engine and, in each cycle, offers
the head beat of a random engine whose ready bit is high. Depending on the
run it also inserts idle cycles and offers beats that must not be taken:
the head beat of an engine whose ready bit is low, or a beat with
``bs_engine`` between 3 and 7. A beat that is taken against these rules is
sent again later, which breaks the slice, so the scoreboard catches it.
Payload is random while ``bs_valid`` is low. An enhancement descriptor is
held back until the coupled base descriptor with ``au_start`` that precedes
it in the case file has been taken, which is the order the host must keep
after a suspension. Some rounds of ``svc_reopen`` and ``svc_refused`` lift
this hold for their pair (see Run-specific rules).

``se_ready`` is random in every cycle, with a probability that each run
sets (100% in the workload run). A run can also hold the sink and let it take
a given number of beats, or let it take a beat only in every tenth core
cycle. The reference bus input is random in every
cycle, except in the sustained phase of the workload run, where it holds,
and in the peak phase, where nearly every bit toggles in every cycle.

Checks in every run
-------------------

- A scoreboard for each engine compares the records with the case file in
  order, skipping empty slots. A slice whose file flags say its records are
  not compared is checked at its END record only (slice_id, and a status
  that is exact or, where the file says so, only nonzero).
- Every syntax-out beat has ``se_engine`` below 3, records from slot 0,
  empty slots only after an END record, four records unless it holds an
  END, and ``se_last`` exactly when it holds an END. A beat stays unchanged
  while ``se_valid`` is high and ``se_ready`` low, which a concurrent
  assertion also checks.
- Outputs change only in the time step of their own clock's rising edge,
  which also proves that ``bs_ready`` does not depend on ``bs_valid`` and
  that ``se_valid`` does not depend on ``se_ready``.
- While ``core_rst_n`` was low at the previous edge, ``bs_ready``,
  ``se_valid`` and the reference bus are 0. While ``enh_rst_n`` was low or
  ``enh_iso_en`` high at the previous edge, ``bs_ready[2]`` is 0.
- While ``enh_iso_en`` is high (and was at the previous edge) and
  ``test_mode`` is 0, ``scan_out[19:14]``, the chains of the enhancement
  domain, are 0, because the interface specification clamps every output of
  the domain while it is isolated. The other scan outputs are not judged,
  because the specification gives no functional value for them.
- ``ref_out`` equals ``ref_in`` of two edges earlier. In the first 8 cycles
  after a core reset it may also be 0.
- On the AHB bus the second cycle of every ERROR response follows its
  first, neither comes alone, and every IDLE or BUSY transfer gets a
  zero-wait OKAY. No access may wait more than 2,000 fabric cycles. The
  ERROR pairs are judged from the second fabric edge after a fabric reset,
  so that they cover the answer to an access in the first cycle after it,
  and the other AHB rules from the fourth.
- A watchdog ends the run when no beat, record beat or AHB access has moved
  for 20,000 core cycles, and names the traffic that the run was waiting
  for. A run stops at 5 ms of simulated time.
- At the end of most runs ERROR_CODE and STATUS are compared with the first
  nonzero END status of each engine since the last clear, ERROR_CLEAR is
  written, and the registers are read again. The busy and command-held bits
  of STATUS must then be 0.

Each engine also carries a latency monitor (``cabac_engine_monitor``), which
the testbench cannot read, since it sees the block only at its ports. The
monitor measures the syntax-element switch, the significance map and the cost
of a mispredicted flag, leaves wait cycles out, and fails the run with an
assertion when a measure exceeds its limit. Measures and limits are those of
the plan ("Iwerne-CABAC plan", section Bin pipeline). It prints a ``MONITOR``
line when an engine's worst case rises and a summary at each END. Gate-level
runs have no monitor, because synthesis removes it.

Where a case summary (``SET.txt``) exists, the bench writes the
COUPLING_ENABLE value it names before the set, and compares BIN_COUNT with
its bins in the workload and ``ahb`` runs.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - plusargs
     - what the run does
     - case sets
     - review findings
   * - ``+test=workload``
     - Sustained phase with every engine decoding at once and the sink
       always ready, then the peak phase with the reference bus toggling.
       The sustained phase opens with a coupled access unit on each pair,
       so COUPLING_ENABLE is written first. Prints the three figures below
       and fails if an engine misses the throughput budget in the
       sustained phase.
     - ``workload``, ``peak``
     - R10, S5
   * - ``+test=basic``
     - I, P, B and I_PCM slices with ``se_ready`` random in every cycle
       (30% to 80%), idle cycles and offers that must not be taken, then
       pictures one to three macroblocks wide on every engine. Last, the
       I slices on the enhancement engines with one beat offered every 400
       cycles, so that each engine runs out of bitstream within a slice.
     - ``i_basic``, ``p_basic``, ``b_basic``, ``pcm``, ``narrow``
     - R1, S1, S5
   * - ``+test=svc``
     - Coupled access units at 1:1 and 2:1; units of 320 base macroblocks
       that fill the inter-layer store, so the base engine must wait before
       it overwrites a record still needed; a coupled enhancement slice
       still decoding when the pair is suspended by a rejected descriptor
       (STATUS bit 8 after the set); the same units in an order that
       depends on the store's state at the start of a unit (``svc_order``,
       see Results); the MVC second view; then a coupled base slice on
       engine 1 (code 4), a coupled enhancement slice with COUPLING_ENABLE
       clear (code 4), a later enhancement slice of the set, without
       ``au_start``, while the pair is suspended (code 4, STATUS bit 8),
       and the whole 1:1 set again to show that a base slice with
       ``au_start`` ends the suspension. Before that last part,
       uncoupled layer 1 slices whose SVC flags, decoded or inferred, stand
       between two decoded elements, for the engine monitors' switch limit.
     - ``svc_1to1``, ``svc_2to1``, ``svc_store``, ``svc_order``, ``mvc``,
       ``svc_switch``
     - R3, S2
   * - ``+test=errors``
     - Rejected descriptors (codes 1 to 4), corrupt slice data (code 6) and
       wrong ``bs_last`` positions (code 5), each followed by a slice that
       must decode. Then ``bs_last`` one to three beats late on every
       engine, after 300 unused bytes or none, and slice data that end
       inside an element (see below). ERROR_CODE and STATUS are checked
       after each set.
     - ``bad_descriptor``, ``corrupt``, ``length``, ``late_last``,
       ``cut_data``
     - S1, A1
   * - ``+test=reset_core``
     - A core reset of 120 cycles in mid-traffic, with back-to-back AHB
       accesses running through it. The set is offered again from the first
       cycle after the reset. Then 32 short core resets (0.3 to 2 ns) at
       different delays after a write, and 16 core resets of three to nine
       fabric cycles, each with a read or a write whose address phase falls
       at least two fabric cycles before the reset ends. Then two idle core
       resets, released once with ``test_mode`` at 0 and once at 1. Last,
       the reset sweep across back-to-back accesses (see below).
     - ``i_basic``
     - R5
   * - ``+test=reset_fabric``
     - 48 fabric resets during a write to COUPLING_ENABLE, at 0 to 11 fabric
       cycles after its address phase and a random point in the cycle, while
       all engines decode. An access is presented in the first cycle after
       each reset. Then 16 fabric resets of 0.30 to 0.75 ns that fall between two rising edges of ``fabric_clk``,
       each followed by an ID read in the first cycle after it. Last, 48
       fabric resets of 0.3 to 7 ns in the data phase of a write to
       ENGINE_ENABLE, each followed by a read of ENGINE_ENABLE in the first
       cycle after it.
     - ``i_basic``
     - R5, S6
   * - ``+test=reset_enh``
     - An enhancement reset with engine 2 halfway through a command, one
       between slices with the next slice offered from the first cycle
       after it, one while engine 2 holds two commands (the first decoding
       with its records backed up because the sink takes nothing, the
       second open after three image beats), a reset of one core cycle
       while engine 2 holds four commands (see below), the same four
       commands without a reset, one while the packer holds four
       finished slices of engine 2 (see below), and one in a coupled
       access unit. Last, resets of four cycles before access units
       whose enhancement start is rejected, small ones and ones larger
       than the inter-layer store, and resets of four cycles before access
       units whose enhancement start comes late. The rejected starts of
       ``svc_reopen`` and ``svc_refused`` are then sent again with a
       second reset before unit A, and in one more round unit A's base
       start is taken during that reset (see below).
     - ``p_basic``, ``enh_abort``, ``enh_abort_four``, ``enh_kept``,
       ``svc_1to1``, ``svc_rejoin``, ``svc_reopen``, ``svc_refused``,
       ``svc_late``
     - R4, S2, S4
   * - ``+test=power``
     - Enhancement power-down and power-up in the specified order while the
       base engines decode; the isolated domain's scan outputs are checked
       in every cycle. Then a second power-down with ENGINE_ENABLE cleared
       while engine 2 decodes one slice and holds the next command (see
       below).
     - ``i_basic``
     - R7
   * - ``+test=ahb``
     - The register map, back-to-back and spaced accesses, errors, a burst
       with a BUSY cycle, COUNTER_CLEAR while counting, ENGINE_ENABLE
       cleared in mid-slice, and STATUS busy while the sink holds back an
       END record (see below).
     - ``i_basic``, ``busy_tail``
     - R1
   * - ``+test=slices``
     - Back-to-back slices on one engine with no gap at the source, a long
       run of skipped macroblocks, emulation prevention bytes, and base
       slices that run from macroblock 8188 to 8190 past 8191. Last, I, P
       and B slices on every engine with the sink taking a beat in every
       tenth cycle, so that the record queues are often full right after a
       mispredicted flag, for the monitors' misprediction limit.
     - ``back_to_back``, ``skip_run``, ``epb``, ``high_address``,
       ``slow_sink``
     - R6, R10, S3
   * - ``+test=svc +seed=2``
     - The coupling run with other random back-pressure.
     - as ``svc``
     - R3
   * - ``+test=reset_fabric +seed=3``
     - The fabric reset run with another clock phase.
     - as ``reset_fabric``
     - R5, S6

Two plusargs serve only for debugging: ``+cases=DIR`` reads the case sets
from another folder, and ``+verbose`` prints every descriptor taken and
every END record.

Figures
-------

The workload run prints these figures:

- ``FIGURE cycles_per_kbin N`` is the highest over the engines of 1,000 times
  the busy cycles over the bins decoded in the sustained phase. The run fails
  if any engine is above the throughput budget ("Iwerne-CABAC plan", section
  Throughput), which is 1,300 in this unit. The bins are BIN_COUNT[e], read
  over AHB after the phase, and must equal the case summary. The busy cycles
  of an engine are the core edges from its first record beat on the syntax-out
  port to its last END beat, inclusive. BUSY_COUNT[e] is printed beside it for
  comparison but is not used, because it also counts the image load of each
  slice.
- ``FIGURE se_switch_cycles_max N`` is the worst syntax-element switch
  over every engine and element. The monitors print it, not the testbench,
  each time the worst over all engines rises, so the last such line of a
  run holds its worst case. It is printed in every run.
- ``FIGURE peak_start_ns N`` and ``FIGURE peak_end_ns N`` bound the window
  in which every engine decodes in the peak phase. The window opens when
  the last engine sends its first record beat and closes when the first
  engine sends its last END record. The run fails if it is shorter than 100
  core cycles.

Run-specific rules
------------------

Core reset:

- An access accepted while ``core_rst_n`` is low is answered ERROR. The one
  exception is an access accepted in the last two fabric cycles of the
  reset, which the interface specification lets wait for the core and then
  be served normally.
- In the resets of three to nine fabric cycles, the access is answered
  ERROR, a write to COUPLING_ENABLE so answered leaves it at its reset
  value, and a later access is served within 16 tries.
- Once an access after the reset is answered OKAY, no later one is answered
  ERROR, and every access accepted 50 ns or more after the reset is served.
- Register reads must show a value that the writes before them allow. A
  write that was in flight at the reset, or answered ERROR, may or may not
  have taken effect.
- After a short reset, the next access is served within 16 tries, and a
  write that follows it is not overwritten by the interrupted one.
- After the idle resets, each ``bs_ready`` bit must rise earlier with
  ``test_mode`` at 1 than at 0, by the number of ``core_clk`` edges that the
  interface specification gives (section Resets), because in test mode the
  port acts on the core registers without the synchronizer.
  ``scan_en`` stays 0. The fabric reset is not checked in test mode, since
  an access in the first cycle after any reset is served either way.

Core reset sweep (``reset_core``): each of the four patterns below, a pair
of back-to-back accesses, is first run without a reset to find when its
second access is answered. A core reset then falls at every step of
0.25 ns from 0.05 ns after the first address phase to one fabric cycle past
that answer, about 170 offsets for each pattern and 700 resets in all. The
step is under a quarter of a core cycle, so about 20 resets fall in the few
nanoseconds between the core's acknowledge of an access and the bridge's
answer. The reset lasts 3.3, 9.1 or
16.6 ns in turn, which is shorter than two fabric cycles, shorter than
four, or long enough for the second address phase to fall inside it. No
reset edge falls on a rising edge of ``fabric_clk``.

.. list-table::
   :header-rows: 1

   * - pattern
     - first access
     - second access
   * - 0
     - ID read
     - ENGINE_ENABLE read
   * - 1
     - COUPLING_ENABLE write
     - read of the unmapped offset 0x018
   * - 2
     - read of 0x018
     - COUPLING_ENABLE write
   * - 3
     - write to 0x018
     - ID read

ENGINE_ENABLE is never written in the sweep, so it holds its reset value
on both sides of every reset. Each access must end as follows:

- A read answered OKAY returns the ID value or the reset value of
  ENGINE_ENABLE, never the 0 of a cleared response.
- An access to 0x018 is answered ERROR.
- An access whose address phase falls more than two fabric cycles after
  the reset falls and more than two before it ends is answered ERROR. The
  bridge sees the reset through its two-flop synchronizer, so an address
  phase in the first two fabric cycles of the reset is judged as one that
  came before it.
- An access whose address phase falls after the reset ends is served
  normally.
- ``ahb_hreadyout`` never stays low for more than 64 fabric cycles, and
  the run stops if it does.
- After the reset, COUPLING_ENABLE is read until the read is answered OKAY,
  within 16 tries. It must read 0 or the written value. It must read 0 if
  the write was answered OKAY before the reset ended, because the core then
  took the write before the reset cleared the register, and also if the
  write's address phase fell in the reset. It must read the written value
  if the write was served after the reset. Then 0 is written and read
  again 20 fabric cycles later.

The first eight broken rules count as errors, the rest are only printed,
and a summary line gives the resets, the answers and the broken rules.

Fabric reset:

- A write whose data phase is still open when ``fabric_rst_n`` falls is
  answered ERROR, unless its response was already on the bus at that edge.
  It may or may not have reached the core.
- The access in the first cycle after the reset is answered OKAY and reads
  either the old or the new value. A second write and read follow, and
  every fourth time a read 60 cycles later shows that no interrupted write
  lands late. ENGINE_ENABLE is unchanged and BIN_COUNT[0] keeps counting.
- The ID read after each short reset is answered OKAY with the ID value.
  The interface specification serves an access in the first cycle after
  any reset and gives ``fabric_rst_n`` no minimum width.
- In the ENGINE_ENABLE sweep the reset falls 0.15 to about 5 ns after the
  write's address phase and lasts 0.3 to 7 ns, with every edge at least
  0.1 ns from an edge of ``fabric_clk``. The read is presented at the first
  rising edge after the release, and the master drives it at once when
  the release comes after a falling edge. The read must be answered OKAY
  with the written value, or with the old one if the write was answered
  ERROR. The write must be answered ERROR if its data phase stayed open
  for more than a fabric cycle after the reset fell. At least half of the
  resets must fall in the data phase, and COUPLING_ENABLE must be
  unchanged afterwards.

Enhancement reset and power:

- The slice that a reset cuts must end with one END record with code 7 and
  its slice_id, after a prefix of its records. Engine 2 gets its next
  command only after the END of the last one, so that slice is known,
  except in the reset with two commands. There each slice whose descriptor
  was taken and whose END has not come back may end either way (complete,
  or a prefix and code 7), and the one whose command is still open must
  end with code 7.
- While the pair is suspended, a coupled enhancement slice that is taken
  must come back as a single END record with code 4. A coupled base slice
  with ``au_start`` ends the suspension in the bench's model only if it is
  taken while ``enh_rst_n`` is high and ``enh_iso_en`` low.
- The rounds of ``svc_rejoin``, ``svc_reopen`` and ``svc_refused`` each
  follow a reset of four core cycles. Every pair first gets the round's
  enhancement slice with ``au_start`` (code 4), then the base slices of
  the unit that it belonged to (unit A), which is decoded without
  coupling. STATUS must show no pair suspended after each round.
- In ``svc_rejoin`` unit A's later enhancement slices, without
  ``au_start``, follow its base slices. Each must come back as a lone END
  record with code 4.
- In ``svc_reopen`` unit B follows once unit A has decoded, with its base
  and enhancement slices. In rounds 0 and 3 its enhancement start is
  offered first and its base slices only once that start has been taken.
  In round 1 both are offered together without the hold, so either may be
  taken first. In round 2 the enhancement start waits for B's base
  descriptor with ``au_start``. B's enhancement slices must decode with
  B's base records, and each of them would decode otherwise with A's.
- In ``svc_refused`` unit A has 320 to 384 base macroblocks at 1:1, more
  than the inter-layer store holds, and unit B is as large. In round 0
  unit B is queued behind unit A, with its enhancement slices held until
  B's base descriptor with ``au_start`` has been taken. In round 1 B's
  enhancement start is offered without the hold once A's first base slice
  has ended, and B's base slices once that start has been taken, so the
  start is taken while A decodes. Unit A must decode in full and B's
  enhancement slices with B's base records. A base engine that waits on
  the store for unit A stops all traffic, and the watchdog then fails the
  run.
- After ``svc_late``, every round of ``svc_reopen`` and ``svc_refused`` is
  sent again with a second enhancement reset between the rejected start
  and unit A's base slices. The second reset falls 20 to 120 core cycles
  after the END of the rejected start, lasts 4 to 24 cycles, and unit A's
  base slices are queued 10 to 110 cycles after it. The three values are
  spread evenly over their ranges by the round number plus ``+seed``, so
  each round of a run gets a different point and every end of each range
  is used. Unit B is offered as in the first pass. The refused start must
  still belong to unit A, so A is decoded without coupling, B's
  enhancement slices decode with B's base records, and STATUS shows no
  pair suspended after each round.
- In the last round (``svc_reopen`` round 0) the second reset comes 40
  cycles after the END of the rejected start and is held until every base
  engine has taken unit A's first descriptor and 20 cycles more. STATUS
  must then show the domain down and every pair suspended. That base slice
  takes the refused start with it but is decoded uncoupled and leaves the
  pair suspended, so after unit A STATUS must still show every pair
  suspended. Unit B's enhancement slices wait for B's base descriptor
  with ``au_start``, which ends the suspension, and they must decode with
  B's base records.
- The rounds of ``svc_late`` also follow a reset of four core cycles, but
  no enhancement slice is refused. Every pair gets the base slices of
  units A and B and the enhancement slices of both at once. The first
  enhancement descriptor is offered only once unit B's base descriptor
  with ``au_start`` has been taken, so it comes while that slice is held.
  It must still start unit A, and every enhancement slice must decode with
  the base records of its own unit (unit A's records are mostly skipped
  macroblocks, unit B's mostly intra).
- In the reset of one core cycle (``enh_abort_four``) the sink is held, so
  the first slice (17 or 18 records) fills the packer and leaves its END
  in the engine, two slices of one skipped macroblock decode behind it, and
  the fifth command is held open after three image beats. The packer then
  queues four commands, and none has its END in the packer's buffer. The
  run checks that engine 2 holds four slices before the reset, and each
  must come back complete or cut, the open one cut with code 7.
- The four commands of ``enh_abort_four`` are sent once more without a
  reset (the fourth is the slice after the reset). Slices of one skipped
  macroblock go first until the first of the four lands in the third slot
  of the packer's command queue, counted from the descriptors engine 2 has
  taken since the core reset. The sink is held until 300 cycles after the
  fourth descriptor, and all four slices must come back complete.
- In the reset with records kept (``enh_kept``) the sink is held while
  engine 2 takes four slices of one skipped macroblock, and the reset
  comes 200 cycles after their last beat, when the packer holds all their
  records. The next slice is offered right after the reset and the sink
  stays held for 400 more cycles. Engine 2 must not take it before the
  records from before the reset have gone out, or the packer overflows
  and the run stops making progress.
- During isolation no record of engine 2 may appear, and STATUS bit 10 is
  set. After power-up ``bs_ready[2]`` stays low until ENGINE_ENABLE bit 2 is
  set again.

Slice data ends (``errors``):

- A late ``bs_last`` must end the slice with code 5 even where the data
  decode, also when ``data_bytes`` covers 300 bytes after the slice's end
  and the engine has decoded end_of_slice_flag long before the beat that
  should have had ``bs_last``. Only the END record is compared. Each
  engine's first late slice has the trailing bytes, so ERROR_CODE must
  hold its code 5 and slice_id after the set.
- In ``cut_data`` the slice data end at a byte boundary inside an element,
  one slice for each kind of bit read that runs past the end: the
  renormalisation of a regular bin, a flag of the significance map, a
  bypass bin of a coefficient and of an mvd, an I_PCM sample, and the
  initialisation after I_PCM, on every engine. Where it can, the generator
  cuts in the last bin of an element, whose record the engine would
  otherwise have ready to send. Each base engine also gets an I slice with
  ``data_bytes`` 2, its first two bytes. All records are compared, so the
  END record with code 6 must come in place of the record of the element
  whose bit read passed the end. Each pair of I_PCM samples that lies
  within the data keeps its PCM record.

Power-down with a command held (``power``): after the first power cycle,
engine 2 gets slices 2 and 5 of ``i_basic`` and slice 2 again. When it has
taken the descriptor of slice 5 and slice 2 has not yet offered its END,
ENGINE_ENABLE bit 2 is cleared. The engine then holds two commands, the
second still open, so the block must take the rest of slice 5 and nothing
of the third command. The bench polls STATUS until bits 2 and 14 are both
clear and then powers the domain down and up as the interface
specification orders it. The run checks the following:

- When the poll ends, every slice that engine 2 took has offered its END
  beat on the syntax-out port.
- Both slices come back with all their records and status 0, and after
  power-up ERROR_CODE[2] reads 0. The third slice decodes once the enable
  is set again.
- The run fails if slice 2 offers its END before the second descriptor is
  taken or before the write completes, because the state would then not
  be reached.

Command-held bits (``power``): every STATUS read of the run judges bits
14:12. An engine that took a descriptor before the read was posted and had
offered no END beat for it by the answer must show its bit. This covers
the read right after engine 2 takes its first descriptor, the read while
the second waits, and every poll. Only the first miss of each engine
counts as an error, so that a design without the bits still reaches the
power-down. The run prints how many times a bit was judged.

STATUS busy (``ahb``): each engine in turn gets a slice of 17 or 18
records and a slice of one skipped macroblock (``busy_tail``) while the
sink takes nothing. The sink then takes one beat at a time, and after each
beat and 120 idle cycles STATUS is read. Whenever an END record of the
engine lies beyond the two beats and eight records that the interface
specification lets the packer hold, the engine's busy bit must be set. The
run fails if no such state had the first END inside that window, which is
the state where the short slice has decoded behind an END still in the
engine.

ENGINE_ENABLE cleared in mid-slice (``ahb``): engine 1 is held halfway
through a command when the write completes, so it must take the rest of the
command, finish the slice, and then keep ``bs_ready[1]`` low in every cycle
until it is enabled again, while the source keeps offering it beats.

Results
-------

The two coupling faults that ``svc_order`` found are fixed in the RTL, and the
slice of ``svc_order`` rejected with code 4 after the suspension now has no
``au_start`` ("Reference model and test cases", section Case sets). Every one
of the twelve runs passes. The core reset run fails on the RTL of release
1.0 (see the reset sweep below), and the runs named at the end of this
section fail on that of release 1.1. The short fabric resets at the end of the fabric
reset run were a listed miss until the bridge was fixed: a reset that no
rising edge of ``fabric_clk`` sees cleared the bridge's reset synchronizer,
and the ID read in the first cycle after it was answered ERROR. The bridge now
holds such a read until its release and serves it, and the resets are part of
every fabric reset run.

The new case sets and the ENGINE_ENABLE sweep fail on the RTL of release
1.1, with three and with four engines, and pass on the current RTL:

- ``svc_rejoin`` (enhancement reset run): the later enhancement slices end
  with END code 4 and the pair is suspended again.
- ``svc_reopen`` (enhancement reset run): the second unit's enhancement
  slices decode with the first unit's base records (the first miss is a
  RESIDUAL_PRED record of 0 where 1 is expected), and with a higher error
  limit both engines wait for ever.
- The ENGINE_ENABLE sweep (both fabric reset runs): the read is answered
  ERROR after resets of 1.3 to 4.1 ns, and after resets of 3.2 to 6 ns its
  first ERROR cycle is followed by a wait state.
- ``high_address`` (``slices``): the MB record after 8191 carries 0, 1 and
  so on (``engine 0 slice 14 record 86: seen MB index 0 value 0x0000
  (0x08000000), expected MB index 0 value 0x2000 (0x08002000)``), because
  the parser kept a 13-bit macroblock address.
- ``late_last`` (``errors``): every slice with 300 unused bytes ends with
  status 0 (``engine 1 slice 44: END status 0, expected 5``), six slices
  at three engines and eight at four. The late slices without unused bytes
  pass with seed 1.
- ``cut_data`` (``errors``): the record of the element whose last bin read
  past the end comes before END 6, on every engine and for every kind of
  bit read but I_PCM (``engine 0 slice 57 record 9: seen PREV_INTRA_FLAG
  index 2 value 0x0001 (0x1c020001), expected END index 0 value 0xe006
  (0x5000e006)``).

The interface specification changed its rules for an access unit whose
enhancement start was refused (section Inter-layer coupling), and the
enhancement reset run now follows them. On the RTL of 410ad16,
which keeps the older rules, that run fails at three and four engines,
and each of the three sets fails on its own when the sets before it are
left out:

- ``svc_rejoin``: the later enhancement slices decode with unit A's
  records instead of ending with code 4 (``engine 2 slice 33 record 1:
  seen SLICE index 9 value 0x1cb3 (0x04091cb3), expected END index 0
  value 0xb304 (0x5000b304)``).
- ``svc_reopen``: in round 0, where B's enhancement start is taken first,
  B's enhancement slices decode with unit A's records (``engine 2 slice
  33 record 35: seen RESIDUAL_PRED index 0 value 0x0000 (0x4c000000),
  expected RESIDUAL_PRED index 0 value 0x0001 (0x4c000001)``). With
  every round held back as before, the set passes there.
- ``svc_refused``: engine 0 stops inside unit A, and the run ends with
  ``no progress for 20000 core cycles in svc_refused round 0, units A and
  B``. At four engines engine 1 stops too.

The specification's rule for a refused start changed again (section
Inter-layer coupling). The start now stays with the next coupled base
slice with ``au_start`` however often the enhancement domain is reset
before it, where the RTL of 90e4333 dropped it at the next reset. On that
RTL the enhancement reset run fails at three and four engines in the
first round with a second reset, and each of those rounds fails on its
own when the rounds before it are left out:

- ``svc_reopen`` with a second reset: unit A is decoded as a coupled unit
  and B's enhancement slices decode with A's records, at three engines
  ``engine 2 slice 63 record 35: seen RESIDUAL_PRED index 0 value 0x0000
  (0x4c000000), expected RESIDUAL_PRED index 0 value 0x0001
  (0x4c000001)`` and at four engines the same miss on engine 3
  (``engine 3 slice 61 record 6``). Rounds 1 to 3, each run alone, also
  fail on B's enhancement records. With the error limit lifted, engine 0
  then stops in round 0 (engines 0 and 1 at four) and the watchdog ends
  the run.
- ``svc_refused`` with a second reset: engine 0 stops inside unit A with
  the store full, and the run ends with ``no progress for 20000 core
  cycles in svc_refused round 0, units A and B``. At four engines engine 1
  stops too. Round 1 alone fails on B's enhancement records instead,
  because there B's enhancement start is taken while A decodes.

The round with unit A's base start taken during the second reset passes
on the RTL of 90e4333, which drops the refused start at that reset. It
fails on a dispatcher that keeps the start until a base slice ends the
suspension (``start_lost`` cleared by ``ev_base_lost`` alone): unit B is
then decoded without coupling, its enhancement start waits for a unit
that never opens, and the watchdog ends the run in ``svc_reopen round 0,
unit B after the suspension``, at three and four engines. On the current
RTL the enhancement reset run passes with seeds 1 to 5 at both engine
counts. It now runs 161 us of simulated time at three engines and 191 us
at four, against 111 us and 132 us before, and takes about 6 s and 9 s of
wall-clock time. In the simulator of sign-off it takes 1.2 s and 2.9 s,
and the twelve runs of each design file 9.3 s and 16.9 s together.

With a refused start, the svc run and the enhancement reset run used to
send the first unit's own enhancement start again, which the
specification now forbids, so their slice refused while the pair is
suspended has no ``au_start`` any more, as in ``svc_order``, and so has
the one at the end of ``svc_store``. With a dispatcher that follows the
new rules (62ad2b9) every run of both design files passes, and the
enhancement reset run passes with seeds 1 to 5 at three and four engines,
in about 4 and 7 s of wall-clock time.

The latency cases and the layer 1 share of the workload fail on the RTL of
release 1.1. In the simulator of sign-off a monitor's assertion stops the
run at its first failure, so the counts below come from whole runs:

- ``svc``, both seeds: in ``svc_switch`` the monitors of the enhancement
  engines fail 28 times at three engines and 63 times at four (seed 1).
  The switch from mb_skip_flag to residual_prediction_flag with
  base_mode_flag inferred takes 5 cycles (first message ``engine 2:
  switch from element 1 ... to 24 ... took 5 cycles, 0 waits left out,
  the limit is 4``), from mb_skip_flag or end_of_slice_flag to
  coded_block_pattern with residual_prediction_flag inferred too 7, from
  motion_prediction_flag to ref_idx of list 1 5, and from the mb_type of
  B_Direct_16x16 to residual_prediction_flag 5.
- ``slices``: in ``slow_sink`` a mispredicted chroma DC coded_block_flag
  costs 2 cycles before its significance map, limit 1, on every engine
  (``engine 2: mispredicted flag 17 costs 2 cycles before element 18, the
  limit is 1``), 13 times at three engines and 13 at four.
- ``workload``: engine 2 takes 1,310 cycles per kbin in the sustained
  phase, above the budget of 1,300. Its layer 1 slices alone take about
  1,360. Engines 0 and 1 take 1,259 and 1,236, engine 0 with the coupled
  base slices. At four engines the figures are 1,247, 1,273, 1,318 and
  1,286.

On the current RTL every run passes at three and four engines, with a worst
switch of 4 cycles and a worst misprediction cost of 1 in every engine. The
workload gives 1,219, 1,196 and 1,263 cycles per kbin for engines 0 to 2,
and 1,211, 1,235, 1,264 and 1,248 at four engines.

The coverage figures of the twelve runs are in the run record "First whole
sign-off of both levels".

The times below are the simulator's wall-clock times for the runs alone
before the short resets were added (10.2 s for all twelve together).

.. list-table::
   :header-rows: 1

   * - run
     - result
     - seconds
     - printed
   * - ``+test=workload``
     - pass
     - 0.25
     - ``cycles_per_kbin`` 1263, the worst of 1219, 1196 and 1263 for
       engines 0, 1 and 2 (budget 1300), and a peak window from 16295 to
       21241 ns
   * - ``+test=basic``
     - pass
     - 0.70
     -
   * - ``+test=svc``
     - fail (see above)
     - 2.49
     -
   * - ``+test=errors``
     - pass
     - 0.81
     -
   * - ``+test=reset_core``
     - pass
     - 0.37
     - After the 32 short resets the interrupted write was dropped 27
       times, cleared by the reset once and kept 4 times.
   * - ``+test=reset_fabric``
     - pass
     - 0.30
     - Of 48 interrupted writes, 28 completed before the reset, 16 were
       answered ERROR and applied, and 4 were answered ERROR and dropped.
   * - ``+test=reset_enh``
     - pass
     - 0.78
     -
   * - ``+test=power``
     - pass
     - 0.91
     -
   * - ``+test=ahb``
     - pass
     - 0.67
     -
   * - ``+test=slices``
     - fail (see above)
     - 0.38
     -
   * - ``+test=svc +seed=2``
     - fail (see above)
     - 2.28
     -
   * - ``+test=reset_fabric +seed=3``
     - pass
     - 0.25
     - as ``reset_fabric``

The reset sweep fails on the release RTL. There the register file clears
its response registers in a core reset, so a reset that falls while the
acknowledge is still crossing to the fabric clock lets the bridge answer
the access OKAY with read data 0, and an unmapped address OKAY instead of
ERROR. With seed 1 the sweep breaks 111 rules at all three widths, with the
reset 7.6 to 14.8 ns after the first address phase of a pattern for its
first access and 27.6 to 42.3 ns after it for the second. The first message is
``ID read (access 0 of pattern 0), core reset of 3.30 ns at 7.55 ns after
the first address phase answered OKAY with 0x00000000, expected
0x43414201``. With the response registers loaded on an access and given no
reset, the twelve runs pass with three and with four engines, and so does
the core reset run with seeds 9 and 12. These two seeds fail on the release
RTL already in the reset in mid-traffic (``ID read 0x00000000 across the
core reset``), and the continuous integration runs them at three engines
as ``make bench-regress``, which fails unless both end with ``BENCH PASS``.

The sweep adds about 700 resets and 79,000 core cycles to the core reset
run. Its wall-clock time rises from 0.4 s to 1.2 to 2.0 s with three
engines and from 0.3 to 0.6 s to 1.8 to 2.7 s with four. All twelve runs
take 11.9 to 12.2 s with three engines (10.1 s before) and 14.3 to 14.5 s
with four (14.5 s before). These times come from a shared machine and vary
by about a third.

The power-down with a command held fails on the RTL without the
command-held bits. STATUS reads 0x0007 with bits 14:12 clear at the first
poll (84 ns), and the second poll ends at 95,304 ns with STATUS 0x0103
while slice 5 has not offered its END. That slice then comes back during
isolation as a single END record with code 7 (0x50000507), and
ERROR_CODE[2] reads 0x0507 after power-up. With four engines both
enhancement engines fail the same way (slice 6, code 7). With the bits in
STATUS and a disabled engine kept running until it holds no command, the
power run passes with three and with four engines and judges the held bits
1,269 and 1,849 times. It now takes 1.9 to 2.0 s with three engines and
1.3 to 1.4 s with four (0.9 s before), and all twelve runs take 12.8 to
14.2 s and 16.6 s.

Each check was seen to fail once. We ran the bench against a behavioural
model of the block's ports with one fault built in at a time:

.. list-table::
   :header-rows: 1

   * - fault in the model
     - run
     - first failing check
   * - ``bs_ready`` decoded from ``bs_valid``
     - ``basic``
     - core output changed between core clock edges
   * - ``bs_ready[2]`` late after ``enh_rst_n``
     - ``reset_enh``
     - ``bs_ready[2]`` high while the domain is in reset
   * - no END record with code 7
     - ``reset_enh``
     - watchdog (engine 2 never returns its slice)
   * - syntax-out beat replaced while not taken
     - ``basic``
     - beat not held until taken
   * - one record value wrong
     - ``basic``, ``workload``
     - record mismatch
   * - ``se_last`` missing on some END beats
     - ``basic``
     - ``se_last`` on a beat with an END record
   * - one-cycle ERROR response
     - ``ahb``
     - ERROR response without its first cycle
   * - fabric reset answers an open write OKAY
     - ``reset_fabric``
     - write with an open data phase answered OKAY
   * - ENGINE_ENABLE ignored
     - ``ahb``, ``power``
     - ``bs_ready`` high while disabled between slices
   * - COUNTER_CLEAR clears every engine
     - ``ahb``
     - BIN_COUNT[1] not kept
   * - one stage of the reference bus
     - ``basic``
     - ``ref_out`` neither cleared nor delayed by two cycles
   * - no suspension at an enhancement reset
     - ``reset_enh``
     - STATUS during the enhancement reset
   * - beats taken while ``bs_ready`` is low
     - ``reset_enh``, ``reset_core``
     - record mismatch from the resent beat
   * - ``bs_engine`` bit 2 ignored
     - ``basic``
     - record mismatch from the resent beat
   * - core ignores a request held across its reset, bridge waits for it
     - ``reset_core``
     - AHB access not answered in 2,000 fabric cycles

The checks added for the mutant check were seen to fail as follows, on
the mutant check's own netlist with one mutant switched on, or on a copy of
the design or of a case file with a fault built in:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first failing check
   * - the bridge never sees the core reset (its synchronizer stuck)
     - ``reset_core``
     - read accepted 2.170 ns into a core reset of 10.840 ns answered OKAY
   * - the base engine writes the store while it is held
     - ``svc``
     - record mismatch in the unit that fills the store
   * - a suspended pair gives no zero record to a read
     - ``svc``
     - watchdog (the enhancement slice cut by the suspension)
   * - the partition's scan outputs high and not clamped
     - ``power``
     - ``scan_out[19:14]`` nonzero while the domain is isolated
   * - a throughput budget below the measured 1,252
     - ``workload``
     - cycles per kbin above the budget
   * - a wrong slice_id in the second cut slice of ``enh_abort``
     - ``reset_enh``
     - END record of the cut slice
   * - engine 1's busy bit falls when an END record leaves its record
       queue with another END behind it
     - ``ahb``
     - STATUS busy clear while an END record lies beyond the packer
   * - the core reset always taken through the synchronizer, also in test
       mode
     - ``reset_core``
     - ``bs_ready[0]`` rises 3 core edges after a core reset with
       ``test_mode`` at 1 and 3 with ``test_mode`` at 0

Limits
------

- The bench cannot place a write in a given core cycle, so the same-cycle
  outcomes of COUNTER_CLEAR and ERROR_CLEAR are not checked exactly. The
  ``ahb`` run clears engine 0's counters while it holds a slice (BUSY_COUNT
  must then be at least 1) and engine 2's while it counts bins, and checks
  the counts against whole passes.
- After a core reset has cleared a register, a write that was repeated
  cannot be told from one that was done once after the reset. The bench
  checks for stalls and for an interrupted write that lands after a later
  one instead. The reset sweep catches a repeated write only where the
  write was answered OKAY before the reset ended. A copy of the register
  file that takes a request still high after its reset as a new access
  passes the core reset run. Such a repeat needs a reset that ends before
  the bridge answers, and an answer after the release cannot show on which
  side of the reset the write was done.
- The reset sweep runs with the engines idle. Its reads in flight at a
  reset are of ID and ENGINE_ENABLE, whose values the reset does not
  change, so a read served from the wrong side of the reset is not seen.
- During isolation the partition's internal state is not disturbed, since
  the bench cannot reach inside the design.
- Cycle counts are judged only against the plan's throughput budget for the
  sustained workload. Changes that cost a few cycles (a wrong prediction of
  one element's context word, for example 1246 to 1261 cycles per kbin on
  engine 1) pass.
- BUSY_COUNT is checked only against whole passes, and STATUS busy only
  when the engines are idle and, in the ``ahb`` run, while the sink holds
  back. An engine that reports idle a few cycles early while the sink
  takes records is not seen.
- The test-mode reset is judged only by when ``bs_ready`` rises after the
  release. A fault that leaves the synchronizer's output acting beside the
  port in test mode is not seen, and cannot be at the ports, because the
  synchronizer is cleared at once whenever the port is low.
- The command-held bits are judged only at the reads of the power run and
  when the engines are idle. The cycle in which a bit falls against its END
  beat is not judged, nor is the bit of a rejected command, because the
  bench cannot place a read in a given core cycle.
- In the power-down with a command held the second command is still open
  when the enable falls. A second command taken whole before the write, or
  a third one, is not reached with ``i_basic``.
- The scan outputs are judged only while the enhancement domain is
  isolated. The RTL ties them low and the chains exist only in the
  netlist, so scan shift is not simulated here ("Checks beside sign-off",
  section Scan shift).

Four-engine build
-----------------

The same bench serves the four-engine build. The derivative's design files
define ``CABAC_ENGINES`` as 4 for the bench too, which then sizes
``bs_ready`` and the scan ports from it and reads its case sets from
``tests/cases_x4`` ("Reference model and test cases", section Four
engines). The twelve runs keep their names and plusargs, and every rule
above holds with these changes:

- Engine numbers 4 to 7 are the offers that must not be taken, and
  ``se_engine`` must be below 4.
- During an enhancement reset or isolation ``bs_ready[3:2]`` must be 0, and
  during isolation ``scan_out[25:14]`` must be 0.
- The coupling runs send the units of both pairs at once, and STATUS bits
  9:8 stand for the pairs. Engine 1 given a base slice of pair 0, engine 0
  one of pair 1 and engine 3 an enhancement slice of pair 0 must each
  answer with code 4, and both pairs are suspended and resumed together.
- The enhancement resets cut both enhancement engines, two commands each in
  the reset with two commands. The reset of one cycle with four commands is
  run on engine 2 and then on engine 3, because only one engine's beat can
  wait on the syntax-out port while the sink is held, and the other engine
  then holds fewer than four slices.
- The power run clears ENGINE_ENABLE bits 2 and 3, waits until both
  engines are idle and hold no command (bits 3:2 and 15:14), and powers
  them down and up together. In the power-down with a command held both
  engines get engine 2's slices (2 and 6), so that each takes its second
  descriptor while its first slice still decodes.
- In the reset runs COUPLING_ENABLE is written with both pair bits equal,
  or with any value where the reads are judged against the written one.
  ENGINE_ENABLE resets to 0xF, and the registers of engine 4 are the
  unmapped ones.

The workload run prints a line with the throughput of all engines, which is
the engine count times the core clock over the worst cycles per bin. It is
not judged, because the release's three engines stay below the plan's
2.7 Gbin/s. The derivative's partition has its own bench, the partition
testbench below built at four engines, and runs this bench as its extra
bench with the partition as ``dut.u_enh``.

At three engines the bench behaves as before. Each of the twelve runs
printed the same lines as the bench before the change, apart from the
throughput line.

.. list-table:: Four-engine runs
   :header-rows: 1

   * - run
     - result
     - printed
   * - ``+test=workload``
     - fail
     - ``cycles_per_kbin`` 1318, the worst of 1247, 1273, 1318 and 1286
       for engines 0 to 3, 2.70 Gbin/s, a peak window from 17708 to
       22457 ns
   * - ``+test=svc``, ``+test=svc +seed=2``, ``+test=slices``
     - fail
     - the monitors of engines 2 and 3 in ``svc_switch``, and of every
       engine in ``slow_sink`` (see Results above)
   * - the other eight
     - pass
     -

The worst switch is 4 cycles, in the workload run and seven others, and no
monitor fails.

Survivor 28 of the four-engine top's mutant check sits where path 0 of
engine 3's parser stores a coded list 1 ``motion_prediction_flag`` of 0
for partition 0. The ``svc`` run reaches that store 9 times on engine 3
and the ``reset_enh`` run 4 times, always with the stored flags clear, so
the mutant cannot show at a port. It is proved to change no output ("Mutant
survivors of the four-engine top", section Proved to change no output),
and no run or case set was added for it.

Partition testbench
-------------------

The partition testbench ``tb/cabac_enh_tb.sv`` (module ``cabac_enh_tb``) is
the partition's own bench, named in ``designs/cabac_enh.json``. It
instantiates ``cabac_enh`` once as ``dut`` with default parameters and
drives it alone at its ports. An integrator of the partition expects its
bench at those ports, and a bench that reaches the partition inside a
larger design cannot judge them, because the top's dispatch, packer and
store writer shape every input it gets. The top-level bench still runs on
the partition as an extra bench of its sign-off, where it counts for
coverage and mutants but not at a release.

The bench judges the latencies of the plan ("Iwerne-CABAC plan", section
Bin pipeline) at the ``bin_pulse`` port, which follows the engine's
decoded-bin strobe by two flops, so the distance between two pulses is the
distance between the two bins. It reads the same case sets as the top-level
bench, with a per-bin trace and a file of store writes written beside them
by the case generator.

Stimulus
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - driven by the bench
   * - ``core_clk``
     - period from ``+period_ns``, 1.122 ns by default
   * - ``rst_n``
     - low for 10 to 15 cycles at the start of each pass, for 1 to 12
       cycles in mid-slice in the ``reset`` run, and for 1 to 12 cycles
       before each access unit in the ``store_reset`` run
   * - ``engine_enable``
     - high after the reset, low twice for 300 cycles in the ``disable``
       run
   * - ``coupling_enable``
     - high in the ``coupled``, ``store_reset`` and ``workload`` runs, low
       from halfway through the slice that a suspension cuts until the next
       coupled slice
   * - ``in_valid``, ``in_data``, ``in_last``, ``in_error``
     - one beat in each cycle in which the bench holds one of the eight
       input credits, with ``in_last`` and ``in_error`` as the dispatcher
       forwards a command: ``in_last`` on the beat that the descriptor's
       length names, ``in_error`` on a last beat that came early or late
   * - ``rec_credit``
     - one credit a cycle, in the cycle after the record, or 0 to 20
       cycles later in the ``disable`` run, where the ``slow_sink`` slices
       get at most four credits in every 30 cycles, as an engine does
       behind a sink that takes a beat in every tenth cycle from three
       engines. Every slice of the ``slow_sink`` pass gets its credits in
       the same way. In the ``sink_base_mode`` pass each slice draws a
       window of 9 to 60 cycles for its four credits, as behind a sink
       that takes a beat in 35% to 5% of the cycles
   * - ``il_start``, ``il_au_start``, ``il_width``, ``il_wr_valid``,
       ``il_wr_mb``, ``il_wr_data``
     - the store writes of base engine 0 from ``SET.il.hex``, stopped
       while ``il_hold`` is high, with ``il_au_start`` low on the first
       start after each reset of the ``store_reset`` run; in the
       ``workload`` run, once the writes of its coupled unit are done, the
       address and data move every 400 to 700 cycles with ``il_wr_valid``
       low, as the port of an uncoupled base engine does
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 0

After a command the bench waits 0 to 3 cycles, or 20 to 200 cycles after
one command in four, and ``+seed`` chooses these pauses, the reset lengths
and the pacing of the store writes. Because the input buffer is full while
a slice decodes, a pause rarely shifts the engine's timing.

The store writes are played as base engine 0 would make them: a slice start
for each coupled base slice, then one record per macroblock, 0 to 3 cycles
apart and 4 to 40 cycles apart for one write in eight. With a seed other
than 1 the writes of the first two coupled sets are 20 to 300 cycles apart,
so that the enhancement engine reaches records not yet written. An access
unit starts on the store only when the slices of the one before have ended,
and a coupled enhancement command is sent only after the start of its
unit.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - plusargs
     - what the run does
     - case sets
   * - ``+test=workload``
     - engine 2's slices of the workload, its coupled access unit with the
       store writes of base engine 0, then of the peak phase; prints the
       figures below and fails above the throughput budget
     - ``workload``, ``peak``
   * - ``+test=inter``
     - P and B slices of the base layer, then P and B slices of both layers
       whose B_8x8 macroblocks start with direct sub-macroblocks and use
       either list or both in the others, with one to three references
     - ``p_basic``, ``b_basic``, ``motion_mix``
   * - ``+test=layer1``
     - uncoupled layer 1 slices and pictures one to three macroblocks
       wide, then layer 1 slices whose SVC flags, decoded or inferred,
       stand between two decoded elements
     - ``svc_1to1``, ``svc_2to1``, ``narrow``, ``svc_switch``
   * - ``+test=base_mode``
     - base_mode_flag of 1 followed at once by coded_block_pattern
     - ``enh_switch``
   * - ``+test=motion``
     - P and B slices in which most macroblocks have a top neighbour, with
       motion vector differences of 32 and more in both lists, so that the
       top neighbour's stored magnitude decides the context of mvd
     - ``large_mvd``
   * - ``+test=coupled``
     - every accepted command of engine 2, coupled ones included, with the
       store writes of base engine 0; units that fill the store, so that
       ``il_hold`` stops the writes, and a slice cut by a suspension
     - ``svc_1to1``, ``svc_2to1``, ``svc_store``
   * - ``+test=coupled +seed=2``
     - as above, with slow writes in the first two sets
     - as ``coupled``
   * - ``+test=store_reset``
     - the units that fill the store and the suspended slice, with a
       reset of the idle partition before each access unit, whose first
       base slice start then has ``il_au_start`` low (see below)
     - ``svc_store``
   * - ``+test=errors``
     - every accepted uncoupled command of every engine, since the
       enhancement engine decodes all three layers alike: corrupt data
       (code 6), early and late ``in_last`` (code 5) and the good slices
       around the dispatcher's rejections, then ``in_error`` on the last
       beat after 300 unused bytes, as for a late ``bs_last`` (code 5),
       slice data that end inside an element (code 6 in place of its
       record), and slices that run past macroblock 8191
     - ``corrupt``, ``length``, ``bad_descriptor``, ``late_last``,
       ``cut_data``, ``high_address``
   * - ``+test=reset``, ``+test=reset +seed=2``
     - four resets of 1 to 12 cycles, each 30 to 600 cycles after an END
       record. The slice in decoding and every command behind it are sent
       again. Then a pass of ``store_reset``.
     - ``p_basic`` (traced), ``i_basic``, ``pcm``, then ``svc_store``
   * - ``+test=disable``, ``+test=disable +seed=2``
     - ``engine_enable`` falls twice while a command is half sent, with
       record credits 0 to 20 cycles late, and the slices of every engine
       behind a slow sink, for the engine monitor's misprediction limit.
       Then a pass of ``slow_sink``.
     - ``skip_run``, ``back_to_back``, ``epb``, ``mvc``, ``slow_sink``,
       then ``narrow`` and ``slow_sink`` (traced)
   * - ``+test=slow_sink``
     - engine 2's traced slices behind the slow sink, so that the record
       queue is full after many flags. Only the flags are judged (see
       below).
     - ``narrow``, ``slow_sink``
   * - ``+test=slow_switch``
     - engine 2's traced base_mode_flag slices behind the slow sink, with
       the flags judged as in ``slow_sink``. It fails on the current RTL
       and is in neither design file (see Listed miss below).
     - ``enh_switch``
   * - ``+test=inferred_base``
     - engine 2's uncoupled layer 1 slices with base_mode_flag inferred as
       1 and residual_prediction_flag decoded, the first right after the
       reset and the others each right after a coupled slice whose base
       records show residual, with the store writes of base engine 0. A
       flag decoded with a stale base record takes the other value.
     - ``inferred_base``
   * - ``+test=no_motion``
     - macroblocks without a motion item (B_8x8 with four B_Direct_8x8,
       B_Direct_16x16, intra and base mode) in uncoupled and coupled layer 1
       slices and in second-view slices, with the store writes of base
       engine 0, for the switch from sub_mb_type or mb_type to the next
       element
     - ``no_motion``
   * - ``+test=sink_base_mode``
     - engine 2's layer 1 P and B slices with base_mode_flag of 1 in most
       macroblocks and residual_prediction_flag decoded, behind a sink of
       a speed drawn for each slice. Only records and bins are judged, and
       the switches are left to the engine monitor, because a stall of the
       record queue cannot be seen at the ports.
     - ``sink_base_mode``

The dispatcher answers a rejected descriptor itself, so rejected commands
are never sent. Bins are judged in the runs with traced sets, which are
all but ``errors`` and the ``disable`` pass, and in ``reset`` only in the traced
``p_basic`` slices. The ``slow_sink`` pass judges the bins and the flags,
but not the switches and significance map gaps, because a stall of the
record queue cannot be told from a slow switch.

The per-lane ports have one lane for each enhancement engine. Lane 0 is
engine 2, and lane 1 is engine 3 of the four-engine build. A run takes its
test on every lane in turn, or on the lane that ``+lane=N`` names, and
``+test`` can join several tests with ``+`` (``+test=inter+motion``),
which then run one after the other. Each test on each lane is a pass of
its own. It begins with the same reset as the start of a run and with the
bench's counters and queues cleared, and the run passes only if every pass
does. Either lane gets engine 2's commands and is judged against the same
records and trace, since the two engines are the same hardware and the
engine reads no engine number from a command. The other lane has its
enables set as the driven one but gets no beat, credit or store write, and
its ``rec_valid``, ``rec_last``, ``bin_pulse``, ``busy``, ``in_credit`` and
``il_hold`` must stay 0 throughout the pass. A lane that the build lacks
fails the run at loading.

At three engines there is one lane, so every run is a single pass, except
the reset runs, which end with a pass of ``store_reset``, and the disable
runs, which end with a pass of ``slow_sink``. In both design files the
``layer1`` run is ``+test=inferred_base+layer1+no_motion+sink_base_mode``,
so that inferred_base is the first pass after power-up and the design files
keep their eleven and twelve runs, the most that sign-off takes. The
four-engine design file runs every test on both lanes, adds ``motion`` to the
``inter`` run, and has ``+test=store_reset+errors +seed=2`` as its twelfth
run, so that its own bench takes the motion, error, drain and emulation
prevention cases to engine 3 as well. The ``workload`` run prints its figures from lane 0 and
a ``LANE 1`` line with the same measures for lane 1, and both lanes must
meet the throughput budget. The ``motion`` run of both lanes also stands
in ``signoff/cabac_enh_x4.toml`` as a second extra bench. The three-engine
design file keeps its eleven runs.

The ``store_reset`` run checks the store's counters after a reset. Before
each access unit of ``svc_store`` the bench waits until the lane has ended
every slice before the unit and ``busy`` is low, resets the partition, and
sends the unit's first base slice start with ``il_au_start`` low. A reset
must leave the counters as an access-unit start does, so the records and
bins are those of ``svc_store`` in the ``coupled`` run. The top never
sends such a start,
because it suspends the pair at an enhancement reset until a base slice
with ``au_start`` ("Iwerne-CABAC interface", section Inter-layer
coupling), so this is a property of the partition's ports alone. With a
wrong reset value of the 2:1 release point, ``il_hold`` stays low while
the store fills, the bench's writes overwrite records that are still
needed, and the decoded records differ.

Checks
~~~~~~

- Records: every record equals the next expected record of its slice,
  ``rec_last`` is high exactly on END records, and a slice whose file flags
  say so is checked at its END record only (slice_id, and the status or,
  where the file says so, any nonzero status).
- Bins: the pulses equal the bins of the trace, and at each END record the
  bins so far equal those of the slices up to that one.
- Switch: at most 4 cycles from the last bin of an element to the first
  bin of the next, where the trace judges the measure.
- Significance map: at most 1 cycle between two significant or last flags
  of one block.
- Flags: a skip, coded block or base mode flag whose next element reads
  the word of one of its hints costs at most 1 cycle before that element
  (see below).
- Store reads: no bin uses a base record that the bench has not written,
  and the switch next to a store read is judged apart (see below).
- Busy: no bin while ``busy`` is low, and ``busy`` low within 16 cycles of
  the last END record once nothing is being sent. ``il_hold`` stays low
  while ``coupling_enable`` is low.
- Reset: from the second edge of a reset on, ``rec_valid``, ``busy``,
  ``bin_pulse``, ``in_credit`` and ``il_hold`` are 0. The slices then decode
  again from their first beat.
- Disable: after ``engine_enable`` falls, the engine takes the rest of the
  command in hand and finishes its slice, then gives no bin and no record
  for 300 cycles and has ``busy`` low, while the beats of the next command
  wait in its buffer.
- Workload: at most 1,300 cycles per 1,000 bins in the sustained phase
  ("Iwerne-CABAC plan", section Throughput).
- A case file that cannot be read or has no end line, a traced pass in
  which no switch, no map gap or no mispredicted flag is judged, a coupled
  pass in which no store read is judged, a ``store_reset`` pass with a
  unit reset left out, 20,000 cycles without a beat, record or bin, or
  5 ms of simulated time fail the run.

A flag is judged when the trace says that its next element reads the word
that the predictor names second for the flag's value when the other value
is predicted. The flag came into view one cycle after the bin before it, so
with p cycles before the flag, the third cycle after it came into view is
max(1, 4 - p) cycles after the flag. The cycles to the next bin beyond that
are the cost, which must be at most 1. The bench keeps one two-bit counter
for each of mb_skip_flag, coded_block_flag and base_mode_flag, at 01 after
a reset and counting each flag value up or down, and counts a flag whose
value differs from its counter's upper bit as mispredicted and the others
as predicted. Both are held to the limit, because the predictor's counters
can differ from the bench's (in the coupled I slices of the workload they
do), and the word then came from the second hint after all. A predicted
flag whose word came from the first hint costs 0. Flags are judged only in
passes whose slices are all traced, since the counters also count the
flags of untraced slices, so not in the ``reset`` passes.

Behind the slow sink the record queue fills, and the parser then holds the
element after a flag until the queue has room. While the bench holds all
eight of the lane's record credits the engine sends nothing, so the first
record after such a cycle is the one that gives a full queue room again.
Both hinted words are read during the stall, and the held element's first
bin comes 4 cycles after that record. When such a record comes between a
flag and the next bin, the cost is also counted from 4 cycles after the
record, and the smaller count is held to the limit.

A store read is judged at the first bin that needs the base record: after
base_mode_flag of 1, or at an adaptive residual_prediction_flag. No such bin
may come before the bench has written the record. A record written by the
bench in cycle c can be read 4 cycles later as ``bin_pulse`` counts, and
the cycles in which the read waits for it are left out. The rest of the
switch may take 4 cycles, 2 more for the read, and one more for each base
write that holds the store's port. After a suspension the pair answers
with zeros, which are judged the same way without a write.

Every pass prints one line with the slices, records, bins, the switches
and map gaps judged and the worst of them, the measures dropped, resets,
disables, the cycles in which ``il_hold`` was high, and the cycles of the
pass. Traced passes add the mispredicted and predicted flags with their
worst cost and, where there are any, the switches after inferred
motion_prediction_flag records with their worst, coupled passes the store
reads judged, waited and answered with zeros, and ``store_reset`` passes
the resets before a unit.

Figures
~~~~~~~

The ``workload`` run prints ``FIGURE cycles_per_kbin`` (1,000 times the
cycles from the first to the last bin of the sustained phase over its
bins), ``FIGURE se_switch_cycles_max`` (the worst switch judged), and
``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns``, the first and last bin
of the peak phase. The sign-off takes the partition's power in that window
of this run.

Bin trace
~~~~~~~~~

For the sets it traces, the case generator writes ``SET.bins.hex`` with
one line for each bin that the model decodes in engine 2's slices that end
without error. A coupled slice is traced with the base records of its
access unit, and only in the sets whose store writes the bench plays. The
model decides which measure ends at a bin:

- A bin starts an element when the model sent a record since the previous
  bin, when its context belongs to another syntax element, or when the
  previous bin was end_of_slice_flag. The gap before it is a switch.
- A significant or last flag that follows such a flag of the same block,
  with no record between them, closes a significance map gap.
- In a coupled slice, the switch after base_mode_flag of 1, or else the one
  into an adaptive residual_prediction_flag, takes the macroblock's store
  read.
- The measure is dropped at the first bin of a slice, at the final
  end_of_slice_flag and at the first bin after I_PCM samples.
- A switch after inferred motion_prediction_flag records is marked. The
  parser sends those records one a cycle, and the bench counts these
  cycles in the switch, because they are the engine's own work and not
  back-pressure. Such switches are judged against the same limit, and
  their count and worst are printed apart.

A flag line also gives the flag's value and whether the next element reads
the word that the predictor names second for that value when the other
value is predicted. These are the type word after mb_skip_flag of 0, the
coded_block_pattern word after base_mode_flag of 1 and the type word after
0, and the significance map after coded_block_flag of 1. A flag followed by
inferred records is left out.

.. list-table:: SET.bins.hex, one line a slice or bin (14 hex digits)
   :header-rows: 1

   * - line
     - bits
     - contents
   * - slice
     - 55:52
     - 1
   * -
     - 51:36, 35:20
     - number of the command among engine 2's commands of ``SET.in.hex``,
       number of its END record among engine 2's END records
   * -
     - 19:0
     - bins of the slice
   * - bin
     - 55:52
     - 0
   * -
     - 51:48
     - measure ending at the bin: 0 none, 1 switch, 2 significance map,
       3 switch with a store read
   * -
     - 47:44
     - 0 judged, 1 slice start, 2 slice end, 3 after I_PCM (1 to 3
       dropped), 4 after inferred motion_prediction_flag records (judged)
   * -
     - 43:36
     - element, as the record kind it gives (0x18 significant_coeff_flag,
       0x19 last_significant_coeff_flag, 0x15 end_of_slice_flag)
   * -
     - 35, 34
     - value of a skip, coded block or base mode flag, and whether its next
       element reads the second hint
   * -
     - 33:24, 23:16
     - block as in its BLOCK record, and scanning position (significance
       map only)
   * -
     - 15:0
     - CurrMbAddr

For the sets with coupled access units, ``SET.il.hex`` lists in case file
order each coupled base slice of engine 0 with the records it writes, and
each command of engine 2, so that the bench can order the two.

.. list-table:: SET.il.hex, one line an event (24 hex digits)
   :header-rows: 1

   * - bits
     - contents
   * - 95:92
     - 0 record write, 1 base slice start, 2 command of engine 2
   * - 88
     - ``au_start`` of the base slice; on a command line, 1 for the slice
       that a suspension cuts
   * - 87:80
     - PicWidthInMbs of the base slice (start lines)
   * - 79:64
     - base macroblock address (write and start lines), or number of the
       command among engine 2's commands
   * - 63:0
     - the 64-bit store record (write lines), or the records that the
       slice writes (start lines)

Both files end with a line whose first digit is F. The trace uses a
subclass of the reference decoder that notes each bin, so the model itself
is unchanged, and the other files of these sets are identical to the
committed ones.

Results
~~~~~~~

On the RTL of release 1.1 the runs with layer 1 slices that infer
motion_prediction_flag, and those with the latency cases, fail. Counted with
the cycles of the inferred records, the true worst switch is 10 cycles, from
sub_mb_type to mvd of a bi-predicted B_8x8 macroblock of ``svc_switch`` with
eight inferred records (``layer1``). It is 8 cycles in ``coupled``, in the
units of ``svc_1to1`` and ``svc_2to1`` that infer the SVC flags, 7 in
``workload`` and 5 in ``base_mode``, each time to mvd. The ``layer1`` run
also fails on every switch of the ``svc_switch`` cases that the top-level
bench's ``svc`` run fails on (see its Results), and ``workload`` on 1,310
cycles per 1,000 bins, budget 1,300. The
``disable`` runs fail on the engine monitor's misprediction limit in
``slow_sink`` (13 times at three engines, 13 and 12 on lanes 0 and 1 at
four). The other runs pass with a worst switch of 4 cycles, a worst
significance map gap of 1 and a worst misprediction cost of 1. On the
current RTL every run of the design files passes with these worst figures,
the switches after inferred records included, and the workload gives 1,263
cycles per 1,000 bins.

The seconds are Verilator's wall-clock times for the runs alone, far below
the 10 s that the design file allows for each. There a monitor's assertion
stops the run, so ``layer1`` and ``disable`` are counted in whole runs of
the other simulator and have no time.

.. list-table::
   :header-rows: 1

   * - plusargs
     - bins
     - switches judged
     - map gaps judged
     - mispredicted flags judged
     - cycles
     - seconds
   * - ``+test=workload``
     - 14,996
     - 4,411
     - 5,638
     - 152
     - 19,180
     - 0.12
   * - ``+test=inter``
     - 39,734
     - 9,297
     - 4,560
     - 395
     - 46,594
     - 0.45
   * - ``+test=layer1``
     - 22,140
     - 5,840
     - 6,645
     - 333
     - 28,433
     -
   * - ``+test=base_mode``
     - 21,141
     - 5,553
     - 8,245
     - 229
     - 25,544
     - 0.14
   * - ``+test=coupled``
     - 49,686
     - 14,142
     - 17,957
     - 445
     - 61,662
     - 0.36
   * - ``+test=coupled +seed=2``
     - 49,686
     - 14,142
     - 17,957
     - 445
     - 62,850
     - 0.32
   * - ``+test=errors``
     - 75,819
     - 0
     - 0
     - 0
     - 99,881
     - 0.30
   * - ``+test=reset``
     - 62,213
     - 9,359
     - 10,904
     - 227
     - 86,135
     - 0.42
   * - ``+test=reset +seed=2``
     - 62,555
     - 9,359
     - 10,904
     - 227
     - 86,242
     - 0.35
   * - ``+test=disable``
     - 61,732
     - 0
     - 0
     - 0
     - 105,058
     -
   * - ``+test=disable +seed=2``
     - 61,732
     - 0
     - 0
     - 0
     - 105,058
     -

The ``inter`` row includes ``motion_mix``, and the reset rows add the
``store_reset`` pass to the reset pass, whose flags are not judged.

On the RTL of release 1.1 the ``errors`` run fails with both engine counts,
because engine 2 (and engine 3 on lane 1) sends END 0 for the late slices
of ``late_last`` (``late_last engine 0 command 0: END 50007000 (kind
0x14), expected 50007005 (kind 0x14)``), the element's record before
END 6 in ``cut_data`` (``cut_data engine 0 command 0: record 8 is 1c020001
(kind 0x07), expected 5000e006 (kind 0x14)``), and MB records 0, 1 and so
on after 8191 in ``high_address``. It passes on the current RTL. These
sets add about 70,000 cycles to
the run, and the table above was taken before they were added.

The workload run gives 1,263 cycles per 1,000 bins and a peak window from
15,639 to 20,756 ns. In the coupled runs 254 store reads are judged, with a
worst of 6 cycles less waits and base writes, 35 of them answered with
zeros after the suspension. With seed 1 no read waits for its record, with
seed 2 six do, and ``il_hold`` is high for 20,342 and 20,595 cycles. In the
reset runs the bins include the slices decoded again.

With this bench alone, the mutant check of ``cabac_enh`` catches 26 of the
30 mutants of its draw (two more are proved equivalent) and all 20 of the
control draw (one equivalent). The check runs the RTL as synthesis reads
it, where the engine monitors print and assert nothing, so only the
bench's own checks count there. The workload run catches 11, a wrong skip
word for B slices in the predictor, and 20, bit 5 of the waiting second
hint's word inverted in every cycle it waits, each as a predicted flag
that costs 2 cycles. The ``store_reset`` pass of ``reset +seed=2`` catches
24, the reset value 0x200 of ``row_start``. Four mutants survive, and we
found no legal input that shows any of them:

- 17 drops ``cur.step == S_BIN`` from the parser's choice of path. A bin
  needs ``req_valid``, which is 1 only in ``S_BIN``, so ``bin_valid`` never
  comes outside that step, as the activation form of the proof shows
  ("Mutant check: proofs for the survivors", section Results, partition
  17).
- 22 leaves one partition out of one of the parser's motion-item lookups
  in path 0. We built the mutation for each of the five lookups and 24
  partitions. The ``inter`` run with ``motion_mix`` catches every one whose
  partition can follow the item that the lookup starts from. The other 37
  leave out a partition that lies at or before that item, or sit in the
  lookup that ``S_MOTION_ENTER`` makes behind a motion_prediction_flag,
  whose result the ``S_MOTION`` step after the flag replaces.
- 23 inverts ``!t8x8`` in the residual blocks of path 1, the state after a
  bin of 1. Path 1 counts the blocks only when mb_qp_delta ends, and that
  element always ends on a bin of 0.
- 28 loads the neighbour store's column from the parser's column in every
  cycle. The parser moves to the next column at end_of_slice_flag, so the
  two differ only if a macroblock's commit waits past that flag. A commit
  waits while the record before it is still being written, and in every
  run each such wait ended in the cycle of end_of_slice_flag. A longer
  wait needs a skipped macroblock right after a macroblock with motion
  whose read-ahead slot two columns on was not yet read, and the shortest
  macroblock with motion leaves the port free for that read. This was read
  from the RTL and not proved.

Coverage by this bench alone is 97.7% of lines and 97.4% of branches.

At four engines, with both lanes in every run, the design file's bench
alone catches 27 of the 30 mutants of the ``cabac_enh_x4`` draw (one more
proved equivalent, one set aside) and 19 of the 20 in control logic (two
proved equivalent), against 23 of 30 before. Its coverage is 98.6% of
lines and 98.3% of branches, and the twelve runs take 10.8 s together in
the simulator. The lane 1 passes catch the three survivors of engine 3
that only the extra benches had caught: 4, the aligner's zero byte detect
(``disable``, with ``epb``), 7, a stored list 1 vertical mvd
(``inter+motion``), and 24, the aligner's drain state (``disable``).
``store_reset`` catches 26, the reset value of engine 2's ``row_start``,
which is survivor 23 of the three-engine draw. Survivors 17 and 25 are the
three-engine survivors 17 and 22 in engine 2, proved to change no output,
and survivors 3 and 97 in engine 3 change no output of the parser (run
record "Four-engine derivative: first synthesis, layout and sign-off",
section Sign-off).

In the release draw of ``cabac_enh_x4`` that followed, survivor 19 left
an unread second hint free to be replaced by the next hint in a cycle
without a bin (``alt_keep`` in engine 3). No bin of the slow_sink slices
moved with it on either lane, and the misprediction limit behind the slow
sink was judged by the engine monitor alone, which the mutant check does
not run. The ``slow_sink`` pass now catches it on lane
1 in both ``disable`` runs: with the layer 1 slices of ``narrow`` behind
the slow sink, mb_type after base_mode_flag is held by a full record
queue, its word is lost and then read on demand, and the flag costs 2
cycles. The design file's bench alone then catches 26 of the 30 mutants
(two proved equivalent, one set aside) and 18 of the 20 in control logic.
Survivors 3 and 17 change no output, and 24 and 27 are not yet answered.
The ``slow_sink`` pass adds 13,160 bins and 28,890 cycles on each lane,
with 284 mispredicted flags judged (worst cost 1) and 327 predicted (worst
cost 0), and each ``disable`` run takes about 1.5 s in the simulator.

Since the parser shows the bin pipe a request that a full record queue
holds (run record "Faults left by the repairs", T25), the held element's
own word is read on demand over the stall, and the ``slow_sink`` pass no
longer catches survivor 19. The mutant still moves bins. ``alt_keep`` now
only keeps a word that was named one element early while the element in
between waits, such as the mb_type word that end_of_slice_flag names as its
second hint while mb_skip_flag waits for its own word or for record room.
Without it the word is lost, and mb_type after a base_mode_flag of 0 comes
2 or 3 cycles after the flag in place of 1. The element in between names
the lost word again in its own view, as first or second hint, and the
limits of the plan ("Iwerne-CABAC plan", section Bin pipeline) are set
against that view, so these bins stay within them.

We built the mutation in both lanes and ran every run of the four-engine
design file with its own seeds and with seeds 3 and 4, the ``slow_switch``
run, and the slices of ``sink_base_mode`` and of ``narrow`` with
``svc_switch`` behind sinks of drawn speed with the flags judged as in
``slow_sink``, under seeds 1 to 6. Bins moved in every run but ``errors``,
and records too except in the ``disable`` and ``slow_switch`` runs, whose
sink paces them. The ``workload`` run rose from 1,263 to 1,264 cycles per
1,000 bins on both lanes. The flag-judged slices fail on the RTL as well
(``sink_base_mode`` under every seed, ``narrow`` under seed 2), always on
the bench's dating of mb_skip_flag before base_mode_flag (see Listed miss
below), and the mutant added no failure of another kind. No other check failed and no monitor asserted. The monitors'
worst misprediction cost rose from 0 to 1 in four slice summaries.
Survivor 19 therefore changes the timing at the ports without passing a
stated limit. A pass could catch it only by holding the engine to its
present cycle counts, and since outputs change it cannot be proved
equivalent either, so it stays a survivor.

On the routed netlist of release 1.0, the gate-level check passes every run
on the synthesised and the final netlist, from three random starts and from
all ones. The partition's power, taken in the peak window of the
``workload`` run, is 22.15 mW, as with the top-level bench.

The ``inferred_base``, ``no_motion`` and ``sink_base_mode`` passes of the
``layer1`` run fail on the RTL of 410ad16 at both engine counts:

- ``inferred_base`` stops on the watchdog after the first bin of its first
  slice, because the context of residual_prediction_flag is taken from a
  base record that no read has written since power-up. Run behind the
  ``layer1`` pass (``+test=layer1+inferred_base``), where that record is
  known, the two I slices that follow a coupled slice decode the flag with
  the other value on each lane. The P and B slices pass there, since
  mb_skip_flag comes before the inferred base_mode_flag::

    BENCH FAIL inferred_base engine 2 command 2: record 3 is 4c000001 (kind 0x13), expected 4c000000 (kind 0x13)

- ``no_motion`` fails 66 checks on every lane. The engine monitor fails 57
  switches from sub_mb_type to residual_prediction_flag of 5 to 8 cycles
  (8 with 2 waits in the coupled slices) and 9 switches from sub_mb_type
  to coded_block_pattern of 5 cycles, all in B_8x8 macroblocks with four
  B_Direct_8x8::

    BENCH FAIL switch to residual_prediction_flag took 7 cycles, limit 4 (no_motion engine 2 command 0, macroblock 24, bin 12)
    engine 2: switch from element 7 (block 0, position 11) to 24 (block 0, position 0) took 7 cycles, 0 waits left out, the limit is 4

- ``sink_base_mode`` passes the bench's checks, while the engine monitor
  fails 10 switches from base_mode_flag to residual_prediction_flag on
  lane 0 and 5 on lane 1, each of 5 cycles with 6 to 35 waits left out::

    engine 2: switch from element 22 (block 3, position 2) to 24 (block 3, position 2) took 5 cycles, 33 waits left out, the limit is 4

The mutant check runs without the monitors, so there only the first two
passes count. With the three faults mended, the ``layer1`` run takes about
2 s in the simulator at three engines and 3 s at four.

Listed miss
~~~~~~~~~~~

The ``slow_switch`` run (``+test=slow_switch``) sends the traced slices of
``enh_switch`` behind the slow sink and judges their flags by the rule of
the ``slow_sink`` pass, including the count from the record that ends a
full record queue's stall. It fails on the current RTL at three and at four
engines, on both lanes, so it is kept out of the runs of both design files
as a listed miss. Each lane fails five times, always on a predicted
mb_skip_flag of 0 before base_mode_flag, and the run closes with ``BENCH
FAIL 5 failures`` at three engines and ``BENCH FAIL 10 failures`` at four.
The first message is the same on every lane::

  BENCH FAIL predicted mb_skip_flag costs 2 cycles to base_mode_flag after a gap of 5, limit 1 (enh_switch engine 2 command 0, macroblock 29, bin 1302)

The pass judges 229 mispredicted flags with a worst cost of 1 and 802
predicted flags with a worst cost of 2.

.. list-table::
   :header-rows: 1

   * - command
     - macroblock
     - bin
     - gap before the flag
     - cycles without record queue room before the flag
   * - 0
     - 29
     - 1302
     - 5
     - 4
   * - 0
     - 38
     - 2346
     - 9
     - 8
   * - 4
     - 20
     - 16815
     - 5
     - 4
   * - 4
     - 27
     - 17511
     - 19
     - 18
   * - 5
     - 85
     - 19669
     - 18
     - 17

We logged engine 2 in every cycle of lane 0 at three engines with a copy of
the bench that is not committed. The log holds the parser's view, the record
queue's count and room, the hints, the read port, the reservoir's entries
and the monitor's measure. The five failures follow the same course:

- The record queue loses room in the cycle of the end_of_slice_flag bin
  that ends the macroblock before. The parser then shows no element until
  the queue has room again, so the gap before the flag is the stall and one
  cycle more.
- During the stall the hints name the words of mb_skip_flag and mb_type,
  as after any end_of_slice_flag, and both words are read.
- mb_skip_flag comes into view in the cycle in which the queue has room
  again and is decoded in that cycle from its resident word. Only this view
  makes the predictor name the base_mode_flag word (52).
- base_mode_flag comes into view one cycle later and its word is read on
  demand. Its bin is decoded in the third cycle after mb_skip_flag came
  into view, 3 cycles after the flag's bin.

The cost of 2 cycles is therefore an artefact of the bench's rule and not a
late word. The bench dates a flag's view from one cycle after the bin before
it, but here the stall lies between that bin and the flag, and it holds the
flag itself rather than the element after it. The record that ends the
stall reaches the bench 3 cycles before the flag's pulse, while the rule for
a stall only counts a record that comes between the flag and the next bin.
Counted from the cycle in which the flag came into view, as the plan counts
it ("Iwerne-CABAC plan", section Bin pipeline), the cost is 0. No word was
evicted from the reservoir over the stall, because the base_mode_flag word
had not been named before the flag came into view.

The engine monitor was run on the same slices, with assertions on in the
simulator. It counts the five flags as predicted flags of cost 0, because a
flag's age reaches 3 cycles only in the cycle of base_mode_flag's bin, and
it leaves the stall out as wait cycles. No assertion fails at either engine
count. Its last summary for engine 2 is::

  MONITOR engine 2: 13804 switches, worst 4, significance map worst 1, 1245 flags judged, misprediction worst 1, prediction worst 0, 9802 wait cycles left out

Engine 3 on lane 1 prints the same figures with 9,799 wait cycles left out.
On these slices the plan's measures hold, with a worst switch of 4 cycles
and a worst misprediction cost of 1.

The mend of a request held back by a full record queue (review table, T25)
leaves this run as it was, with the same five failures on each lane and
the same monitor figures at three and four engines. Here the stall comes
before mb_skip_flag is in view, so no request is held while the queue has
no room and no word is kept or lost. The run therefore stays out of the
design files, and the monitor's count above is the reason that its rule,
not the engine, is wrong.

The following was not analysed:

- Lane 1 was not logged. Only its messages and the monitor's figures were
  compared with lane 0.
- The flags that pass were not compared with the monitor one by one.
- No rule that also dates a flag's view from a record in the gap before it
  was written or run, so whether such a rule would hide a real cost
  elsewhere is not known.
- Only seed 1 was run.

Faults
~~~~~~

Each check was seen to fail on a copy of a case set or of the design with
a fault built in. Design copies were built without assertions, so the
engine monitor does not stop them first. The first two rows are the sed
scripts ``tests/cases/mutant_enh11.sed`` (on ``rtl/cabac_se_predict.sv``)
and ``tests/cases/mutant_enh18.sed`` (on ``rtl/cabac_mb_parser.sv``).

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first failing check
   * - the predictor's entry for base_mode_flag moved to another element
       (``mutant_enh11.sed``)
     - ``layer1``, ``base_mode``
     - switch from base_mode_flag to coded_block_pattern of 6 cycles
       (``base_mode``), significance map gap of 3 cycles (``layer1``)
   * - the predictor's view of macroblock types inverted
       (``mutant_enh18.sed``)
     - ``inter``, ``layer1``, ``base_mode``
     - significance map gap of 3 cycles
   * - the predictor's second hint names the first hint's word
     - ``inter``
     - mispredicted coded_block_flag costs 2 cycles to
       significant_coeff_flag after a gap of 3, limit 1
   * - every second-hint bit of the trace cleared
     - ``inter``
     - no mispredicted flag judged
   * - the store write of base macroblock 5 in ``svc_1to1.il.hex`` given
       macroblock 6
     - ``coupled``
     - base record 5 used by residual_prediction_flag before the bench
       wrote it, then record mismatch
   * - store reads issued one cycle late (``cabac_il_ctrl.sv``)
     - ``coupled``
     - switch to coded_block_pattern next to a store read took 7 cycles,
       limit 6 with 0 base writes
   * - store reads issued without waiting for the record
       (``cabac_il_ctrl.sv``)
     - ``coupled +seed=2``
     - base record 3 used by residual_prediction_flag before the bench
       wrote it, then record mismatch
   * - the store's write count seen two cycles late by the read side
       (``cabac_il_ctrl.sv``)
     - ``coupled +seed=2`` (``coupled`` passes, no read waits)
     - switch to residual_prediction_flag next to a store read took 8
       cycles after its record landed (98 waited), limit 6 with 0 base
       writes
   * - ``svc_2to1.il.hex`` cut short, with no end line
     - ``coupled``
     - line unreadable or no end line (at loading)
   * - the expected END code 5 of engine 2's first ``length`` slice made 0
     - ``errors``
     - END 5000de05, expected 5000de00
   * - reset value 0x200 of the store controller's ``row_start``
       (``mutant_enh23.sed``, on ``rtl/cabac_il_ctrl.sv``)
     - ``store_reset``, ``reset`` (``coupled`` passes)
     - record mismatch in the 2:1 unit that fills the store (engine 2
       command 3 of ``svc_store``, record 232)
   * - bit 5 of the waiting second hint's word inverted in every cycle it
       waits (``cabac_bin_pipe.sv``)
     - ``workload``
     - predicted base_mode_flag costs 2 cycles to mb_type after a gap of
       3, limit 1 (engine 2 command 0 of ``workload``, macroblock 4925)
   * - the parser's lookup of a macroblock's first motion item leaves out
       mvd of list 1, partition 1 (``cabac_mb_parser.sv``, path 0)
     - ``inter``
     - record mismatch in ``motion_mix`` (engine 2 command 0, record 464)
   * - an unread second hint replaced by the next hint in a cycle without
       a bin (``alt_keep`` held low, ``cabac_bin_pipe.sv``)
     - ``disable`` (the ``slow_sink`` pass, on both lanes)
     - predicted base_mode_flag costs 2 cycles to mb_type after the record
       queue got room, limit 1 (``narrow`` engine 2 command 5, macroblock
       5, bin 7058)
   * - ``busy`` held once it rises (``cabac_enh.sv``)
     - ``inter``, ``disable``
     - busy high 17 cycles after the last END with no command sent
       (``inter``), busy high while disabled and idle (``disable``)
   * - output flops of ``cabac_enh.sv`` without reset
     - ``reset``
     - outputs not idle in reset (``busy`` 1, ``bin_pulse`` 1)
   * - ``engine_enable`` ignored (``cabac_enh.sv``)
     - ``disable``
     - disabled engine decoded 4 bins and sent 66 records after ``epb``
       engine 0 command 0
   * - ``il_hold`` high whenever coupling is off (``cabac_enh.sv``)
     - ``inter``, ``coupled``
     - il_hold high without coupling
   * - a throughput budget of 1,200, below the measured 1,244 (a copy of
       the bench)
     - ``workload``
     - 1244 cycles per 1000 bins in the sustained phase, budget 1200
   * - one expected record changed
     - ``base_mode``
     - record mismatch
   * - one bin line missing from the trace
     - ``base_mode``
     - bin lines do not add up to the slices' bins (at loading)
   * - one bin missing from the trace and from its slice's count
     - ``base_mode``
     - significance map gaps, then each END record after one bin more
       than the trace
   * - trace cut short, with no end line
     - ``base_mode``
     - line unreadable or no end line (at loading)
   * - one record expected that is never sent
     - ``base_mode``
     - watchdog
   * - every measure of the trace dropped
     - ``base_mode``
     - nothing judged
   * - trace file missing
     - ``base_mode``
     - case file cannot be read

Limits
~~~~~~

- The flag measure uses the predictor's counter rule, which the plan
  ("Iwerne-CABAC plan", section Bin pipeline) gives only as an MPS-based
  two-bit predictor, only to sort the flags it prints. A flag whose next
  element reads neither hint's word is not judged.
- The cost is counted from the third cycle after the flag came into view,
  so a mispredicted flag after a short gap may take up to the switch limit.
  A second-hint bit set on coded_block_flag of 0, whose next element reads
  neither hint, did not fail the ``inter`` run.
- The bench knows elements only as the model sends records and uses
  contexts. The monitor counts more switches (3,544 against 1,867 in the
  ``inter`` run), so some boundaries that it judges, for example inside a
  multi-bin element such as coded_block_pattern, are not judged here.
- ``il_hold`` is judged only through its effects: a record overwritten
  before its last read changes the decoded records of ``svc_store``
  ("Reference model and test cases", section Limits), and a hold that never
  falls stops the run. When it rises and falls is not compared with a
  model of the store.
- Only a few reads wait for their record (0 with seed 1, 6 with seed 2).
- Bins are not judged in the ``errors`` and ``disable`` runs, which have no
  trace, nor in the untraced slices of the ``reset`` run.
- The record queue's room cannot be seen at the ports, so a stall of the
  record queue cannot be told from a slow switch, and behind the slow sink
  only the bins and flags are judged. Only the end of a stall can be seen.
  A record after held credits that comes early in a gap without a stall
  can hide a few cycles of that flag's cost.
- The untraced ``slow_sink`` slices of engines 0 and 1 in the ``disable``
  pass are judged by the engine monitor alone.
- The switches of the ``sink_base_mode`` pass are judged by the engine
  monitor alone, so a word lost over a record queue stall shows neither in
  the bench's messages nor in the mutant check.
- The first slice of ``inferred_base`` meets a stale base record only in
  the four-state simulation after power-up, where it is unknown. A stale
  record left by a slice before a reset of the partition is not tried.
- Isolation and scan are left to the top-level bench and the own checks
  ("Checks beside sign-off").
- A wait for the aligner's bit window cannot be told from a slow switch.
  None occurs with full input credits, and one that did would fail the run
  rather than pass it.
