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
class for another at both levels. So the GDS keeps the cells empty, the
top's M4.W.3 stays open in ``signoff/pending`` under a ``tool:`` reason,
and ``make sram-vias`` stands in for it: every one of the 4,258 M4-M5 vias
inside the six SRAM outlines lies wholly on a supply bar of its own net in
the abstract.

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
     - 11,018 (``top-full-3``) and 9,708 (``top-drc-seed1``), pending
       with a ``tool:`` reason

Both top runs of the new engine found a further class, two M5.S.2 markers
at the north edge of an engine, which has a record of its own (Engine edge
on M5).
