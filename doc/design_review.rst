Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and saw only the requirements and the plan. Each finding below came with a
failing case worked through by hand. The table keeps the case, its
severity, the fix now in the specification, and the test or run that covers
it. A second round of cases, again found by reading only, follows as S1 to
S4. "Open" in the last column means the test or run is not in place yet.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kernel had the opposite sign to the transform. One on-grid path at
       delay 37 then left 1.24 \|c\| at delays 36 and 38 after pass 2, and the
       eight taps came out as 37, 35, 39, 37 with magnitudes up to 1.6 \|c\|.
     - serious
     - ``K[D]`` is the transform of a unit path, with the transform's sign,
       in Q2.14 so ``K[0]`` is exactly 1.
     - Bench run ``directed`` (single path, taps 2 to 8 at zero energy);
       ``model/float_check.py`` against a floating-point DFT.
   * - R2
     - Merge followed the live mask. Narrowing 0xFF to 0xFE with layers in
       flight lost engine 0's layers, widening back deadlocked, and 0x0F to
       0xFF reordered reports.
     - serious
     - Dispatch pushes the engine and the malformed flag of every layer into
       an order FIFO of 17 entries; merge pops it and never reads the mask.
     - Bench run ``mask``.
   * - R3
     - A toggle handshake lost the configuration after a reset of one side:
       after an even number of writes, a core reset left ingest disabled
       while CTRL read 1.
     - serious
     - Four-phase request and acknowledge fetch of the whole configuration
       on leaving reset and at each layer boundary after a write.
     - Bench runs ``core_reset_even``, ``core_reset_odd``, ``apb_reset_even``
       and ``apb_reset_odd``, each after an even and
       an odd number of writes, with a transfer in the first cycle after
       the reset ends.
   * - R4
     - A clock gate that starts closed keeps a gated flop such as
       ``res_valid`` at its power-up value through a synchronous reset.
     - serious
     - ``clock_gate`` ORs the domain's synchronized reset into its enable.
     - Sign-off gate simulation from random and all-ones starts (24 of
       24 runs passed at the top in ``top-full-1``); the four-state reset
       check ``make reset-x`` in CI.
   * - R5
     - An engine of 101 x 125 um at 53% leaves 0.110 um² a cell, but 5,800
       scan flops and 23,000 other cells need about 4,200 um² (61%).
     - serious
     - The engine is sized as (cells + taps + macros) / 0.53 from the first
       synthesis with scan flops.
     - ``scripts/check_floorplan.py`` in CI: utilization at placement
       within 1.5 points of 53% (53.75% in CI).
   * - R6
     - The top outline did not add up: four engines and five gaps are 454 um
       wide, and at 297 um high the middle channel is 27 um, narrower than
       the keep-out.
     - moderate
     - Outline derived from the engine, 4w + 3g + 2e by 2h + c + 2e at 3:2,
       with g = 10, e = 5 and c at least 38 um.
     - ``scripts/check_floorplan.py`` in CI: aspect, channels, keep-out.
   * - R7
     - The top's share of the drop limit was too small for the engines'
       power density: scaling the measured 1.3% at 1.6 W/mm² to 2 to 2.5
       W/mm² gives 1.7 to 2.0% against 1.5%.
     - moderate
     - The limit is split 2.0% at the top and 0.5% in an engine.
     - Top drop run with SRAM power alone (``make signoff-sram-drop``),
       then sign-off ``ir`` at both levels: the engine reads 0.13%
       (``engine-full-4``), the top 1.19% on VDD and 0.84% on VSS with
       each engine's own 38.04 mW (``top-ir-1``).
   * - R8
     - The hottest 30 um window of cell power always lies inside an engine,
       so "the block's hottest area" can never hold the keep-out.
     - moderate
     - Temperature proxy: per-instance power spread over about 100 um,
       searched between the engine rows only.
     - ``scripts/keepout_power.py`` on the routed top with sign-off's
       power reports. A first target, the keep-out's center within 2 um
       of the best center, never settled in y, because the best center
       flipped between the channel's limits as the top's cells moved
       aside. The rule is now that the whole keep-out lies where the proxy
       is within 7% of its peak, the most the map moved between layouts
       (6.41%, ``top-power-2`` against ``top-power-3``). The keep-out of
       ``top-full-2`` meets it with 4.1 points to spare (floorplan,
       Keep-out).
   * - R9
     - A shift written in mid-traffic split one layer's beams between two
       scales, because layers wait about 3,600 cycles in a matrix buffer.
     - moderate
     - The shift is taken at the layer's first beat and travels with it.
     - Bench run ``scale``.
   * - R10
     - Reports leave in bursts, and the latency under load is about 8,000
       cycles rather than 4,700, so a per-report interval and a latency
       bound were both wrong.
     - moderate
     - ``report_interval_cycles`` is (report k+8 - report k) / 8 in steady
       state; latency is recorded, not bounded.
     - Bench run ``workload`` prints the figures; both levels' sign-off
       goals.
   * - R11
     - Delays finish in the order 0, 2, 1, 3, so a first-maximum compare
       picks delay 2 over delay 1 on equal energy.
     - moderate
     - The compare carries the delay index and a tie goes to the lower
       delay.
     - Bench run ``directed`` (tie layer); pursuit unit test.
   * - R12
     - Cut-and-drop framing lost the next good layer after a missing
       ``ingest_last``.
     - moderate
     - Beat 64 always ends a layer, an early last zero-fills, and both set
       the malformed flag.
     - Bench run ``framing``.

