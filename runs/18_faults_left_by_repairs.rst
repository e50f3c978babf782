Faults left by the repairs
==========================

Run 16 mended eight faults of the RTL. Four more broke a rule of the
requirements or of the interface specification on legal input, at three and
four engines: one that the repair of the coupled access units did not
mend, one that the repair of the switch after an inferred base_mode_flag
added, and two cases of the switch latencies that the repairs left. This
run mends each, adds a test that fails on the RTL of 410ad16 and passes
after the mend, and lays all four levels out again from the mended RTL.

Faults and mends
----------------

- T22, coupled unit after a refused enhancement start. The dispatcher took
  a start offered before the next unit's base start as the refused unit's
  own, so that unit B was decoded with unit A's records, and it kept
  coupling in use for A, so a base engine with more than about 248 base
  macroblocks in A filled the store and waited for ever. The dispatcher
  cannot tell a second copy of A's start from B's start, so the rule
  changed (specification 410ad16, section Inter-layer coupling): a unit
  whose enhancement start was refused is decoded without coupling, its
  enhancement slices without ``au_start`` are rejected with code 4 without
  a suspension, and the next start belongs to the next unit. The
  dispatcher has a fourth phase, AU_LOST, for that unit (55ebf5a).
- T23, stale record on an inferred base mode. In an uncoupled layer 1 I
  slice, residual_prediction_flag starts in the macroblock's first cycle,
  before the clear of ``il_rec``, and took its context from the last store
  read, or from an unknown value after power-up. The context reads the
  residual bit only in coupled slices (60735ec).
- T24, four B_Direct_8x8. The switch from the last sub_mb_type to
  residual_prediction_flag took 5 cycles, 7 with the store read, because
  the parser stepped through the motion loops with no item to enter. It
  now leaves them from the step after the last sub_mb_type, and the
  predictor names the flag's word as the second hint (cb9c036).
- T25, a request held over a full record buffer. The parser shows no
  request while the buffer has no room, so the fill of a hinted word could
  evict the waiting element's word, which was read again once room
  returned. The parser shows a held request to the bin pipe, which keeps
  and reads its word over the stall (668d6b4). The first form decoded the
  parser's state in front of the victim choice, and the four-engine top
  synthesized to 47,191 cells, against 44,837; with the flag taken from a
  register of its own it gave 44,288 (b1cab10).

