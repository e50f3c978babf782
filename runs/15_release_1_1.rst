Release 1.1: core reset across an acknowledge, command held at power-down
========================================================================

Run 14 found a fault of the RTL in both products. The register file reset
its AHB response registers with the core, while the acknowledge that
makes the bridge take them was still crossing its two-flop synchronizer.
A core reset within about two fabric cycles after an acknowledge then
completed the access OKAY with 0, and an unmapped access OKAY instead of
ERROR. Release 1.0 and 1.0.1 carry it. Release 1.1 fixes it and a second
fault that the reading of every handshake through resets and isolation
found, and re-lays the three-engine top.

Test first
----------

The core reset run of the top-level bench ends with a sweep (6fbbf60).
Four pairs of back-to-back accesses (reads and writes, mapped and
unmapped) are timed once without a reset, and the core reset then falls
every 0.25 ns from 0.05 ns after the first address phase to one fabric
cycle past the second answer, 3.3, 9.1 or 16.6 ns long in turn, about 700
resets in all. Each access must end as "Iwerne-CABAC interface", section
Resets, states: a read answered OKAY returns the register's value, an
unmapped access never gets OKAY, an access in reset gets ERROR, a write is
done at most once, and the bridge always answers. The section now states
what an access in flight at a core reset returns (e468219).

On the RTL of release 1.0 the run fails with 111 broken rules at three
engines and 108 at four, for example::

   reset sweep: ID read (access 0 of pattern 0), core reset of 9.10 ns at
   10.05 ns after the first address phase answered OKAY with 0x00000000,
   expected 0x43414201

The failing resets fall about 4 to 11 ns before the answer, at every
reset width. ``+test=reset_core +seed=9`` and ``+seed=12`` fail on the old
RTL with ``ID read 0x00000000 across the core reset``; ``make
bench-regress`` runs both in CI (3e2d81f). With the fix all of these pass
at three and four engines.

Fix
---

The response registers have no reset and load only at an access
(fd11f69). After a core reset the register file takes no request that it
has not first seen low, which happens only after the bridge has taken the
response, so the response holds until it is taken. The crossing check's
statement for these registers ("stable while the acknowledge is up") is
now true through a core reset too.

Handshakes through resets and isolation
---------------------------------------

Every crossing between the fabric and core clocks, and between the
always-on core and the enhancement domain, was read against one rule: a
value that one side samples after a synchronized request or acknowledge,
or after a valid and ready handshake, must stay stable until it is taken,
through a reset or an isolation of either side. The table is in the design
review notes, section Handshakes through resets and isolation. One
crossing could change: the idle condition of the power-down. A command
taken for engine 2 behind the slice being decoded was never started once
ENGINE_ENABLE bit 2 was cleared, STATUS showed the engine idle, and after
the specified power-down the slice came back with status 7.

The power run now ends with such a power-down (2bee3a5), which fails on
the old RTL::

   STATUS 0x0103 shows engine 2 idle and holding no command, but 1 of the
   slices it took sent no END
   ERROR_CODE[2] after the power-down with a command held: 0x028 reads
   0x00000507, expected 0x00000000

The fix is in the top alone (86df03a). An engine's enable is ENGINE_ENABLE
OR a command held (taken and not retired), so it finishes every command
taken before its bit was cleared, and STATUS bits 14:12 show the held
commands. The specification's Registers and Enhancement power sequence
sections say so, and the power-down waits for both bits (25a43d2,
977b259). This is finding T11 of the review table, and the core-reset
fault is T10.

From an all-ones start the dispatcher's ``credit_overflow`` assertion
fired at the first clock edge (run 14). With the reset port low from the
start, the reset synchronizer clears only at that edge, so the assertion
saw the unknown start state of the credit counters before the reset took
hold. The counters are reset to the buffer depth, and no run shows an
overflow after reset, so the assertion was wrong, not the design. The
dispatcher's and packer's assertions now wait for a reset, as the input
buffer's and aligner's already did (d9c51a6).

Layout
------

