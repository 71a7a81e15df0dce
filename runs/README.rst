Runs
====

One row per run that decided something; each has a record beside this
file. ``signoff.csv`` holds the figures of the whole sign-off runs made
with ``--record``, written by the sign-off command itself. Slack figures are at SS 0.63 V 100 C in the ``func`` mode unless the
record says otherwise, in ns. Area is the core area in um².

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - synth-engine-1, ``synth_first.rst``
     - chcomp_engine
     - synthesis
     - -0.163
     - -29.66
     - n/a
     - n/a
     - n/a
     - 10,007 (cells)
   * - synth-engine-2, ``synth_first.rst``
     - chcomp_engine
     - synthesis
     - -0.129
     - -24.38
     - n/a
     - n/a
     - n/a
     - 10,096 (cells)
   * - synth-lanes1, ``lanes.rst``
     - chcomp_engine
     - synthesis
     - -0.062
     - -4.34
     - n/a
     - n/a
     - n/a
     - 8,087 (cells)
   * - synth-lanes2, ``lanes.rst``
     - chcomp_engine
     - synthesis
     - -0.099
     - -15.16
     - n/a
     - n/a
     - n/a
     - 10,233 (cells)
   * - synth-top-1, ``synth_first.rst``
     - chcomp
     - synthesis
     - -0.241
     - -71.93
     - n/a
     - n/a
     - n/a
     - 87,884 (cells)
   * - synth-engine-3, ``synth_first.rst``
     - chcomp_engine
     - synthesis
     - -0.115
     - -11.36
     - n/a
     - n/a
     - n/a
     - 9,886 (cells)
   * - synth-effort-high, ``synth_first.rst``
     - chcomp_engine
     - synthesis
     - -0.225
     - -28.40
     - n/a
     - n/a
     - n/a
     - 9,795 (cells)
   * - synth-derate-5, ``synth_first.rst``
     - chcomp_engine
     - synthesis
     - -0.156
     - -8.59
     - n/a
     - n/a
     - n/a
     - 10,030 (cells)
   * - synth-top-2, ``synth_first.rst``
     - chcomp
     - synthesis
     - -0.114
     - -8.21
     - n/a
     - n/a
     - n/a
     - 87,954 (cells)
   * - pd-engine-1, ``engine_placement.rst``
     - chcomp_engine
     - placement
     - 0
     - 0
     - n/a
     - n/a
     - n/a
     - 20,021
   * - pd-engine-4, ``engine_placement.rst``
     - chcomp_engine
     - placement
     - 0
     - 0
     - n/a
     - n/a
     - n/a
     - 20,021
   * - pd-top-1, ``top_placement.rst``
     - chcomp
     - placement
     - -0.200
     - -14.38
     - n/a
     - n/a
     - n/a
     - 206,419
   * - pd-top-7, ``top_placement.rst``
     - chcomp
     - placement
     - -0.021
     - -0.036
     - n/a
     - 190 tracks (trial)
     - n/a
     - 206,419
   * - pd-top-8, ``top_placement.rst``
     - chcomp
     - placement
     - -0.043
     - -0.077
     - n/a
     - 5 tracks (trial)
     - n/a
     - 206,419
   * - pd-top-9, ``top_corridor.rst``
     - chcomp
     - placement
     - 0
     - 0
     - n/a
     - 7 edges (trial)
     - n/a
     - 206,419
   * - route-engine-4 / engine-slack-3, ``engine_closing.rst``
     - chcomp_engine
     - route, sign-off slack
     - 0
     - 0
     - +0.0123
     - none
     - 0
     - 20,021
   * - route-top-5 / top-slack-2, ``top_closing.rst``
     - chcomp
     - route, sign-off slack
     - 0
     - 0
     - +0.0136
     - none
     - 0 (router)
     - 206,419
   * - engine-full-1, ``engine_signoff.rst``
     - chcomp_engine
     - whole sign-off
     - 0 (+0.0228)
     - 0
     - +0.0123
     - none
     - 0
     - 20,021
   * - engine-full-2, ``engine_signoff.rst``
     - chcomp_engine
     - whole sign-off, stopped
     - 0
     - 0
     - n/a
     - none
     - n/a
     - 20,021
   * - engine-full-3, ``engine_signoff.rst``
     - chcomp_engine
     - whole sign-off
     - 0 (+0.0185)
     - 0
     - +0.0133
     - none
     - 0
     - 20,021
   * - top-full-1, ``top_signoff.rst``
     - chcomp
     - whole sign-off
     - 0
     - 0
     - see record
     - none
     - n/a
     - 206,419
   * - top-ir-1, ``top_power.rst``
     - chcomp
     - route (flow figures); crossings, grid, power, ir
     - 0 (+0.0182)
     - 0
     - +0.0119
     - none
     - 0 (router)
     - 206,419
   * - top-power-2 to top-power-4, ``../doc/checks.rst``
     - chcomp
     - route; power only, keep-out moves
     - 0
     - 0
     - see record
     - none
     - 0 (router)
     - 206,419
   * - engine-full-4, ``engine_signoff.rst``
     - chcomp_engine
     - whole sign-off, open on the stale record row
     - 0 (+0.0185)
     - 0
     - +0.0133
     - none
     - 0
     - 20,021
   * - engine-full-5, ``engine_signoff.rst``
     - chcomp_engine
     - whole sign-off, SIGNOFF PASS
     - 0 (+0.0185)
     - 0
     - +0.0133
     - none
     - 0
     - 20,021
   * - top-full-2, ``top_signoff.rst``
     - chcomp
     - whole sign-off, fails DRC inside the engines' SRAMs
     - 0 (+0.0574)
     - 0
     - +0.0075
     - none
     - 14,956 markers
     - 206,419
   * - chcomp-sram-drop, ``top_signoff.rst``
     - chcomp
     - power and ir with SRAM power alone
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - 206,419
   * - try-sram-pins-engine, ``sram_pin_access.rst``
     - chcomp_engine
     - drc and lvs with the SRAMs' LEF pins drawn as metal
     - n/a
     - n/a
     - n/a
     - none
     - 20 (M4.S.2, the abstract's own)
     - 20,021
   * - engine-pinvia-1, ``sram_pin_access.rst``
     - chcomp_engine
     - drc and lvs after the SRAM via fix
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - 20,021
   * - engine-pinvia-seed1, engine-drc-seed2, engine-drc-seed3, ``drc_windows.rst``
     - chcomp_engine
     - drc with seeds 1 to 3 (103 of 208 windows with the run above)
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - 20,021
   * - mutants-cg-1, mutants-cg-2, bench-cg-2, test plan
     - both
     - bench and mutants with the clock-gate checkers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - engine-full-7, ``engine_signoff.rst``
     - chcomp_engine
     - whole sign-off, SIGNOFF PASS
     - 0 (+0.0153)
     - 0
     - +0.0111
     - none
     - 0
     - 20,021
   * - top-full-3, ``engine_edge.rst``
     - chcomp
     - whole sign-off, fails DRC (M5.S.2 at an engine edge)
     - 0 (+0.0562)
     - 0
     - +0.0136
     - none
     - 2 M5.S.2, 11,018 M4.W.3 (tool, open)
     - 206,419
   * - top-drc-seed1, ``engine_edge.rst``
     - chcomp
     - drc with seed 1, layout of top-full-3
     - n/a
     - n/a
     - n/a
     - none
     - 2 M5.S.2, 9,708 M4.W.3 (tool, open)
     - 206,419
   * - top-full-4, ``top_signoff.rst``
     - chcomp
     - whole sign-off, SIGNOFF OPEN (only the M4.W.3 item, tool)
     - 0 (+0.0547)
     - 0
     - +0.0096
     - none
     - 11,018 M4.W.3 (tool, open)
     - 206,419
   * - engine-drc-seed4 to engine-drc-seed8, ``drc_windows.rst``
     - chcomp_engine
     - drc with seeds 4 to 8 (137 of 208 windows with the runs above)
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - 20,021
   * - engine-full-8, ``engine_signoff.rst``
     - chcomp_engine
     - whole sign-off on the redrawn SRAM vias, SIGNOFF PASS
     - 0 (+0.0209)
     - 0
     - +0.0108
     - none
     - 0
     - 20,021
   * - top-full-5, ``top_signoff.rst``
     - chcomp
     - whole sign-off on the redrawn SRAM vias, SIGNOFF PASS
     - 0 (+0.0306)
     - 0
     - +0.0137
     - none
     - 0
     - 206,419
   * - top-rowvia-seed1 and top-rowvia-seed2, ``drc_windows.rst``
     - chcomp
     - drc with seeds 1 and 2, layout of top-full-5
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - 206,419
   * - top-rowvia-seed783, top-rowvia-seed2081 and top-rowvia-seed1200, ``drc_windows.rst``
     - chcomp
     - drc with seeds 783, 2081 and 1200, layout of top-full-5 rebuilt (same GDS hash), 926 windows together
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - 206,419
   * - engine-rowvia-seed1 to 6, 13 and 14, ``drc_windows.rst``
     - chcomp_engine
     - drc with seeds 1 to 6, 13 and 14, layout of engine-full-8 (140 of
       208 windows with its default draw)
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - 20,021
   * - release, ``release.rst``
     - both
     - ``make signoff`` from a clean checkout at ``7a3c713``, release bars:
       SIGNOFF PASS at both levels, exit 0 in 168 minutes
     - 0 (+0.0209 / +0.0306)
     - 0
     - +0.0108 / +0.0137
     - none
     - 0
     - 20,021 / 206,419
   * - engine-rowvia-seed15 and 16 further seeds (1076 to 8907), ``drc_windows.rst``
     - chcomp_engine
     - drc, layout of engine-full-8: all 208 windows with the draws above
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - 20,021
   * - top-windows-default, -seed1, -2, -seed783, -seed2081, -seed1200, ``drc_windows.rst``
     - chcomp
     - window sets of the six clean top draws, taken again on the rebuilt release layout: 1,428 of 2,128 windows, 700 by none
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - 206,419
   * - eco1-first, ``eco_stall_counters.rst``
     - chcomp (1.1)
     - ECO on the routed top, sign-off stopped: equivalence failed on the 40 changed registers (reuse trusted random states), then on 3 (test mode held at 0)
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - 206,419
   * - eco1-record, ``eco_stall_counters.rst``
     - chcomp (1.1)
     - whole sign-off, ``--record``: SIGNOFF PASS, 30 checks; frozen 673 added, 121 removed, 0 moved
     - 0 (+0.0296)
     - 0
     - +0.0137
     - none
     - 0
     - 206,419
   * - eco1-release, ``release.rst``
     - chcomp (1.1)
     - whole sign-off with ``--release`` at ``b83c416``: SIGNOFF PASS, 31 checks, record 20 of 20
     - 0 (+0.0296)
     - 0
     - +0.0137
     - none
     - 0
     - 206,419
   * - eco1-drc-seed2, 831, 1420, 70, 5, ``drc_windows.rst``
     - chcomp (1.1)
     - drc of the ECO's layout on a first plan of seeds, stopped unfinished (63 to 206 of 426 windows each), no verdict; folders deleted
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - 206,419
   * - release-1.1, ``release.rst``
     - both (1.1)
     - ``make signoff-1.1`` from a clean checkout at ``df16f24``, release bars: SIGNOFF PASS for chcomp_engine (29 checks) and chcomp-eco1 (31 checks, record 20 of 20), exit 0 in 126 minutes
     - 0 (+0.0296)
     - 0
     - +0.0137
     - none
     - 0
     - 206,419
   * - eco1-drc-s831, -s978, -s3133, -s39, ``drc_windows.rst``
     - chcomp (1.1)
     - drc of the ECO's layout on planned seeds 831, 978, 3133 and 39: each clean; with the default draw all 178 windows that the ECO touched (1,247 of 2,128 in all)
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - 206,419
   * - eco2-first, ``eco_scan_chains.rst``
     - chcomp (1.2)
     - scan ECO layout with repair left to the ECO stage: the twins' carry paths at -15.6 ps in the stage's timing, and the ECO stage resized 6 cells of 1.1 and moved one; dropped
     - -0.0156 (stage)
     - -0.044 (stage)
     - +0.0137 (stage, after the ECO stage)
     - none
     - n/a
     - 206,419
   * - eco2-record-1, ``eco_scan_chains.rst``
     - chcomp (1.2)
     - whole sign-off, ``--record``, stopped after its clocks check failed: slew at TT 68.0 ps on the 72 sinks of ``clknet_leaf_35_clk``
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - 206,419
   * - eco2-record, ``eco_scan_chains.rst``
     - chcomp (1.2)
     - whole sign-off, ``--record``, at ``294ab0f``: SIGNOFF PASS, 30 checks; frozen 44 added, 0 removed, 67 resized, 56 moved
     - 0 (+0.0296)
     - 0
     - +0.0094
     - none
     - 0
     - 206,419
   * - release-1.2, ``release.rst``
     - both (1.2)
     - ``make signoff-1.2`` from a clean checkout at ``de0b7b9``, release bars: SIGNOFF PASS for chcomp_engine (29 checks) and chcomp-eco2 (31 checks, record 20 of 20), exit 0 in 134 minutes; every 1.0, 1.1 and 1.2 database equal to the working build
     - 0 (+0.0296)
     - 0
     - +0.0094
     - none
     - 0
     - 206,419
   * - eco2-drc-s946, -s2010, ``drc_windows.rst``
     - chcomp (1.2)
     - drc of the scan ECO's layout on planned seeds 946 and 2010: each clean; with the default draw all 70 windows that the ECO touched, counted with ``--start`` (917 of 2,128 in all); a first plan (seeds 704, 24) stopped unfinished, folders deleted
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - 206,419
   * - eco3-first, ``eco_status_hold.rst``
     - chcomp (1.3)
     - first patch (status word alone): sign-off without bench, drc and record passed every goal (177 added, 146 removed, 0 moved, 854 nets); dropped when the review found the re-asked read (H1); two drc seeds on it stopped unfinished, folders deleted
     - 0 (+0.0296)
     - 0
     - +0.0117
     - none
     - n/a
     - 206,419
   * - eco3-layout, ``eco_status_hold.rst``
     - chcomp (1.3)
     - second patch: the same partial sign-off, every goal met (173 added, 148 removed, 0 moved, 802 nets); bench not yet in
     - 0 (+0.0296)
     - 0
     - +0.0125
     - none
     - n/a
     - 206,419
   * - eco3-record, ``eco_status_hold.rst``
     - chcomp (1.3)
     - whole sign-off, ``--record``, at ``6a9d0e8``: SIGNOFF PASS, 30 checks; frozen 173 added, 148 removed, 0 resized, 0 moved
     - 0 (+0.0296)
     - 0
     - +0.0125
     - none
     - 0
     - 206,419
   * - eco3-drc-s2010, -s2267, ``drc_windows.rst``
     - chcomp (1.3)
     - drc of the status ECO's layout on planned seeds 2010 and 2267: each clean; with the default draw all 59 windows that the ECO touched, counted with ``--start`` (934 of 2,128 in all)
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - 206,419
   * - release-1.3, ``release.rst``
     - both (1.3)
     - ``make signoff-1.3`` from a clean checkout at ``307935d``, release bars: SIGNOFF PASS for chcomp_engine (29 checks) and chcomp-eco3 (31 checks, record 20 of 20), exit 0 in 89 minutes; every 1.0 to 1.3 database equal to the working build
     - 0 (+0.0296)
     - 0
     - +0.0125
     - none
     - 0
     - 206,419
