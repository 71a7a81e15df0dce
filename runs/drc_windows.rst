DRC windows of the engine
=========================

On ASAP7 the sign-off command runs the deck on windows of 10 um, and on a
die of more than 36 windows only on a fifth of them. The engine has 208, so
one run checks 42. ``--seed`` draws another set, and the draw leans towards
windows that hold many signal wires. We drew the routed engine of
``engine-pinvia-1`` (the layout after the SRAM via fix, ``runs/sram_pin_access.rst``)
with nine seeds, each ``--only drc`` with its own ``--out``, and counted the
windows they covered together with ``scripts/drc_windows.py``::

    drc-windows: engine-pinvia-1: 42 windows, 42 new, 42 of 208 so far
    drc-windows: engine-pinvia-seed1: 42 windows, 25 new, 67 of 208 so far
    drc-windows: engine-drc-seed2: 42 windows, 23 new, 90 of 208 so far
    drc-windows: engine-drc-seed3: 42 windows, 13 new, 103 of 208 so far
    drc-windows: engine-drc-seed4: 42 windows, 10 new, 113 of 208 so far
    drc-windows: engine-drc-seed5: 42 windows, 11 new, 124 of 208 so far
    drc-windows: engine-drc-seed6: 42 windows, 4 new, 128 of 208 so far
    drc-windows: engine-drc-seed7: 42 windows, 7 new, 135 of 208 so far
    drc-windows: engine-drc-seed8: 42 windows, 2 new, 137 of 208 so far

==========================  =====  ========  ============  ==========
run                         seed   windows   new windows   verdict
==========================  =====  ========  ============  ==========
``engine-pinvia-1``         none   42        42            drc pass
``engine-pinvia-seed1``     1      42        25            drc pass
``engine-drc-seed2``        2      42        23            drc pass
``engine-drc-seed3``        3      42        13            drc pass
``engine-drc-seed4``        4      42        10            drc pass
``engine-drc-seed5``        5      42        11            drc pass
``engine-drc-seed6``        6      42        4             drc pass
``engine-drc-seed7``        7      42        7             drc pass
``engine-drc-seed8``        8      42        2             drc pass
==========================  =====  ========  ============  ==========

Every window drawn so far passes, with no marker outside the rules that
stock blocks break too. 137 of the 208 windows are covered. The rest were
not drawn. Each new seed adds fewer windows (2 to 7 in the last three),
because the dense windows come up in nearly every draw while the windows
over the SRAMs, which hold few wires, come up rarely. A seed costs about 42
windows of 100 to 800 seconds of one core (seeds 4 to 8 took 10 to 14
minutes each on 5 to 7 cores), so drawing every window this way would take
many more seeds than a session can run. Of the 71 windows left out, 37 lie
mostly over an SRAM and 36 on the die's edge (the two groups overlap). Of
the windows that lie mostly over an SRAM, 3 came up in the nine draws.

What covers the SRAM edges instead: the one rule that a layout fault of our
own had broken there (M4.S.2 between supply via pads and the wires on the
SRAM pins) is held over the whole engine by ``make sram-vias``, which
checks every supply via pad in every SRAM outline against every SRAM signal
pin. The deck itself has not run over the 71 windows that no seed drew.

The release layout
------------------

The redrawn SRAM vias (``runs/sram_pin_access.rst``, M4.W.3: the pads
redrawn) gave a new engine layout, so the draws above describe the layout
before it. On the release layout we drew the engine with the default seed
(``engine-full-8``, and the release run, which draws the same windows) and
with seeds 1 to 6, 13 and 14, each ``--only drc`` with its own ``--out``
on 2 cores, two at a time, while the whole runs went on::

    drc-windows: engine-full-8: 42 windows, 42 new, 42 of 208 so far
    drc-windows: engine-rowvia-seed1: 42 windows, 26 new, 68 of 208 so far
    drc-windows: engine-rowvia-seed2: 42 windows, 22 new, 90 of 208 so far
    drc-windows: engine-rowvia-seed3: 42 windows, 14 new, 104 of 208 so far
    drc-windows: engine-rowvia-seed4: 42 windows, 10 new, 114 of 208 so far
    drc-windows: engine-rowvia-seed5: 42 windows, 11 new, 125 of 208 so far
    drc-windows: engine-rowvia-seed13: 42 windows, 9 new, 134 of 208 so far
    drc-windows: engine-rowvia-seed14: 42 windows, 3 new, 137 of 208 so far
    drc-windows: engine-rowvia-seed6: 42 windows, 3 new, 140 of 208 so far

