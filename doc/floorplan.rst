Floorplan
=========

The block has two levels. The engine, ``chcomp_engine``, is hardened once
with its six SRAMs and placed eight times in the top, ``chcomp``, as a
block. Both floorplans follow the data flow: ingest enters at the west,
results leave at the east, and the SRAMs sit where the passes read and
write them. The scripts are in ``flow/`` (settings, floorplan, power grid,
pins, placement, clock tree, global and detailed routing and views for
each level, and the shared parts in ``flow/common``), and
``tools/layout.mk`` runs them. ``scripts/check_floorplan.py`` holds the
placed levels to the targets on this page.

Every figure below names the run in ``runs/`` that made it. The floorplan
figures come from ``pd-engine-4`` for the engine and ``pd-top-8`` for the
top, on netlists of 44,685 engine cells and 21,106 top cells. The sizes
move with the netlist, since the scripts derive them again on every run.

Engine
------

.. image:: images/chcomp_engine_placed.png
   :width: 400

The engine is a rectangle with every signal pin on its north edge. The two
halves of residual bank A (``g_bank[0]``) are stacked on the west edge and
mirrored (MY), so their pins, which fakeram puts on the left side, face
the center. Bank B (``g_bank[1]``) stands on the east edge unrotated (R0),
again with its pins toward the center. Every pass reads one bank and
writes the other, so the pursuit lanes in the middle see both pin edges at
about the same distance. The two matrix buffers stand back to back at the
south end of the center, the left one R0 and the right one MY, so their
pins face the transform and pursuit logic on either side. No macro is
turned by 90 degrees, because fakeram pins are on M4 and a turned macro
would put them on the wrong routing direction.

The pins are ordered by port name. The ingest bus (``ing_*``) and
``cfg_shift`` take the west 45% of the edge, above the bank A stack and
the ingest unit. Clock, reset, test and scan ports take the next 15%, and
the result port (``res_*``) the east 40%. Each pin is an M5 shape on a
free track at a pitch of 0.192 um, clear of the power straps on M5.

The top reaches each pin on M5 from outside the engine, and its router
drops a via to M6 on the pin. The engine's abstract would otherwise cover
M1 to M6 of the whole engine, pins included, so every pin gets a window
on M5 and M6 that reaches two spacings (0.048 um) beside it and four
below it. Inside the engine, routing blockages keep the engine's own router
out of the window except on the pin's track, and the abstract leaves the
window open. The technology LEF prices an obstruction as wide metal, which
asks 0.072 um on M5, so the strips of cover between the windows carry the
layer's own width as ``DESIGNRULEWIDTH``. Without the windows the top's
first detailed route left 2,445 shorts at the engine pins
(``runs/top_closing.rst``).

=======================  ===========  ======================  ===========
macro                    master       origin (um)             orientation
=======================  ===========  ======================  ===========
bank A, high half        256x64       (0, 0)                  MY
bank A, low half         256x64       (0, 44.16)              MY
bank B, high half        256x64       (112.016, 0)            R0
bank B, low half         256x64       (112.016, 44.16)        R0
matrix 0                 256x32       (56.008, 0)             R0
matrix 1                 256x32       (64.368, 0)             MY
=======================  ===========  ======================  ===========

The scripts find the macros by master and instance path, not by a list.
Bank A is ``g_bank*0*.u_bank.*`` and bank B ``g_bank*1*.u_bank.*`` among the
``fakeram_256x64`` instances, and the matrix buffers are the two
``fakeram7_256x32`` instances in name order.

Size
~~~~

The engine is sized so that cells, taps and macros fill 53% of the core,
counted as sign-off counts utilization, with the scan flops already in.
The flops are swapped for scan flops right after the outline is made, so
the outline counts their larger area in advance. The scan enable tree is
part of scan and is counted too.

====================================================  ===========
item (run ``pd-engine-4``)                            area (um²)
====================================================  ===========
standard cells of the netlist                         6,446.1
scan flops over plain flops (8,073 x 0.0729)          588.5
scan enable tree (352 x BUFx4f)                       41.1
taps and end caps                                     73.3
SRAMs (4 x 702.24 + 2 x 351.12)                       3,511.2
sum                                                   10,660.2
core at 53%                                           20,114
====================================================  ===========

The aspect (height over width) is 1.22, which leaves the top a middle
channel of about 50 um (see below). The width is rounded up to 0.432 um,
which is a whole number of sites and of M5 tracks, and the height to the
nearest 2.16 um, eight rows. That gives 128.736 x 155.520 um (20,021 um²)
and 53.25% at the floorplan. Placement adds repair buffers, so the placed
engine reads 53.67% in run ``pd-engine-4``. The check holds it to 53%
within 1.5 points.

