Testbench
=========

The top-level testbench is ``tb/iwerne_cabac_tb.sv`` (module
``iwerne_cabac_tb``). It was written from the interface specification alone
and sees the block only at its ports, with the design instantiated once as
``dut``. Every run loads case sets from ``tests/cases``, sends their beats,
compares the records that come back, and ends with ``BENCH PASS`` or with
``BENCH FAIL`` and an ``$error``.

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
after a suspension.

``se_ready`` is random in every cycle, with a probability that each run
sets (100% in the workload run). A run can also hold the sink and let it take
a given number of beats. The reference bus input is random in every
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
  zero-wait OKAY. No access may wait more than 2,000 fabric cycles.
- A watchdog ends the run when no beat, record beat or AHB access has moved
  for 20,000 core cycles, and a run stops at 5 ms of simulated time.
- At the end of most runs ERROR_CODE and STATUS are compared with the first
  nonzero END status of each engine since the last clear, ERROR_CLEAR is
  written, and the registers are read again.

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
       Prints the three figures below and fails if an engine misses the
       throughput budget in the sustained phase.
     - ``workload``, ``peak``
     - R10, S5
   * - ``+test=basic``
     - I, P, B and I_PCM slices with ``se_ready`` random in every cycle
       (30% to 80%), idle cycles and offers that must not be taken, then
       pictures one to three macroblocks wide on every engine.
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
       clear (code 4), the same slice while the pair is suspended (code 4,
       STATUS bit 8), and the whole 1:1 set again to show that a base
       slice with ``au_start`` ends the suspension.
     - ``svc_1to1``, ``svc_2to1``, ``svc_store``, ``svc_order``, ``mvc``
     - R3, S2
   * - ``+test=errors``
     - Rejected descriptors (codes 1 to 4), corrupt slice data (code 6) and
       wrong ``bs_last`` positions (code 5), each followed by a slice that
       must decode. ERROR_CODE and STATUS are checked after each set.
     - ``bad_descriptor``, ``corrupt``, ``length``
     - S1, A1
   * - ``+test=reset_core``
     - A core reset of 120 cycles in mid-traffic, with back-to-back AHB
       accesses running through it. The set is offered again from the first
       cycle after the reset. Then 32 short core resets (0.3 to 2 ns) at
       different delays after a write, and 16 core resets of three to nine
       fabric cycles, each with a read or a write whose address phase falls
       at least two fabric cycles before the reset ends. Last, two idle core
       resets, released once with ``test_mode`` at 0 and once at 1.
     - ``i_basic``
     - R5
   * - ``+test=reset_fabric``
     - 48 fabric resets during a write to COUPLING_ENABLE, at 0 to 11 fabric
       cycles after its address phase and a random point in the cycle, while
       all engines decode. An access is presented in the first cycle after
       each reset. Then 16 fabric resets of 0.30 to 0.75 ns that fall between two rising edges of ``fabric_clk``,
       each followed by an ID read in the first cycle after it.
     - ``i_basic``
     - R5, S6
   * - ``+test=reset_enh``
     - An enhancement reset with engine 2 halfway through a command, one
       between slices with the next slice offered from the first cycle
       after it, one while engine 2 holds two commands (the first decoding
       with its records backed up because the sink takes nothing, the
       second open after three image beats), a reset of one core cycle
       while engine 2 holds four commands (see below), and one in a
       coupled access unit.
     - ``p_basic``, ``enh_abort``, ``enh_abort_four``, ``svc_1to1``
     - R4, S2, S4
   * - ``+test=power``
     - Enhancement power-down and power-up in the specified order while the
       base engines decode; the isolated domain's scan outputs are checked
       in every cycle.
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
       run of skipped macroblocks, and emulation prevention bytes.
     - ``back_to_back``, ``skip_run``, ``epb``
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

Enhancement reset and power:

- The slice that a reset cuts must end with one END record with code 7 and
  its slice_id, after a prefix of its records. Engine 2 gets its next
  command only after the END of the last one, so that slice is known,
  except in the reset with two commands. There each slice whose descriptor
  was taken and whose END has not come back may end either way (complete,
  or a prefix and code 7), and the one whose command is still open must
  end with code 7.
- While the pair is suspended, a coupled enhancement slice that is taken
  must come back as a single END record with code 4.
