Physical flow
=============

Iwerne-CABAC is built in two levels. The partition ``cabac_enh`` holds
engine 2, its memories and the inter-layer store on the switched rail. It
is built to a routed database and GDS first, and abstracted from them. The
top ``iwerne_cabac`` then places it as one hard macro in its north, beside
engines 0 and 1, the shared units and the isolation clamps on the always-on
rail. Synthesis and placement time the setup corner of the plan, with its
on-chip variation and clock uncertainties ("Iwerne-CABAC plan", section
Targets). From the clock tree on, hold is timed and repaired at the fast
corner (FF) as well.

The tools behind each step and their versions are listed in "Tools".

Outline
-------

Both levels take one outline, which ``flow/floorplan.py`` computes from the
synthesized cell area of both levels:

- Every flop counts at the area of its scan twin, since the swap follows the
  floorplan (SDFHx1 is 0.073 um2 larger than DFFHQNx1).
- Placement adds about 6% to the cells for taps, port buffers and repair.
- The seven memories are added at their full size.
- The sum is divided by the planned utilization, and the core is given the
  planned aspect ratio ("Iwerne-CABAC plan", section Floorplan).
- The width is rounded up to 0.864 um (site, M5 and M7 pitches) and the
  height to 4.32 um, so that the fence edge falls on a row and on the M4
  grid of the memory pins.

The partition takes its own share of that area as its share of the core
height, so that both levels fill alike. It is never lower than its tallest
memory with the lift of the inter-layer store and the margins (49.7 um).

.. list-table:: Outline from the present RTL
   :header-rows: 1

   * - item
     - value
   * - partition cells
     - 20,717, of which 3,676 flops, 2,878 um2
   * - top cells
     - 44,594, of which 9,143 flops, 6,348 um2
   * - cells at scan size and placed
     - 3,335 and 7,435 um2
   * - memories
     - 1,685 um2 in the partition and 1,966 um2 at the top
   * - core at 53%
     - 27,211 um2 for 14,422 um2, rounded to 209.1 by 133.9 um
   * - top die
     - 213.4 by 138.2 um, with 2.16 um around the core for the pins
   * - partition die
     - 209.1 by 49.7 um (its share of 35% would give 47.5 um), with its
       core 1.08 um inside

The outline is frozen with the RTL (commit d5bea55) in
``flow/settings/outline.mk``, at the core that holds the routed cells and
memories of both levels at 53%. Before the freeze the synthesized netlist
of the top still folded the raw reset into its logic, which gave 2,600 more
cells, and the estimate above then routed at 53.92%. The frozen RTL gives:

.. list-table:: Frozen outline and the lower core of run 12
   :header-rows: 1

   * - item
     - frozen (run 06)
     - since run 12
   * - top core
     - 209.088 by 133.920 um, 28,001.1 um2 (1.56:1)
     - 209.088 by 131.760 um, 27,549.4 um2 (1.59:1)
   * - top die
     - 213.408 by 138.240 um, 29,501.5 um2
     - 213.408 by 136.080 um, 29,040.6 um2
   * - partition die
     - 209.088 by 49.680 um, 10,387.5 um2
     - the same
   * - routed utilization
     - 53.02% (11,196 um2 of cells and 3,652 um2 of memories)
     - 53.34% (11,043 um2 of cells and 3,652 um2 of memories)

The bridge fix of run 08 made the top synthesize at high effort, which left
195 um2 fewer cells and the frozen core at 52.33% (run 10). Run 12 lowers
the core by one macro grid step (2.16 um) and pins the partition's share of
the height (``FENCE_SHARE``), so that the partition keeps its outline and
its layout bit for bit. The die stays within the die-area goal of
29,502 um2.

The four-engine top synthesizes at maximum effort, which also builds at
high and medium effort and keeps the best by the estimate. With the mended
RTL of run 18 the high build lost to the medium one, which missed the core
clock by 4.2% with 48,024 cells; at maximum effort the top met it with
44,021 cells, fewer than the 44,837 of run 17.

Its goal is area, and the other levels keep the balanced goal. With the
dispatcher mend of run 19 the balanced build routed at 53.61%, over the
band round 53%. The area build rates larger by the estimate (8,459.5
against 8,410.1 um2, 44,826 cells) but routed with 55 um2 fewer cells, at
53.47%, and setup +20.1 ps by the router. The estimate does not rank two
builds this close, so the goal was judged at the routed layout.