The macro stack is 86.16 um high (two 42 um halves and a 2.16 um gap), so
about 69 um of the west and east edges are free for logic next to the pins.

Room for hold buffers
~~~~~~~~~~~~~~~~~~~~~

The SRAM inputs need about 50 ps of hold at every corner, which takes
about five buffers an input. A 256x64 half has 75 inputs (address, data,
write enable, chip enable and clock), so it needs about 375 BUFx2 cells,
27.3 um². Along each macro's pin edge a strip 1.08 um wide and 42 um high
(45.4 um²) is kept free of logic by a soft placement blockage, so it holds
them at 60% fill. Repair can still place buffers there. Legalization
spills a few cells into the strips, 4.4% of their area in run
``pd-engine-4``. The 256x32 needs
about 215 buffers and gets the same strip. The strips start one end cap
width past the row halo of 1.08 um, so the taps at the row ends stay
outside them.

Power grid
~~~~~~~~~~

The engine grid has M1 and M2 rails on every row, M5 straps and M6 straps.
The M6 straps are the engine's supply pins, and the top lands M7 on them.
The SRAM supply pins are horizontal M4 bars every 0.768 um. The M5 straps
run over the macros and connect to those bars, so every SRAM pin reaches
the grid without a ring.

======  ===========  ==========  ===========  ============
layer   width (um)   pitch (um)  direction    use
======  ===========  ==========  ===========  ============
M1, M2  0.018        row         east-west    rails
M5      0.216        2.16        north-south  straps, SRAM
M6      0.288        4.32        east-west    straps, pins
======  ===========  ==========  ===========  ============

The engine's share of static drop is 0.5%. The rails between M5 straps
carry most of it. On the placement of run ``pd-engine-1``, M5 straps of
0.12 um read 0.33% on VDD and straps of 0.216 um 0.24%.
Run ``pd-engine-4`` reads 0.22% on VDD and 0.20% on VSS. These are
estimates at SS from the placed database, at 26.5 mW with an input
activity of 0.1 and the SRAMs at their typical view (10.5 mW for all
six). Sign-off adds 4.0 mW for each 256x64 and 2.5 mW for each 256x32
(21 mW in all), which would take run 4 to about 0.31%, still below the
0.5% share.

Scan
~~~~

Every flop becomes an SDFH scan flop after the floorplan. The engine has
four chains, stitched by location after a first global placement. The
scan flops are split into four vertical bands of equal count, one a chain.
Each chain runs down the west half of its band and back up the east half,
in 5.4 um strips that alternate direction, so each link is short and both
ends of the chain are near the scan ports on the north edge. A chain never
ends on the first stage of a synchronizer. The scan enable net gets a
tree of BUFx4f buffers with at most 24 loads each, clustered by location.
In run ``pd-engine-4`` the chains hold 2,018, 2,018, 2,018 and 2,019 flops
and the tree has 352 buffers in two levels.

Top
---

.. image:: images/chcomp_placed.png
   :width: 480

The top holds the eight engines in two rows of four. The bottom row is R0
with its pins north and the top row is MX with its pins south, so every
engine faces the middle channel. That channel carries the ingest bus from
the west edge, the result buses toward the east, and all of the top's own
logic. Engine ``2k`` stands in the bottom row and engine ``2k + 1`` above
it in column ``k``, so each pair shares one stage of the ingest bus.

Outline
~~~~~~~

With the engine ``w`` wide and ``h`` high, the outline is ``4w + 3g + 2e``
wide and ``2h + c + 2e`` high, with the gap ``g`` = 10 um between engines,
the margin ``e`` = 5 um to the die edge and the middle channel ``c``. The
width is fixed by the engines and the height by the 3:2 aspect, so ``c``
is what remains and must be at least 38 um (the keep-out with 4 um on
each side). For example, with the engine of run ``pd-engine-4``:

================================  =================================
quantity                          value (um)
================================  =================================
engine w x h                      128.736 x 155.520
g, e (rounded up to 0.432 um)     10.368, 5.184
e between rows and die edge       5.130 (19 rows)
width 4w + 3g + 2e                556.416
height, width / 1.5 on rows       370.980
middle channel c                  49.680
================================  =================================

