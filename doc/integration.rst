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

The keep-out for the chip's thermal sensor and process monitor is a 30 x
30 um hole in the middle channel, between the engine rows. It holds no
cells of the block, and M1 to M4 are free of the block's wires there. A
corridor 4 um wide on M5 and M6 runs from the keep-out's south side to the
channel between engine columns 2 and 3 and down it to the south edge, for
the sensor's signals (eight, to be confirmed); it is open on M5 and M6 in
the block's LEF. The keep-out itself is still covered on M1 to M4 in the
LEF, so how the sensor's pins reach the corridor is to be settled with
chip integration.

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

``make gds-engine views-engine`` builds the engine's GDS, its LEF and its
Liberty for the slow, typical and fast corners under ``build/chcomp_engine``,
and ``make gds-top views-top`` the top's GDS and LEF under ``build/chcomp``.
The routed netlists and DEF of both levels are in their ``route`` folders.
A single ``make views`` target that also writes the top's Liberty, SPEF and
the SDC of each mode is not written yet. Figures resting on the SRAM models
are estimates, because the kit gives the SRAMs a typical timing view only.