Floorplan
---------

The partition takes the north of the top's core, flush with its west,
north and east edges. Its pins are all on its south edge, so the clamp row
of the top forms along the fence and every crossing is one flop-to-flop
path.

Each engine's two memories stand as the plan places them ("Iwerne-CABAC plan",
section Floorplan), the neighbour store against the edge and the context
memory inboard with its pins facing the engine. The context read path is then
short and crosses no macro, and the neighbour store, which is read once a
macroblock, reaches its engine over the context memory on M5 to M7. At the top
the base memories stand on the south edge, and in the partition the memories
of engine 2 stand on the west edge against its north side. That leaves a band
of 42.2 um between the base memories and the fence on each side edge.

The inter-layer store stands on the partition's south side, 5.4 um up from
its edge, in the middle of the west half, with its pins facing east. It is
then close to engine 2 and, through the fence pins below it, to engine 0.
A second pair would put its store in the middle of the east half, facing
west.

The reference bus crosses the top in the band between the fence and the
base memories. Stage A is held to a 24 um region at the west edge and
stage B to one at the east edge. During global placement the rest of the
band is limited to 40% density, so that the 272 wires on M4 and M6 keep
their room and no long-route logic settles under them.

Macros are placed with their pins on the M4 tracks (origins on a 2.16 um
grid in y). Rows within 1.08 um of a macro are cut, and row pieces under
5 um wide are dropped rather than left without a tap.

Pins
----

Pins are placed by name in order, each group centred on the logic it
feeds. The south edges take one pin on every second track of M5 (every
fourth for clocks, resets and scan), and the side edges one on every track
of M4 and M6.

.. list-table:: Pins of the top
   :header-rows: 1

   * - edge
     - ports
     - place
   * - west
     - ``ref_in_data``, ``ref_in_ctrl`` (272)
     - middle of the bus band, 7.4 um on M4 and M6
   * - east
     - ``ref_out_data``, ``ref_out_ctrl``, ``se_*`` (406)
     - middle of the bus band, 11.1 um on M4 and M6
   * - south
     - clocks, resets, ``enh_*``, ``scan_en``, ``test_mode``
     - middle
   * - south
     - ``bs_*``
     - around 36% of the width, under the dispatcher
   * - south
     - ``ahb_*``
     - around 64% of the width, under the bridge and registers
   * - south
     - ``scan_in``, ``scan_out``
     - chains 0 to 9 west, 10 to 19 east

.. list-table:: Pins of the partition, all on its south edge
   :header-rows: 1

   * - ports
     - place
   * - ``core_clk``, ``rst_n``, scan, ``in_data``, ``in_last``, ``in_error``
     - middle
   * - engine 2 (bit 0 of each per-engine port)
     - middle, beside the shared group
   * - inter-layer writes of pair 0
     - under the store

Partition budgets
-----------------

The partition's ports are not locked, so we split each crossing here. Both
ends are flops, and the partition takes 500 ps of the 1,122 ps period on
each side (input and output delay of 500 ps). An input then has 588 ps to
reach its flop after uncertainty, enough to cross the 49.68 um height of the
partition. The top keeps 588 ps for its own flop, clamp and route to the
fence, which sits next to the clamp row. The timing views are written from
the routed partition without port drivers and without derates, because the
top applies both to the macro as to any cell. Each corner is written in a
session of its own, since a session with several corners gives every view
the slow clock-to-output. The views carry the partition's clock latency
(about 200 ps at SS), which the top's tree allows for.

Power grid
----------

The partition has its own grid of M1 and M2 rails, M5 straps every 2.7 um, M6
straps every 5.4 um and M7 straps every 10.8 um. Its M5 pitch is half the
top's, to shorten the thin rails between straps, because its share of the drop
is the smaller one ("Iwerne-CABAC plan", section IR drop). The M7 straps are
its supply pins. Its VDD pin is joined to the top's VDD_ENH. The top's
floorplan reads ``upf/iwerne_cabac.upf``, which puts ``u_enh`` in the switched
domain, and its global connections follow the same split.

