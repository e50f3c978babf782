Checks beside sign-off
======================

The partition ``cabac_enh`` sits on the switched rail and is placed at the
top as the macro ``u_enh``. Each of its 44 outputs passes a clamp of
``cabac_iso_clamp`` at the top ("Iwerne-CABAC plan", section Shared units),
and its six scan chains reach ``scan_out[19:14]`` through the same
clamps. Sign-off judges each level alone and takes every supply as on.
We check the rest ourselves: the floorplan of both levels, the chains,
unknown state after reset, the clamps against the UPF, the top with the
partition off, the power-down and power-up of the partition, the cell mix
and utilization of both levels, and timing across the hierarchy.

``make checks`` runs every check, each one first on its bad input, which
must fail. A check of the layout reads the latest view of a level, which is
``final.v`` or ``final.def`` once the level is routed and ``place.v`` or
``place.def`` before. Results go to ``build/checks/``. A missing input, a
crash or an unread line fails the check. The simulator's command line stands
in ``tools/sim/rules.mk``, and the timing sessions run in the layout tool.

.. list-table::
   :header-rows: 1

   * - target
     - runs on
     - passes when
   * - ``floorplan-check``
     - the partition's DEF and settings
     - every floorplan and scan target of the partition is met
   * - ``floorplan-check-top``
     - the top's DEF and settings, with the partition's LEF and DEF
     - every floorplan and scan target of the top is met
   * - ``scan-shift-check``
     - the top's netlist with the partition's netlist in ``u_enh``
     - every chain shifts 0011 and 1100 out of its ``scan_out`` after its
       length
   * - ``reset-x-check``
     - the RTL
     - no control output is unknown after reset
   * - ``clamp-check``
     - the UPF and the top's netlist
     - every output of the switched domain reaches only clamps that the UPF
       describes, and no other net has one
   * - ``isolation-check``
     - two copies of the top's netlist, the partition a black box
     - both copies agree in every output and flop, and the base engines
       decode their slices
   * - ``power-sequence-check``
     - the top's netlist with the partition's netlist in ``u_enh``
     - no always-on flop or output is unknown through a power-down in
       mid-slice and a power-up, and every record is right
   * - ``vt-utilization-check``
     - the DEFs of both levels
     - SLVT share and utilization meet the plan's targets
   * - ``flat-timing-check``
     - both netlists and their parasitics
     - setup slack at SS and hold slack at SS and FF are not negative, in
       every mode

Floorplan
---------

``scripts/check_floorplan.py`` holds a level's DEF and flow settings to the
targets below ("Iwerne-CABAC plan", sections Floorplan and Scan and clock
gating). Each item passes or fails on its own line. At the top, the macro
``u_enh`` is read from the partition's abstract LEF, and its cells and
memories count in the utilization by the partition's DEF.

.. list-table::
   :header-rows: 1

   * - item
     - top
     - partition
   * - utilization
     - 50 to 56% of the core, over both levels
     - 40 to 70% of its own core
   * - aspect (width over height) of the die and of ``CORE_ASPECT``
     - 1.5 to 1.7
     - 1.6 or more
   * - macros and keep-out
     - inside the core, no overlap, no standard cell within the halo
     - the same
   * - orientation
     - the signal pins of every macro, ``u_enh`` included, face the core's
       centre
     - the same
   * - pin sides
     - ``bs_*``, ``ahb_*``, ``enh_*``, clocks, resets, ``scan_*`` and
       ``test_mode`` south, ``se_*`` and ``ref_out_*`` east, ``ref_in_*``
       west, and no pin without a side
     - every pin south
   * - layers
     - ``MAX_ROUTING_LAYER`` is M7, and no signal pin lies above it
     - M6 in place of M7
   * - scan chains
     - 20 chains (26 at four engines) in their planned clock domains, the
       partition's passing through ``u_enh``, ``SCAN_CHAINS`` and
       ``SCAN_PLAN`` to match, at most 1000 flops a chain, and every scan
       flop on one
     - 6 chains (12 at four engines) on ``core_clk``, otherwise the same

CI places the partition alone and checks its placed DEF. ``make checks``
checks both levels on the latest DEF of each. The partition's bad input
``tests/cases/floorplan_bad.def`` turns one memory outwards and moves one
scan output to the east edge. The top has two, both applied to its own
DEF:

- ``tests/cases/floorplan_top_bad.sed`` moves ``ahb_hresp`` to the west
  edge and mirrors ``u_enh`` (FS), so that its pins face north. Exactly
  the pin-side and orientation items must fail.
- ``tests/cases/floorplan_top_outline_bad.sed`` makes the die 200 um
  tall. Exactly the aspect and utilization items must fail, since the
  partition stays north of the core's centre.

Scan shift
----------

``scripts/scan_chains.py`` follows each chain through the netlist from
``scan_in[i]``. It steps from a flop's output to the next SI pin through
buffers and inverters, into the partition's netlist at its ``scan_in`` pins
and out again through the clamp behind its ``scan_out`` pins. It counts the
flops and the inversions. Every SDFH flop inverts, since it has only QN. A
chain that branches or stops, a scan flop on no chain, or a chain longer
than the plan allows ("Iwerne-CABAC plan", section Scan and clock gating)
fails here.

The bench ``tests/scan/scan_shift_tb.sv`` then runs the netlist from unknown
state with the kit's cell models, with ``scan_en`` and ``test_mode`` at 1 and
``enh_iso_en`` at 0. Each half of the run first flushes the chains with a
constant and then shifts 0011, or 1100 in the second half. The constant
differs from the first bit of the pattern, so a chain of the wrong length
fails even though the pattern repeats every four cycles. Every bit that
leaves a chain is compared, unknowns included.

Because the partition's chains cross the clamps, this run also covers the
clamp enable in test mode ("Design review", R2).

Reset with unknown state
------------------------

