Integration notes
=================

The channel compressor is delivered as one hardened block, ``chcomp``, that
contains eight copies of the hardened engine ``chcomp_engine``. This page
lists what chip integration needs to place, connect and time it.

Placement and pins
------------------

The block is a 3:2 rectangle of 556.4 x 371.0 um (run ``pd-top-9``; the
exact outline is in its LEF). Ingest, ``clk``, ``rst_n`` and the scan inputs are on the west
edge, because the channel estimator adjoins there. The report stream, APB,
``pclk``, ``presetn`` and the scan outputs are on the east edge, toward the
fronthaul packer. Signals use M1 to M7 inside the block, and the block's
power mesh is on M8 and M9, so the chip may route across the block on no
layer below M10, which ASAP7 does not have. Route around it.

Sensor keep-out
---------------

The chip's thermal sensor and process monitor are placed inside the block,
in a keep-out in the middle channel between the engine rows, and their
signals reach the block's south edge through a corridor on M5 and M6. The
block's LEF leaves both free of obstruction. Coordinates are in the
block's frame, with the origin at its lower-left corner:

===========================  ===================================================
item                         value
===========================  ===================================================
keep-out                     30 x 30 um, from (303.18, 164.79) to (333.18,
                             194.79) um
free in the keep-out         M1 to M4 and the threshold-voltage implant layers
                             (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP)
above the keep-out           M5 to M9, covered, since the block's signals and
                             supply straps pass over it
corridor                     4 um wide, free on M5 and M6
sideways leg                 x 276.208 to 307.180 um, y 164.790 to 168.790 um
down the channel             x 276.208 to 280.208 um, y 0 to 168.790 um
corridor at the block edge   x 276.208 to 280.208 um on the south edge (y = 0)
sensor signals               eight, at the M5 and M6 pitch with shielding
===========================  ===================================================

The keep-out holds no cells of the block and no wires or supply rails on
M1 to M4. The sensor's pins are expected on M4 and go up to M5 in the
4 x 4 um square at the keep-out's south-west corner, where the sideways leg
reaches into the keep-out. From there the signals run west on M5 and M6,
then south between engine columns 2 and 3 to the block's edge. The count of
eight signals is an assumption still to be confirmed by chip integration.

The block's LEF is one rectangle of class BLOCK. ASAP7's technology LEF
defines no OVERLAP layer, so the LEF cannot cut the keep-out out of the
block's outline, and the chip's placement must allow the sensor inside the
outline within the keep-out. The corridor's shapes move with the keep-out,
whose position follows the power of each layout (Floorplan, Keep-out).

The LEF now in the hand-off was written from an earlier layout and does
not match this table. The sideways leg's last 4 um, inside the keep-out,
is new. The routed top (``top-full-2``) still has M5 and M6 wires there,
so the table holds once the top is laid out again.

Clocks and resets
-----------------

======  ============  ====================================================
port    frequency     note
======  ============  ====================================================
clk     1,105.92 MHz  nine times the 122.88 MHz carrier sample rate
pclk    100 MHz       asynchronous to ``clk``
======  ============  ====================================================

Both resets are active low and may be asserted and released at any time,
asynchronously; each passes a two-stage synchronizer inside the block. A
reset must last at least four cycles of its clock. Either may be applied
alone: a core reset loses the layers in flight and keeps the APB
registers, an APB reset returns the registers to their defaults and lets
the layers in flight report (Interface, section Where requests meet).

In test, ``test_mode`` high makes both reset ports act directly, and
``scan_en`` high shifts the 34 chains at up to 100 MHz.

Power
-----

The block has one supply pair. Its supply pins are the M9 straps, fed from
the chip's bump array: 16 um pads on a 50 um pitch for each rail, with the
two rails offset by 25 um. The static drop inside the block is at most 2.0%
from the bumps to the engines' pins and 0.5% inside each engine.

Views
-----

``make views`` collects the hand-off views of both levels in
``build/handoff/chcomp_engine`` and ``build/handoff/chcomp``. It first runs
whatever layout step is out of date, and it is the first step of
``make signoff``. Both folders hold the same set of files, each named after
its level (``chcomp_engine.lef``, ``chcomp.lef`` and so on):

================  ============================================  =============
file              content                                       corners
================  ============================================  =============
``.gds``          layout, with the SRAMs as empty cells         every
``.lef``          abstract                                      every
``.slow.lib``     timing model of the functional mode           slow (SS)
``.typical.lib``  timing model of the functional mode           typical (TT)
``.fast.lib``     timing model of the functional mode           fast (FF)
``.v``            routed netlist, fill and tap cells included   every
``.spef``         parasitics                                    every
``.func.sdc``     constraints of the functional mode            every
``.shift.sdc``    constraints of the scan shift mode            every
================  ============================================  =============

The GDS is streamed from the final DEF with the kit's cell layouts. The kit
has no layout for its SRAMs, so they stay empty cells, to be filled from the
memory release. Each Liberty view is written in a session of its own with
one corner loaded, because with several corners loaded the fast view took
the slow clock-to-output. It is written from the functional SDC without its
``set_driving_cell`` lines, which the timing model would otherwise count
into every arc. The top's views are timed with the engine's views of the
same corner. The kit has one set of extraction rules, so a single SPEF
serves all three corners. It is written with the netlist from the slow
session.

The SDC of each mode is written by the layout tool from the final database,
at the slow corner and after extraction. The committed constraints count
the port budgets from the registers' mean clock arrival through the
sign-off command's helper, which a consumer of the views does not have. In
the hand-off files every port delay names its reference pin instead (the
register clock pin nearest that mean), the clocks are propagated, and no
file is sourced. The writer drops comments, so the reasons for the timing
exceptions stand only in the committed constraints (``constraints/``).

Two checks run on the views, and both are part of ``make signoff``.
``make check-handoff`` reads each SDC back in OpenSTA, in a fresh session
for each level, mode and corner, with the hand-off netlist, SPEF and
Liberty of that corner (the top with the engine's hand-off Liberty). It
fails on a missing file, a session that does not finish, a line that
sources a file or names ``/opt`` or the sign-off installation, a port delay
without its reference pin, and any warning or error except two that the
clean views give: the kit's Liberty warning about timing groups on output
pins (STA 1212), and the black boxes of fill and tap cells, which have no
timing view. Its self-test reads four copies of the engine's functional
SDC. The clean copy must pass, and those with a renamed port, without the
SPEF, or sourcing the sign-off helper must fail. ``make check-withdrawn-handoff``
fails if a hand-off netlist or LEF names the withdrawn SRAM shape
(Residual banks without the 256x128 macro).

Figures resting on the SRAM models are estimates, because the kit gives the
SRAMs a typical timing view only.