The partition's RTL is unchanged. Rebuilt from the release commit into an
empty ``build/``, its DEF, netlist, parasitics, LEF and Liberty views carry
the checksums of release 1.0 (section Release run). The top was laid out again by the same
flow on the frozen outline, with pins, bumps and grid unchanged:

The router's own timing of the routed top gives setup +22.1 ps and hold
+7.3 ps, with 0 markers and 0 antenna faults, against +22.3 and +9.9 ps
for the top with the response fix alone. The rebuild in the release clone
gave the same DEF as the build in the working tree.

Release run
-----------

The release run is ``make signoff PARTITION_SIGNOFF_FLAGS=--release
TOP_SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in one call from a clean clone
of 977b259 into an empty ``build/``, from 21:53 to about 02:20. It built
both levels, ran the partition's release run, then the top's whole run,
then ``make checks``::

   cabac_enh (--release)
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cabac_enh: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   iwerne_cabac (--record)
   PASS  gatesim      24 of 24 items passed, 2693 s
   OPEN  mutants      1 of 2 items passed, 3252 s
   PASS  rtl          7 of 7 items passed, 9558 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN iwerne_cabac (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone has no lock to compare, so the lock check is N/A in both runs
(``signoff lock`` passes in the working tree). The top's rtl check took
2.7 hours, 136 of 28,827 compare points resting on random cycles.
``--record`` renewed the top's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 12)
     - release 1.1 (this run)
   * - partition verdict
     - SIGNOFF PASS; release run PASS (run 13)
     - release run SIGNOFF PASS, 28 passed
   * - partition mutants, own bench
     - 26 of 30, 20 of 20 (run 13)
     - 26 of 30, 20 of 20
   * - partition setup SS, hold FF, power
     - +42.7 ps, +9.7 ps, 22.15 mW (run 13)
     - +42.7 ps, +9.7 ps, 22.15 mW
   * - top verdict
     - SIGNOFF OPEN (mutants), 28 passed
     - SIGNOFF OPEN (mutants), 27 passed
   * - top gate-level simulation
     - 24 of 24
     - 24 of 24
   * - top mutants, all and control
     - 23 of 30, 20 of 20 passes
     - 22 of 30, 17 of 20
   * - top coverage, lines and branches
     - 98.7%, 97.9%
     - 98.7%, 98.0%
   * - top setup SS, hold FF (its own paths)
     - +34.8 ps, +5.8 ps
     - +33.5 ps, +6.5 ps
   * - flat setup and hold (``make checks``)
     - +19.6 ps, +5.6 ps
     - +22.1 ps, +7.3 ps
   * - cells after synthesis, top
     - 40,463
     - 39,981
   * - power with the partition, TT workload
     - 60.84 mW
     - 61.12 mW
   * - top static IR drop
     - 1.27%
     - 1.27%
   * - excepted endpoints over the three modes
     - 1,996
     - 1,996
   * - die area
     - 29,040.6 um2
     - 29,040.6 um2

The top's control draw moved with the RTL, and 17 of 20 passes its bar of
14. Survivors over all modules are 0, 1, 2, 6, 7, 15, 21 and 22; the
pending row gives each one's reason. A later ``--only mutants`` at 2549e91,
with the starved-input check of fe6689b, caught 18 of 20 in control logic
and the same 22 of 30.

``make checks`` then passed every check on the release layouts (scan
shift, reset from unknown state, clamps, isolation, power sequence, Vt
share and utilization, flat timing), and the whole call ended with exit 0
after 254 minutes. ``make ir-maps`` and ``make handoff HANDOFF_RUN="run
15"`` ran in the clone afterwards; their results are in
``doc/ir/mission.rst`` and ``doc/handoff.sha256``.

Weaknesses
----------

- The sweep judges accesses at the ports only, with the engines idle, and
  reads only registers that a core reset leaves as they were. A write done
  twice is seen only when it was answered OKAY before the reset ended.
- The held bits are judged in the power run and at idle, not in the cycle
  in which they fall, and the power-down is run with the second command
  still open. A second command taken whole before the write is not
  reached.
- The top's survivor 0 is argued from the RTL and not proved.
- The scan-shift endpoint counts in the constraint notes are those of
  release 1.0 and were not counted again.


Four-engine derivative
----------------------

The derivative takes both fixes, since it shares the RTL. Its partition's
RTL is unchanged, so its layout stays that of run 14 (558bef5). The top
was laid out again on the frozen outline. Its first try left one router
marker, a short between VDD_ENH and VDD on M1: repair had put a buffer
(``rebuffer2776``) on the net from engine 2's busy output to its clamp,
and gave it the supply of the partition's power domain, which has no rail
outside the fence. The top's placement now keeps every net from a
partition output to its clamp unbuffered (8729e8f, 88 nets at four
engines, 44 at three). The three-engine top rebuilds byte for byte with
this change. This is finding D6 of the review table.

.. list-table::
   :header-rows: 1

   * - figure
     - ``iwerne_cabac_x4``, run 14
     - ``iwerne_cabac_x4``, this run
   * - routed setup and hold, the router's timing
     - +17.2 and +9.7 ps
     - +20.8 and +9.5 ps
   * - router markers, antenna faults
     - 0, 0
     - 0, 0
   * - sign-off setup (SS) and hold (FF), ``--only gatesim,slack,electrical``
     - +34.7 and +8.4 ps
     - +32.1 and +9.0 ps
   * - gate-level simulation, both netlists, three random starts and all ones
     - fail, ``reset_core``
     - 24 of 24 items passed
   * - flat timing over both levels (``make checks PRODUCT=_x4``)
     - +17.2 and +7.8 ps
     - +20.8 and +7.8 ps

``make checks PRODUCT=_x4`` passed every check on these layouts.

Mutants. The partition testbench now runs each test on both lanes, and the
design file's twelve runs carry the motion, error, drain and
emulation-prevention cases to engine 3 (a36f796). A copy of
``signoff/cabac_enh_x4.toml`` without its extra benches
(``sed '/^\[\[extra_bench\]\]/,$d'``), run with ``--only
mutants,coverage`` at 2549e91, gives the design file's bench alone:

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - this run
   * - mutants over all modules, design file's bench alone
     - 23 of 30
     - 27 of 30 (survivors 3, 17, 25)
   * - mutants in control logic, same bench
     - 19 of 20
     - 19 of 20 (survivor 97)
   * - coverage, lines and branches, same bench
     - 97.6% and 97.4%
     - 98.6% and 98.3%

Survivors 3, 17, 25 and 97 are proved to change no output of their unit
(``make mutant-proofs``; 17 and 25 are the three-engine partition's 17 and
22). Mutant 26, the reset value of the store's row start, is caught only
by a base slice start without an access-unit start after a partition
reset, which the top never sends, so without it the figure is 26 of 30.

``make mutant-proofs`` now holds every proof, each with its own time-out
(5bdf73f), and passed at bb0bd24 with 11 proofs, the longest
``top7_activation`` at 600 s of its 2,400 s, and at d5e9341 with 12. Its bad input with a 30 s
time-out fails as it should.

The four-engine top's draw gained survivor 0 with the held-command fix, as
the three-engine top's did (notes "Mutant survivors of the four-engine
top"). ``--only mutants`` at ccd9d82 caught 21 of 30 over all modules and
18 of 20 in control logic. Survivors 8, 16, 20 and 24 are proved to change
no output, and so is 28 (944923c), which is not the pass mask that the
first reading took it for but a flag store that each macroblock start
clears anyway. 0 reaches no output by reading, 1 and 2 are reached by no
input found, and 7 changes only cycle counts. Counting the proved five,
the draw would reach 26 of 30, but the check's own short proof decides
none of them. The starved-input check that
caught control survivor 96 (fe6689b) also runs at three engines.

CI now takes the four-engine partition through placement and proves its
placed netlist equal to the RTL built with four engines (3125d07, about 5
minutes more).

Not run for the derivative: a whole sign-off of either level after these
changes, the release runs, and ``make signoff PRODUCT=_x4`` from a clean
clone. A whole run of the partition took 2.8 hours in run 14 and one of the
top 71 minutes, and this session ran one whole sign-off at a time.