Lesser points from the first round, each now in the specification: the
all-zero layer (``c_max`` = 0 gives codes 0 and index 0, bench run
``directed``); the loop of 8 cycles at 2 lanes, with no cycle added by a
registered kernel ROM (pursuit unit test, bench figure ``loop_cycles``);
the longest-gap register leaves out the hand-over between layers; the
transform's fill starts under pass 7; ``LANES`` = 1 needs a 32-word pairing
buffer; the ingest bus stages are skid buffers; ``test_mode`` drives the
reset bypass; the kit's 256x64 model ORs each write into the old word, so
the project keeps its own SRAM models (``tb/sram``); hold buffers on the
SRAM inputs and bus repeaters are not in the cell estimates.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The residual could wrap after the subtraction. Two equal paths at
       delays 0 and 6, phased against each other and with transform peaks
       near 30,000, give ``X[6] - X[0] K[6]`` of magnitude 36,400, whose Q
       wraps to about -29,500 in 16 bits, so tap 2 was reported about 160
       degrees out with the saturation flag clear.
     - serious
     - Each residual component is saturated to 16 bits after the
       subtraction, before the energy, the coefficient and the write-back,
       and a saturation sets the layer's flag.
     - Bench run ``directed`` (two-path layer); engine case ``twopath``.
   * - S2
     - Pursuit can pick one delay twice: with two equal paths at delays 0
       and 6, subtracting tap 2 restores 0.203 A at delay 0, which pass 3
       picks again. The plan did not say what the report then means.
     - moderate
     - A delay may repeat, and the receiver adds all coefficients reported
       for it (specification, Pursuit).
     - Bench run ``directed`` (repeat layer); engine case ``repeat``.
   * - S3
     - At the top each engine is a macro, so a drop run that loads it with
       SRAM power alone (21 mW, 1.42 W/mm²) passes, while the engines' full
       2.5 W/mm² would read about 2.03% against the top's 2.0%.
     - moderate
     - The top's drop run loads each engine with the power of its own
       routed sign-off run, which is sign-off's default for a hardened
       block, and the run fails if that load is missing. The M8 and M9
       straps are sized for 2.5 W/mm² with margin.
     - Top sign-off ``ir`` with bump feed points and each engine at its
       own run's 38.04 mW: 1.19% on VDD and 0.84% on VSS (``top-ir-1``).
       Run ``top-full-1`` had counted the engines at their Liberty power
       only and read 6.8% fed over the M9 pins.
   * - S4
     - The sensor and monitor in the keep-out had no wiring route to the
       block's edge: M1 to M4 are blocked over it, M8 and M9 carry power,
       and nothing kept M5 to M7 free of the top's own wires.
     - moderate
     - A corridor on M5 and M6 is reserved from the keep-out to the south
       edge, through the nearest plain channel, blocked to the top's router
       and left open in the top's LEF (specification, Floorplan).
     - ``scripts/check_floorplan.py``: the corridor is present on M5 and
       M6, 4 um wide, from the keep-out to the south edge (run
       ``pd-top-9``); the top's LEF leaves it open.