The top adds an M8 and M9 mesh, with straps 1.6 um wide and 6 um apart for
each net. At 12 um apart the drop at the south-corner memories was over the
top's share, and the generator allows no strap wider than 2 um, so the pitch
was halved instead. VDD and VSS cover the south half and the bus band. Over the fence
a macro grid carries VDD_ENH and VSS and joins the partition's M7 pins. The
generator builds that grid apart from the core's and leaves a gap at the
fence edge, so each M9 VSS strap over the fence is joined to the core strap
in line with it. The M9 straps of VDD and VDD_ENH become the top's supply
pins.

The memories draw their current through their M4 bars. At both levels a
macro grid over each memory adds M5 straps at a third and M6 straps at half
the core's pitch, joined down to the bars and up to M7.

Supply and ground bumps alternate
25 um apart along rows 50 um apart, and swap places from row to row, so that
both ends of every row reach both rails. One row runs through the middle of
the fence, where the supply bumps are VDD_ENH. The grid script gives
each 16 um pad to sign-off as points every 2 um along the M9 straps of its
net under the pad, and writes them as a ``[power]`` table in
``build/iwerne_cabac/power_sources.toml``. The top's sign-off configuration
includes a committed copy, ``signoff/iwerne_cabac.sources.toml``, so that it
reads from a clean checkout, and the stage fails if the two differ. A bump
that lies over no strap of its net stops the stage. The partition is fed over its M7 pins, as sign-off does by default.

.. list-table:: Bumps of the top on the frozen outline
   :header-rows: 1

   * - net
     - bumps
     - feed points
   * - VDD
     - 8, in two rows
     - 189
   * - VDD_ENH
     - 4, over the fence
     - 90
   * - VSS
     - 12
     - 297

Vias between M6 and M7 use a cut pitch of 78 nm, and between M8 and M9 one
of 114 nm, since the default arrays break the cut spacing rules of the kit.

.. list-table:: Static drop read by sign-off at the workload's power (run
   record "First whole sign-off of both levels")
   :header-rows: 1

   * - level and net
     - limit
     - drop
     - worst place
   * - partition VDD (the switched rail)
     - 0.4%
     - 0.29% (2.00 mV)
     - clock pin of the context memory
   * - partition VSS
     - 0.4%
     - 0.33% (2.28 mV)
     - context memory
   * - top VDD
     - 2.0%
     - 1.26% (8.82 mV)
     - east context memory
   * - top VDD_ENH
     - 2.0%
     - 0.21% (1.46 mV)
     - the partition's pin
   * - top VSS
     - 2.0%
     - 1.14% (7.95 mV)
     - west neighbour store

The top's figures count the partition's own power of 22.05 mW, out of 60.71
mW in all. With the M8 and M9 straps 12 um apart the top had read 2.16% on
VDD and 2.34% on VSS, and with the core's straps alone over the memories the
partition had read 0.87%. The maps in ``doc/ir/`` (``make ir-maps``) draw
each net's drop with red at its level's limit. Memories show grey, since
only their pins are nodes of the grid.

Scan
----

After the floorplan every DFFHQNx1 to x3 is rebuilt as the SDFH cell of the
same size and Vt, under its own name, with SE on ``scan_en``. Synthesis adds
clock gates for groups of 8 or more registers beside the instantiated ones,
and ties their test enable low. The same stage moves those test enables to
``scan_en``, so that shift clocks every flop. The two flops
of each reset synchronizer keep their asynchronous reset and stay off the
chains. After a first global placement the chains are stitched by location.
Each clock domain is cut into strips of equal flop count from west to east,
and each chain runs up the west half of its strip and down the east half.
A synchronizer's first stage is always followed by its second stage, so no
chain ends on one. The partition's chains are stitched inside it and the top
only passes them through the clamps.

.. list-table:: Chains
   :header-rows: 1

   * - level
     - chains
     - clock and supply
   * - partition
     - ``scan_in[5:0]`` to ``scan_out[5:0]``
     - core_clk, VDD_ENH
   * - top
     - 0
     - fabric_clk, VDD
   * - top
     - 1 to 13
     - core_clk, VDD
   * - top
     - 14 to 19
     - through the partition's chains 0 to 5