The tests, each seen to fail on the RTL of 410ad16 at three and four
engines and to pass on the mended RTL:

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - on 410ad16
   * - T22
     - ``svc_reopen`` (unit B's start first, or together), ``svc_rejoin``
       and ``svc_refused`` (a unit of 320 to 384 base macroblocks) in the
       top's ``reset_enh`` run
     - records of the wrong unit (RESIDUAL_PRED 0 for 1), and "no progress
       for 20000 core cycles in svc_refused round 0"
   * - T23
     - ``inferred_base`` in the partition's ``layer1`` run
     - watchdog after an unknown context at power-up, and a flipped flag
       after a coupled slice
   * - T24
     - ``no_motion`` in the partition's ``layer1`` run
     - "switch from element 7 to 24 took 7 cycles", 66 failures
   * - T25
     - ``sink_base_mode`` in the partition's ``layer1`` run
     - "switch from element 22 to 24 took 5 cycles, 33 waits left out"

Three places of the top's bench refused a start and then sent the same
unit's start again, which the new rule forbids, so they now refuse a slice
without ``au_start`` (5c5cec0). The partition testbench's ``slow_switch``
run still fails as before, by its own dating of a flag that a stall holds,
and stays out of the design files ("Testbench", section Listed miss).

Layout
------

With the mended RTL the four-engine top's high-effort build lost to its
medium one (48,024 cells, the core clock missed by 4.2% by the estimate),
and both products routed out of the utilization band, at 53.76% and
53.89%. The four-engine top now synthesizes at maximum effort (44,021
cells, met), and the three-engine levels free the delay cells for hold
repair as the four-engine levels do (0dfbdf8). The router's figures at
0dfbdf8:

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold FF
     - markers
     - routed cell area
   * - ``cabac_enh``
     - +34.3 ps
     - +10.0 ps
     - 0
     - 3,499 um2
   * - ``iwerne_cabac``
     - +20.3 ps
     - +9.6 ps
     - 0
     - 7,464 um2
   * - ``cabac_enh_x4``
     - +2.9 ps
     - +2.4 ps
     - 0
     - 6,772 um2
   * - ``iwerne_cabac_x4``
     - +7.7 ps
     - +10.0 ps
     - 0
     - 8,258 um2

Cells and memories of both levels take 53.34% of the frozen core at three
engines and 53.30% at four, inside the band.

Sign-off runs and ECO
---------------------

``signoff run --only bench,size,power,slack,routing,placement,constrained,exceptions
--record`` renewed the three-engine partition's figures in
``runs/signoff.csv`` (e0253ee), and its release run passed at e0253ee. The
top's whole run then failed its electrical check on one pin::

   fail slew/func/SS: 1 pins over; worst u_enh/scan_en 0.2735 ns (at most 0.2719)

The partition gives its inputs under case analysis no port buffer, so the
top's driver of scan_en, a BUFx2, also drives the partition's own scan_en
wires, which sign-off reads flat; the router read 23.6 ps at the pin. The
run was stopped there. The ECO stage that the four-engine partition needed
(below) now also serves the three-engine top: its drivers of the
partition's held inputs become BUFx4, and hold is repaired to the margin
from the routed extraction (337 cells added, 7,484 um2 of cells, setup
+20.3 ps and hold +11.6 ps by the router). ``--only
electrical,slack,routing,placement`` then passed at the top (setup +33.2 ps,
hold +11.2 ps).

That change also showed that a top's ECO settings reached its partition's
make through the environment, which re-streamed the partition's GDS. Its
DEF came back the same, but the GDS carried new dates in its headers, so
the partition's pass no longer held for it. The settings are now cleared
ahead of each level's own, and the GDS is written without dates, so the
same DEF streams the same GDS (8dfa9b6). The partition's release run was
made again on that GDS, in 51 minutes::

   PASS  mutants      2 of 2 items passed, 841 s
   PASS  rtl          7 of 7 items passed, 3038 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cabac_enh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +44.1 ps and hold +9.7 ps, 22.19 mW, 21,274 cells after
synthesis. The own bench caught 26 of 30 mutants and 20 of 20 in control
logic; the survivors are 17, 22, 23 and 28. In the rtl check 11 of 11,443
compare points rest on random cycles.

The top's whole run (``signoff run --record``) on these layouts, after the
partition's pass, ended SIGNOFF OPEN in 106 minutes::

   OPEN  mutants      1 of 2 items passed, 2534 s
   PASS  rtl          7 of 7 items passed, 6362 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN iwerne_cabac (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +33.2 ps and hold +11.2 ps on the top's own paths, 60.85 mW with
the partition, static drop 1.27% on VDD, 0.21% on VDD_ENH and 1.13% on
VSS, coverage 98.85% of lines and 98.22% of branches, 40,802 cells after
synthesis. The mutant check caught 21 of 30 with the nine survivors of the
pending row, and 18 of 20 in control logic, whose survivors are 98 (the
dispatcher's join event of engine 2 held at 0, which no bench run reaches
with a unit whose enhancement side begins without ``au_start``) and 99.
``--record`` renewed the top's figures in ``runs/signoff.csv``. ``make
ir-maps`` drew ``doc/ir/`` from both runs (1.58%, 0.62% and 1.82% at 1.25
times the workload's power), and ``make handoff HANDOFF_RUN="run 18"``
wrote ``doc/handoff.sha256``.

``make checks`` passed on the three-engine layouts, with flat timing +20.3
ps setup at SS and +10.0 ps hold at FF and utilization 53.41%, and ``make
mutant-proofs`` passed its 12 proofs.

Four-engine levels
------------------

``--only slack,electrical`` of the four-engine partition failed hold by
4.2 ps at FF (2.3 at TT, 2.1 at SS), from ``scan_in[10]`` through its port
buffer to the first flop of a chain, where the router had read +2.4 ps.
The ECO stage (``flow/eco.tcl``, 33b8acb) repairs hold on the routed
database from the route's extraction at both corners, legalizes only the
new and resized cells and routes only their nets again. It added 1,052
delay cells (6,772 to 6,834 um2), and ``--only
electrical,slack,routing,placement`` then passed (setup +11.3 ps, hold
+13.0 ps).

At the four-engine top the same ``--only`` run failed electrical on 16
pins of the scan enable net (up to 330 ps at the partition's scan_en
against 290 ps, and 333 ps at the packer's clock gates on the same net
against 320 ps), with setup +14.7 ps and hold +8.8 ps. With the top's ECO
stage (BUFx4 on the net, 454 hold cells added, 8,257 um2 of cells) it
passed, with setup +13.2 ps and hold +11.5 ps, and both four-engine levels
route at 53.45% of the frozen core. Neither four-engine level had a whole
run on these layouts.

Not run
-------

- The whole sign-off of both four-engine levels, ``make checks
  PRODUCT=_x4``, and their IR maps and hand-off manifest.
- The partition testbench's ``slow_switch`` run, which stays a listed miss.
