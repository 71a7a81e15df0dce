DRC at the SRAM edge
====================

Run ``top-full-2`` failed DRC with 32 M4.S.2 and 11,114 M4.W.3 markers,
every one inside an SRAM outline of an engine. This record follows the two
classes to their causes, one after the other.

M4.S.2 beside the matrix SRAM's pins
------------------------------------

All 32 markers sat at engine x 72.68 and 72.70 um, the pin edge of the
second matrix SRAM, which is mirrored so that its pins face east. Read in
the engine's GDS, each is a pair of facing edges 24 nm apart::

    M4  (72.540, 4.224) to (72.680, 4.320)   VDD, pad of an M4-M5 via array
    M4  (72.704, 4.272) to (73.137, 4.296)   router wire ending on rd_out[x]

The SRAM abstract starts its M4 supply bars 48 nm from its edge, 24 nm past
the end of its signal pins (``RECT 0.000 0.048 0.024 0.072`` for a pin,
``RECT 0.048 0.384 8.312 0.480`` for a bar). The core grid's M5 strap at
x 72.54 to 72.76 crosses that edge, so the grid put a via on the very end of
19 bars, and its pad ends where the bar ends. The router's wire covers the
pin up to its inner edge, so pad and wire face each other at 24 nm. The
deck wants 40 nm between any two M4 shapes facing across x. The technology
LEF gives the router only ``SPACING 0.024 ENDOFLINE 0.025 WITHIN 0.04
ENDTOEND 0.04``: 40 nm holds between two line ends, but a line end facing
a wide shape (the 96 nm pad) needs 24 nm, so the router's own check stays
clean.

The engine's own run could not show it. There the SRAMs are black boxes
drawn as their LEF pins, and markers inside the abstract are set aside as
the abstract's own. The lyrdb files of ``engine-full-5`` hold the same
pairs (20 edges in windows 38 and 40) and none was counted.