Found during layout
-------------------

This case came up while the top was laid out, after both review rounds.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The top's LEF covered the keep-out on M1 to M4 and the corridor
       stopped at the keep-out's edge, so the sensor's M4 pins had no
       place to go up to M5 that was free on both layers, and chip
       integration could place the sensor only by reopening the block.
     - moderate
     - The corridor reaches 4 um into the keep-out on M5 and M6, and the
       LEF leaves the keep-out free below M5 and the corridor free on its
       layers (integration notes, Sensor keep-out).
     - ``make check-floorplan-lef``: a LEF written from the routed
       database of ``top-full-2`` passes its layers. The corridor's reach
       into the keep-out is open until the top is laid out again.

Review of the routed levels
---------------------------

These cases came from reading the routed levels and their sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L2
     - The engine's DRC rests on 42 of its 208 windows, and a marker in the
       engine repeats eight times at the top. The first draws never came
       near the SRAM pin edges where the top found M4.S.2.
     - serious
     - The engine's DRC is drawn with further seeds, each with its own
       output, and the windows they cover are counted from the runs'
       window files. Random seeds seldom reach the windows with few
       wires, so the last 16 seeds were chosen to reach the windows left.
       The one fault class found at the SRAM edge is also held over the
       whole engine by a check of our own (``make sram-vias``).
     - On the release layout 26 draws cover all 208 windows, all passing
       (``engine-full-8``, ``engine-rowvia-seed1`` to 6, 13 to 15, and
       16 chosen seeds; runs record, DRC windows of the engine).
   * - L3
     - M4 pads of the supply vias on the ends of the matrix SRAM's supply
       bars sat 24 nm from the router's wires on the SRAM's signal pins,
       where the deck wants 40 nm (32 M4.S.2 markers at the top in
       ``top-full-2``). The technology LEF gives the router 24 nm for a
       line end facing a wide shape.
     - serious
     - The engine's power grid stage removes every M4-M5 via within
       0.1 um of an SRAM signal pin, found by query; each bar keeps at
       least three vias.
     - ``make sram-vias`` (0 pads within 40 nm of a pin, 19 on the old
       layout); no M4.S.2 in the top's DRC of ``top-full-3``,
       ``top-drc-seed1``, ``top-full-4``, ``top-full-5`` and
       ``top-rowvia-seed1``.
   * - L4
     - The SRAMs have no layout, so at the top the same via pads stand
       alone and break M4.W.3 (11,114 markers in ``top-full-2``): each
       pad was as tall as the 96 nm bar, an even multiple of the M4
       minimum width. Drawing the SRAMs' LEF pins as metal removes them,
       but makes the SRAMs leave the sign-off command's black-box
       treatment, and the abstract's own 24 nm between pins and bars then
       fails M4.S.2 at both levels (``try-sram-pins-engine``).
     - moderate
     - The engine's power grid stage redraws every M4-M5 via whose pad is
       an even multiple of 24 nm tall with one row of cuts and a 46 nm
       pad, wholly on the bar. The GDS keeps the SRAM cells empty for chip
       integration to fill.
     - ``make sram-vias`` (0 pads of an even multiple of 24 nm, 4,258 on
       the old layout); M4.W.3 edges of the engine's GDS read without
       SRAMs from 8,516 to 0; no M4.W.3 marker in the top's DRC of
       ``top-full-5``, ``top-rowvia-seed1`` and ``top-rowvia-seed2``.
   * - L5
     - No ECO stage existed, so a late violation could only be mended by
       hand on the routed database.
     - moderate
     - An ECO stage after detailed routing and before fill repairs setup,
       hold, slew and load at SS and FF in both modes, reroutes what it
       touched and lists every change.
     - The eco stage of both levels in ``make`` (0 changes on the current
       layouts; 1,622 cells added with a 16 ps hold margin on a copy of the
       engine, 0 router violations).
   * - L6
     - The hand-off SDCs sourced the sign-off command's own helper by its
       install path, so chip integration could not read them.
     - moderate
     - Each mode's SDC is written from the routed timing session with its
       port references resolved.
     - ``make check-handoff`` reads each back with the hand-off netlist,
       SPEF and Liberty at every corner, and fails on the old copies.
   * - L7
     - The size against the first estimate of 242,000 cells was stated
       nowhere.
     - minor
     - The specification (Cells by unit) gives the cells by unit and what
       layout adds: 381,144 synthesized, 1.57 times the estimate.
     - Synthesis netlists and routed databases of the current build.
   * - L8
     - Stale text and repeated code: the integration notes said that the
       views target was not written, the rebanking record named scripts
       that no longer exist, and the corner libraries and the DEF were each
       read by two copies of the same code.
     - minor
     - The documents follow the repository; one procedure reads the corner
       libraries and one Python module reads the layout files.
     - The repeated-code finder on ``rtl/``, ``flow/`` and ``scripts/``.
   * - L9
     - A top wire on M5 ended 30 nm above the end of an engine's M5 strap
       (two M5.S.2 markers in ``top-full-3`` and ``top-drc-seed1``). The
       via stacks on the engine's edge rails stand 12 nm past the die edge,
       the abstract covered 17 nm, and the top's router keeps only 24 nm
       from a wide cover.
     - serious
     - The engine's abstracts grow every obstruction that reaches the
       south or north edge by 40 nm.
     - No M5.S.2 in ``top-full-4``, ``top-full-5`` and
       ``top-rowvia-seed1``.

