Residual banks without the 256x128 macro
=========================================

The residual banks were planned as one ``fakeram_256x128`` each. The new
memory release withdraws that shape, so each bank is now two
``fakeram_256x64`` macros split by width: half L holds beams 0 to 3 and half
H beams 4 to 7, at the same address. The depth stays 256, the read latency
stays one cycle (two with the wrapper's register), and the 128-bit word the
pursuit reads is the two halves side by side. The build copies the kit
without the withdrawn shape's files and leaves it out of the kit's macro
list (``scripts/trim_kit.tcl``, run by ``make kit``). The matrix buffers
were planned as ``fakeram7_256x32`` and stay so.

This record compares the release layout of the engine with the plan. The
engine's figures come from its sign-off run ``engine-full-8`` (SIGNOFF PASS,
commit ``576520d``) and from the hand-off views and final database made
from the same layout, which a build from an empty folder repeats byte for
byte (``runs/release.rst``). The plan was never laid out, so its column holds
figures from the kit's views only.

Macros and area
---------------

The sizes are those of the kit's LEF views. The 256x128 shape is gone from
the trimmed kit, so its size is taken from the platform's own LEF.

=============================  =====================  =====================
item                           plan (256x128 banks)   closing layout
=============================  =====================  =====================
bank macro                     16.72 x 84.0 um        2 x 16.72 x 42.0 um
matrix macro                   8.36 x 42.0 um         8.36 x 42.0 um
macros an engine               4                      6
macro area an engine           3,511.2 um²            3,511.2 um²
macros in the block            32                     48
macro area in the block        28,089.6 um²           28,089.6 um²
=============================  =====================  =====================

Run ``engine-full-8`` reports ``macro_area_um2`` = 3,511.2, which is
4 x 702.24 + 2 x 351.12 um². A bank's two halves stand 2.16 um apart, so a
stack is 86.16 um tall against 84.0 um for the old macro. A bank has 278
signal pins instead of 267, because address, write enable, chip enable and
clock reach both halves. Those nets drive two macros 42 um apart instead of
one, which adds a short wire and a second load to each.

Outline and utilization
-----------------------

=============================  =====================  =====================
figure (``engine-full-8``)     value                  goal
=============================  =====================  =====================
die                            128.736 x 155.52 um
die area                       20,021.0 um²           at most 20,120 um²
utilization                    55.75%
placed cells                   50,950
cell area                      7,576.2 um²
=============================  =====================  =====================

The goals check of ``engine-full-8`` passes with ``die_area_um2`` = 20,021.
The outline is the one that the floorplan derives from the cell, tap and
macro area at 53%. The extra 2.16 um of each bank stack fits within the
west and east edges, which are 155.52 um tall, so the outline does not
depend on the split.

SRAM path timing
----------------

The worst setup and hold paths that start or end at an SRAM pin come from
``make sram-paths`` (``scripts/sram_paths.tcl``). It reads the sign-off
run's own slack of every endpoint, which is exact for paths that end at an
SRAM pin. A path out of an SRAM shows there only where it is the worst
path of its endpoint, and none is, so the script also times the engine's
hand-off netlist, SPEF and stand-alone functional SDC with ``sta`` at SS and
FF. It was run as ``make BUILD=<scratch>
SRAM_PATHS_VIEWS=build/handoff/chcomp_engine
ENGINE_SIGNOFF_RUN=build/signoff/chcomp_engine sram-paths``. The SRAMs have
a typical timing view only, so every figure here is an estimate at both
corners. Slack is in ps.

=======  ===========  ===========  ========  ==================================
corner   check        sign-off     hand-off  worst path
=======  ===========  ===========  ========  ==================================
SS       setup, into  111.1        100.9     ``u_control.transform_bank[0]``
                                             to ``g_bank[0]`` low half
                                             ``wd_in[21]``
SS       hold, into   90.4         95.3      ``u_ingest.write_data[3]`` to
                                             ``g_matrix[1]`` ``wd_in[3]``