The outline is 556.416 x 370.980 um, an aspect of 1.4999. An engine
aspect of 1.24 would bring ``c`` down to about 40 um, but 50 um leaves
about 10 um of channel on each side of the keep-out for the ingest and
result buses, which cannot cross it below M5. The plain channels are the
10.368 um gaps between engines and the 5.13 to 5.184 um margins, all
under the 12 um limit. They carry wires and repair buffers only. Soft
placement blockages keep logic out of them, because cells there crowded
the routes at the engine corners (``runs/top_placement.rst``).

=============  ==========================  ==========  ===========
engines        x (um), column k = 0 to 3   y (um)      orientation
=============  ==========================  ==========  ===========
0, 2, 4, 6     5.184 + 139.104 k           5.130       R0
1, 3, 5, 7     5.184 + 139.104 k           210.330     MX
=============  ==========================  ==========  ===========

Keep-out
~~~~~~~~

The keep-out for the chip's thermal sensor and process monitor is 30 x
30 um, a hard placement blockage with routing blockages on M1 to M4, and
the rows under it are removed. It is centered at (318.18, 179.79) um
(``keepout_center`` in ``flow/chcomp/settings.tcl``), 0.14 um above the
lowest center the channel allows and 39.8 um west of the block's center.

The sensor should sit in the block's hottest area. The hottest 30 um
window of cell power always lies inside an engine, so we place it by a
temperature proxy instead (``scripts/keepout_power.py``): the routed power
of the top and of every engine, binned on a 1 um grid and smoothed by a
Gaussian of 100 um full width at half maximum. The peak of the proxy is its
highest value over the places where the keep-out's center can stand, that
is the channel between the engine rows with 4 um to either row. The
hottest area is every point whose smoothed power is at least 93% of that
peak, and the whole keep-out must lie inside it. It must also stay inside
the channel and must not cover the block's center.

The 7% is how far the map moves from one layout to the next. Each move of
the keep-out sends the top's cells to the side it leaves free, so the map
changes with it, and a point that close to the peak cannot be told apart
from it. We compared the maps of the three layouts that the earlier search
produced, each with the engine's power and layout of ``engine-full-3``.
The later engine runs ``engine-full-4`` and ``engine-full-5`` hold the same
routed DEF and power table, and so does the last whole top run
``top-full-2`` with ``top-power-3``. Each map is taken as a share of its
own peak, and the table gives the largest change over the channel:

=================================  ======================  ==============
maps compared                      keep-out centers (um)   largest change
=================================  ======================  ==============
``top-power-2``, ``top-power-3``   (302.18, 179.79),       6.41%
                                   (318.18, 179.79)
``top-power-2``, ``top-power-4``   (302.18, 179.79),       4.58%
                                   (316.18, 184.65)
``top-power-3``, ``top-power-4``   (318.18, 179.79),       4.72%
                                   (316.18, 184.65)
=================================  ======================  ==============

The largest change, 6.41%, is rounded up to 7%. The peak is taken over the
keep-out's centers and not over the whole channel, because the channel's
edges next to the engine rows read 6.0 to 7.7% above any center in these
maps, and every 30 um keep-out spans the cooler middle of a 41.7 um
channel. Against the edges, the best whole keep-out reads 7.7 to 9.7%
below, more than the map moves, so no layout could meet the rule.

On the current layout (``top-full-2``, with ``engine-full-5``) the peak is
0.5062 W/mm2 at (315.50, 190.50) um. The keep-out's coolest point reads
0.4916 W/mm2, 97.12% of the peak, so it lies 4.1 points inside the hottest
area. A whole keep-out fits the hottest area for centers from x 301 to
332 um and at any height the channel allows, on the map's 1 um grid, which
leaves the current center about 14 um of margin on either side in x. The
keep-outs of the earlier layouts read 91.11% (``top-power-2``, which would
fail) and 96.95% (``top-power-4``) of their own peaks. The old rule, which
asked for the keep-out's center within 2 um of the best center, never
settled in y, since the best center jumped between the channel's two
limits while the proxy varied by about 1% over the channel's height. The
new rule accepts every height in the channel and bounds x only. These
figures come from ``make keepout-power`` with
``KEEPOUT_COMPARE_RUNS="build/signoff/top-power-2 build/signoff/top-power-3
build/signoff/top-power-4"``, which also fails if any two maps differ by
more than 7%.

Sensor corridor
~~~~~~~~~~~~~~~