Review of release 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The README said that release 1.0 is tagged ``v1.0``, but the
       repository as it landed holds no tag, so a clone cannot find the
       release by that name.
     - minor
     - The README names each release by its commit and mentions no tag.
     - ``git tag`` in a clone lists nothing, and the README names none.
   * - V2
     - This page said that the plan was reviewed "by people who had no
       part in it", yet it names no people.
     - minor
     - The page speaks of reviewers who had no part in the plan.
     - This page, first paragraph.
   * - V3
     - The top was drawn six times (426 of 2,128 windows each), but the
       README gave the union of the last three alone (926), so the share of
       the die that no draw covered was not stated.
     - minor
     - The union of all six draws is counted by ``scripts/drc_windows.py``
       and the windows that no draw covered are given.
     - ``runs/drc_windows.rst`` (The release layout, top).

Review of the release 1.1 change
--------------------------------

The change (interface, specification, patches and bench plan of release
1.1) was reviewed the same way, by a reviewer with no part in it, from the
requirements and these documents alone.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A core reset clears ``status_data`` in the ``clk`` cycle in which
       ``pclk`` samples it for a waiting read (reset about 2.7 ns before
       the sampling edge), so the read can return a mix of the old value
       and 0, where the interface said it ends with 0. The hazard is
       release 1.0's, and the new 32-bit counters go through it.
     - serious
     - Mended in release 1.3: the request synchronizer and the answer
       register of ``status_bridge`` have no core reset and follow the
       request alone, so a core reset never changes the word while
       ``pclk`` can still see the acknowledge (Specification,
       Configuration crossing).
     - The word checker in the bench that binds checkers, with a core
       reset swept across a status read: it fails on release 1.2's RTL
       (``make status-hold-before``) and passes on 1.3's
       (``chcomp-eco3``).
   * - E2
     - A core reset of four ``clk`` cycles (3.6 ns) is never seen by
       ``pclk``: ``core_alive`` is low for less than a ``pclk`` period, so
       reads wait for the handshake instead of ending with 0.
     - serious
     - The integration notes ask for ``rst_n`` low for at least three
       ``pclk`` periods (30 ns) where the APB side must see the reset.
     - Integration notes, Resets. The bench's core resets last longer.
   * - E3
     - Software of release 1.0 that compares all of ID with 0x43430100
       refuses release 1.1.
     - serious
     - The revision in ID[7:0] is the customer's requirement. The
       interface and the integration notes tell drivers to compare
       ID[31:8] and read ID[7:0] as the revision.
     - Interface, Registers; integration notes, Release 1.1.
   * - E4
     - ``make signoff`` did not build or sign off the ECO, and flat timing
       and the view checks ran on release 1.0 only.
     - serious
     - ``make signoff`` ends with ``make signoff-eco1``, which builds the
       ECO, runs ``chcomp-eco1`` with the same bars and the project's
       checks on the ECO (``check-eco1``, flat timing, hand-off views).
       Reset X and scan shift still run on release 1.0 only.
     - ``runs/eco_stall_counters.rst``.
   * - E5
     - The interface said a transfer set up during an APB reset completes
       one cycle after it ends, yet a read of a core register then waits
       for the handshake; "see above" pointed at text further down.
     - minor
     - The row names the transfers that complete at once; the reference
       names its section.
     - Bench runs ``apb_reset_even`` and ``apb_reset_odd`` of 1.1.
   * - E6
     - The status answer is captured about 19 ``clk`` cycles after the
       setup phase, so a counter with a lag of up to about 20 cycles
       passes every read; the plan claimed more.
     - minor
     - The bench weakness is stated as such.
     - Verification, Release 1.1.
   * - E7
     - The interface did not say from which cycle the counters count
       after a core reset, which the bench's exact reads rely on.
     - minor
     - The interface gives the edge, in normal and in test mode.
     - Bench run ``core_reset_odd,stall_resets``.
   * - E8
     - The wrap at 2^32 is never reached in simulation, and software had
       no rule for how often to read.
     - minor
     - The interface states the 3.88 s wrap at one count a cycle. An
       unbounded formal check of the counter module proves the count
       modulo 2^32, the reset and the wrap from 0xFFFFFFFF to 0, and
       fails on a counter that saturates.
     - ``make formal-stall-wrap``; the netlist follows the RTL by the
       sign-off equivalence.
   * - E9
     - The ECO record and run named in the documents were not in the
       repository.
     - minor
     - The record and the runs table were added with the sign-off runs.
     - ``runs/eco_stall_counters.rst``.

