Engine edge on M5
=================

The first two top runs on the engine of ``engine-full-7`` both failed DRC
on the same two M5.S.2 markers, one marker pair at the north edge of
``u_engine4``, and no M4.S.2::

    top-full-3 (default draw)
    FAIL  drc          3 of 5 items passed, 4556 s
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (299.58, 160.66) in chcomp, (299.58, 160.69) in chcomp; stock blocks have none
    top-drc-seed1 (seed 1)
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (299.58, 160.66) in chcomp, (299.58, 160.69) in chcomp; stock blocks have none

Cause
-----

The engine's north edge lies at y 160.65 um at the top. Read from the top's
GDS, the two shapes are::

    M5  (299.484, 5.130) to (299.700, 160.662)   engine's VDD strap, ending on a via stack
    M5  (299.568, 160.692) to (299.592, 160.747) top's wire end under a VIA56

The engine's M1 and M2 rails on its south and north edges sit half outside
the die, and the via stacks that join them to the M5 straps stand 12 nm
past the edge (the engine's DEF has special wiring from y -0.012 to
155.532 um). The abstract written by the layout tool covers each layer to
17 nm past the edge. The top's router kept its wire 25 nm from that cover,
which its rules allow, because the technology LEF asks 40 nm only between
two line ends and 24 nm between a line end and a wide shape. The real strap
end was then 30 nm away, and the deck wants 40 nm between any M5 shapes that
face each other across y.

Fix
---

Every obstruction of the engine's abstracts (the placed one that the top
is laid out on, and the routed one of the hand-off) that reaches the
engine's south or north edge now grows 40 nm further out
(``grow_abstract_edges`` in the abstract procedures). A top wire end then
stays at least 24 + 57 - 12 = 69 nm from the engine's metal. The engine's
layout is unchanged: its placed database came out byte for byte the same,
so no later engine stage ran again and ``engine-full-7`` still holds. The
top was laid out again from the floorplan on. Its routed timing at the final
stage read +48.6 ps of setup and +8.8 ps of hold, against +48.7 and +14.2 ps
before, and the ECO found nothing to repair.

Results
-------

=================================  =====================  ==================
figure                             before                 after
=================================  =====================  ==================
top M5.S.2, default draw           2 (``top-full-3``)     0 (``top-full-4``)
top M5.S.2, seed 1                 2 (``top-drc-seed1``)  not drawn
=================================  =====================  ==================

A draw with seed 1 on the new layout (``top-drc-seed1-new``) was stopped
after 56 of its 426 windows to give the whole run the cores, so the new
top has only the default draw. As a cross-check outside sign-off we
measured, in the new top's GDS, the spacing between the top's own M3 and
M5 shapes and those of the eight engines with KLayout's separation check
at 40 nm: no pair was closer, on either layer. That query was not seen to
fail on the old layout, whose GDS was overwritten, so it counts only as
support.
