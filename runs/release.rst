Release run from a clean checkout
=================================

The release is judged by ``make signoff`` run once, as one target, in a
fresh clone of the repository whose ``build/`` links to an empty folder.
The thread counts are those the makefiles pin (4 for layout, 6 for
detailed routing and the ECO, 2 for synthesis and the scripts), and
``SIGNOFF_JOBS=10`` gives each sign-off run 10 cores. The target builds
both levels from synthesis to GDS and the hand-off views, runs the sign-off
of the engine and then of the top with the release bars, the top's drop
run with the SRAMs' estimated power, and the project's own checks.

Attempts before the release run
-------------------------------

===========  ==============================================================
commit       what stopped it, and the fix
===========  ==============================================================
``6981e06``  The top was synthesized before the engine was placed, and
             its cell count stopped on the unknown engine module. In a
             built tree the placed engine's views were always there, and
             CI places the engine before it synthesizes the top, so
             neither had shown it. The placed engine's views are now
             prerequisites of the top's synthesis (``576520d``).
``576520d``  Synthesis, layout and views of both levels ran from the empty
             folder in 11.5 minutes. Every file that sign-off reads came
             out equal, byte for byte, to the working tree's build of the
             same commit (below). The sign-off command then refused
             ``--release`` together with ``--record``: a release compares
             its figures with ``runs/signoff.csv``, which a run of its own
             must write first. ``make signoff`` now applies ``--release``
             alone, and the record comes from the working runs
             ``engine-full-8`` and ``top-full-5`` of the same layout.
===========  ==============================================================

Files of the build from an empty folder at ``576520d`` against the working
tree's build, by the first 16 digits of their SHA-256:

==========================================  ====================  ============
file                                        SHA-256               working tree
==========================================  ====================  ============
``chcomp_engine/synth/chcomp_engine.v``     ``02754eea96c5cb66``  equal
``chcomp/synth/chcomp.v``                   ``ad6142b271f60455``  equal
``chcomp_engine/final/chcomp_engine.def``   ``6f698cfecf17bba7``  equal
``chcomp/final/chcomp.def``                 ``91a7453eb78b13ee``  equal
``chcomp_engine/gds/chcomp_engine.gds``     ``21b20026b462f109``  equal
``chcomp/gds/chcomp.gds``                   ``197a30370b1411df``  equal
``chcomp_engine/views/...routed.slow.lib``  ``d665c263f78ebb18``  equal
==========================================  ====================  ============

``make views`` from the empty folder wrote these hand-off files, the same
set for each level (``build/handoff/chcomp_engine/chcomp_engine.*`` and
``build/handoff/chcomp/chcomp.*``): ``.gds``, ``.lef``, ``.slow.lib``,
``.typical.lib``, ``.fast.lib``, ``.v``, ``.spef``, ``.func.sdc`` and
``.shift.sdc``, with the writers' logs beside them.

The release run
---------------

Commit ``7a3c713``, in a fresh clone with ``build/`` linked to an empty
folder: ``make signoff SIGNOFF_JOBS=10``, started at 01:54 and ended at
04:42 UTC, 10,108 seconds (168 minutes), exit status 0, with 15.5 GB in
its largest process. The build from synthesis to the hand-off views took
about 12 minutes of it, the engine's sign-off 29, the top's 82, the top's
drop run with the SRAMs' power alone 19, and the project's own checks
26. The same machine ran seeded DRC draws on 5 of its 15 cores all
along. Every input of the working runs ``engine-full-8`` and
``top-full-5`` (42 and 47 files, with their hashes in each report) is
equal, byte for byte, in this build. Both working runs ended SIGNOFF PASS
with ``--record``, and their figures stand in ``runs/signoff.csv``. At
that commit ``signoff/pending`` is empty and there is no ``tb/pending``.

The last open item before the release, the top's DRC rule M4.W.3 on the
supply via pads over the SRAMs, was fixed at its cause. The engine's power
grid stage now draws those vias with one row of cuts and a 46 nm pad that
is legal on its own (DRC at the SRAM edge). The fix cost the top 24.1 ps
of setup margin against ``top-full-4``, on an input path with hold buffers
(First whole sign-off of the top), and every slack stays positive.

