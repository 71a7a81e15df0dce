Residual banks without the 256x128 macro
=========================================

The residual banks were planned as one ``fakeram_256x128`` each. The new
memory release withdraws that shape, so each bank is now two
``fakeram_256x64`` macros split by width: half L holds beams 0 to 3 and half
H beams 4 to 7, at the same address. The depth stays 256, the read latency
stays one cycle (two with the wrapper's register), and the 128-bit word the
pursuit reads is the two halves side by side. The build copies the kit
without the withdrawn shape's files and leaves it out of the kit's macro
list (``scripts/trim_kit.tcl``, run by ``make kit``).
``scripts/check_withdrawn.tcl`` fails on any netlist, LEF or DEF that names
the shape, also gzipped, and on any file named after it.
``make check-withdrawn`` runs it on everything under ``build/``, and
``make check-withdrawn-handoff`` on the netlists and LEFs of the hand-off
views, where it must also reject a copy of the engine's netlist with its
SRAMs renamed to the withdrawn shape. Both run in ``make signoff``.

Comparison
----------

Figures from the kit's LEF and Liberty views; the timing views are typical
only, so every timing figure here is an estimate.

=============================  =====================  =====================
item                           one 256x128 a bank     two 256x64 a bank
=============================  =====================  =====================
footprint                      16.72 x 84.0 um        2 x 16.72 x 42.0 um
area (LEF)                     1,404.5 um²            1,404.5 um²
area (Liberty)                 1,375.9 um²            1,376.0 um²
depth x width                  256 x 128              2 x (256 x 64)
read latency                   1 cycle                1 cycle
clock to read data             218 ps (240 derated)   218 ps (240 derated)
setup and hold on inputs       50 ps and 50 ps        50 ps and 50 ps
signal pins a bank             267                    278
power estimate, bank access    no figure given        2 x 4 mW
macros in the block            16                     32
=============================  =====================  =====================

The stack of two halves has the same outline as the old macro, so the
engine's floorplan does not change: bank A stands on the west edge and bank
B on the east edge, each with its pins toward the center. Address, write
enable and clock now drive two macros 42 um apart instead of one, which
adds a short wire and a second load to each of those nets. The transform
writes one half at a time, so only that half's clock gate opens and the
other half draws no clock power; a pursuit access opens both.

Latency
-------

The pursuit reads both halves at one address in one cycle, exactly as it
read the single macro, so the loop from the last read of a pass to the first
read of the next is unchanged (at most 9 cycles, planned 8), and so is the
layer period at 2 lanes (about 4,200 cycles against the limit of 4,250).
The measured figures come from the bench's sustained workload and are in
the README's table of results.

First timing
------------

The routed engine meets setup by 18.5 ps and hold by 13.3 ps at sign-off
(runs ``engine-full-3`` and ``engine-full-4``, same layout). Its worst
setup path lies in the transform's twiddle multiply, not on a read from
the two halves into the pursuit lanes (flat timing, ``doc/checks.rst``).
The bench measures a layer period of 4,181 cycles, a loop of 8 cycles and
a report every 522.62 cycles (``engine-full-4``), so the rebank costs no
cycle against the plan with the single 256x128 macro.