- In the reset of one core cycle (``enh_abort_four``) the sink is held, so
  the first slice (17 or 18 records) fills the packer and leaves its END
  in the engine, two slices of one skipped macroblock decode behind it, and
  the fifth command is held open after three image beats. The packer then
  queues four commands, and none has its END in the packer's buffer. The
  run checks that engine 2 holds four slices before the reset, and each
  must come back complete or cut, the open one cut with code 7.
- During isolation no record of engine 2 may appear, and STATUS bit 10 is
  set. After power-up ``bs_ready[2]`` stays low until ENGINE_ENABLE bit 2 is
  set again.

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
of the twelve runs passes. The short fabric resets at the end of the fabric
reset run were a listed miss until the bridge was fixed: a reset that no
rising edge of ``fabric_clk`` sees cleared the bridge's reset synchronizer,
and the ID read in the first cycle after it was answered ERROR. The bridge now
holds such a read until its release and serves it, and the resets are part of
every fabric reset run.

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
     - ``cycles_per_kbin`` 1252, the worst of 1242, 1246 and 1252 for
       engines 0, 1 and 2 (budget 1300), and a peak window from 8109 to
       13248 ns
   * - ``+test=basic``
     - pass
     - 0.70
     -
   * - ``+test=svc``
     - pass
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
     - pass
     - 0.38
     -
   * - ``+test=svc +seed=2``
     - pass
     - 2.28
     -
   * - ``+test=reset_fabric +seed=3``
     - pass
     - 0.25
     - as ``reset_fabric``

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
  one instead.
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
- The scan outputs are judged only while the enhancement domain is
  isolated. The RTL ties them low and the chains exist only in the
  netlist, so scan shift is not simulated here ("Checks beside sign-off",
  section Scan shift).

Partition testbench
-------------------

The top-level bench cannot see decoded bins, so a few cycles more per
element inside the enhancement engine pass it unless a record changes or
the workload misses the throughput budget. The
partition testbench ``tb/cabac_enh_tb.sv`` (module ``cabac_enh_tb``) closes
this gap for the enhancement partition. It instantiates ``cabac_enh`` once
as ``dut`` with default parameters and judges the latencies of the plan
("Iwerne-CABAC plan", section Bin pipeline) at the ``bin_pulse`` port, which
follows the engine's decoded-bin strobe by two flops, so the distance
between two pulses is the distance between the two bins.

We drive ``core_clk`` from ``+period_ns`` (1.122 ns by default) and hold
``rst_n`` low for 10 to 15 cycles. ``engine_enable`` is set after the
reset, and ``coupling_enable``, the store's write ports, ``scan_en`` and
``test_mode`` stay at 0. The bench keeps the eight input credits of the
enhancement engine and sends a beat in every cycle in which it holds one,
so the engine never waits for input. After a command it waits 0 to 3
cycles, or 20 to 200 cycles after one command in four, and ``+seed``
chooses these pauses and the reset length. Because the input buffer is
full while a slice decodes, a pause rarely shifts the engine's timing (the
``base_mode`` run takes 25,542 to 25,547 cycles over seeds 1 to 8). The
credit of every record is returned in the cycle after the record.

Only engine 2's uncoupled slices that decode without error are sent. With
immediate credits and no base engine, none of the plan's wait cycles can
occur except the inferred motion_prediction_flag records, which the trace
marks. With assertions on, the engine monitor reports no wait cycle in the
``inter`` and ``layer1`` runs, and 13 in the ``base_mode`` run, all in the
slice with 19 inferred motion_prediction_flag records.

Bin trace
~~~~~~~~~

For the sets it sends, the case generator writes a fourth file,
``SET.bins.hex``, with one line for each bin that the model decodes. The
model decides which measure ends at a bin:

- A bin starts an element when the model sent a record since the previous
  bin, when its context belongs to another syntax element, or when the
  previous bin was end_of_slice_flag. The gap before it is a switch.
- A significant or last flag that follows such a flag of the same block,
  with no record between them, closes a significance map gap.
- The measure is dropped at the first bin of a slice, at the final
  end_of_slice_flag, at the first bin after I_PCM samples and after an
  inferred motion_prediction_flag record.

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
     - measure ending at the bin: 0 none, 1 switch, 2 significance map
   * -
     - 47:44
     - 0 judged, 1 slice start, 2 slice end, 3 after I_PCM, 4 inferred
       motion_prediction_flag
   * -
     - 43:36
     - element, as the record kind it gives (0x18 significant_coeff_flag,
       0x19 last_significant_coeff_flag, 0x15 end_of_slice_flag)
   * -
     - 33:24, 23:16
     - block as in its BLOCK record, and scanning position (significance
       map only)
   * -
     - 15:0
     - CurrMbAddr