Verdict lines of the two sign-off runs, which apply the release bars (an
open item fails; the extra bench with the clock-gate checkers does not
count)::

    SIGNOFF PASS chcomp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chcomp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The engine's run passes 29 checks against the 28 of ``engine-full-8``:
the record check now compares its 19 figures with ``runs/signoff.csv``
and passes. The top's passes 30 against the 29 of ``top-full-5`` in the
same way, with 20 figures. The engine's run took 29 minutes and the top's
82, on 10 cores each, beside seeded DRC draws on 5 cores.

Figures against the working runs and the README
-----------------------------------------------

Each run's figures (``report.json``) against those of the working run of
the same layout:

=====================  =======  =====  ==========================================
run                    figures  equal  differing
=====================  =======  =====  ==========================================
engine, release run    95       93     control mutants 95.0% to 85.0%, RTL
                                       simulation time 7.18 to 7.55 s
top, release run       103      101    all mutants 96.7% to 93.3%, RTL
                                       simulation time 9.29 to 8.74 s
=====================  =======  =====  ==========================================

The mutant scores differ because a release counts the design's own bench
alone, without the extra bench of clock-gate checkers. The engine's
control survivors are then three: the ``buffer_shift`` write bit and
``magnitude_busy`` as before, and the transform's clock-gate enable stuck
at 1, which only the extra bench catches; the top's are ``loop_max[6]``
and the same clock-gate enable in one engine. Both stay above the bars
(85% and 70%). Every other figure that the README of that commit gave
from ``engine-full-8`` and ``top-full-5`` is the release run's own, equal
to the last digit. None moved.

The README now gives the figures of release 1.1 (Targets and results).
The figures of release 1.0 that release 1.1 changed are these, and the
top's release run passed 30 checks where release 1.1's passed 31. Every
other figure of that table is the same in release 1.0.

==================================  ===================================  ==============================
figure                              release 1.0                          run
==================================  ===================================  ==============================
top setup and hold slack, routed    +30.6 ps, +13.7 ps                   ``top-full-5``
cells of the top, synthesis         22,264 (381,144 in the block, 1.57   ``top-full-5``
                                    x the first estimate)
cells of the top, final netlist     43,122 (470,834 in the block, 1.95   ``make cells-by-unit`` on
(fill left out)                     x the first estimate)                ``top-full-5``
static drop of the top              0.79% VDD, 1.01% VSS                 ``top-full-5``
power in the workload, block        313.52 mW                            ``top-full-5``
==================================  ===================================  ==============================

The project's own checks in the same target
-------------------------------------------

Every one passed; the lines below are theirs, from the run's log.

==============================  ==============================================
check                           result
==============================  ==============================================
``check-withdrawn``             self-test 8 of 8; 198 files, none references
                                the withdrawn shape
``check-floorplan``,            self-tests, then PASS (0 failures) on the
``check-floorplan-lef``         placed levels and on the top's LEF
``check-bumps``                 the committed bump list equals the one
                                generated from the grid
``sram-vias``                   self-test (three planted vias found); 0 of
                                4,258 vias off their bar, beside a pin or of
                                an even multiple of 24 nm; at least 3 a bar
``checks``                      reset X on RTL and netlists, both levels and
                                each reset alone, and scan shift on both
                                levels: PASS, self-tests PASS
``flat-timing``                 func SS setup +15.71 ps, func FF hold
                                +10.82 ps, shift SS and FF positive: PASS
``keepout-power``               coolest point 96.87% of the peak: PASS
``check-handoff``               self-test 4 of 4; 0 of 12 read-backs failed
``check-withdrawn-handoff``     4 hand-off files clean; the renamed copy
                                fails, as it must
``clock-latency``               self-test as expected; figures as in the
                                integration notes (Clocks)
``sram-paths``                  figures as in the rebank record
``cells-by-unit``               figures as in the specification (Cells by
                                unit)
cell share                      SLVT 12.2% of the engine's final netlist,
                                4.2% of the top's (limit 35%)
==============================  ==============================================