The sensor's signals leave the keep-out through a corridor 4 um wide that
is blocked on M5 and M6 for the top's router and stays open for chip
integration. The floorplan script draws it from the keep-out's position,
so it moves with the keep-out. It leaves the keep-out along its south end
and runs sideways to the nearest plain channel between two engine columns,
then straight down that channel to the south edge of the die. The engines
stay clear of it. With the keep-out at (318.18, 179.79) um the nearest
plain channel is the one between engines 2 and 4 in the bottom row, 40 um
west of the keep-out's center. The integration notes (Sensor keep-out)
list the corridor's shapes.

The sideways leg reaches 4 um into the keep-out. The sensor's pins are on
M4 inside the keep-out, and their vias up to M5 need a place where both
layers belong to the sensor. Without that square, a corridor that stopped
at the keep-out's edge would meet M4 of the top on one side and M5 of the
top on the other. The current layout (``top-full-2``) was routed before
this square was added, and a trace of its routed DEF finds M5 wires of 18
nets and M6 wires of 21 nets in it, so the next layout of the top is
needed before its LEF can open it.

The channel is 10.368 um wide, so the corridor keeps 3.18 um to the engine
on each side. The power grid generator respects the blockages and puts no
via stack from the rails to M7 inside the corridor, so the M7 straps cross
it without touching M5 or M6. The rows under the sideways leg are removed
as well, because rails there would be fed only from the leg's west end
(6.8% of drop in run ``top-full-1``).

A trial global route of run ``pd-top-9`` (M2 to M7, 25% of each layer held
back) left 7 gcell edges one track over the adjusted capacity, all with
free tracks. They sit at the corner of the corridor and along the keep-out's
west edge, where the horizontal wires of the middle channel squeeze
between the two.

Pins and regions
~~~~~~~~~~~~~~~~

The ingest port, ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan
inputs are on the west edge (169 pins), and the report and APB ports,
``pclk``, ``presetn`` and the scan outputs on the east edge (184 pins).
Both sets are M4 pins spread over the height of the middle channel, 0.24 um
apart. The ingest dispatch and configuration fetch units
(``u_ingest_dispatch.*``, ``u_config_fetch.*``) are held in an inclusive
region over the west 60 um of the middle channel, next to the ingest pins,
because the 360 ps input budget leaves no time for a wire across the die.
``runs/top_placement.rst`` shows what each region did.

Power grid
~~~~~~~~~~

The top has M1 and M2 rails in its rows, M7 straps over the whole die, and
M8 and M9 straps in bundles. The rails join M7 by stacked vias, and M7
lands on the engines' M6 straps. The M6 to M7 vias use a cut pitch of 0.34
x 0.08 um, because the default arrays put the V6 cuts closer than the deck
allows. The M8 to M9 vias use 0.114 um for the same reason.

Power enters on M9 from the chip's bumps: 16 um pads, 50 um apart on each
rail, with the two rails 25 um apart in both directions. M9 is 0.4 ohm a
square in the sign-off extraction and the deck allows no M8 or M9 wire
wider than 2 um, so each rail's M9 strap under a bump row is a bundle of
four 1.6 um straps, 4 um apart, that fits under the pad. M8 carries the
current across in bundles of three. The grid generator drops a strap that
comes within about 2 um of another, which sets the 4 um step.

======  ===========  ==========  ==========  ============================
layer   width (um)   straps      pitch (um)  use
======  ===========  ==========  ==========  ============================
M1, M2  0.018        1           row         rails
M7      0.544        1           10.8        straps, land on engine M6
M8      1.6          3, 4 apart  25          bundles
M9      1.6          4, 4 apart  50          bundles, pins, VSS 25 um off
======  ===========  ==========  ==========  ============================

The bump feed points for the drop run are written from the routed grid by
``signoff/bumps.py`` into ``signoff/chcomp.bumps.toml``: three points on
every M9 strap under each pad that lies wholly on the die, 77 bumps a rail.
``make check-bumps`` fails when the committed list no longer matches the
grid that the flow builds.

The sizing follows from the engines. Each engine draws about 38 mW (run
``engine-full-3``) on 0.020 mm2, about 1.9 W/mm2, and a bump serves 2,500
um2 of a rail. A bundle then carries about 3 mA each way from a bump, and
with 6.4 um of M9 a rail the strap's share of the drop stays near 2 mV.
Run ``top-ir-1`` (engines loaded with 38.04 mW each, 313.85 mW in all)
read 1.19% on VDD and 0.84% on VSS against the top's 2.0%. The worst point
is a clock buffer on the keep-out's east edge, where the first M7 strap
east of the keep-out is 7 um away along the rails.

