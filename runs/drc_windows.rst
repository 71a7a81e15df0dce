DRC windows of the engine
=========================

On ASAP7 the sign-off command runs the deck on windows of 10 um, and on a
die of more than 36 windows only on a fifth of them. The engine has 208, so
one run checks 42. ``--seed`` draws another set, and the draw leans towards
windows that hold many signal wires. We drew the routed engine of
``engine-pinvia-1`` (the layout after the SRAM via fix, ``runs/sram_pin_access.rst``)
with four seeds, each ``--only drc`` with its own ``--out``, and counted the
windows they covered together with ``scripts/drc_windows.py``::

    drc-windows: engine-pinvia-1: 42 windows, 42 new, 42 of 208 so far
    drc-windows: engine-pinvia-seed1: 42 windows, 25 new, 67 of 208 so far
    drc-windows: engine-drc-seed2: 42 windows, 23 new, 90 of 208 so far
    drc-windows: engine-drc-seed3: 42 windows, 13 new, 103 of 208 so far

==========================  =====  ========  ============  ==========
run                         seed   windows   new windows   verdict
==========================  =====  ========  ============  ==========
``engine-pinvia-1``         none   42        42            drc pass
``engine-pinvia-seed1``     1      42        25            drc pass
``engine-drc-seed2``        2      42        23            drc pass
``engine-drc-seed3``        3      42        13            drc pass
==========================  =====  ========  ============  ==========

Every window drawn so far passes, with no marker outside the rules that
stock blocks break too. 103 of the 208 windows are covered. The rest were
not drawn. Each new seed adds fewer windows, because the dense windows come
up in nearly every draw while the windows over the SRAMs, which hold few
wires, come up rarely. Each seed costs about 42 windows of 100 to 800
seconds of one core (``engine-full-5``: 10,662 core-seconds for its 42
windows), so drawing every window this way would take many more seeds than
a session can run. Of the 105 windows left out, 40 lie mostly over an SRAM
and 39 on the die's edge (the two groups overlap). No window that lies
mostly over an SRAM came up in any of the four draws.

What covers the SRAM edges instead: the one rule that a layout fault of our
own had broken there (M4.S.2 between supply via pads and the wires on the
SRAM pins) is held over the whole engine by ``make sram-vias``, which
checks every supply via pad in every SRAM outline against every SRAM signal
pin. The deck itself has not run over the 105 windows that no seed drew.