SS       setup, out                506.7     ``g_bank[1]`` high half
                                             ``rd_out[41]`` to its register
SS       hold, out                 186.0     ``g_matrix[0]`` ``rd_out[4]``
                                             to its register
FF       setup, into  490.0        484.7     ``u_control.transform_bank[0]``
                                             to ``g_bank[0]`` low half
                                             ``wd_in[20]``
FF       hold, into   20.0         21.2      ``u_pursuit.history[0]`` to
                                             ``g_bank[1]`` low half
                                             ``wd_in[32]``
FF       setup, out                560.1     ``g_matrix[0]`` ``rd_out[5]``
                                             to its register
FF       hold, out                 194.1     ``g_bank[1]`` low half
                                             ``rd_out[28]`` to its register
=======  ===========  ===========  ========  ==================================

The sign-off column is run ``engine-full-8``. Both sources find the same
paths into the SRAMs and agree within 11 ps. They differ because sign-off
extracts the wires itself and reads the project's constraints, while the
hand-off views carry the layout tool's extraction and resolved SDC. Reads
out of the SRAMs go into the wrappers' read registers and have hundreds of
ps to spare either way. The
worst paths of the whole engine lie elsewhere: setup +20.9 ps at SS in the
transform's ``u_stage1`` and hold +10.8 ps at FF on a scan shift path. The
tightest SRAM path is the hold of a residual bank's write data at FF,
20.0 ps, 9.2 ps above the engine's worst hold path. The SS setup into the
banks' write data fell from 156.7 ps (``engine-full-7``, at a matrix
address pin) to 111.1 ps, now on a bank's write data, selected by the
control's ``transform_bank`` register, and still leaves over 100 ps.

Hold buffers at the SRAM inputs
-------------------------------

The engine's final netlist (``build/chcomp_engine/final/chcomp_engine.v``,
the layout that ``engine-full-8`` signed off) holds 3,926 buffers named by
hold repair. ``make BUILD=<scratch> CELLS_BY_UNIT_NETLISTS=build
cells-by-unit`` walks back from every SRAM input pin
through the cells that hold repair named, and finds 475 of them in the
chains in front of 174 SRAM input pins, under three a pin. Of the others,
2,911 stand in front of scan inputs and 540 elsewhere.

The floorplan keeps a strip along each SRAM's pin edge for about five
buffers an input (floorplan document, Room for hold buffers), 1,930 for the
six SRAMs. That room was sized when the SRAMs were clocked 100 to 117 ps
after the registers. Since the SRAM clock gates became ICGx5 the SRAMs land
11 to 23 ps after them (record "Engine clock tree, routing and GDS", SRAM
clocks), and a quarter of the room is used.

SRAM power
----------

The power check of ``engine-full-8`` gives 38.00 mW for the engine on the
workload test at TT, of which 26.75 mW is SRAM power. The SRAMs' own
Liberty views give 5.75 mW of it (``power/instances.tsv`` of the run), and
the limits file adds a flat 4.0 mW for each 256x64 half and 2.5 mW for each
256x32 macro, 21 mW in all.

=====================  ========  =========  =========  ==========
macro                  count     Liberty    added      total
=====================  ========  =========  =========  ==========
``fakeram_256x64``     4         4.97 mW    16.0 mW    20.97 mW
``fakeram7_256x32``    2         0.79 mW    5.0 mW     5.79 mW
all SRAMs              6         5.75 mW    21.0 mW    26.75 mW
=====================  ========  =========  =========  ==========

All four halves show the same internal power in the Liberty view,
1.106 mW each, so the Liberty figure does not show the saving of the
transform's half-at-a-time writes. The
plan gave no power figure for the 256x128, so there is nothing measured
to compare with. The added 21 mW is an estimate and makes up 55% of the
engine's power, so the engine's power and static drop are estimates too.

DRC and pin access at the SRAM edge
-----------------------------------