Fix. The power grid stage of the engine now removes every M4-M5 via whose
pad comes within 0.1 um of an SRAM signal pin, found by query on the
placed SRAMs (``sram_pin_clearance`` in the engine's settings). That took
out 32 vias, all on the east matrix SRAM. Each bar keeps at least three
vias to the other straps (``make sram-vias``), and ``check_power_grid``
finds both nets connected. The engine was laid out again from the power
grid on. The routed stage's own timing moved from +12.5 to +10.5 ps of
setup and from +13.5 to +12.9 ps of hold, the router left no violation,
and the ECO stage found nothing to repair.
``make sram-vias`` now holds every supply via pad clear of the signal pins
by the 40 nm, over the whole engine, and fails on the old layout (19 pads,
``g_matrix[1]`` pins ``rd_out[*]``).

M4.W.3 on the via pads
----------------------

The 11,114 M4.W.3 markers lie on the M4 pads of the same M4-M5 via arrays
over every SRAM. A pad is 96 nm tall, an even multiple of the 24 nm
minimum width, which the deck forbids for stand-alone M4. On silicon the
pad lies on the memory's own 96 nm bar. The SRAMs ship no layout, and the
sign-off command draws such a macro as its LEF pins only in the run of the
level that instantiates it, the engine. At the top the SRAMs are cells
inside the engine's GDS, which the command draws as nothing, so the pads
stand alone.

We drew the LEF pin shapes into the SRAM cells of the engine's GDS as
metal, on a scratch copy of the streaming script (run
``try-sram-pins-engine``, ``--only drc,lvs``). LVS passed and M4.W.3 was
gone, but the cells then have layout and are no longer black boxes, so the
abstract's own 24 nm between signal pins and supply bars counted as 20
M4.S.2 markers in the engine itself. Drawing the metal trades one false
class for another at both levels. So the GDS keeps the cells empty, and
for a time the top's M4.W.3 stood in ``signoff/pending`` under a ``tool:``
reason, with ``make sram-vias`` in its place.

M4.W.3: the pads redrawn
------------------------

The second attempt changes the pads, not the SRAMs. The deck's rule reads
only the height of a stand-alone M4 shape: 48, 96, 144 nm and so on up to
480 are forbidden, and any other height from 24 nm up is allowed. We drew
candidate pads (a 216 nm wide M5 strap, one or two rows of 216 x 24 nm
cuts) into a small GDS and ran the kit's deck over it outside sign-off:
the 96 nm pad of two rows gave two M4.W.3 edges, and pads of 24, 46 and
72 nm with one row, or 120 nm with two, gave no marker of any rule.

The power grid fills each crossing of a bar and a strap with its via, so
the pad is as tall as the bar: 96 nm, with two rows of cuts
(``via4_5_216_96_2_1_250_58``, 4,234 vias) or, where a strap only partly
crosses a bar end, a 140 nm wide pad of one row of two cuts
(``VIA45_1_2_58_58``, 24 vias). The engine's power grid stage now redraws
every M4-M5 via whose pad is an even multiple of 24 nm tall: one row of
cuts at the bar's centre and a pad of 46 nm (the cut and 11 nm of M4 above
and below it, the deck's enclosure of V4), wholly on the 96 nm bar. In the
engine the pad merges with the bar as before; at the top it stands alone,
46 nm tall. Each bar keeps half its cuts, at least three vias a bar, and
``check_power_grid`` finds both nets connected.

The M4.W.3 rule applied by our own short KLayout script to all M4 of the
engine's GDS, which holds no SRAM metal, as the top sees it:

=======================================  ========================
engine GDS                               vertical M4.W.3 edges
=======================================  ========================
before (``engine-full-7``'s layout)      8,516 (two for each of 4,258 pads)
after (the redrawn vias)                 0
=======================================  ========================

``make sram-vias`` now also holds every pad inside an SRAM outline to a
height that is not an even multiple of 24 nm; on the old layout it fails
with 4,258 such pads, and its self-test plants one 96 nm pad among the
others. The top's M4.W.3 row left ``signoff/pending``, which is now empty.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - vias removed beside SRAM pins
     - 0
     - 32 (engine power grid stage)
   * - supply via pads within 40 nm of a pin (``make sram-vias``)
     - 19
     - 0
   * - engine drc, default draw (42 windows)
     - pass (``engine-full-5``)
     - pass (``engine-pinvia-1``)
   * - engine lvs
     - pass (``engine-full-5``)
     - pass (``engine-pinvia-1``, 274 s)
   * - top M4.S.2
     - 32 (``top-full-2``)
     - 0 (``top-full-3``, default draw; ``top-drc-seed1``, seed 1)
   * - top M4.W.3
     - 11,114 (``top-full-2``)
     - 11,018 (``top-full-3``) and 9,708 (``top-drc-seed1``), then
       pending with a ``tool:`` reason until the pads were redrawn

Both top runs of the new engine found a further class, two M5.S.2 markers
at the north edge of an engine, which has a record of its own (Engine edge
on M5).

The redrawn pads, judged by whole runs and seeded draws of the release
layout:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - M4-M5 vias onto SRAM bars with a pad of an even multiple of 24 nm
       (``make sram-vias``)
     - 4,258
     - 0
   * - M4.W.3 edges of the engine's GDS without SRAM metal (own probe)
     - 8,516
     - 0
   * - engine drc and lvs
     - pass (``engine-full-7``)
     - pass (``engine-full-8``, default draw; ``engine-rowvia-seed1`` and
       further seeds in the record "DRC windows of the engine")
   * - engine static drop, VDD / VSS
     - 0.088% / 0.095% (``engine-full-7``)
     - 0.093% / 0.099% (``engine-full-8``)
   * - top M4.W.3
     - 11,018 (``top-full-4``)
     - 0 (``top-full-5``, default draw; ``top-rowvia-seed1``, seed 1)
   * - top drc
     - OPEN (``top-full-4``)
     - pass (``top-full-5``, ``top-rowvia-seed1``)
