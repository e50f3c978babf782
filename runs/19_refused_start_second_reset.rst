Refused start through a second reset
====================================

Run 18 decoded an access unit whose enhancement start was refused without
coupling. One case of the same cause was left: the dispatcher dropped the
refused start when the enhancement domain was reset or isolated again
during the suspension, at three and four engines. This run mends it, adds
a test that fails on the RTL of 90e4333 and passes after the mend, lays
both tops out again and signs off every level that the time allowed.

Fault and mend
--------------

- T26, refused start dropped at a second reset. ``start_lost`` was cleared
  by ``enh_stop`` as well as by the base start that takes it. After the
  refused start of unit A, a second enhancement reset before A's base
  slices cleared it, so A's base start opened a coupled unit whose
  enhancement side never began. Unit B's enhancement start was then taken
  as A's and decoded with A's records, and a unit A larger than the store
  filled it and its base engine waited for ever. The refused start now
  stays until the next coupled base slice with ``au_start`` is taken
  (4c7c309). Taken while the domain is still down, that slice is decoded
  uncoupled, as every base slice then is, and the pair stays suspended
  until the next base start. The specification's section Inter-layer
  coupling states the rule.

The top's ``reset_enh`` run sends the rounds of ``svc_reopen`` and
``svc_refused`` a second time, with a second enhancement reset between
the refused start and unit A's base slices (20 to 120 core cycles after
the refusal's END, 4 to 24 cycles long, A queued 10 to 110 cycles later),
and one round whose unit A base start is taken inside that reset
(a96f178).

.. list-table::
   :header-rows: 1

   * - test
     - on 90e4333
     - on 4c7c309
   * - ``svc_reopen`` with a second reset
     - three engines: ``engine 2 slice 63 record 35: seen RESIDUAL_PRED
       index 0 value 0x0000 (0x4c000000), expected ... 0x0001``; four
       engines: the same on engine 3, slice 61 record 6
     - pass
   * - ``svc_refused`` with a second reset, round 0 alone
     - ``no progress for 20000 core cycles in svc_refused round 0, units A
       and B``, engine 0 stopped with the store full (engines 0 and 1 at
       four engines)
     - pass
   * - unit A's base start inside the second reset
     - pass, since that RTL drops the refused start at the reset anyway
     - pass

The whole ``reset_enh`` run passes with seeds 1 to 5 at both engine counts.
The last round tells a different wrong mend apart (``start_lost`` cleared
by ``ev_base_lost`` alone), on which the watchdog ends the run in
``svc_reopen round 0, unit B after the suspension``.

Not tested: isolation as the second interruption, a second reset while A's
base start is held, a base start in the one cycle after the release (the
dispatcher's ``enh_run`` lags ``enh_stop`` by a cycle and counts it as
down), and a COUPLING_ENABLE bit cleared between the refusal and the next
base start. The delay and length of the second reset move together, so
each run meets four of their combinations.

Layouts
-------

The partitions hold no dispatcher, and their netlists and layouts came
back unchanged from synthesis of the mended RTL. Both tops were laid out
again. The three-engine top routed at 53.23% with setup +15.2 ps and hold
+11.8 ps after its ECO stage, by the router.

The four-engine top's balanced build routed at 53.61%, over the band
round the specification's 53%, with 60 um2 more cells than in run 18. The
synthesis goal is now set per level, and the four-engine top is built for
area (911ebeb). That build is larger by synthesis's own estimate (8,459.5
against 8,410.1 um2) but routed smaller:

.. list-table::
   :header-rows: 1

   * - four-engine top
     - synthesis cells
     - cells after ECO (um2)
     - utilization
     - setup (ps)
     - hold (ps)
   * - balanced
     - 44,033
     - 8,317
     - 53.61%
     - +21.5
     - +12.0
   * - area
     - 44,826
     - 8,262
     - 53.47%
     - +20.1
     - +10.8

Setup and hold are the router's, after the ECO stage.

Sign-off runs
-------------

The levels check compares every input of a partition's run, the benches
and the whole RTL among them, so both partitions' release runs had to be
made again after the mend and the new test.

The three-engine partition's release run passed at 20912f0 in 44
minutes, on the GDS of 8dfa9b6::

   PASS  mutants      2 of 2 items passed, 672 s
   PASS  rtl          7 of 7 items passed, 2644 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cabac_enh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of run 18 (setup +44.1 ps, hold +9.7 ps, 22.19 mW,
mutants 26 of 30 and 20 of 20, survivors 17, 22, 23 and 28).

``--only electrical,slack,routing,placement`` passed at both tops on run
19's layouts: setup +24.6 ps and hold +11.1 ps at three engines, +33.2 ps
and +10.6 ps at four. The three-engine top's whole run (``--record``) at
bbf9679, after the partition's pass, ended SIGNOFF OPEN in 105 minutes::

   OPEN  mutants      1 of 2 items passed, 2408 s
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
   PASS  rtl          7 of 7 items passed, 6291 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN iwerne_cabac (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The mutant draw left the same nine survivors as run 18 (0, 1, 2, 7, 8, 16,
21, 22, 30) and the same two in control logic (98, 99). The top reads
60.97 mW with the partition, static drop 1.27% on VDD, 0.21% on VDD_ENH
and 1.14% on VSS, coverage 98.85% of lines and 98.22% of branches, and
40,742 cells after synthesis. ``make ir-maps`` drew the three-engine maps
from both runs (1.58%, 0.62% and 1.83% at 1.25 times the workload's power).

``make checks`` passed on the three-engine layouts (flat +15.2 ps setup at
SS and +10.0 ps hold at FF, utilization 53.23%), and ``make checks
PRODUCT=_x4`` on the four-engine ones (flat +2.9 ps setup inside the
partition and +10.8 ps hold, utilization 53.47%).

The four-engine partition's release run on run 18's layout, after the
``--only ... --record`` run of 7019385 that renewed its figures, failed
its mutant check::

   FAIL  mutants      1 of 2 items passed, 1718 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

The survivors are 3, 17, 19, 24 and 27, and the control draw caught 20
of 20. Survivor 19 holds ``alt_keep`` of engine 3's bin pipeline at 0.
The slow-sink pass of run 17 caught it, but since T25 the held element's
own word is read on demand over a stall, and ``alt_keep`` only keeps a
word named one element early. With the mutation built by hand in both
lanes, every run of the four-engine design file still passed, the record
content stayed the same, the workload rose from 1,263 to 1,264 cycles per
1,000 bins, and the engine monitors' worst misprediction cost rose from 0
to 1. The mutant changes cycle counts only, within every stated latency,
so no test against the specification catches it ("Testbench", section
Partition testbench). ``--only bench,coverage,mutants`` on the same bench
gave the same draw. The check is now a row of ``signoff/pending``. Every
other check passed, and the run ended in 96 minutes::

   PASS  rtl          7 of 7 items passed, 5737 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL cabac_enh_x4 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +11.3 ps and hold +13.0 ps, 43.10 mW, static drop 0.33%,
coverage 98.74% of lines and 98.58% of branches, 40,732 cells after
synthesis. In the rtl check 26 of 22,496 compare points rest on random
cycles.

Not done in this run: the four-engine top's whole run, its IR maps and the
four-engine hand-off manifest, which wait for a partition run that its
levels check accepts.