All nine draws pass, with no marker outside the rules that stock blocks
break too, and together they cover 140 of the 208 windows, three more than
the nine draws of the layout before. A seed took 30 to 40 minutes on 2 cores
beside the release run, and the later seeds again added only 3 to 11
windows each. Seed 15 finished after this part was written (2 new windows,
clean) and is counted below with the rest.

The top was drawn on the release layout with the default seed
(``top-full-5``, and the release run) and with seed 1
(``top-rowvia-seed1``, 124 minutes on 4 cores) and seed 2
(``top-rowvia-seed2``, 176 minutes on 3 cores), 426 of its 2,128 windows
each, and all three pass with no marker outside the rules that stock
blocks break too.

Three more top draws ran later on a rebuilt checkout of the release commit
(``make synth views`` from an empty ``build/``, top GDS SHA-256
``197a30370b1411df``, the release run's, equal in each report): seeds 783,
2081 and 1200 (``top-rowvia-seed783``, ``top-rowvia-seed2081``,
``top-rowvia-seed1200``), 43 minutes each on 5 cores side by side. Each
drew 426 windows and passes with 0 violations (382,518 to 390,520 stock
markers, not judged). ``scripts/drc_windows.py`` over the three folders
counts 926 distinct windows of 2,128 among them. The folders of the three
earlier top draws were not on the rebuilt machine, so their window sets
were taken again on the rebuilt release layout (the same GDS hash): each
seed's run was started with ``--only drc`` and its own ``--out``, and
stopped once it had written its 426 window files, before the deck ran. The
verdicts stay those of the whole draws above. ``scripts/drc_windows.py``
over the six sets::

    drc-windows: top-windows-default: 426 windows, 426 new, 426 of 2128 so far
    drc-windows: top-windows-seed1: 426 windows, 259 new, 685 of 2128 so far
    drc-windows: top-windows-2: 426 windows, 214 new, 899 of 2128 so far
    drc-windows: top-windows-seed783: 426 windows, 207 new, 1106 of 2128 so far
    drc-windows: top-windows-seed2081: 426 windows, 175 new, 1281 of 2128 so far
    drc-windows: top-windows-seed1200: 426 windows, 147 new, 1428 of 2128 so far
    drc-windows: 1428 of 2128 windows covered by 6 runs, 700 by none

So the six clean draws of the top cover 1,428 of its 2,128 windows, and
700 windows were drawn by none; the top's DRC stays a sample.

The windows of the ECO (release 1.1)
------------------------------------

The ECO of release 1.1 (``runs/eco_stall_counters.rst``) touched 178
windows: those that hold one of its 673 new cells or a wire of one of its
1,126 rerouted nets, as ``scripts/drc_windows.py --touched`` lists them from
the two change reports and the final DEF. The default draw, which
``eco1-record`` and ``eco1-release`` both ran clean (0 violations, 384,949
stock markers), covers 119 of them::

    drc-windows: chcomp-eco1: 426 windows, 426 new, 426 of 2128 so far
    drc-windows: the ECO touched 178 windows (673 cells, the wires of 1126 nets, 0 rerouted nets gone); 119 covered, 59 not

As for the engine, the windows of a seed were planned outside the
repository from the sign-off command's own ranking on the ECO's layout (a
planning step that ran no deck and judged nothing), checked against the
window files of the default draw and of seed 2 (30 sampled windows of
each, all predicted). A first plan (seeds 2, 831, 1420, 70 and 5) was
started on a loaded machine and stopped unfinished, with no verdict; those
folders were deleted. The second plan took, one at a time over seeds 1 to
3,999, the seed that added the most touched windows not yet drawn: seeds
831, 978, 3133 and 39 (33, 14, 9 and 3 of the 59). Each ran on the layout
of release 1.1 as::

    signoff run signoff/chcomp_eco1.toml --only drc --seed N -j K --out build/signoff/eco1-drc-sN

831 and 978 with ``-j 3`` beside the clean-checkout release run (01:23 to
03:39 UTC on 2026-12-23, 136 minutes each), 3133 and 39 with ``-j 4``
after it (02:50 to 04:40, 109 minutes each). Every run read the GDS of
``eco1-record`` (SHA-256 ``5f0d177261ff9021``, the same in the clean
checkout's build), held it to the database (``gds/wires`` and ``gds/cells``
pass) and passed the deck with 0 violations. The windows were counted from
the runs' own window files, not from the plan::

    drc-windows: chcomp-eco1: 426 windows, 426 new, 426 of 2128 so far
    drc-windows: eco1-drc-s831: 426 windows, 252 new, 678 of 2128 so far
    drc-windows: eco1-drc-s978: 426 windows, 238 new, 916 of 2128 so far
    drc-windows: eco1-drc-s3133: 426 windows, 168 new, 1084 of 2128 so far
    drc-windows: eco1-drc-s39: 426 windows, 163 new, 1247 of 2128 so far
    drc-windows: 1247 of 2128 windows covered by 5 runs, 881 by none
    drc-windows: the ECO touched 178 windows (673 cells, the wires of 1126 nets, 0 rerouted nets gone); 178 covered, 0 not

=====================  ======  ==========  ==========  ==================
run                    seed    touched     violations  stock markers
                               windows
                               new
=====================  ======  ==========  ==========  ==================
``chcomp-eco1``        none    119         0           384,949
``eco1-drc-s831``      831     33          0           376,527
``eco1-drc-s978``      978     14          0           385,842
``eco1-drc-s3133``     3133    9           0           384,416
``eco1-drc-s39``       39      3           0           386,715
=====================  ======  ==========  ==========  ==================

So the deck has run over every one of the 178 windows that the ECO
touched, on the layout of release 1.1, and none has a marker outside the
rules that stock blocks break too. The five draws together cover 1,247 of
the top's 2,128 windows; the other 881, which the ECO did not touch, stay
a sample, as for release 1.0.

The change reports list the nets whose pins changed, but the router also
rips up and redraws wires of neighbouring nets, and those were not counted.
``scripts/drc_windows.py --start`` now also counts every net whose route in
the final DEF differs from the start DEF. On release 1.1 that makes 1,182
nets and 179 touched windows, and the five draws above cover all 179::

    drc-windows: the ECO touched 179 windows (673 cells, the wires of 1182 nets, 0 rerouted nets gone); 179 covered, 0 not

The windows of the scan ECO (release 1.2)
-----------------------------------------

The scan ECO (``runs/eco_scan_chains.rst``) changed 111 cells (44 added, 67
rebuilt, 56 of them moved) and the routes of 471 nets against its start
DEF, 225 of them by its change report. Counted with ``--start``, it touched
70 windows, and the default draw of ``eco2-record`` covers 48 of them.
Seeds were planned as for release 1.1, from the sign-off command's own
ranking on this layout, over seeds 1 to 3,999: seeds 946 and 2010 together
cover the other 22, and no single seed does. (A first plan made from the
change reports alone, 46 windows, gave seeds 704 and 24; both were started
and stopped unfinished when the nets of the router's repairs were found,
with no verdict, and their folders deleted.) Each ran on the release
layout of 1.2 as::

    signoff run signoff/chcomp_eco2.toml --only drc --seed N -j 3 --out build/signoff/eco2-drc-sN

Both passed (``PASS  drc  3 of 3 items passed``), in 138 and 143 minutes
beside the release run, and ``scripts/drc_windows.py`` over the three
folders gives::

    drc-windows: 917 of 2128 windows covered by 3 runs, 1211 by none
    drc-windows: the ECO touched 70 windows (111 cells, the wires of 471 nets, 0 rerouted nets gone); 70 covered, 0 not

=====================  ======  ==========  ==========  ==================
run                    seed    touched     violations  stock markers
=====================  ======  ==========  ==========  ==================
``eco2-record``        none    48          0           386,587
``eco2-drc-s946``      946     22, with    0           384,600
``eco2-drc-s2010``     2010    s946        0           395,843
=====================  ======  ==========  ==========  ==================

So the deck has run over every one of the 70 windows that the scan ECO
touched, on the layout of release 1.2, and none has a marker outside the
rules that stock blocks break too. The other windows of the top stay a
sample.

The windows of the status ECO (release 1.3)
-------------------------------------------

The status ECO (``runs/eco_status_hold.rst``) added 173 cells and removed
148, and changed the routes of 654 nets against its start DEF. Counted
with ``--start``, it touched 59 windows, all in and around the status
bridge, and the default draw of ``eco3-record`` covers 37 of them. Seeds
were planned from the sign-off command's own ranking on this layout, over
seeds 1 to 3,999: seeds 2010 and 2267 together cover the other 22, and no
single seed does. Both draws came out as planned, window for window. (Two
seeds planned on the first patch's layout, 946 and 2755, were stopped
unfinished when that layout was dropped, with no verdict, and their
folders deleted.) Each ran on the layout of release 1.3 as::

    signoff run signoff/chcomp_eco3.toml --only drc --seed N -j 3 --out build/signoff/eco3-drc-sN

Both passed (``PASS  drc  3 of 3 items passed``), in 84 and 82 minutes
beside the record run, and ``scripts/drc_windows.py`` over the three
folders gives::

    drc-windows: 934 of 2128 windows covered by 3 runs, 1194 by none
    drc-windows: the ECO touched 59 windows (173 cells, the wires of 654 nets, 0 rerouted nets gone); 59 covered, 0 not

=====================  ======  ==========  ==========  ==================
run                    seed    touched     violations  stock markers
=====================  ======  ==========  ==========  ==================
``eco3-record``        none    37          0           389,182
``eco3-drc-s2010``     2010    22, with    0           400,299
``eco3-drc-s2267``     2267    s2267       0           392,259
=====================  ======  ==========  ==========  ==================

So the deck has run over every one of the 59 windows that the status ECO
touched, on the layout of release 1.3, and none has a marker outside the
rules that stock blocks break too. The other windows of the top stay a
sample.

Every window of the engine
--------------------------

Random seeds could not finish the job. A window's chance in the draw
grows with its signal wires, and 20 of the engine's windows hold none,
so the 25 rarest windows each come up in 0.55 to 1% of the seeds. The
draw is fixed by the seed and the routed layout, though, so the windows
of a seed can be known before the deck runs. The sign-off command's own window
ranking was evaluated on the release layout for seeds 0 to 19,999 (a planning step run
outside the repository, which ran no deck and judged nothing), and the seed
that added the most windows not yet drawn was picked, one at a time. Sixteen
seeds reached the 66 windows that the ten earlier draws had left. Each ran
as::

    signoff run signoff/chcomp_engine.toml --only drc --seed N -j 3 --out build/signoff/engine-rowvia-seedN

five at a time, 20 to 23 minutes each (05:07 to 06:28 UTC). Every run
read the same GDS as ``engine-full-8`` (the same hash in its report), held
it to the database (``gds/wires`` and ``gds/cells`` pass) and passed the
deck with 0 violations. The windows were then counted from the runs' own
window files, not from the plan::

    drc-windows: engine-rowvia-seed15: 42 windows, 2 new, 142 of 208 so far
    drc-windows: engine-rowvia-seed1076: 42 windows, 11 new, 153 of 208 so far
    drc-windows: engine-rowvia-seed1010: 42 windows, 7 new, 160 of 208 so far
    drc-windows: engine-rowvia-seed9131: 42 windows, 7 new, 167 of 208 so far
    drc-windows: engine-rowvia-seed11867: 42 windows, 6 new, 173 of 208 so far
    drc-windows: engine-rowvia-seed334: 42 windows, 4 new, 177 of 208 so far
    drc-windows: engine-rowvia-seed1193: 42 windows, 4 new, 181 of 208 so far
    drc-windows: engine-rowvia-seed10410: 42 windows, 4 new, 185 of 208 so far
    drc-windows: engine-rowvia-seed1063: 42 windows, 3 new, 188 of 208 so far
    drc-windows: engine-rowvia-seed2285: 42 windows, 3 new, 191 of 208 so far
    drc-windows: engine-rowvia-seed6802: 42 windows, 3 new, 194 of 208 so far
    drc-windows: engine-rowvia-seed10997: 42 windows, 3 new, 197 of 208 so far
    drc-windows: engine-rowvia-seed14136: 42 windows, 3 new, 200 of 208 so far
    drc-windows: engine-rowvia-seed960: 42 windows, 2 new, 202 of 208 so far
    drc-windows: engine-rowvia-seed2577: 42 windows, 2 new, 204 of 208 so far
    drc-windows: engine-rowvia-seed5526: 42 windows, 2 new, 206 of 208 so far
    drc-windows: engine-rowvia-seed8907: 42 windows, 2 new, 208 of 208 so far
    drc-windows: 208 of 208 windows covered by 26 runs

(The first nine lines of that count are the ones above.)

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - runs on the release layout
     - draws
     - windows
     - violations
     - stock markers a run
   * - ``engine-full-8``, ``engine-rowvia-seed1`` to 6, 13, 14
     - 9
     - 140
     - 0
     - 37,405 to 40,391
   * - ``engine-rowvia-seed15``
     - 1
     - 142
     - 0
     - 39,517
   * - ``engine-rowvia-seed1076``, 1010, 9131, 11867, 334, 1193, 10410,
       1063, 2285, 6802, 10997, 14136, 960, 2577, 5526, 8907
     - 16
     - 208
     - 0
     - 35,084 to 38,335

So the deck has now run over every one of the engine's 208 windows on the
release layout, and no window has a marker outside the rules that stock
blocks break too. The stock markers (LIG, LISD and the other rules of
STOCK in the sign-off command) are counted by it and not judged. The
windows over the SRAMs hold the SRAMs' LEF pins, since the cells have no
layout, so the spacing of our wires to those pins is checked there and the
memories' inside is not. The top's windows remain a sample.
