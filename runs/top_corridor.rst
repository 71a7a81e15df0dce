Top sensor corridor
===================

Run ``pd-top-9`` took the top through ``make place-top check-floorplan``
on 21 December 2026, with 4 threads, at SS with
``constraints/chcomp.func.sdc``. It used the top netlist of 22,807 cells
and 4,594 registers (sha256 ``3e9b0da1b292``) and the abstract and timing
view of the engine placed from the netlist with sha256 ``a07808f18f6c``.
The outline stayed at 556.416 x 370.980 um.

Change
------

The floorplan now adds the sensor corridor as routing blockages on M5 and
M6, 4 um wide, found from the keep-out's box. The floorplan log reads::

    floorplan: keep-out 30.0 x 30.0 um centered at (347.76, 185.49)
    floorplan: sensor corridor 4.0 um wide on M5, M6, down the channel at x 278.21 um

The placed DEF carries the two shapes on each layer::

    - LAYER M5 RECT ( 276208 0 ) ( 280208 174490 ) ;
    - LAYER M6 RECT ( 276208 0 ) ( 280208 174490 ) ;
    - LAYER M5 RECT ( 276208 170490 ) ( 332760 174490 ) ;
    - LAYER M6 RECT ( 276208 170490 ) ( 332760 174490 ) ;

A scratch run of the floorplan and power grid on the same inputs showed no
supply wire or via on M5 or M6 inside the corridor, where the M7 straps
cross the sideways leg. Next to it, at y 170.34 and 174.66 um, the stacked
vias from the rails are in place.

Results
-------

==========================  ==============  ==============
figure                      pd-top-8        pd-top-9
==========================  ==============  ==============
top cells (netlist)         21,106          22,807
WNS, TNS (ps)               -43.3, -76.9    0, 0
worst setup slack           -43.3 ps        +29.9 ps
chains 32 and 33 (flops)    3,917 and 75    4,519 and 75
scan enable tree (buffers)  174             200
trial global route          5 tracks over   7 edges over
floorplan, pdn, place (s)   1.8, 2.6, 44.2  2.0, 2.5, 57.0
==========================  ==============  ==============

``make check-floorplan`` passed, its self-test with 18 cases (five of them
new: no corridor, M5 only, 3 um wide, short of the die edge, short of the
keep-out, each of which fails as it should). The corridor lines read::

    pass: sensor corridor: the same 2 shapes on M5, M6
    pass: sensor corridor 4.000, 4.000 um wide (want 4.0)
    pass: sensor corridor: 2 of 2 shapes joined to the keep-out
    pass: sensor corridor reaches the south die edge
    pass: sensor corridor crosses 0 engines

The trial global route (the placer's router, M2 to M7, 25% of each layer
held back) reported::

    [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.

Two of the edges lie at the corner of the corridor, at (282.7, 168.7) and
(273.0, 172.1) um, and five along the keep-out's west edge at x 332.3 to
333.5 um. Run 8's trial counted overflowing tracks and this one counts
gcell edges, so the two figures are not directly comparable.

Not checked
-----------

Slack is with ideal clocks and placement parasitics, at SS only. The new
netlist and the corridor came in the same run, so the change in slack
cannot be split between them. The top's abstract, which must leave the
corridor open, is not written yet.