The figures in the README, the integration notes, the rebanking record and
the specification of that commit were compared with this run's output and
with ``engine-full-8`` and ``top-full-5``, and none differs.

CI after the release
--------------------

Beside the release run, on a loaded machine, ``.ci/run`` passed from a
clean clone of ``7a3c713`` in 49 minutes.

The first CI run on the landed release stopped after 2 seconds, in the
kit copy (``scripts/trim_kit.tcl``): ``no space left on device``. The
machine's disk, which CI shares with the working build folders, was full
with the folders of superseded sign-off runs, not with anything that CI
writes. Those folders were removed (the disk went from full to 49% used),
and ``.ci/run`` was run again from a fresh clone of ``0dccfbf`` with an
empty ``HOME``: exit 0 in 23 minutes 20 seconds, on an otherwise idle
machine. Nothing in the repository changed for it. A CI run needs about
1 GB of free disk for its build folder.

On the replacement machine, ``.ci/run`` from a fresh clone of ``5814fcf``
with an empty ``HOME`` gave exit 0 in 14 minutes 45 seconds.

Release 1.1
-----------

Release 1.1 was first declared as commit ``b83c416``, the commit of the
working run ``eco1-record`` (SIGNOFF PASS, ``--record``, 30 checks, ECO of
release 1.1), before the run from a clean checkout below. It is now
``df16f24``, the commit of that run. The build tree of ``b83c416`` was
made by ``make synth views`` and then ``make views-eco1``, and at that
commit the release 1.0 files that sign-off reads are equal, byte for byte,
to those of the table above (by the first 16 digits of their SHA-256):

==========================================  ====================
file                                        SHA-256
==========================================  ====================
``chcomp_engine/synth/chcomp_engine.v``     ``02754eea96c5cb66``
``chcomp/synth/chcomp.v``                   ``ad6142b271f60455``
``chcomp_engine/final/chcomp_engine.def``   ``6f698cfecf17bba7``
``chcomp/final/chcomp.def``                 ``91a7453eb78b13ee``
``chcomp_engine/gds/chcomp_engine.gds``     ``21b20026b462f109``
``chcomp/gds/chcomp.gds``                   ``197a30370b1411df``
``chcomp_engine/views/...routed.slow.lib``  ``d665c263f78ebb18``
==========================================  ====================

The project's checks on release 1.1, run at that commit: ``make
check-eco1`` (0 of 5,892 points differ from the patched synthesis; the
self-test finds 40 on the start netlist), ``make check-eco1-frozen``
(equal), ``make flat-timing-eco1`` (PASS: func SS setup +15.71 ps, func FF
hold +10.82 ps, shift positive), ``make check-handoff-eco1`` (0 of 6
read-backs failed) and ``make check-withdrawn-handoff-eco1`` (2 files
clean). The engine's sign-off run of release 1.0 that the levels check and
flat timing read was made in the same tree (SIGNOFF PASS, 36 minutes on 8
cores).

At that commit, in the same tree, ``signoff run signoff/chcomp_eco1.toml
-j 12 --release --out build/signoff/chcomp-eco1-release`` (run
``eco1-release``, 64 minutes, beside CI and a seeded DRC draw) applied the
release bars and compared its figures with the rows ``chcomp-eco1`` of
``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  rtl          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS chcomp-eco1: 31 passed; not applicable: antenna, rebuilt, faults

The release run of release 1.1 from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs release 1.0's top sign-off and checks before
release 1.1's, about four hours in all. Release 1.1 has its own target,
``make signoff-1.1`` (commit ``df16f24``): ``make synth views``, the
engine's sign-off with the release bars (the engine is release 1.0's and
unchanged, and the levels check and flat timing of release 1.1 read its
run), then ``make signoff-eco1``. Between ``b83c416`` and ``df16f24`` only
documents, run records, that target and the flat timing self-test of
release 1.1 changed; no RTL, patch, constraint, layout script or sign-off
configuration did.

