Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below was shown with a
failing case and the plan was fixed. A second set of cases (S1 to S6) was
raised later against the plan and is handled the same way. The last column
names the test or run that covers the finding. Faults found later in
verification and sign-off, which changed the specification or the RTL,
follow as T1 to T26. D1 to D3 are the findings of the four-engine
derivative's plan, and D4 to D6 those of its sign-off, with the core-reset
fault (T10) shared by both products.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - With a flop behind every input, an AHB read meets an HREADYOUT
       computed from the previous (IDLE) cycle and completes with stale
       data. With ``se_ready`` flopped, the packer loads the next beat
       before it knows whether the current one was taken.
     - high
     - ``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready`` reach the HREADYOUT
       and response flops through a few gates. ``se_ready`` drives the load
       enable of the syntax-out register. Both fit their port budgets
       ("Iwerne-CABAC plan", section Port budgets).
     - bench runs ``ahb`` (back-to-back accesses, with and without IDLE)
       and ``basic`` (``se_ready`` random every cycle)
   * - R2
     - ``enh_iso_en`` on a scan flop holds shift data in test mode, so the
       clamps close in about half the shift cycles and the partition's
       chains fail.
     - high
     - The clamp enable is ``enh_iso_en`` AND NOT ``test_mode``, from the
       port through buffers only.
     - scan shift simulation through every chain, the partition's included
       (``make scan-shift-check``, passes on the routed netlists of the
       frozen RTL)
   * - R3
     - A 1080p access unit with its base layer split over engines 0 and 1
       and its enhancement on engine 2 stalls for good. With 2:1, releasing
       base row j after enhancement row 2j lets row 2j+1 read overwritten
       records.
     - high
     - Coupling by access unit on a fixed pair named in the descriptor. A
       coupled slice on another engine is rejected (code 4). Base row j is
       released after enhancement row 2j+1.
     - bench run ``svc`` (``svc_1to1``, ``svc_2to1``, a coupled slice on the
       wrong engine)
   * - R4
     - Beats in flight overflow a four-beat buffer of engine 2, whose credit
       loop is about seven cycles, and ``bs_ready[2]`` stays high for cycles
       after ``enh_rst_n`` falls.
     - high
     - Credits per engine in the dispatcher, eight for an enhancement
       engine. ``bs_ready[e]`` is low in every cycle in which engine e is in
       reset or isolated.
     - overflow assertion in ``cabac_in_fifo``; bench run ``reset_enh``
       (no beat taken by an engine in reset, a slice in the first cycle
       after the reset)
   * - R5
     - A core reset shorter than a fabric cycle clears the acknowledge
       before the bridge sees it, so the bridge stalls or the write is
       repeated after the reset.
     - high
     - The core reset state is synchronized to the fabric side, accesses
       are answered ERROR while it is asserted, and the core ignores a
       request that is already high when its reset ends until it has seen
       it low.
     - bench runs ``reset_core`` and ``reset_fabric``, each with an access
       in the first cycle after the reset
   * - R6
     - Slice N leaves a dirty reservoir word. Slice N+1 loads its image, and
       the first word switch writes slice N's states over it.
     - high
     - A descriptor invalidates the reservoir without write-back, and the
       image load has sole use of the write port.
     - bench run ``slices`` (case set ``back_to_back``)
   * - R7
     - At enhancement power-up the enable flop closes the clock gate, so
       gated flops keep their power-up values through reset and garbage
       leaves on syntax out.
     - medium
     - ``cabac_clock_gate`` ORs its domain's reset into the enable.
     - four-state reset simulation (``make reset-x-check``, passes), bench
       run ``power``
   * - R8
     - With the context memory outermost, its pins face the back of the
       neighbour store, and the context read path climbs over 16.7 um of
       macro.
     - medium
     - Neighbour store against the edge, context memory inboard with its
       pins facing the engine.
     - floorplan checks of both levels in ``make checks`` (macro
       orientation, pin sides); placed timing of the context read path
   * - R9
     - One feed point per bump reads about 3.3% drop over the partition
       against a share of 2.0%.
     - high
     - Each bump is given as feed points along M9 straps under its pad.
     - sign-off IR check at both levels with the bump feed points (run
       record "First whole sign-off of both levels")
   * - R10
     - A mispredicted flag costs two cycles, and a run of skipped
       macroblocks costs four store accesses each, so P and B slices miss
       the throughput budget while an intra-only workload hides it.
     - medium
     - The sustained workload mixes I, P and B slices. The predictor reads
       the word of the branch not predicted, and a skipped macroblock
       touches the store once each way.
     - bench run ``workload`` (figure ``cycles_per_kbin``); case set
       ``skip_run`` in run ``slices``
   * - S1
     - Two P slices with identical descriptors, one with one active list-0
       reference and one with two, differ in whether ref_idx_l0 is present.
       The descriptor also lacked the 8x8 transform and direct inference
       flags, the SVC prediction controls and the properties that must be
       rejected.
     - high
     - The descriptor carries both active reference counts,
       transform_8x8_mode_flag, direct_8x8_inference_flag, the SVC
       adaptive and default flags, the scan range, picture structure,
       chroma format and bit depths. Unsupported values are rejected
       (code 2).
     - case sets ``p_basic`` and ``b_basic`` (slices with one and with
       several references), ``bad_descriptor``
   * - S2
     - An enhancement reset or a rejected enhancement slice leaves the
       coupled base engine to stall after 256 records, and a resent
       enhancement slice waits for a record that is never written again.
     - high
     - Such an event suspends the pair's coupling until the next base slice
       with ``au_start``. Meanwhile base slices decode uncoupled and
       coupled enhancement slices are rejected.
     - bench run ``reset_enh``
   * - S3
     - Slice data that carry an emulation prevention byte enter the
       arithmetic decoder unless one side removes it.
     - high
     - The engine removes emulation prevention bytes, also across beats,
       and ``data_bytes`` counts the carried bytes.
     - case set ``epb`` in run ``slices``
   * - S4
     - After an enhancement reset in mid-slice, the dispatcher forwards the
       rest of the old command, the restarted engine reads it as a
       descriptor, and the packer mixes the old slice's partial beat into
       the next slice.
     - high
     - The dispatcher drops the rest of each open command through
       ``bs_last``, and the packer drops partial records and sends one END
       record with code 7.
     - bench run ``reset_enh``
   * - S5
     - The alternate-branch read can hit the word that is being written
       back in the same cycle, and the two-port memory then returns
       undefined data.
     - high
     - Every fetch takes the newest data from the reservoir or the pending
       write-back when the addresses match. The project's memory model
       returns unknown data for a read that meets a write of the same
       address, so a missing bypass shows in simulation.
     - bench runs ``basic`` and ``workload`` on the project's memory model
   * - S6
     - A fabric reset that lands while the core samples a write changes
       the bridge's address and data registers under a request that the
       core has not yet seen fall, so the core writes wrong data.
     - high
     - The bridge's address, data and direction registers have no reset
       and no reset-forced clock. They hold until the core has seen the
       request fall and the acknowledge is low, and no access starts
       before then.
     - bench run ``reset_fabric`` (fabric reset at several clock phases
       during a write)
   * - A1
     - Three engines in place of four (set from the first synthesis). A
       coupled slice for pair 1 has no enhancement engine, so a host that
       still sends one would wait for good. SVC and MVC streams now share
       engine 2, and the block's peak rate falls by a quarter
       ("Iwerne-CABAC plan", section Throughput).
     - medium
     - Only pair 0 exists. A coupled slice on engine 1 or naming pair 1 is
       rejected with code 4. The inter-layer store sits in the partition's
       south-west, close to engines 0 and 2. The per-engine throughput
       budget is unchanged.
     - case set ``bad_descriptor`` in run ``errors``; floorplan check;
       bench run ``workload``
   * - T1
     - A coupled enhancement slice started with the release point of the
       slice before it, so after a slice that ended low in the picture the
       base engine overwrote store records that the new slice still needed.
     - high
     - The enhancement engine clears its release point at each slice start
       (2ae5ac9).
     - case sets ``svc_store`` and ``svc_order`` in bench run ``svc``
   * - T2
     - A coupled base slice with ``au_start`` that ended a suspension was
       forwarded at once and cleared the store's counters, and the
       enhancement slice still decoding waited for good.
     - high
     - That base slice is held until the enhancement engine has retired its
       earlier commands or holds only the first slice of the new access
       unit, and an enhancement slice with ``au_start`` taken meanwhile is
       held with it (2ae5ac9, "Iwerne-CABAC interface", section
       Inter-layer coupling).
     - case set ``svc_order`` in bench run ``svc``
   * - T3
     - Synthesis folded ``core_rst_n`` into a redundant term of the reset
       synchronizer's test multiplexer, so the raw reset reached 3,067
       functional registers with ``test_mode`` at 0.
     - high
     - The multiplexer is built from kit cells (d5bea55).
     - sign-off crossing check at the top (run record "First whole
       sign-off of both levels")
   * - T4
     - A fabric reset shorter than one fabric cycle leaves the bridge in
       reset for two more edges, and an access in the first cycle after it
       is answered ERROR, against the specification.
     - medium
     - The bridge holds an access taken at the first edge of its
       synchronized reset until the release (4882400).
     - bench runs ``reset_fabric`` (16 short resets in each, run record
       "Bridge fix for short fabric resets")
   * - T5
     - In 8x8 blocks the significance map waited up to 3 cycles for a
       context read, against one bin a cycle.
     - medium
     - The predictor names the words of the position four ahead
       (c4337da).
     - latency monitor in every bench run (run record "Latency monitor
       and the faults it found"); the partition testbench judges the same
       limit at the partition's ports
   * - T6
     - Switches after mb_type and sub_mb_type to the motion elements took 6
       to 16 cycles, against four.
     - medium
     - Motion-word hints after the types, the top-neighbour motion read
       started earlier, inferred motion_prediction_flags sent one a step
       (c4337da).
     - latency monitor in every bench run (run record "Latency monitor
       and the faults it found")
   * - T7
     - A late fill could evict the word of the second hint, so a
       mispredicted flag cost 2 cycles, against one.
     - low
     - The reservoir keeps the words of both hints (c4337da).
     - latency monitor in every bench run (run record "Latency monitor
       and the faults it found")
   * - T8
     - Seven of the 44 clamps had been moved to the LVT cell by repair,
       which the UPF did not list as an isolation cell.
     - low
     - The UPF lists both cells (4d8033c).
     - clamp count from the UPF (``make checks``)
   * - T9
     - Once the top synthesized at high effort for the bridge fix, the
       frozen outline held 52.33% of cells and memories, against 53%.
     - low
     - The top's core is 2.16 um lower and the partition's height is
       pinned, so the partition's layout stays as it was (7370820).
     - utilization check (``make checks``, run record "Release run with
       the partition testbench and the lower core")
   * - T10
     - A core reset within about two fabric cycles after an acknowledge
       cleared the response registers while the acknowledge still crossed
       the bridge's synchronizer, so the access ended OKAY with 0 (also at
       an unmapped address). Found by gate-level simulation of the
       four-engine top (``reset_core`` from random start 3 and from all
       ones). The top-level bench failed it too with ``+test=reset_core
       +seed=9`` and ``+seed=12``.
     - high
     - The response registers have no reset and load only at an access
       (fd11f69). The specification states what an access in flight at a
       core reset returns.
     - core reset sweep in bench run ``reset_core``, which fails on the
       release 1.0 RTL at about 110 offsets, and ``make bench-regress``
       (seeds 9 and 12, in CI); run record "Release 1.1"
   * - T11
     - A command taken for engine 2 behind the slice being decoded was
       never started once ENGINE_ENABLE bit 2 was cleared. STATUS showed
       the engine idle, the specified power-down followed, and the slice
       came back with status 7. Found by reading every handshake through
       resets and isolation (section below).
     - medium
     - An engine runs while it holds a command taken before its enable
       fell, and STATUS bits 14:12 show a command held, which the
       power-down also waits for.
     - second power-down in bench run ``power``; run record "Release
       1.1"
   * - D1
     - The partition's scan chains pass 1,000 flops at two engines, with
       the chain count fixed at 20.
     - high
     - The chain counts follow the engine count, six partition chains for
       each enhancement engine, and stay those of release 1.0 at three.
     - scan shift check of both four-engine levels: 26 chains, the
       partition's 603 or 604 flops, the top's longest 773 (run record
       "Four-engine derivative: first synthesis, layout and sign-off")
   * - D2
     - The first drawing of the derivative put the top-neighbour stores
       inboard, so the context memory's pins faced the back of the
       neighbour store.
     - medium
     - Macro order as in release 1.0, the neighbour store against the
       edge and the context memory inboard with its pins facing the
       engine.
     - floorplan check, ten items at both four-engine levels, and the
       placed context read paths of all four engines, at least 690 ps of
       slack out of the memory and 158 ps into it (same run record)
   * - D3
     - The top-level bench took engine tags below 3 alone, and the
       partition's own bench missed the mutant bar, so neither derivative
       level could sign off.
     - medium
     - The bench covers engine 3, pair 1 and the power-down of two engines
       (248e925), and the partition testbench runs every test on both
       lanes.
     - the derivative's bench runs and its mutant check at both levels
       (at run 14 the partition's own bench caught 23 of 30 and the top 22
       of 30; D4 below)
   * - D4
     - The four-engine partition's own bench, the design file's, caught 23
       of 30 mutants. Its twelve runs drove engine 3 with too few case
       sets, and the ``motion`` runs and the top-level bench that caught
       the rest count only as extra benches, which a release leaves out.
     - high
     - Every run of the design file's bench runs each test on both lanes,
       ``+test=inter+motion`` carries the large-mvd set, and a store reset
       run reaches the store's row start (a36f796).
     - ``--only mutants,coverage`` of the design file's bench alone: 27 of
       30, 19 of 20 in control logic, 98.6% of lines and 98.3% of branches
       (run record "Release 1.1", section Four-engine derivative)
   * - D5
     - The proofs of the four-engine partition's survivors 3 and 97 ran only
       by name, because with them in ``make mutant-proofs`` an older proof
       passed the single time-out, and a time-out did not fail the target.
     - medium
     - Every proof has its own time-out, sized from its measured time, and
       an undecided or timed-out proof fails the target (5bdf73f).
     - ``make mutant-proofs``, 11 proofs, and its bad input with a 30 s
       time-out, which fails (same run record)
   * - D6
     - Repair at the top put a buffer on the net from engine 2's busy output
       to its clamp. It took the switched supply from the partition's power
       domain, with no rail outside the fence, and the router left a short
       between VDD_ENH and VDD.
     - medium
     - The top's placement keeps every net from a partition output to its
       clamp unbuffered (8729e8f). The three-engine top rebuilds byte for
       byte.
     - re-layout of the four-engine top with 0 router markers (same run
       record)
   * - T12
     - A coupled access unit whose enhancement start was rejected during a
       suspension left the pair's phase at base-started, so the next unit's
       enhancement start was released at once and decoded with the older
       unit's store records, or both engines waited for ever.
     - high
     - The dispatcher keeps the base phase and, for each pair, whether the
       open unit's enhancement side has begun and whether a start was
       refused. The rules are in the specification's section Inter-layer
       coupling, as T22 left them.
     - case set ``svc_reopen`` in bench run ``reset_enh``; run record
       "Faults of the RTL and measures restored"
   * - T13
     - The later enhancement slices of an open unit, without ``au_start``,
       were rejected with code 4 unless the enhancement start had been
       taken, so the pair was suspended again.
     - medium
     - Such a slice belongs to the open unit and is held until its base
       engine has started it. In a unit whose enhancement start was refused
       it is rejected without a suspension (T22).
     - case set ``svc_rejoin`` in bench run ``reset_enh``; same run record
   * - T14
     - The parser's macroblock address had 13 bits, so MB records past 8191
       wrapped to 0.
     - high
     - The address and the store's read and release addresses have 14 bits,
       and the inter-layer record holds the address modulo 8192 (e8e526c).
     - case set ``high_address`` in bench run ``slices`` and the partition's
       ``errors`` run; same run record
   * - T15
     - A ``bs_last`` after the beat that ``data_bytes`` gives ended the slice
       with END 0 when the data decoded before it.
     - medium
     - The engine sends END only once its command has ended, with code 5
       where the command was cut (ce70372).
     - case set ``late_last`` in bench run ``errors`` of both benches; same
       run record
   * - T16
     - The end of the slice data was found one bit read late, so the element
       whose bit read passed the end was sent before END 6.
     - medium
     - The parser drops the record of a step whose bin read past the end and
       ends the slice in that cycle (74da834).
     - case set ``cut_data`` in bench run ``errors`` of both benches; same
       run record
   * - T17
     - In a long fabric reset the bridge answered from address phases taken
       before the reset, so the first access after it got ERROR or an ERROR
       cycle followed by a wait state.
     - medium
     - Only address phases taken in reset count towards an ERROR in a long
       reset (2791fc8).
     - ENGINE_ENABLE sweep in both fabric reset runs; same run record
   * - T18
     - The engine monitor and the partition bench left the cycles of
       inferred SVC records out of the switch, which hid switches of 5 to 10
       cycles on layer 1 slices.
     - medium
     - The measures count those cycles (9a14947, f985a60). Inferred
       motion_prediction_flag records leave the parser as one entry, the
       predictor names the SVC and ref_idx words, and an inferred base mode
       starts residual_prediction_flag at once (a686d2b, 8903dd4, 0ed96e5).
     - case set ``svc_switch`` in bench runs ``svc`` and ``layer1``; same
       run record
   * - T19
     - A mispredicted flag cost 2 cycles when the record buffer stalled
       while its second hint was pending.
     - medium
     - The bin pipe keeps an unread second hint and reads it ahead of a hint
       named without a bin (e1bb132, 4356449, 057a9b5).
     - case set ``slow_sink`` in bench runs ``slices`` and ``disable``;
       same run record
   * - T20
     - The workload gave the enhancement engines no SVC layer 1 slice. With
       them, engine 2 took 1,310 cycles per 1,000 bins, over the budget of
       1,300.
     - medium
     - The workload carries coupled and uncoupled layer 1 slices (0e44ee3).
       The view of mb_qp_delta names the first residual block, and the
       predictor names the words after one-bin elements one element early
       (f72ede8, d23ece1).
     - bench run ``workload`` of both benches and both products; same run
       record
   * - T21
     - The top's floorplan check existed but no target ran it.
     - low
     - ``make checks`` runs the floorplan check of both levels, each first
       on its bad cases (1255712).
     - ``make checks`` of both products; same run record
   * - T22
     - After a unit whose enhancement start was refused, a start offered
       before the next unit's base start was taken as the refused unit's
       own and decoded with its records, and a refused unit of more than
       about 248 base macroblocks kept coupling in use, so its base engine
       filled the store and waited for ever.
     - high
     - Such a unit is decoded without coupling (phase AU_LOST): its base
       slices go uncoupled, its enhancement slices without ``au_start`` are
       rejected with code 4 without a suspension, and the next start waits
       for the next unit (55ebf5a, specification 410ad16).
     - case sets ``svc_reopen``, ``svc_rejoin`` and ``svc_refused`` in
       bench run ``reset_enh``; run record "Faults left by the repairs"
   * - T23
     - In an uncoupled layer 1 I slice with base_mode_flag inferred 1,
       residual_prediction_flag took its context from the last store
       record read, or from an unknown value after power-up.
     - high
     - The context reads the base record's residual bit only in coupled
       slices (60735ec).
     - case set ``inferred_base`` in the partition's run ``layer1``; same
       run record
   * - T24
     - From the last sub_mb_type of a B_8x8 with four B_Direct_8x8 to
       residual_prediction_flag took 5 cycles (7 with the store read),
       over the limit of 4.
     - medium
     - The parser leaves the motion loops from the step after the last
       sub_mb_type, and the predictor names the flag's word as the second
       hint (cb9c036).
     - case set ``no_motion`` in the partition's run ``layer1``; same run
       record
   * - T25
     - Behind a slow sink, a request held back by a full record buffer did
       not protect its context word, which a hint's fill evicted, so the
       switch from base_mode_flag to residual_prediction_flag took 5 cycles
       besides the waits.
     - medium
     - The parser shows the held request to the bin pipe (req_pending,
       from a register), which keeps and reads its word over the stall
       (668d6b4, b1cab10).
     - case set ``sink_base_mode`` in the partition's run ``layer1``; same
       run record
   * - T26
     - A refused enhancement start was dropped when the enhancement domain
       was reset or isolated again during the suspension, so the unit that
       ended it was decoded as a coupled unit whose enhancement side never
       began: the next unit's enhancement slices decoded with its records,
       or its base engine filled the store and waited for ever.
     - high
     - The refused start stays with the next coupled base slice with
       ``au_start``, however often the domain is reset before it. Taken
       while the domain is still down, that slice is decoded uncoupled and
       the pair stays suspended (4c7c309, specification section
       Inter-layer coupling).
     - second pass of ``svc_reopen`` and ``svc_refused`` with a second
       enhancement reset, and the round with unit A's base start inside
       that reset, in bench run ``reset_enh``; run record "Refused start
       through a second reset"

Handshakes through resets and isolation
---------------------------------------

After the acknowledge fault, every crossing between the fabric and core
clocks and between the always-on core and the enhancement domain was read
against one rule. A value that one side samples after a synchronized
request or acknowledge, or after a valid and ready handshake, must stay
stable until it is taken, through a reset or an isolation of either side.
A value that is a one-cycle pulse under credits need not be held, but then
both sides must drop it together. The response registers are taken here
without their reset, as the fix for that fault makes them. Every row below
was read for ``core_rst_n`` alone, ``fabric_rst_n`` alone, ``enh_rst_n``
and ``enh_iso_en``.

.. list-table::
   :header-rows: 1
   :widths: 20 22 43 15

   * - value
     - sampled by
     - held by
     - verdict
   * - ``request``
     - register file, two core edges after it rises
     - The bridge keeps it high until the acknowledge is seen or the access
       ends in ERROR. A fabric reset drops it, and the core then takes it
       once or not at all. After a core reset the core takes no request
       that it has not first seen low.
     - holds
   * - ``request_address``, ``request_write``, ``request_wdata``
     - register file, at the access
     - No reset, and their gate opens only for a new request. That needs
       the request low, the acknowledge and ``engaged`` seen low and the
       settle count spent, and neither reset opens the gate (S6).
     - holds
   * - ``acknowledge``
     - bridge, through ``u_ack_sync``
     - A core reset clears it, so the bridge may see it as a pulse or not
       at all. Any pulse seen completes the access with the response
       registers, and a pulse missed leaves the not-ready flag high, so the
       access ends in ERROR, which the specification allows.
     - need not hold
   * - ``response_rdata``, ``response_error``
     - bridge, when it sees the acknowledge
     - Loaded only at an access. After a core reset the next access waits
       until the core has seen the request low, which happens only after
       the bridge has taken the response.
     - holds
   * - ``engaged``, ``not_ready``
     - bridge, before it starts a request
     - A core reset clears ``engaged`` and sets ``not_ready`` at the same
       edge. Their two synchronizers can resolve a fabric cycle apart and
       let a request start, but the core ignores it unless it has seen the
       request low since its reset. With a long reset the access ends in
       ERROR, and its address phase then fell in the reset.
     - holds
   * - ``core_rst_n`` seen by the bridge
     - bridge, two fabric edges after the address phase
     - Not held. A reset shorter than two fabric cycles can be missed, and
       the access then goes through the handshake ("Iwerne-CABAC
       interface", section Resets).
     - need not hold
   * - beats into the partition (``north_*``)
     - partition input flops, next edge
     - Pulse under credits. A beat loaded as ``enh_stop`` rises reaches a
       partition already in reset. The dispatcher drops the rest of the
       command and the packer sends END with code 7.
     - holds
   * - ``in_credit``
     - dispatcher, after the landing flop
     - Pulse. Clamps and cleared landing flops drop the credits in flight,
       while the dispatcher resets its count to the full depth and the
       input buffer restarts empty.
     - holds
   * - ``rec_valid``, ``rec_data``, ``rec_last``
     - packer, after the landing flop
     - Pulse under credits. The clamps close one edge before ``enh_run``
       falls, and the packer ignores records while ``enh_run`` or its
       delayed copy is low. A record lost at that edge belongs to a slice
       that ends with code 7.
     - holds
   * - ``rec_credit``
     - engine 2 output queue
     - Pulse, lost in the partition reset. The packer returns no credit for
       records kept over an abort and keeps ``bs_ready[2]`` low until they
       have gone.
     - holds
   * - inter-layer writes and starts (``il_wr_*``, ``il_start``,
       ``il_au_start``, ``il_width``)
     - partition landing, store one edge later
     - Data and valid move together at both stages. A domain reset drops
       writes, and the pair stays suspended until a base slice with
       ``au_start`` restarts the store counters.
     - holds
   * - store records read by engine 2
     - engine 2, on ``enh_valid``
     - Both ends are inside the partition and reset together. Until
       coupling is back, reads return 0.
     - holds
   * - ``il_hold``
     - base engine, every cycle
     - Forced to 0 while the domain is down, so the base engine never waits
       on a store that is off.
     - holds
   * - ``suspended``, ``coupling_on``, ``engine_enable[2]``
     - dispatcher, partition input flops
     - Levels. The suspension follows ``enh_stop`` at the ports, and the
       partition input flops reset to 0.
     - holds
   * - ``start_lost``
     - dispatcher, at the next coupled base slice with ``au_start``
     - Set by an enhancement start refused during the suspension and kept
       through further resets or isolation of the domain, so the refused
       start belongs to the next base start whenever it comes.
     - could change, fixed (T26)
   * - ``busy`` of engine 2 and ``bin_pulse``
     - STATUS, BUSY_COUNT, BIN_COUNT
     - Busy falls one edge after the END record and on the same two flops,
       so STATUS idle means the END has landed. Both read 0 while the
       domain is down.
     - holds
   * - STATUS idle of engine 2 as the power-down condition
     - software, before ``enh_iso_en`` rises
     - Covers a started slice only. A command that was taken before
       ENGINE_ENABLE bit 2 was cleared waits unstarted in the partition.
     - could change, fixed (T11)
   * - ``bs_ready[2]`` and the beat taken
     - dispatcher
     - Falls in the cycle after the reset or isolation is sampled. A beat
       taken at that edge is part of a command that ends with code 7.
     - holds
   * - ``se_valid``, ``se_data`` and the other ``se_*`` outputs
     - sink, on ``se_ready``
     - The output register loads only when it is empty or taken. An abort
       cuts the packer's buffer and stage but never this register. A core
       reset clears ``se_valid``, as specified.
     - holds
   * - reference bus
     - east stage, two edges later
     - Always-on flops in the band south of the partition, with no
       handshake, reset by ``core_rst_n`` alone.
     - holds

Two values could change. The refused start of T26 was cleared by a
second enhancement reset during the suspension, and is now kept until the
next coupled base start. The other is the idle condition of the power
sequence. The dispatcher stops taking descriptors for engine 2 once
ENGINE_ENABLE bit 2 is clear. The engine itself will not start a descriptor
from its input buffer while its enable is low, even one the port took
before the write. A command queued behind the slice being decoded is
therefore never started. Busy falls when the first slice ends, software
sees engine 2 idle and isolates the domain, and the queued slice comes
back as END with status 7. This goes against "Iwerne-CABAC interface",
section Registers, where the engine finishes its slice command, and it
defeats the wait for idle. We confirmed it with the top-level bench on
``i_basic``. Engine 2 took the descriptor of slice 5 at 4,717 ns while
slice 2 decoded, and bit 2 was then cleared. STATUS read 0 at 5,797 ns, and
slice 5 had still not started 3,000 core cycles later. After the specified
power-down and power-up it ended with status 7, and ERROR_CODE[2] read
0x0507.

The bench run ``power`` now ends with a second power-down of this kind.
Bit 2 is cleared once engine 2 holds two commands (the second descriptor
taken and the first slice still decoding), and the specified sequence
follows. Every slice taken before the write must end with status 0, and
ERROR_CODE[2] must stay 0. The fix is in the top alone, so the partition
is unchanged:

- An engine's enable input is ENGINE_ENABLE OR a command held, where a
  command is held from the cycle after its first beat is taken until the
  packer has retired it (the dispatcher's command credit below
  ``CMD_DEPTH``). An engine therefore starts every command that the block
  took before its bit was cleared, and the dispatcher still takes no new
  descriptor for it.
- STATUS bits 14:12 show the held commands, and the power-down waits for
  them as well as for busy, because busy can fall for a few cycles between
  the END of one slice and the start of the next queued one.

The specification says both ("Iwerne-CABAC interface", sections Registers
and Enhancement power sequence). This is finding T11 in the table above.