Scan
~~~~

Chains 0 to 31 pass through the engines as the netlist wires them. The
top's own flops form one chain for each clock: chain 32 for ``clk`` (3,917
flops in run ``pd-top-8``) and chain 33 for ``pclk`` (75 flops). Each runs
from west to east in 5.4 um strips, from its scan input to its scan output.
The routed top of release 1.0 has 4,519 flops on chain 32. Release 1.2's
scan ECO links the 67 registers of release 1.1 into it next to their
neighbours, which makes 4,586 (runs record, Scan ECO of release 1.2).

Placement
---------

Both levels are placed timing-driven at the SS corner with the functional
constraints of ``constraints/``, with scan flops, clock gates, 5% OCV and
27 ps of setup uncertainty, and with ideal clocks. The first global
placement leaves the netlist alone. The chains are then stitched, the
scan enable tree is built, and a second, incremental global placement,
design repair and detailed placement follow. Each stage saves its
database and DEF under ``build/<level>/<stage>/``, and the placed engine
also writes its abstract and timing view to ``build/chcomp_engine/views``
for the top.

============  =============  ========  ========  ===========  =========================
level         run            WNS (ps)  TNS (ps)  worst slack  floorplan, pdn, place (s)
============  =============  ========  ========  ===========  =========================
engine        pd-engine-4    0         0         +21.9 ps     2.2, 1.9, 52.4
top           pd-top-8       -43.3     -76.9     -43.3 ps     1.8, 2.6, 44.2
top           pd-top-9       0         0         +29.9 ps     2.0, 2.5, 57.0
============  =============  ========  ========  ===========  =========================

In run ``pd-top-8`` the top fails on three endpoints. Two run from
``ingest_valid`` to the dispatch choice of the next engine, and one from a
scan input on the west edge to the east engine of the bottom row, which
``runs/top_placement.rst`` discusses. Run ``pd-top-9`` adds the sensor
corridor and places the next top netlist (22,807 cells, 4,594 flops), and
it meets setup at placement (``runs/top_corridor.rst``).
Timing repair comes after the clock tree. The worst paths of each level
are in ``build/<level>/place/timing_ss.rpt``. All of these figures rest on
the typical-only SRAM views and, at the top, on the placed engine's timing
view, so they are estimates.

Clock tree and routing
----------------------

The engine goes on from placement in five stages, each starting from a
copy of the database before it: the clock tree with repair (``cts``),
global routing with repair (``grt``), detailed routing (``route``), an
ECO (``eco``) and fill (``final``). Each stage saves its database under
``build/chcomp_engine/<stage>/``. The final stage also writes the DEF
and netlist before extraction and reports timing. The GDS is streamed
from the final DEF with the kit's cell layouts, and the views for the top
are written from the final database. The settings are in
``flow/chcomp_engine/closing_settings.tcl``.

The ECO stage repairs slew, load, setup and hold on the routed database
with extracted wires. Unlike the earlier stages, it reads each mode's own
constraints (``func`` and ``shift``) and times both at SS and FF, as
sign-off does. Setup and hold repair run only where the worst slack misses
the ECO's margin (0 ps for setup and 5 ps for hold), because the repair
would otherwise pad endpoints that already meet it. Cells that kept their
master and place are locked during legalization, so only new and resized
cells move. The nets whose pins changed, and the nets on resized or moved
cells, lose their wires and are routed again, by an incremental global
route and a detailed route. The stage then fails unless the router finds
no violation and the antenna check is clean. Every added, removed,
resized or moved cell and every rerouted net is listed in
``build/<level>/eco/changes.rpt``, and the log gives the counts in one
line that starts with ``eco:``. A larger hold margin can be given to make
with ``ECO_HOLD_MARGIN`` (in ps) for a trial.

.. image:: images/chcomp_engine_routed.png
   :width: 400

Repair sees SS and FF at once. After the tree the constraints are read
again, so the port budgets count from the mean register latency, and the
scan enable and test mode ports are left free, so the shift paths get
hold repair as well. The hold margin is 15 ps, for the wires that detailed
routing adds. The SRAM inputs need about 50 ps of hold, which their
Liberty asks for, so they need no margin of their own.

The tree is built from LVT buffers (BUFx4, BUFx8 and BUFx12) with clock
wires priced on M5, at most 30 ps of skew and a slew of 50 ps at the
registers. Every SRAM is clocked through the ICG of its wrapper. The
gates come off the clock while the tree is built, so the SRAMs get no tree
of their own, and each then goes onto the register leaf nearest to it.
They are sized up to ICGx5 first, because an ICGx1 drives the 25 fF SRAM
clock pin with over 300 ps of slew. Every port gets a buffer before the
tree, so that no port meets logic directly.