Commit ``df16f24``, in a fresh clone with ``build/`` linked to an empty
folder: ``make signoff-1.1 SIGNOFF_JOBS=9``, started at 00:44 and ended at
02:50 UTC on 2026-12-23, 7,534 seconds (126 minutes), exit status 0, with
13.1 GB in its largest process. Seeded DRC draws of the ECO ran beside it
on 6 of the 15 cores. The engine's sign-off took about 27 minutes and
release 1.1's (``chcomp-eco1``) 66, its DRC of the default draw being the
last check to end. Verdict lines::

    SIGNOFF PASS chcomp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chcomp-eco1: 31 passed; not applicable: antenna, rebuilt, faults

The ``record`` check of ``chcomp-eco1`` passed 20 of 20 figures against
``runs/signoff.csv``. Of the 108 figures of its report, 106 equal those of
``eco1-record`` and 107 those of ``eco1-release``; the others are the RTL
simulation time (8.92 s) and, against ``eco1-record``, the mutant score
(93.3% against 96.7%, since a release counts the design's bench alone). The
engine's 95 figures equal those of its working run but for the simulation
time and the mutant scores of the bench alone (all 96.7%, control 85.0%),
as in release 1.0's release run.

The build of the clean checkout rebuilt every database of release 1.0
byte for byte, and those of release 1.1 equal those of ``eco1-record``.
These files, by the first 16 digits of their SHA-256, equal the working
tree's build of ``b83c416``:

==================================================  ====================
file                                                SHA-256
==================================================  ====================
``chcomp_engine/synth/chcomp_engine.v``             ``02754eea96c5cb66``
``chcomp/synth/chcomp.v``                           ``ad6142b271f60455``
``chcomp_engine/final/chcomp_engine.def``           ``6f698cfecf17bba7``
``chcomp/final/chcomp.def``                         ``91a7453eb78b13ee``
``chcomp_engine/gds/chcomp_engine.gds``             ``21b20026b462f109``
``chcomp/gds/chcomp.gds``                           ``197a30370b1411df``
``chcomp_engine/views/...routed.slow.lib``          ``d665c263f78ebb18``
``eco/stall_counters/synth/chcomp.v``               ``acea435b4025ad44``
``eco/stall_counters/layout/final/chcomp.def``      ``6b95e4139d11dafc``
``eco/stall_counters/layout/gds/chcomp.gds``        ``5f0d177261ff9021``
``eco/stall_counters/handoff/chcomp/chcomp.lef``    ``ec6d22b93efd7c17``
==================================================  ====================

The project's checks of ``signoff-eco1`` in the same run, from its log:
``check-eco1`` (self-test: 40 of 5,892 points differ on the start netlist;
then 0 differ), ``check-eco1-frozen`` (121 removed cells, equal to the
committed table), ``flat-timing-eco1`` (self-test caught every planted
fault; func SS setup +15.71 ps, func FF hold +10.82 ps, shift SS and FF
positive), ``check-handoff-eco1`` (0 of 6 read-backs failed),
``check-withdrawn-handoff-eco1`` (2 files, none references the withdrawn
shape) and the cell share of the final netlist (SLVT 4.2%, limit 35%).
``formal-stall-wrap`` and ``checks-eco1`` joined ``signoff-eco1`` after
``df16f24``. The same clone, brought to ``2acd923``, ran ``make
formal-stall-wrap checks-eco1`` in its build in 2.5 minutes, rebuilding
nothing: the proof and its self-test, the scan shift of all 34 chains and
the reset X runs passed, each after its self-test (Verification, Release
1.1, and Reset and scan checks, Release 1.1).

CI (``.ci/run``, which now includes the patched bench's ``lock,design,bench``
run of ``chcomp-eco1``) passed from a clean clone of ``3d7302d`` with an
empty HOME in 35 minutes, beside the release run on a loaded machine.

CI with the formal check of the stall counters (``make formal-stall-wrap``
inside ``make ci``) passed from a clean clone of ``712fabd`` with an empty
HOME in 28 minutes (exit 0), beside two seeded DRC draws on 8 cores.

Release 1.2
-----------

Release 1.2 is commit ``de0b7b9``, the commit of the run below. In a fresh
clone of it, with ``build/`` linked to an empty folder, ``make signoff-1.2
SIGNOFF_JOBS=9`` started at 08:28 UTC on 2026-12-23 and ended at 10:43 UTC,
8,070 seconds (134 minutes), exit status 0, with 15.9 GB
in its largest process. It built both levels of release 1.0 to their
hand-off views, ran the engine's sign-off, built release 1.1's ECO and then
release 1.2's scan ECO to GDS and views, and ran the sign-off of release
1.2 with the release bars and the project's checks of ``signoff-eco2``.
The same machine ran two seeded DRC draws of release 1.2 on 6 of its 15
cores meanwhile. The verdict lines::

    SIGNOFF PASS chcomp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chcomp-eco2: 31 passed; not applicable: antenna, rebuilt, faults

The build rebuilt every database of release 1.0 and 1.1 byte for byte, and
those of release 1.2 equal the working build of ``eco2-record`` (by the
first 16 digits of their SHA-256):

==================================================  ====================
file                                                SHA-256
==================================================  ====================
``chcomp_engine/synth/chcomp_engine.v``             ``02754eea96c5cb66``
``chcomp/synth/chcomp.v``                           ``ad6142b271f60455``
``chcomp_engine/final/chcomp_engine.def``           ``6f698cfecf17bba7``
``chcomp/final/chcomp.def``                         ``91a7453eb78b13ee``
``chcomp_engine/gds/chcomp_engine.gds``             ``21b20026b462f109``
``chcomp/gds/chcomp.gds``                           ``197a30370b1411df``
``chcomp_engine/views/...routed.slow.lib``          ``d665c263f78ebb18``
``eco/stall_counters/synth/chcomp.v``               ``acea435b4025ad44``
``eco/stall_counters/layout/final/chcomp.def``      ``6b95e4139d11dafc``
``eco/stall_counters/layout/gds/chcomp.gds``        ``5f0d177261ff9021``
``eco/scan_chains/layout/final/chcomp.def``         ``9bfb844028111419``
``eco/scan_chains/layout/gds/chcomp.gds``           ``1e0714e1254d2231``
``eco/scan_chains/handoff/chcomp/chcomp.v``         ``5b9b6330cfcac342``
``eco/scan_chains/handoff/chcomp/chcomp.lef``       ``ec6d22b93efd7c17``
==================================================  ====================

The top's LEF of release 1.2 is that of releases 1.0 and 1.1, byte for
byte, because the ECO changed no pin and the outline.

The run's record check compared its 20 figures with the rows
``chcomp-eco2`` of ``runs/signoff.csv`` (written by ``eco2-record``) and
passed. The project's checks of ``signoff-eco2`` in the same run, from its
log: ``equivalence-eco1`` (EQUIVALENT, exit 0), ``check-eco2-frozen`` (56
moved registers listed, equal to the committed table), ``check-scan``
(self-test: release 1.1's top fails with 67 registers off chain; release
1.0's engine and top pass with 0 of 8,073 and 0 of 4,594), ``check-scan-eco2``
(0 of 4,661 off chain, longest chain 4,586), ``flat-timing-eco2`` (func SS
setup +15.71 ps, func FF hold +9.36 ps, shift SS setup +200.30 ps, shift FF
hold +9.36 ps), ``check-handoff-eco2`` (0 of 6 read-backs failed),
``check-withdrawn-handoff-eco2`` (2 files clean), ``checks-eco2`` (scan
shift of all 34 chains and reset X on the netlists and on release 1.1's
RTL, each after its self-test) and the cell share of the final netlist
(SLVT 4.2%, limit 35%).


CI (``.ci/run``) passed from a clean clone of ``188ab8c``, with ``build/``
linked to an empty folder and an empty HOME, in 24 minutes (1,441 s, exit
0), beside two seeded DRC draws of release 1.2 on 6 cores and the last
checks of the release run.

Release 1.3
-----------

Release 1.3 is commit ``307935d``, the commit of the run below. In a fresh
clone of it, with ``build/`` linked to an empty folder, ``make signoff-1.3
SIGNOFF_JOBS=8`` started at 22:16 UTC on 2026-12-23 and ended at 23:45 UTC,
5,316 seconds (89 minutes), exit status 0, with 14.9 GB in its
largest process. It built both levels of release 1.0 to their hand-off
views, ran the engine's sign-off, built the ECOs of releases 1.1 and 1.2
and then release 1.3's ECO to GDS and views, and ran the sign-off of
release 1.3 with the release bars and the project's checks of
``signoff-eco3``. The same machine ran two seeded DRC draws of release 1.3
on 6 of its 15 cores and CI meanwhile. The verdict lines::

    SIGNOFF PASS chcomp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chcomp-eco3: 31 passed; not applicable: antenna, rebuilt, faults

The build rebuilt every database of releases 1.0, 1.1 and 1.2 byte for
byte, and those of release 1.3 equal the working build of ``eco3-record``
(by the first 16 digits of their SHA-256):

==================================================  ====================
file                                                SHA-256
==================================================  ====================
``chcomp_engine/synth/chcomp_engine.v``             ``02754eea96c5cb66``
``chcomp/synth/chcomp.v``                           ``ad6142b271f60455``
``chcomp_engine/final/chcomp_engine.def``           ``6f698cfecf17bba7``
``chcomp/final/chcomp.def``                         ``91a7453eb78b13ee``
``chcomp_engine/gds/chcomp_engine.gds``             ``21b20026b462f109``
``chcomp/gds/chcomp.gds``                           ``197a30370b1411df``
``chcomp_engine/views/...routed.slow.lib``          ``d665c263f78ebb18``
``eco/stall_counters/synth/chcomp.v``               ``acea435b4025ad44``
``eco/stall_counters/layout/final/chcomp.def``      ``6b95e4139d11dafc``
``eco/stall_counters/layout/gds/chcomp.gds``        ``5f0d177261ff9021``
``eco/scan_chains/layout/final/chcomp.def``         ``9bfb844028111419``
``eco/scan_chains/layout/gds/chcomp.gds``           ``1e0714e1254d2231``
``eco/scan_chains/handoff/chcomp/chcomp.v``         ``5b9b6330cfcac342``
``eco/scan_chains/handoff/chcomp/chcomp.lef``       ``ec6d22b93efd7c17``
``eco/status_hold/synth/chcomp.v``                  ``92f0e9bc03d69fe5``
``eco/status_hold/layout/final/chcomp.def``         ``0fca833333e92a85``
``eco/status_hold/layout/gds/chcomp.gds``           ``0bd5638581df9679``
``eco/status_hold/handoff/chcomp/chcomp.v``         ``db0aa1123eaac6d9``
``eco/status_hold/handoff/chcomp/chcomp.lef``       ``ec6d22b93efd7c17``
==================================================  ====================

The top's LEF of release 1.3 is that of releases 1.0 to 1.2, byte for
byte, because the ECO changed no pin and the outline.

The run's record check compared its figures with the rows ``chcomp-eco3``
of ``runs/signoff.csv`` (written by ``eco3-record``) and passed. The
project's checks of ``signoff-eco3`` in the same run, from its log:
``equivalence-eco3`` (EQUIVALENT, exit 0), ``status-hold-before`` (release
1.2's RTL fails on the status word: ``status_data changed from 0x00000001
to 0x00000000 while status_ack_sync is high``), ``status-hold-check``
(``crossing checkers: 1 on the status word over 392 answers, 1 on the
configuration copy over 239 loads``), ``check-eco3`` (5,892 points, 0
differ), ``check-eco3-frozen`` (148 removed cells, equal to the committed
table), ``check-scan-eco3`` (0 of 4,661 off chain, longest chain 4,586),
``flat-timing-eco3`` (func SS setup +15.71 ps, func FF hold +10.82 ps,
shift SS setup +199.51 ps, shift FF hold +10.82 ps), ``check-handoff-eco3``
(0 of 6 read-backs failed), ``check-withdrawn-handoff-eco3`` (clean),
``checks-eco3`` (scan shift of all 34 chains and reset X on the netlists
and on the RTL, each after its self-test) and the cell share of the final
netlist (SLVT 4.2%, limit 35%).

CI (``.ci/run``) passed from a clean clone of ``2536e89``, which adds
release 1.3's bench and checker run to it, with ``build/`` linked to an
empty folder and an empty HOME, in 18 minutes (1,061 s, exit 0), beside
the release run.