Chain length is bounded as the plan gives ("Iwerne-CABAC plan", section
Scan and clock gating). The SDFH cells have only an inverted output, so each
chain inverts its data at every flop.

Placement
---------

Placement runs in these steps:

- A first global placement without timing gives the flops places to stitch
  the chains by.
- Timing-driven global placement follows, at SS with the derates and
  uncertainties of the SDC. Ports get buffers, design repair fixes slew,
  capacitance and fanout and builds the ``scan_en`` tree, and the cells are
  legalized.
- A setup repair then sizes and buffers the late paths. It keeps the logic
  and its pin order as synthesized, so that the netlist can still be proved
  register to register.

Cells come from the RVT and LVT libraries. SLVT is not loaded so far, which
keeps it well under the plan's limit ("Iwerne-CABAC plan", section
Targets). The stage reports setup slack
for each clock before and after the repair, the utilization of both levels
over the top's core, the layout tool's congestion estimate, and a picture
(``place.png``).

Clock tree
----------

Each level gets one tree per clock, built on SS and FF at once. The
platform estimates clock wires at 51 ohm/um, so the tree is estimated on M5
(19 ohm/um) and routed from M4 up. Skew is bounded at 30 ps, which is what
sign-off allows for registers on port paths, and clock pin slew at 60 ps, the
sign-off limit at the typical corner. Root and branches are LVT buffers
(BUFx12 to BUFx4), to keep the insertion delay down.

The memories are taken off the clock before the tree is built, because the
tree builder would put them on a macro tree of their own, ahead of the
registers. Afterwards each memory gets a leaf buffer of its own beside its
clock pins. Every size of clock buffer is tried on each of the eight tree
nets nearest to the memory that lie ahead of any clock gate, and the pair
that brings the memory's clock closest to the registers' mean arrival at SS
is kept. The memories then sit within 6 ps of that mean. Hanging a memory on
the leaf of the nearest ungated register had put it 190 ps late, since that
leaf stood some 60 um away, and a fixed BUFx4 left the context memory, with
its two clock pins, 45 ps late. A clock of ten registers or fewer gets a
buffer at its port if the tree builder leaves it none.