``tests/xsim/reset_x_tb.sv`` runs the RTL in four states with every register
and memory unknown at the start. All three resets are held for 20 core
cycles, and ``enh_rst_n`` is released 4 cycles after the others, with the
enhancement domain powered. For the next 200 core cycles none of
``bs_ready``, ``se_valid``, ``se_last``, ``se_engine``, ``ahb_hreadyout``,
``ahb_hresp``, ``ref_out_ctrl`` and ``scan_out`` may be unknown ("Design
review", R7).

Clamp count
-----------

The UPF is the source of what is checked. ``scripts/upf_reader.py`` reads
the commands that the file uses, each with the options it knows, and stops
at any other command, option or line. The switched domain is the one whose
primary supply a state of the power state table turns off. Its elements,
the strategy on its outputs and that strategy's interface cells come from
the file.

``scripts/clamp_count.py`` takes each output pin of every element from its
LEF and follows the net through buffers and inverters. Every load must be
an interface cell of the strategy, whose other inputs come from the
isolation signal through buffers and inverters. The cell's function in the
Liberty must give the clamp value with the signal at its active sense, and
pass the data otherwise. A load of the isolation signal that is no clamp
of a domain output fails, so a clamp on a net that the UPF does not name is
found.

The isolation signal ``enh_clamp_n`` is a net of the top's RTL, and
synthesis renames it. The script finds the kept cell that drives it in the
RTL (``u_clamp_nand``) and takes its output net in the netlist. The cone of
that net must come from ports through gates only, never from the domain,
and the clamps must be closed exactly when ``enh_iso_en`` is 1 and
``test_mode`` is 0 (``CLAMP_CLOSED_WHEN``). Location ``parent`` is the only
one checked, and the isolation supply must be one that no state turns off.
The netlist has no supply pins, so the supply of each clamp is taken from
the floorplan's rule that every cell but ``u_enh`` is on VDD.

Isolation
---------

``tests/xsim/enh_off_tb.sv`` holds two copies of the top's netlist with
``enh_iso_en`` at 1 and ``enh_rst_n`` at 0 from power-up. In both the
partition is the black box ``tests/xsim/cabac_enh_box.sv``, which drives
nothing. ``scripts/domain_bench.py`` writes the forces from the UPF: every
output port of the switched domain's elements, as their LEF gives them, is
forced unknown in one copy and to the UPF's clamp value in the reference
copy. Both copies decode the engine 0 and
engine 1 commands of ``tests/cases/i_basic`` with a random ``se_ready``, and
the records are compared with the case's expected records.

``scripts/flop_list.py`` lists every flop of the netlist, so the bench can
compare the state of the two copies in every cycle. Any difference in a
flop or an output is an unknown that passed the clamps.

Both copies start with every flop and latch of the cell models at 0. From
unknown state, a clock gate that synthesis added, whose enable comes from a
register without reset, gives an unknown clock edge after reset, and every
flop behind it turns unknown in both copies. The base engines then stop
decoding, although hardware has no such state. With the flops at 0, the
partition and unwritten memory words are the only sources of unknowns. A
flop that is unknown in both copies shows nothing, so the run reports how
many there are at the end.

Power sequence
--------------

``tests/xsim/power_sequence_tb.sv`` runs the top's netlist with the
partition's netlist in ``u_enh`` on the kit's cell models. It decodes
``tests/cases/svc_1to1``, whose first two coupled access units go to
engines 0 and 2, and engine 1 takes its uncoupled slices alongside.
COUPLING_ENABLE is written to 1 through the AHB port after reset.

.. list-table::
   :header-rows: 1

   * - phase
     - what the bench does
   * - on
     - engines 0 and 2 decode the first access unit, engine 1 its slices
   * - power-down
     - once engine 2 has sent half the records of its slice, ``enh_iso_en``
       rises, ``enh_rst_n`` falls 2 cycles later, and after 2 more cycles
       every output of the switched domain is forced unknown
   * - off
     - engines 0 and 1 finish their slices, for at least 300 cycles, and
       STATUS must show the domain isolated and pair 0 suspended
   * - power-up
     - the forces are released and every flop, latch, clock gate and
       memory word of the partition is made unknown, ``enh_rst_n`` is held
       low for 20 cycles, ``enh_iso_en`` falls, and ``enh_rst_n`` rises 2
       cycles later
   * - after
     - the rest of the aborted command is sent and dropped, then engines 0
       and 2 decode the second access unit

The flops of the kit's models are state tables, which go unknown on any
change of their notifier, so the bench makes the partition's state unknown
by writing every notifier. The enhancement descriptors of the second access
unit are offered 16 cycles after engine 0 has taken its first descriptor,
the one that ends the suspension.

In every cycle no always-on flop and no output may be unknown. The
partition's chains (``scan_out[19:14]``) are left out once the clamps open,
since the flops they show need no reset. The slice that engine 2 was
decoding must end with one END record of status 7 and its ``slice_id``, and
the records it sent before must match the expected ones. Every other record
must match exactly. The run starts with every flop and every word of the
top's memories at 0, so that the partition is the only source of unknowns.

Power intent by step
--------------------

The floorplan, the clamp count and ``scripts/domain_bench.py``, which writes
the forces of both benches, read the UPF. Each acts on only some of its
commands.

.. list-table::
   :header-rows: 1

   * - command
     - floorplan
     - clamp count
     - isolation and power sequence benches
   * - ``create_power_domain``
     - read, the domain has no area
     - elements of the switched domain
     - elements whose outputs are forced
   * - ``create_supply_port``, ``create_supply_net``,
       ``connect_supply_net``, ``set_domain_supply_net``
     - read
     - which domain is switched, and the isolation supply
     - which domain is switched
   * - ``set_isolation``
     - read, crossings reported
     - outputs, clamp value, signal, sense, location, supply
     - clamp value of the reference copy
   * - ``use_interface_cell``
     - read
     - the cells that may clamp
     - read, not used
   * - ``add_port_state``, ``create_pst``, ``add_pst_state``
     - read
     - which supply can be off
     - which supply can be off

The floorplan reads the file at the top only. The partition's VDD pin is
tied to VDD_ENH by the floorplan's own global connection, not by the UPF,
and no isolation cell is inserted. The floorplan's log reports all 44
crossings of the domain boundary as lacking isolation, because the layout
tool does not take the RTL's clamps for the strategy's cells. The warning
does not stop the flow.

Neither the layout tool nor sign-off judges these points, which only our
checks cover:

- that every output of the partition is clamped, with the right value, cell
  and enable;
- that the clamps close with ``enh_iso_en`` and open in test mode;
- that no unknown passes the clamps with the rail off;
- that the domain can be powered down in mid-slice and up again in the
  specified order, and then decodes right.

Sign-off takes every supply as on, so the switched rail's IR drop and
power-up current are not judged either, and no check of ours covers them.

SLVT share and utilization
--------------------------

``scripts/vt_utilization.py`` counts the cells of both DEFs by Vt flavour,
leaving out taps and fill. Utilization is the area of the standard cells,
taps included, and the memories of both levels over the top's core. The partition counts by its
content, not by its outline. The planned utilization ("Iwerne-CABAC plan",
section Floorplan) is met when the figure rounds to it, from 52.5% to
53.5%. SLVT must stay within the plan's share (section Targets).

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top with the partition's netlist in
``u_enh`` and reads the top's constraints for one mode, with the clocks
propagated. It reads the top's parasitics, and the partition's with
``read_spef -path u_enh``. Each level's parasitics are
``build/LEVEL/final_CORNER.spef`` or, failing that, ``build/LEVEL/final.spef``.
Every loaded net must be annotated, since a net without parasitics is timed
as ideal.

One session runs for each of SS and FF and each of ``func``,
``func_enh_off`` and ``scan_shift``. It records the worst setup and hold
slack of the endpoints in each level and over the whole design. For every
clock it also records the earliest, latest and mean clock arrival at the
registers of each level, taking each register midway between its early and
late arrival of the rising edge, and the spread between them as the skew.
Memories count as registers here.
``scripts/flat_timing_table.py`` puts the six sessions into one table.

Results
-------

These ran in run 12 (commit 10eecbd) on the routed layouts of that run,
the lower core's (run record "Release run with the partition testbench and
the lower core").

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - scan shift
     - pass
     - 20 chains, 12,839 scan flops, 80 to 699 a chain, 2,812 shift cycles
   * - reset
     - pass
     - 200 cycles after reset, no unknown control output
   * - clamps
     - pass
     - 44 outputs, 44 clamped as the UPF gives, enable from
       ``u_clamp_nand``, closed exactly with ``enh_iso_en`` 1 and
       ``test_mode`` 0, no other clamp
   * - isolation
     - pass
     - 13,236 cycles, 2,703 and 1,877 records right, no difference, and no
       flop unknown in either copy at the end
   * - power sequence
     - pass
     - 8,735 cycles (1,875 on, 1,901 off, 22 in the power-up reset, 4,937
       after), 2,836 records right (1,038, 655 and 1,143 of engines 0, 1
       and 2), engine 2's slice aborted after 272 records with END status 7,
       no unknown always-on flop or output
   * - SLVT
     - pass
     - 0% of 74,698 cells (58,476 RVT, 16,222 LVT)
   * - utilization
     - pass
     - 53.34% of 27,549 um2 (11,043 um2 of cells, 3,652 um2 of memories)
   * - flat timing
     - pass
     - worst setup 19.6 ps at SS, worst hold 24.0 ps at SS and 5.6 ps at FF

.. list-table:: Clock arrival of ``core_clk`` in ``func``
   :header-rows: 1

   * - corner
     - level
     - earliest (ps)
     - latest (ps)
     - mean (ps)
     - skew (ps)
   * - SS
     - top
     - 268.0
     - 295.2
     - 280.9
     - 27.2
   * - SS
     - partition
     - 249.8
     - 286.6
     - 262.4
     - 36.8
   * - SS
     - flat
     - 249.8
     - 295.2
     - 275.5
     - 45.4
   * - FF
     - top
     - 149.3
     - 166.7
     - 160.1
     - 17.4
   * - FF
     - partition
     - 142.1
     - 159.9
     - 150.0
     - 17.8
   * - FF
     - flat
     - 142.1
     - 166.7
     - 157.2
     - 24.6

The clamp count first failed on the clamps of ``rec_valid[0]`` and
``scan_out[5:0]``, which timing repair had moved to the LVT cell
``AND2x2_ASAP7_75t_L`` while ``use_interface_cell`` listed only the RVT
one. Their function, enable and supply were right, so the UPF now lists
both cells, and the count gives 44 of 44.

The worst setup path ends at the top (``g_base[0].u_engine.u_parser``), and
the partition's worst is 32.8 ps. All six sessions give the same arrivals,
since the modes share the clock tree. The slack of paths through the
memories is an estimate ("Iwerne-CABAC plan", section Memories).

How each check fails
--------------------

The bad inputs stand in ``tests/cases/``. The sed scripts among them edit a
copy of the latest view or of the UPF. The clamp count has three bad inputs,
listed in ``BAD_clamp-check``, and ``make checks`` runs them all.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - failure seen
   * - ``scan-shift-check-bad``
     - ``scan_shift_bad.sed`` ties the test enable of the partition's clock
       gates low
     - chains 14 to 19 fail in every bit, chains 0 to 13 pass
   * - ``reset-x-check-bad``
     - ``reset_x_bad.sed`` drops ``se_last`` from the packer's reset
     - ``se_last`` unknown in all 200 cycles
   * - ``clamp-check-bad``
     - ``clamp_bad.sed`` ties the enable of the clamp on the partition's
       ``scan_out[0]`` high
     - ``u_enh/scan_out[0]`` fails with B from ``1'b1``
   * - ``clamp-check-value-bad``
     - ``clamp_value_bad.sed`` sets ``-clamp_value 1`` in a copy of the UPF
     - 0 of 44 clamped as the UPF gives, each clamping to 0
   * - ``clamp-check-missing-bad``
     - ``clamp_missing.sed`` puts a buffer in place of the clamp on
       ``in_credit[0]``
     - ``u_enh/in_credit[0]`` reaches an AND of the landing logic whose
       other input is no isolation signal
   * - ``isolation-check-bad``
     - ``clamp_bad.sed`` as above
     - ``scan_out[14]`` unknown in one copy and 0 in the other, in every
       cycle
   * - ``power-sequence-check-bad``
     - ``+isolation_late`` switches the rail off 2 cycles before
       ``enh_iso_en`` rises
     - ``land_rec_data`` unknown in all 1,927 cycles with the domain off,
       and in 60 more after the power-up
   * - ``vt-utilization-check-bad``
     - ``vt_bad.sed`` turns every RVT cell of the top into SLVT
     - SLVT 56.3% of cells
   * - ``flat-timing-check-bad``
     - ``flat_timing_bad.spef`` holds one net and is read for both levels
     - 79,172 loaded nets without parasitics, in each of the six sessions

From unknown state the isolation run missed a broken clamp on
``rec_valid[0]``. The landing flops behind the clamps are cleared while the
domain is down, and the data register that ``rec_valid`` enables was unknown
in both copies anyway. With the flops at 0 the same edit turns
``land_rec_data`` unknown in the first cycle. The fault of finding R7 (the
clock gate without the reset in its enable) leaves every control output known
in the idle reset run, so the reset check is shown failing on a missing reset
instead.

Four-engine build
-----------------

The checks run for the four-engine build when ``make checks`` gets
``PRODUCT=_x4``, or a level named with the suffix (``LEVEL=iwerne_cabac_x4``).
They then read the derivative's levels in ``build/cabac_enh_x4/`` and
``build/iwerne_cabac_x4/``, the UPF ``upf/iwerne_cabac_x4.upf``, the case sets
of ``tests/cases_x4``, and write to ``build/checks_x4/``. The UPF names the
same domain element ``u_enh``, which now holds engines 2 and 3 with both
inter-layer stores. The RTL and every bench are compiled with
``CABAC_ENGINES`` defined as 4 (``RTL_DEFINES`` of the level's settings),
so the benches take four ``bs_ready`` bits and 26 scan chains from it, 14 to
25 in the partition. The partition then has 88 outputs, each behind a clamp.

The checks and their bad inputs stay as above, with two changes for the
derivative:

- ``scan-shift-check-bad`` expects its failures on chains 14 to 25.
- The power sequence decodes the units of both pairs. The rail goes off
  halfway through engine 2's slice once engine 3 has begun its own, so
  engine 2's slice must end with code 7, and engine 3's may end either
  way. STATUS must show both pairs suspended while the rail is off.

``make checks PRODUCT=_x4`` ran on the derivative's routed layouts of
commit 558bef5 (run 14). Every check passed, and every bad input failed as
it should:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - scan shift
     - pass
     - 26 chains, 17,363 scan flops, 3,108 shift cycles; the bad netlist
       fails chains 14 to 25 alone
   * - reset
     - pass
     - 200 cycles after reset, no unknown control output
   * - clamps
     - pass
     - 88 outputs, 88 clamped as the UPF gives, no other clamp
   * - isolation
     - pass
     - 7,321 cycles, 1,454 and 1,395 records of engines 0 and 1
   * - power sequence
     - pass
     - 8,450 cycles, engine 2's slice cut after 272 records and engine 3's
       after 292
   * - SLVT share and utilization
     - pass
     - 0% SLVT of 101,852 cells, utilization 53.27%
   * - flat timing
     - pass
     - six sessions; +17.2 ps setup at SS and +7.8 ps hold at FF, both
       of ``func``