Signals route on M2 to M6. The rows are then filled with the FILLER and
FILLERxp5 cells of each threshold voltage. ASAP7's LEF has no antenna
rules, so the antenna steps find nothing here.

The views for the top are written one corner a session, from the
functional SDC without its ``set_driving_cell`` line, which
``write_timing_model`` would add into every arc. They are
``chcomp_engine_routed.slow.lib``, ``.typical.lib`` and ``.fast.lib`` and
the abstract ``chcomp_engine_routed.lef`` in ``build/chcomp_engine/views/``,
which has the pin windows above.

==========================  ===============  ===============  ===========
figure                      CTS              route            sign-off
==========================  ===============  ===============  ===========
worst setup, SS (ps)        +0.9             +15.7            +22.8
worst hold, FF (ps)         +14.8            +11.3            +12.3
utilization                 55.29%           55.57%           n/a
clock latency at SS (ps)    254.6 to 263.3   n/a              n/a
SRAM clock latency (ps)     264.6 to 286.0   n/a              n/a
router violations           n/a              0                n/a
==========================  ===============  ===============  ===========

These are from runs ``cts-engine-5``, ``route-engine-4`` and
``engine-slack-3`` (``runs/engine_closing.rst``), with estimated wires
after the tree and extracted wires after routing. The utilization under
route is that of global routing, before fill.

At the top the same stages run on the routed engine's views, with trees
for ``clk`` and ``pclk`` and signals on M2 to M7. The router keeps out of
the sensor corridor, and the top's abstract (``build/chcomp/views/``) is
written with the corridor cut out of its M5 and M6 cover. Run
``route-top-5`` routed with no violation, and sign-off (``top-slack-2``)
met setup by 28.1 ps and hold by 13.6 ps. Its electrical check still
fails on the slew of the scan enable root (``runs/top_closing.rst``).

.. image:: images/chcomp_routed.png
   :width: 480

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed
DEF of both levels and on ``flow/<level>/settings.tcl``. It first runs its
self-test, in which made-up floorplans with one fault each must fail. A
missing or unreadable file fails the check.

==========  =======================================================
level       rule
==========  =======================================================
engine      rectangle, utilization 53% within 1.5 points
engine      signal pins on the north edge, ingest west of the
            controls, controls west of the results
engine      bank A MY on the west edge, bank B R0 on the east edge,
            matrix buffers at the south end of the center, no macro
            turned by 90 degrees
engine      signal routing and pins at or below M6
engine      four chains from ``scan_in`` to ``scan_out`` holding every
            scan flop
top         rectangle, aspect 1.5 within 0.5%
top         eight engines in two rows of four, bottom row R0, top
            row MX
top         every plain channel and margin at most 12 um, middle
            channel at least 38 um
top         one hard 30 x 30 um placement blockage, with routing
            blockages on M1 to M4, inside the middle channel with
            4 um to each row, at least 15 um east or west of the
            center, holding no cells
top         sensor corridor 4 um wide, the same shapes blocked on
            M5 and M6, joined to the keep-out, reaching 4 um into
            it and down to the south edge, crossing no engine
top         west and east pins on their edges, at or below M7
top         32 chains through the engines and two of the top's own
top LEF     same size as the die, open over the keep-out on M1 to
            M4 and the implant layers and along the corridor on
            M5 and M6 (through the south edge), covered everywhere
            else on M1 to M9
==========  =======================================================

The last row runs only with ``--top-lef``, because the top's LEF exists
only once the top is routed. ``make check-floorplan-lef`` writes the LEF
if needed and runs the self-test and the top's checks with it. Its
self-test adds four abstracts to the made-up top: the one as stated must
pass, and those that cover the keep-out, open M5 over the whole keep-out
or close the corridor at the die edge must fail, as must a missing one.
The top LEF now in ``build/chcomp/views`` and ``build/handoff/chcomp``
was written from an earlier layout, whose keep-out was centered at
(347.76, 185.49) um, so it is open where that corridor ran and not where
the routed top's corridor runs. It fails the check on every layer of the
keep-out and on the corridor. A LEF written by ``flow/chcomp/views.tcl``
from the routed database of ``top-full-2`` passes, and the top then fails
only on the corridor's 4 um reach into the keep-out, which that floorplan
predates.