At the top the partition is a sink like any other, and its view gives its
internal latency. The top's tree reaches ``u_enh/core_clk`` at about 90 ps.
In flat timing of the frozen RTL (run record "Power grid, RTL freeze and
outline") the partition's registers arrive at a mean of 263 ps and the
top's at 274 ps at SS, with a flat skew of 38.7 ps over all 12,746
registers.

After the tree the constraints are read again with the tree marked as
built, so that every port budget counts from the register nearest the mean
arrival. Setup and hold are then repaired at SS and FF together, with the
macros' views at both. The margins are:

- setup 0 ps at every level;
- hold 10 ps in the partition, because hold inside a block reads 4 to 6 ps
  worse in flat timing than alone, and 5 ps at the top.

The memories' inputs need about 50 ps of hold at every corner. Hold repair
adds about 1,100 buffers in the partition and 2,800 at the top, over the
tree and global route stages. These repairs keep the logic as synthesized
too (``-skip_pin_swap``).

Hold repair may take cells that are barred otherwise: a level names them in
``HOLD_CELLS``, and they are barred again once hold is repaired. Every
level frees the delay cells HB1xp67 and HB2xp67, which give more delay for
each um2 than the buffers. At four engines their hold cells took 136 um2
in the partition and 167 um2 at the top, against 215 and 248 um2 of
buffers, which brought the cells and memories of both levels from 53.62%
to 53.37% of the frozen core (run 17). At three engines the mended RTL of
run 18 routed at 53.76% with buffers alone, and at 53.34% with the delay
cells.

Routing
-------

Signals use M2 to M6 in the partition and M2 to M7 at the top, with M1 for
pin access only, and clocks use M4 and up. Global routing takes a quarter of
each layer's capacity off for the detailed router. It stops on overflow,
and repair then runs on the global routes. Detailed routing starts only if
setup at SS is no worse than -25 ps and hold at FF no worse than -5 ps.
Setup has come out 7 to 23 ps better after detailed routing than at global
route, and nothing is repaired after it but in a level with an ECO stage.

Repairs never buffer against crosstalk, which no limit of ours asks for.
Fillers of both flavours go in ahead of the detailed router, so that its
last check covers them. The router stops a run that no longer converges,
and after 40 minutes in any case. The stage fails on any marker left. The
kit states no antenna rules, so the antenna check has nothing to repair.

The database, DEF, netlist and constraints are written before extraction,
which drops the router's patches. The kit has one set of extraction rules,
which both corners read.

A context memory that faces west had its pins under an M5 track, and the
router could not land a via there without meeting the memory's supply bars
24 nm behind the pins (362 markers on M4 and V5). The east memories are
therefore moved a few nanometres west, so that the nearest track passes
4 nm outside their pins, as it does for the mirrored west ones.

ECO
---

A level that sets ``ECO_STAGE`` in its settings mends hold on the routed
layout in a stage of its own, and every level but ``cabac_enh`` does.
The partition's detailed
route ended 2.4 ps over hold at FF by the flow's count, short of its 10 ps
margin, while sign-off found the path from ``scan_in[10]`` through its port
buffer to the first flop of the chain 4.2 ps under at FF and about 2 ps
under at SS and TT.

With the stage, the route writes ``route.odb``, ``route.def``, ``route.v``,
``route.sdc`` and ``route.spef`` and draws no picture. The ECO stage then:

- reads the routed database and the route's extraction for each corner;
- takes the fillers out and repairs hold at SS and FF to the level's margin,
  with the delay cells of ``HOLD_CELLS`` freed as in the earlier repairs;
- legalizes the new and resized cells while every other cell is locked;
- removes the wires of every net on a changed cell, and routes those nets
  globally and then in detail;
- puts the fillers back and connects the supplies.

At a top, ``ECO_HELD_PARTITION_PINS`` names the partition's inputs under
case analysis (``scan_en`` and ``test_mode``), whose driver is raised to a
BUFx4 before legalization. The partition gives those inputs no port
buffer, so the top's driver also drives the partition's own wires, which
sign-off reads flat and the router does not. At the three-engine top of
run 18 a BUFx2 there gave 273.5 ps of slew at the partition's scan_en pin
against its limit of 271.9 ps, where the router read 23.6 ps, and the
BUFx4 cleared it. At the four-engine top sign-off read 16 pins of that net
over their limit, up to 330 ps at the partition's scan_en and 333 ps at
the packer's clock gates on the same net, where the router read 39 and 51
ps, and the BUFx4 cleared them too.

It writes the ``final`` files and the picture as the route does, with its
reports under ``reports/eco_*`` and its figures before and after the repair
in ``figures_eco_first.txt`` and ``figures_eco.txt``. It fails on any router
marker left. On the layout of e0253ee it took 16 s on 3 threads:

.. list-table:: ``cabac_enh_x4`` before and after the ECO
   :header-rows: 1

   * - figure
     - detailed route
     - ECO
   * - setup WNS at SS, flow (ps)
     - 2.9
     - 2.8
   * - hold WNS at FF, flow (ps)
     - 2.4
     - 14.6
   * - sign-off setup at SS, func (ps)
     - 11.4
     - 11.3
   * - sign-off hold at SS, TT and FF (ps)
     - -2.1, -2.3, -4.2
     - 40.6, 24.6, 13.0
   * - hold cells
     - 2,378
     - 3,430
   * - cell area (um2)
     - 6,772
     - 6,834
   * - utilization of the partition's core
     - 53.6%
     - 53.9%
   * - router markers
     - 0
     - 0

The repair sized 8 cells and added 1,052 HB1xp67 cells, since every
endpoint under the 10 ps margin was mended, not only the three that missed
at sign-off. Sign-off's scan shift mode gives the same hold figures as its
functional mode.

GDS and views
-------------

KLayout streams the routed DEF with the platform's layer map and takes every
cell from its own GDS, never from LEF shapes. The memories ship no layout and
stay empty cells. Any other empty cell stops the stage. At the top the
partition's GDS is merged as its cell. Pins are on datatype 251, where the
kit's checks read them, so no copy is needed.

The abstract of each level is its LEF, with every used layer blocked over
the die, and a timing view at SS, TT and FF, all from the routed database
and its extracted parasitics.

Results
-------

.. list-table:: Partition (run record "Power grid, RTL freeze and outline")
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cell area (um2)
     - router markers
   * - placement
     - 47.9
     - not timed
     - 3,317
     -
   * - clock tree
     - 29.7
     - 10.0
     - 3,433
     -
   * - global route
     - 19.3
     - 10.1
     - 3,477
     -
   * - detailed route
     - 33.5
     - 10.3
     - 3,477
     - 0

.. list-table:: Top (run record "Power grid, RTL freeze and outline")
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cell area (um2)
     - router markers
   * - placement
     - 33.2
     - not timed
     - 10,906
     -
   * - clock tree
     - 21.5
     - 6.4
     - 7,520
     -
   * - global route
     - 13.0
     - 8.9
     - 7,638
     -
   * - detailed route
     - 21.0
     - 8.2
     - 7,638
     - 0

No endpoint fails at any stage, and global routing ends with no overflow at
either level. From the tree on, the cell area leaves out taps and fillers,
and at the top the partition. At placement it counts the taps, and at the
top the partition's cells too.

Running the flow
----------------

Every stage saves its database and a DEF in ``build/LEVEL/``, and is run
again only when the content of one of its inputs changes. Placement and the
stages after it run on 8 threads and the rest on 4. Each stage from the
tree on writes its figures to ``reports/figures_STAGE.txt``.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make LEVEL=cabac_enh synth``
     - netlist and cell area of a level
   * - ``make LEVEL=cabac_enh floorplan``
     - outline, macros, pins and taps
   * - ``make LEVEL=cabac_enh power_grid``
     - supply grid, and at the top the bump feed points
   * - ``make LEVEL=cabac_enh scan``
     - scan flops in place of the plain ones
   * - ``make LEVEL=cabac_enh place``
     - placement with stitched chains, reports and ``place.png``
   * - ``make LEVEL=cabac_enh cts``
     - clock tree and timing repair at SS and FF
   * - ``make LEVEL=cabac_enh groute``
     - global route and repair
   * - ``make LEVEL=cabac_enh route``
     - fillers, detailed route, ``final.odb``, ``final.def``, ``final.v``,
       ``final.sdc``, ``final.spef`` and ``final.png``, or the same files
       as ``route.*`` without the picture in a level with an ECO stage
   * - ``make LEVEL=cabac_enh_x4 eco``
     - hold repair on the routed level, and its ``final`` files and picture
   * - ``make LEVEL=cabac_enh gds``
     - ``final.gds``
   * - ``make LEVEL=cabac_enh abstract``
     - the level's LEF and its SS, TT and FF timing views
   * - ``make LEVEL=iwerne_cabac gds``
     - the top, after the routed partition and its views
   * - ``make handoff``
     - GDS, LEF, Liberty, netlist, SPEF, SDC and the routed database (and
       its DEF) of both levels in ``build/handoff/LEVEL/``, with the UPF at
       the top and their checksums
   * - ``make signoff``
     - both levels to GDS, sign-off of the partition and of the top, then
       ``make checks``. ``SIGNOFF_FLAGS=--record`` renews
       ``runs/signoff.csv``.
   * - ``make ir-maps``
     - PNG maps of each supply net's drop in ``doc/ir/``, from the last
       whole sign-off run of each level
   * - ``make ci-flow``
     - the partition through global placement

A placement stage fails on an unconstrained endpoint, a constraint that
matches nothing, a macro outside the core or on another, and a supply pin on
no net. A later stage fails on a constraint that matches nothing, on an
unconstrained endpoint other than an unread input port, on overflow, on a
global route too far from timing, and on any router marker or antenna
violation.

Four-engine derivative
----------------------

The derivative builds the same RTL with ``CABAC_ENGINES`` defined as 4. Its
levels are ``cabac_enh_x4`` (engines 2 and 3, their memories and both
inter-layer stores) and ``iwerne_cabac_x4``, and they keep the module names
``cabac_enh`` and ``iwerne_cabac``. A level named with the suffix, or
``PRODUCT=_x4``, selects the derivative's settings
(``flow/settings/*_x4.mk`` and ``outline_x4.mk``), constraints, build
folders and UPF (``upf/iwerne_cabac_x4.upf``). The three-engine stages read
the same settings and values as before. The partition's views keep the
module's name (``build/cabac_enh_x4/abstract/cabac_enh.lef``), since the top
places the partition by it. ``make LEVEL=iwerne_cabac_x4 gds abstract``
builds both levels.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - partition cells
     - 40,289, of which 7,238 flops, 5,645 um2
   * - top cells
     - 43,660, of which 10,129 flops, 6,370 um2
   * - core sized from synthesis at 53%
     - 242.784 by 151.200 um, which routed at 55.71%
   * - frozen top core
     - 247.104 by 155.520 um (1.59:1), 53.23% routed (15,119 um2 of cells
       and 5,337 um2 of memories)
   * - top die
     - 251.424 by 159.840 um, 40,187.6 um2
   * - partition die
     - 247.104 by 79.920 um, 19,748.5 um2 (``FENCE_SHARE`` 0.51)

At four engines the cells grew 14% from their scan size to routing, more
than the 6% that the planner allows for, so the core sized from synthesis
routed at 55.71%. We froze the core that holds the routed cells and
memories of that first layout at 53%, with the height on the macro grid.
Its width is also chosen so that an M7 VDD strap crosses the macro grid of
the east base context memory. That grid is 8.36 um wide against a strap
pitch of 10.8 um, and core widths from 247.968 to 251.424 um leave the
memory off the supply, which the power grid check reports.

Floorplan
~~~~~~~~~

Each pair stands on one side. In the partition the memories of engine 2
stand on the west edge and those of engine 3 on the east edge, against its
north side, each in the release's order. Inter-layer store k stands on the
south side in the middle of its pair's half, with its pins facing the
middle. The pins of engine k sit under the middle of its half and those of
pair k under its store, with the shared beat, clock, reset and scan pins in
the middle. The top is drawn as at three engines, with engine 0 below
engine 2 in the west and engine 1 below engine 3 in the east.

The context read path of every engine is short and crosses no macro. At
placement, at SS, the worst slack is:

.. list-table::
   :header-rows: 1

   * - engine
     - out of the context memory (ps)
     - into it (ps)
   * - 0 (top, west)
     - 738.7
     - 158.1
   * - 1 (top, east)
     - 732.7
     - 195.1
   * - 2 (partition, west)
     - 716.4
     - 271.7
   * - 3 (partition, east)
     - 716.1
     - 245.0

The worst paths of both levels are the parsers' next-state paths, as at
three engines.

Power grid and scan
~~~~~~~~~~~~~~~~~~~

The grids are those of three engines. The bumps give 243 feed points on
VDD, 117 on VDD_ENH and 351 on VSS, and their committed copy is
``signoff/iwerne_cabac_x4.sources.toml``. The partition has twelve chains of
603 or 604 flops, and the top's longest chain holds 773 flops.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cell area (um2)
     - router markers
   * - ``cabac_enh_x4``
     - placement
     - 40.1
     - not timed
     - 6,476
     -
   * - ``cabac_enh_x4``
     - clock tree
     - 19.6
     - 10.0
     - 6,787
     -
   * - ``cabac_enh_x4``
     - global route
     - 9.3
     - 10.2
     - 6,842
     -
   * - ``cabac_enh_x4``
     - detailed route
     - 23.2
     - 7.8
     - 6,842
     - 0
   * - ``iwerne_cabac_x4``
     - placement
     - 45.6
     - not timed
     - 8,089
     -
   * - ``iwerne_cabac_x4``
     - clock tree
     - 34.2
     - 5.7
     - 8,021
     -
   * - ``iwerne_cabac_x4``
     - global route
     - 9.9
     - 10.1
     - 8,162
     -
   * - ``iwerne_cabac_x4``
     - detailed route
     - 17.4
     - 9.4
     - 8,162
     - 0

Global routing ends with no overflow at either level. The partition's
first global route left one endpoint 3.3 ps short, which its repair
recovered. The placement rows count the taps, and the top's leaves out the
partition. Sign-off's slack, clock and electrical checks pass on both routed
levels, with setup +30.5 ps and hold +7.2 ps in the partition, and +26.1 ps
and +8.5 ps at the top, which times the partition by its views.