Review of release 1.1
---------------------

Release 1.1 as signed off (its documents, runs and checks) was reviewed
the same way, and release 1.2 takes up what it found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The 67 registers of release 1.1 (the stall stages and both
       counters) are plain flops on no chain, so the top no longer has
       full scan and their faults cannot be tested.
     - serious
     - Release 1.2, a scan ECO on the routed top of 1.1, rebuilds each
       as its scan twin and links it into chain 32 (4,586 flops).
     - ``make check-scan`` (0 off chain on release 1.0's levels and on
       1.2's top, 67 on 1.1's top as its self-test), ``make
       checks-eco2``, ``chcomp-eco2``.
   * - S2
     - The README put two pages of release narrative before its table
       of targets against results.
     - minor
     - The README opens with the design, the picture and the table, and
       lists the releases in a few lines. The narrative of each release
       run is in the runs records.
     - The README.
   * - S3
     - The reset X check on the RTL read release 1.0's RTL only, so the
       RTL of 1.1, which 1.2 shares, had no four-state reset run.
     - minor
     - ``make reset-x-eco1`` runs the check on the patched copy with its
       bench, after a self-test that takes the count's reset out of the
       stall counter.
     - ``make reset-x-eco1``, part of ``make checks-eco2``.
   * - S4
     - Still open from release 1.1: the core reset during a status read
       (E1) and the counters' latency, which the bench does not check
       (E6).
     - serious, minor
     - Not part of release 1.2, which changes no function. E1 is
       mended in release 1.3.
     - E1 as above. E6 open.
   * - S5
     - The picture of release 1.1's changed area was said to highlight
       the new cells, but the layout viewer in batch mode ignores
       selections, so the new cells could not be told from the old.
     - minor
     - ``scripts/eco_picture.py`` draws the area from the final DEF with
       added and rebuilt cells in colours of their own, for both ECOs.
     - ``doc/images/eco1_area.png`` and ``eco2_area.png``
       (``make layout-pictures``).
   * - S6
     - The windows that an ECO touched were counted from its change
       reports, which list the nets whose pins changed but not the wires
       of neighbouring nets that the router redrew, so a changed wire
       could lie in a window that no draw covered.
     - minor
     - ``scripts/drc_windows.py --start`` also counts every net whose
       route differs from the start DEF: 179 windows for release 1.1
       (all covered by its five draws) and 70 for release 1.2.
     - Runs record, DRC windows (release 1.1 and the scan ECO).