The file ends with a line whose first digit is F. The trace uses a
subclass of the reference decoder that notes each bin, so the model itself
is unchanged, and the other files of these sets are identical to the
committed ones.

Checks
~~~~~~

- Every record equals the next expected record of its slice, and
  ``rec_last`` is high exactly on END records.
- Every significance map gap is exactly 1 cycle and every switch is at most
  4 cycles, where the trace judges the measure.
- The number of pulses equals the bins of the trace.
- At each END record, the bins so far equal those of the slices in the
  trace up to that one.
- A case file that cannot be read or has no end line, a trace in which no
  switch or no significance map gap is judged, 20,000 cycles without a
  beat, record or bin, or 5 ms of simulated time fail the run.

Every run prints one line with the bins, the switches judged and the worst
of them, the significance map gaps judged and the worst of them, the
measures dropped and the cycles of the run.

Runs
~~~~

The new set ``enh_switch`` holds six uncoupled layer 1 P and B slices with
adaptive base_mode_flag, inferred residual_prediction_flag and 60%
base-mode macroblocks, so that base_mode_flag 1 is followed at once by
coded_block_pattern. One B slice also infers motion_prediction_flag.

.. list-table::
   :header-rows: 1

   * - plusargs
     - case sets
     - bins
     - switches judged
     - map gaps judged
     - cycles
     - seconds
   * - ``+test=inter``
     - ``p_basic``, ``b_basic``
     - 7,092
     - 1,867
     - 1,673
     - 8,637
     - 0.05
   * - ``+test=layer1``
     - ``svc_1to1``, ``svc_2to1``, ``narrow``
     - 12,934
     - 3,687
     - 3,992
     - 16,548
     - 0.09
   * - ``+test=base_mode``
     - ``enh_switch``
     - 21,141
     - 5,544
     - 8,245
     - 25,544
     - 0.14
   * - ``+test=base_mode +seed=2``
     - ``enh_switch``
     - 21,141
     - 5,544
     - 8,245
     - 25,544
     - 0.12

The seconds are the simulator's wall-clock times for the runs alone.
Every run passes with a worst switch of 4 cycles and a worst significance
map gap of 1. The same holds for seeds 1 to 8 of the bench and of
Verilator's random start, with and without assertions.

Each check was seen to fail on a copy of the design or of a case set with
a fault built in. The two design faults are the sed scripts
``tests/cases/mutant_enh11.sed`` (on ``rtl/cabac_se_predict.sv``) and
``tests/cases/mutant_enh18.sed`` (on ``rtl/cabac_mb_parser.sv``), built
without assertions.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
     - first failing check
   * - the predictor's entry for base_mode_flag moved to another element
       (``mutant_enh11.sed``)
     - ``layer1``, ``base_mode``
     - switch from base_mode_flag to coded_block_pattern of 6 cycles
       (``base_mode``), significance map gap of 3 cycles (``layer1``)
   * - the predictor's view of macroblock types inverted
       (``mutant_enh18.sed``)
     - all four
     - significance map gap of 3 cycles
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

With the four runs above added to the partition's sign-off, the mutant
check of ``cabac_enh`` catches 26 of the 30 mutants of its draw, against
24 with the top-level bench alone, and all 20 of the control draw. The two
new catches are the mutants that the sed scripts above copy. In the mutant
check's own build, mutant 11 fails the ``inter``, ``layer1`` and
``base_mode`` runs with 1, 5 and 30 excesses, and mutant 18 with 52, 190
and 373. Line and branch coverage (98.9% and 98.3%) are unchanged by the
bench.

Limits
~~~~~~

- The misprediction measure is not judged, because the bench cannot tell
  which hint the predictor used. A mispredicted flag that costs more than
  one cycle is seen only when it also takes the switch beyond 4 cycles.
- The bench knows elements only as the model sends records and uses
  contexts. The monitor counts more switches (3,544 against 1,867 in the
  ``inter`` run), so some boundaries that it judges, for example inside a
  multi-bin element such as coded_block_pattern, are not judged here.
- Coupled slices are not sent, so the waits on the inter-layer store and
  the switches next to a store read are judged only by the monitor.
- Errors, resets, isolation and a disabled engine are left to the
  top-level bench.
- A wait for the aligner's bit window cannot be told from a slow switch.
  None occurs with full input credits, and one that did would fail the run
  rather than pass it.