The record "DRC at the SRAM edge" follows two classes of marker found by
the top's run ``top-full-2``, all inside SRAM outlines: 32 M4.S.2 and
11,114 M4.W.3. The M4.S.2 markers were real. The power grid put M4-M5 via
pads 24 nm from the router's wires on the pins of the mirrored matrix SRAM,
where the deck wants 40 nm and the technology LEF lets the router go to
24 nm. The engine's grid stage now removes every such via (32 of them).
The M4.W.3 markers lay on the via pads over the SRAMs, which the top draws
without the memories' own bars because the SRAMs ship no layout: each pad
was as tall as its 96 nm bar, an even multiple of the 24 nm minimum width.
The grid stage now redraws those 4,258 vias with one row of cuts and a
46 nm pad, wholly on the bar. ``make sram-vias`` holds every supply via
pad over the whole engine on its bar, 40 nm clear of the SRAM signal pins,
and to a height that is not an even multiple of 24 nm.

``engine-full-8`` passed DRC on its 42 windows (0 violations, 38,966
markers in the rules that stock blocks break too, not judged) and LVS. The
top's ``top-full-5`` and its seed-1 and seed-2 draws (``top-rowvia-seed1``,
``top-rowvia-seed2``) have no M4.W.3 marker and pass DRC. The record
"DRC windows of the engine" lists the 26 draws of the release layout,
which together cover all 208 of the engine's windows, the SRAM pin edges
included, with no marker outside the rules that stock blocks break too.

Cycle counts
------------

The pursuit reads both halves at one address in one cycle, exactly as it
read the single macro, so the split does not lengthen the loop from the
last read of a pass to the first read of the next, nor the layer period.
The bench of ``engine-full-8`` measures on the workload test:

=======================  ===========  ===========
figure                   measured     goal
=======================  ===========  ===========
loop                     8 cycles     at most 9
layer period             4,181        at most 4,250
report interval          522.62
=======================  ===========  ===========

Withdrawn shape
---------------

``scripts/check_withdrawn.tcl`` fails on any netlist, LEF or DEF that names
``fakeram_256x128``, also gzipped, on any file named after the shape, and
on a path that is missing or holds no such file. ``make check-withdrawn``
runs its self-test and then the check on everything under ``build/``, the
synthesis netlists, final databases and sign-off copies included.
``make check-withdrawn-handoff`` runs it on the netlists and LEFs of both
levels' hand-off views, and then on a copy of the engine's hand-off
netlist with ``fakeram_256x64`` renamed to the withdrawn shape, which it
must reject. Both run in ``make signoff``.

The release run (``make signoff`` from a clean checkout, ``runs/release.rst``)
ran both, on everything it had built:

==================================================  ==========================
command                                             result
==================================================  ==========================
``check_withdrawn.tcl --self-test``                 8 passed, 0 failed
``check_withdrawn.tcl build``                       198 files, none references
                                                    the shape
hand-off ``.v`` and ``.lef`` of both levels         4 files, none references
                                                    the shape
engine hand-off netlist renamed to the shape        FAIL, as it must
==================================================  ==========================

The top's release run
---------------------

The top's run ``top-full-5`` gives SIGNOFF PASS, on 426 of the top's 2,128
windows, and its seed-1 draw passes too:

=====================  ================  ================  ================  ==================
rule                   ``top-full-2``    ``top-full-3``    ``top-full-4``    ``top-full-5``
=====================  ================  ================  ================  ==================
M4.S.2                 32                0                 0                 0
M4.W.3                 11,114            11,018            11,018            0
M5.S.2                 0                 2                 0                 0
=====================  ================  ================  ================  ==================

The via removal cleared M4.S.2, the grown engine abstract cleared M5.S.2
(runs record, Engine edge on M5), and the redrawn pads cleared M4.W.3. The
same run passes LVS, setup (+30.6 ps at SS) and hold (+13.7 ps at FF), and
gives 313.5 mW, each engine counted with the 38.00 mW of ``engine-full-8``.

Not measured
------------

The SRAM paths were timed in the engine's functional mode only, since the
shift mode moves only scan chains. The top's SRAM figures are those of its
DRC above, and no SRAM path was timed through the top.
