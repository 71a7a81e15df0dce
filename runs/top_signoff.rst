First whole sign-off of the top
===============================

Run ``top-full-1`` was the first whole ``signoff run`` of ``chcomp``, with
4 cores, on the top routed against the engine's views before the SRAM clock
fix of ``engine-full-3`` (``runs/engine_signoff.rst``). The top was not
routed again in this session, so its figures rest on those earlier engine
views.

Passed: lock, size, design, equiv, bench, placement, gatesim (24 of 24
runs from random and all-ones starts), parasitics, electrical, slack,
corners, grid, LVS, power, macros, exceptions, constrained, clocks and
sdc. Slack is timed with the engines' Liberty views, not flat.

Failed:

==========  ===============================================================
check       miss, and what followed
==========  ===============================================================
structure   24 unread inputs, ``apb_wdata[31:8]``: no register field lies
            above bit 7, so an ``[[allow]]`` entry with that reason now
            lists them
ir          static drop 6.8% on VDD and 6.4% on VSS against the top's
            2.0%, worst at the keep-out's south-west corner::

                fail drop/VDD: 6.8026 % (at most 2), 47.6 mV at _34373_ (332.1, 171.45)

            The supplies were fed over the M9 pin shapes, with no bump
            sources given yet, and the mesh thins where the keep-out and
            the corridor block it. Open in ``signoff/pending``
crossings   254 crossings without an entry. The handshake levels, both
            reset synchronizers and the held configuration and status words
            now have entries. ``presetn`` also reaches the ``pclk`` flops
            beside its synchronizer, because synthesis folded the
            ``test_mode`` bypass into every flop's reset gate; that stays
            open in ``signoff/pending``
coverage    lines 89.7% against 90%
==========  ===============================================================

The power check notes that the engines count only with what their Liberty
and ``power.macro_mw`` give, so the top's power and drop figures are
estimates without the engines' own load. That is review case S3, and the
top's drop run needs the engines' routed power before it means anything.
The rest of the run (drc, routing, mutants, rtl, levels, record) had not
finished when this record was written.