Review of the release 1.3 change
--------------------------------

The change of release 1.3 (the patch, the specification's Configuration
crossing, the interface's rows on resets and the integration notes'
Resets) was reviewed by a reviewer with no part in it, from the
requirements, these documents and the RTL. The reviewer worked the cases
by hand and in a simulation of the crossing alone (the two reset
synchronizers, ``apb_regs``, ``config_fetch``, the stall counters and
``status_bridge``, wired as in the top, with made-up layer events). That
simulation checked at every capture that the answer belongs to the read's
own request and index and that ``status_data`` had been still for 10 ns,
and it failed 438 times on release 1.2's RTL. On the RTL under review it
found no mixed word, no stale answer, no hang and no wrong configuration
load in core resets from one ``clk`` cycle to 60 ns, APB resets, both
together, ``test_mode`` at 1, back-to-back reads and power-up from random
and unknown states. With ``clk`` slowed to 200 MHz the configuration copy
and stale answers fail in 1.2 and 1.3 alike, which is why the
specification now states the clock ratio that the argument needs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 25 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A core reset of 9 ns, seen by ``pclk`` for one cycle, during a read
       of STATUS (0x3): the request drops with ``core_alive`` low, is
       raised again once it returns, and the core answers after its fetch,
       so the read ends with 0x1, a value from after the reset.
     - moderate
     - The read ends with 0 at the edge at which its request drops
       unanswered, and never asks again (``apb_ready``'s input in the
       patch).
     - The same simulation on the mended RTL, outside the repository: no
       STATUS read set up before the reset returns a later value. The
       bench's ``status_sweep`` reads LAYERS_IN, which is 0 after a reset,
       so it does not show this case (listed in Verification, Release
       1.3).
   * - H2
     - The specification said that the registers without a reset settle
       within three ``clk`` cycles of an APB reset. ``status_data`` keeps
       its power-up value (X in four states) until the first answer, and
       with a metastable first stage the acknowledge clears at the fourth
       edge.
     - minor
     - The specification gives four cycles for the acknowledge and the
       synchronizer, and says that the word is undefined until the first
       answer and only taken with an acknowledge.
     - ``make reset-x-eco3`` (no control output unknown after reset).
   * - H3
     - The integration notes said that ``rst_n`` resets every ``clk``
       register but the status read's core side, while engine datapath
       registers and the reset synchronizers' stages have no reset.
     - minor
     - The notes refer to the specification's rule.
     - Documents.
   * - H4
     - The integration notes asked for ``clk`` running while ``presetn``
       is held at power-up. Reads came out right with ``presetn`` released
       before ``clk`` starts, because the request is already 0 when the
       core side first clocks.
     - minor
     - The clause is dropped; the rule that a clock runs while its own
       reset is held covers the rest.
     - The review's late-clock power-up simulation, outside the
       repository.

