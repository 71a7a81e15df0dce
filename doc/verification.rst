Verification
============

The top-level testbench, ``tb/chcomp_tb.sv``, drives ``chcomp`` through its
ports alone and compares every report word with the reference model's
vectors in ``tests/cases`` (see Reference model). It was written from the
specification and the interface description, not from the RTL. One bench
holds all runs, and the plusarg ``+test=NAME`` picks one. Sign-off builds
it with Verilator and runs each entry of the bench's ``plusargs`` in
``design.json`` once, adding ``+period_ns``. The same runs pass in the
team's four-state simulator (see ``tools/README.rst``).

How the bench works
-------------------

``clk`` runs at the period given by ``+period_ns`` (0.9042 ns) and ``pclk``
at 10.0 ns. ``pclk`` starts 3.3 ns late, so the two clocks drift against
each other. Every bench process drives its inputs on the falling edge of its
clock and samples the outputs a quarter period later, which is what the
next rising edge sees. We avoid sampling on the rising edge because the two
simulators resume such a process at different points against the design's
own updates. The resets change just after a rising edge of their clock.

At the start the run loads its cases: the beats, the layer table and the
reports at shift 5, and at shift 3 where the model writes them. While
loading, the bench frames the beats itself by the specification's rules
(beat 64 or ``ingest_last`` ends a layer, anything but last on beat 64 is
malformed) and fails when the layer table disagrees. It also holds every
expected report to the rules below, so a report is never compared with a
malformed vector. A missing, empty or overlong file fails the run.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - vector rule
     - reason
   * - Word 7 bit 63 equals the malformed flag of the bench's own framing.
     - Report, side bit of word 7.
   * - The word and beam that the strongest index names hold code ``{7, 0}``.
     - ``P = M`` gives amplitude 7, and ``z = abs(c)^2`` gives phase 0.
   * - With no amplitude code set, every phase code and the index are 0.
     - A zero ``c_max`` gives codes 0 and index 0.
   * - An all-zero layer gives all-zero words, the malformed flag aside.
     - It picks delay 0 in every pass with zero coefficients.

Three processes drive the ports:

* The ingest source sends the layers that a run queues, beat by beat. It
  holds valid and data until a beat is taken and may idle for 1 to 8 cycles
  after a transfer. While valid is low it drives random data and
  ``ingest_last``.
* The report sink drives ``report_ready`` (always high, high on a given
  share of cycles, or low for a set stall), collects eight words and
  compares them with the expected report of the oldest outstanding layer.
* The APB master runs one access at a time, with a setup and an access
  phase, and checks the outcome that the run asked for.

A layer counts as started when its first beat is taken, and reports must
follow in that order. The shift that a layer must carry is fixed when it
starts. After a write to ``SCALE`` a layer started within 1.5 us of the
write's completion may carry the old or the new shift, but once one layer
has carried the new shift every later one must. The bench allows 1.5 us for
a fetched configuration to reach dispatch, which is about twenty times the
longest fetch (7 ``pclk`` cycles) and covers at least three layer boundaries
under load.

Checks in every run
-------------------

=====================  =====================================================
check                  rule
=====================  =====================================================
report words           each report equals the expected one of its layer,
                       word for word
``report_last``        high on word 7 and on no other word
order and count        reports in ingest order, each layer once; a word with
                       no layer outstanding, or any word in the 1,000 cycles
                       after the last report, fails
stream rule            a report word offered and not taken stays, with
                       ``report_valid``, until it is taken
resets                 ``ingest_ready`` and ``report_valid`` are low from the
                       fourth ``clk`` edge after ``rst_n`` falls until the
                       second edge after it rises, and ``apb_ready`` in the
                       same way for ``presetn``
unknown values         ``report_valid``, ``ingest_ready`` and ``apb_ready``
                       are never unknown once their domain has been reset,
                       nor a report word or APB read data when taken
APB timing             a write, and a read of ``CTRL``, ``MASK``, ``SCALE`` or
                       ``ID``, completes in its first access cycle, unless
                       its setup cycle fell inside an APB reset
progress               the run fails after 30,000 cycles with a layer
                       outstanding and no report word, 30,000 cycles with a
                       beat offered and none taken, 100 ``pclk`` cycles
                       without ``apb_ready``, or at its own cycle limit
=====================  =====================================================

The reset window follows from the two-stage synchronizer: the first three
edges after the pin falls may still see the domain running, and the first
two after it rises still see it in reset. While a falling ``rst_n`` is in
the synchronizer the source offers nothing, so the cut between lost and
kept layers is clean. With ``test_mode`` high the synchronizers are
bypassed, and the window is exactly the time that the pin is low.

Wherever the bench reads ``LOOP_MAX`` and ``LAYER_MAX`` it also holds them
to each other. A pass reads 256 words, one every second cycle, so it spans
511 cycles from its first read to its last, and seven gaps join the eight
passes. ``LAYER_MAX`` can therefore be at most
8 x 511 + 7 x (``LOOP_MAX`` - 1), which is 4,137 for a gap of 8. A gap
counter that starts in the wrong cycle reads a gap that is too short and
breaks this bound.

Clock gates
-----------

Every unit with an idle phase has its own clock gate (see Clock gates in the
specification's Test section), and a gate that never closes changes power,
not any output. The bench therefore watches the gated clocks themselves. The
file ``tb/gate_check.sv`` binds a small checker into every clock gate cell
(``ICGx1_ASAP7_75t_L``), which finds its unit from its instance path. A bind
reaches inside the design, which sign-off's design rules forbid in the main
bench, so the checkers come with a second bench: the same ``chcomp_tb`` with
that file added, listed as ``[[extra_bench]]`` in both sign-off
configurations with the same twelve runs. Sign-off's mutant and coverage
checks run it beside the main bench. The main bench compiles without it and
prints ``clock gates: no checker bound``.

The bench calls the core quiet once no layer is offered or outstanding,
``rst_n`` has been high for more than 8 edges, and both have held for 32
cycles. By then every engine has sent its last result word and the quantizer
has emptied. The APB side is quiet two ``pclk`` cycles after ``apb_sel``
falls. A domain counts as in reset once its pin has been low for 8 edges,
which covers the synchronizer and the engines' own reset register. The
checkers then require:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - gate
     - rule
   * - control, transform, pursuit, result, matrix and bank SRAMs,
       quantizer
     - no gated edge while the core is quiet
   * - ingest
     - a gated edge in every quiet cycle, since its gate stays open while a
       matrix buffer is free and waits for a beat
   * - register file (``pclk``)
     - no gated edge while the APB side is quiet, and one in every write
       access
   * - every gate
     - a gated edge in every cycle of a reset of its domain, because the
       reset opens the gate

At the end of a run the bench also adds up the gated edges of each kind of
unit over all engines and holds them to what the reported layers need. Each
count follows from the accesses and steps that the specification gives for
one layer, and layers lost in a core reset only add to it.

================  ===========  ==============================================
unit              per layer    from
================  ===========  ==============================================
ingest            256          64 beats, at most one every fourth cycle
transform         512          one half word written a cycle
pursuit           4,088        eight passes of 511 cycles
control           64           64 coefficient writes
result            34           34 result words
matrix SRAMs      896          256 sample writes, 512 transform reads, 64
                               coefficient writes and 64 reads
bank SRAMs        7,680        512 transform writes, both halves read in 8
                               passes and written in 6, 256 words each
quantizer         34           34 result words
register file     1 a write    each APB write
================  ===========  ==============================================

The checkers print their counts at the end of each run. In the clean runs
of the second bench in sign-off run ``mutants-cg-1`` they found 8 gates of
each engine unit, 16 matrix and 32 bank SRAM gates, one quantizer and one
register file gate, with none left over, also in the flattened engine that
the mutant check simulates. In the workload run the counts per layer came
to about 574 for the transform, 4,162 for pursuit, 928 for the matrix SRAMs
and 7,745 for the banks, so the bounds above sit close to the real work.

Sign-off's gate-level check runs the main bench alone, so the checkers are
not run on the netlists.

The runs ``mutants-cg-1`` and ``mutants-cg-2`` used the bench before two
later edits: the register file's gate is now held to every write access,
also right after an APB reset, and the checker's two rules were folded into
shorter functions. After these edits the twelve runs of both benches passed
again in Verilator and in the four-state simulator, and run ``bench-cg-2``
(``--only design,bench``) passed the design rules and the main bench. The
mutant runs were not repeated.

Runs
----

The column "covers" names the findings of the design review and the
cases of the reference model.

.. list-table::
   :header-rows: 1
   :widths: 14 38 32 16

   * - run
     - traffic
     - checks beyond the common ones
     - covers
   * - ``workload``
     - The 32 workload layers back to back, ``report_ready`` high.
     - ``LAYERS_IN``, ``LAYERS_OUT``, ``MALFORMED``, ``SATURATED``;
       ``LOOP_MAX`` 1 to 9; ``LAYER_MAX`` and each engine's steady-state
       period at most 4,250 cycles; ``LAYER_MAX`` against ``LOOP_MAX``;
       prints the figures.
     - R10, cycle budget
   * - ``directed``
     - The ten directed layers at shift 5, then all ten again at
       shift 3.
     - On the vectors: the path's first tap is delay 37 and taps 2 to 8
       have amplitude 0 on every beam; the tie's first tap is delay 1; the
       zero layer is all zero; the sat layer (shift 5) and the two-path
       layer (shift 3) set the saturation flag; the repeat layer picks a
       delay twice; the two edge layers, whose transform reaches exactly
       -32767 at delay 2 and -32768 at delay 0, set the flag at shift 3
       only. The rounding layer has no rule of its own (see Mutants). The
       phase-bound layer's first two words are delays 37 and 41, and at
       shift 5 beams 1 to 4 carry codes 1, 6, 11, 12 in word 0 and 0, 9,
       6, 3 in word 1 (see Sector bounds of the phase code). Counters.
     - R1, R11, S1, S2, all-zero layer, rounding layer, sector bounds
   * - ``framing``
     - The framing stream twice, the second time with the source idling
       after 30% of the beats.
     - Malformed flags 0, 1, 0, 1, 1, 0, 1, 0 in the words; ``MALFORMED``.
     - R12
   * - ``mask``
     - 40 random layers. ``MASK`` goes to 0xFE after 6 layers have
       started, 0x0F after 12, 0x00 after 18, then 0x01, 0x81, and 0xFF
       after 32. ``CTRL`` goes to 0 after 28 and back to 1.
     - With ``MASK`` or ``enable`` at 0 no layer starts from 1.5 us to 6 us
       after the write. With 0x01, at most 4 layers between first beat and
       last report word (two in the engine, one being reported, one held in
       the ingest stages), where eight engines would hold 16.
     - R2
   * - ``scale``
     - The 16 scale layers twice. ``SCALE`` goes to 3 after 9 layers have
       started and back to 5 after 21, each at a random point up to 200
       cycles later.
     - A single switch point for each write; some report at shift 3.
     - R9
   * - ``backpressure``
     - The 64 random layers. ``report_ready`` is high on 60% of the cycles,
       with stalls of 200 to 900 cycles every 500 to 3,000 cycles; the
       source idles after 10% of the beats.
     - Stream rule under long stalls; nothing lost or reordered; counters.
     - Interface, Streams
   * - ``core_reset_even``, ``core_reset_odd``
     - ``SCALE`` 3 (and ``MASK`` in the odd run) before ``CTRL`` 1, so 2 or
       3 writes; 32 scale layers. After two reports ``rst_n`` is low for 20
       to 50 cycles, in the middle of a layer's beats (even) or of a report
       (odd). The first beat of the interrupted layer is offered through
       the reset and in the first cycle after it. The even run then holds
       ``rst_n`` low once more, raises ``test_mode`` during that reset and
       sends the 16 scale layers again with the synchronizers bypassed.
     - Layers started before the reset may be lost, nothing else; later
       layers report at shift 3 with no new write; ``CTRL`` and ``SCALE``
       keep their values; counters count from the reset; ``STATUS`` is 1.
       In test mode, all 16 layers start and report at shift 3, and the
       counters count from that reset.
     - R3, reset bypass in test mode
   * - ``apb_reset_even``, ``apb_reset_odd``
     - As above, with ``presetn`` low for 6 to 16 ``pclk`` cycles in the
       middle of a layer's beats. The first access starts in the first
       ``pclk`` cycle after the reset: a read of ``CTRL`` (even) or a write
       of ``SCALE`` 3 (odd). Later ``CTRL`` 1 restarts ingest.
     - The first access completes correctly; ``CTRL``, ``MASK``, ``SCALE``
       and ``ID`` read their defaults (``SCALE`` 3 after the odd run's
       write); no layer starts from 1.5 us after the reset, and at most two
       between; nothing is lost; after ``CTRL`` 1 every layer carries shift
       5 (even) or 3 (odd); counters.
     - R3
   * - ``status``
     - APB leaves reset first, the core later; then the framing stream
       three times, with a core reset of 1,500 cycles during the third.
     - ``ID`` and the defaults; core registers read 0 in the first access
       cycle during a core reset; ``STATUS`` 1 after the fetch, 3 with
       layers in flight; ``apb_slverr`` and data 0 for 0x02C, 0xFFC, 0x006,
       0x011 and for writes to ``ID``, ``STATUS``, ``LAYERS_IN``, 0x005,
       0x009 and 0x030, with no register changed; read-back of ``MASK`` and
       ``SCALE``; no layer starts with ``enable`` at 0; counters,
       ``LOOP_MAX``, ``LAYER_MAX`` and the two against each other; a read
       that begins together with a core reset ends with 0; counters count
       again from 0 after the reset.
     - Interface, Registers and Where requests meet
   * - ``engines``
     - One workload layer through each engine alone (``MASK`` 0x01, 0x02,
       and so on), with a core reset before each so that the maxima start
       from 0.
     - Counters after each; ``LOOP_MAX`` 1 to 9 and ``LAYER_MAX`` at most
       4,250 for every engine, ``LAYER_MAX`` against ``LOOP_MAX``, and the
       same values from all eight, since the engines are identical and each
       starts idle.
     - Cycle budget, every engine's figures

Bounds that the bench sets
--------------------------

The specification leaves a few times and counts open. The bench uses these
bounds for them:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - point
     - bound
   * - A configuration change reaching dispatch, after a write, an APB reset, or ``CTRL`` or ``MASK`` at 0
     - 1.5 us; that ingest has stopped is then checked for 4.5 us more
   * - Layers started after an APB reset and before its fetch
     - 2 (the one in the framer and one more during the fetch)
   * - Layers in flight with one engine in the rotation
     - 4
   * - A falling core reset reaching ``ingest_ready`` and ``report_valid``
     - 3 ``clk`` edges (synchronizer and register)
   * - A read of a core register outside a core reset
     - 100 ``pclk`` cycles

Figures
-------

The workload run prints the figures that sign-off records, all in ``clk``
cycles. ``layer_cycles`` is the largest time between reports k and k + 8,
which come from one engine, over reports 8 to 23, so the first and last
eight (fill and drain) are left out. ``report_interval_cycles`` is the mean
of the same times divided by 8. ``loop_cycles`` is ``LOOP_MAX`` read after
the workload. ``latency_cycles`` is the mean time from a layer's last beat
to its first report word over the same reports, and ``latency_max_cycles``
the largest. A layer waits for its engine to finish the one before, so
under sustained load the latency lies between one and two engine periods.
The values below come from sign-off's bench check in run ``final-top-1``
(``signoff run signoff/chcomp.toml -j 2 --only bench,coverage,mutants``),
whose figures line read
``bench_layer_cycles=4181 bench_report_interval_cycles=522.62
bench_loop_cycles=8 bench_latency_cycles=7540.5
bench_latency_max_cycles=8099``.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - figure
     - value
     - limit
   * - ``layer_cycles``, max
     - 4,181
     - 4,250, checked by the bench
   * - ``report_interval_cycles``, mean
     - 522.62
     - 531, a sign-off goal
   * - ``loop_cycles``
     - 8
     - 9, checked by the bench
   * - ``latency_cycles``, mean
     - 7,540.5
     - recorded only
   * - ``latency_max_cycles``
     - 8,099
     - recorded only
   * - latency into an idle engine (report 0)
     - 4,828
     - recorded only
   * - ``LAYER_MAX``
     - 4,137
     - 4,250, checked by the bench

The ``engines`` run of the same check read ``LOOP_MAX`` 8 and ``LAYER_MAX``
4,137 from each engine alone.

Run time
--------

In run ``final-top-1`` the twelve runs took 7.2 s of simulation together
(``rtl_simulation_s``), and the bench check took 282 s with its build on two
cores, beside the engine's run. Per run, in seconds of CPU from the run logs:

===================  =========
run                  CPU (s)
===================  =========
``workload``         0.42
``directed``         0.39
``framing``          0.26
``mask``             1.23
``scale``            0.43
``backpressure``     0.70
``core_reset_even``  0.68
``core_reset_odd``   0.48
``apb_reset_even``   0.43
``apb_reset_odd``    0.57
``status``           0.58
``engines``          0.99
===================  =========

The directed case held nine layers then. With the phase-bound layer as its
tenth, ``directed`` took 0.20 s of CPU in run ``bench-phase-1``, on another
machine; the other runs were not timed again there.

Seen to fail
------------

Each kind of check was seen to fail once on a bad input. The bad inputs were
scratch copies outside the repository: vectors with one value changed,
copies of the RTL with one line changed, and for the clock gates' counts one
copy of the bench. None of them is kept. The clock-gate rows ran the second
bench, in Verilator for the first three and in the four-state simulator for
the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - bad input
     - run
     - bench's message
   * - Workload reports, layer 5 word 4 with bit 0 flipped
     - ``workload``
     - ``report mismatch on workload layer 5``
   * - Framing layer table, flag of layer 1 cleared
     - ``framing``
     - ``table says first beat 64 malformed 0, framing gives 64 and 1``
   * - Framing reports, phase code of layer 0's strongest coefficient set to 1
     - ``framing``
     - ``strongest coefficient (tap 0 beam 7) is not amplitude 7 phase 0``
   * - Framing beats cut short
     - ``framing``
     - ``framing ends inside a layer``
   * - Case folder missing
     - ``workload``
     - ``case file ... is missing``
   * - Dispatch ignores ``enable``
     - ``status``, ``apb_reset_even``
     - ``a layer started with enable at 0``; ``7 layers started after the fetch``
   * - Dispatch ignores ``MASK`` in the rotation
     - ``mask``
     - ``5 layers in flight with one engine in the rotation``
   * - No ``apb_slverr``
     - ``status``
     - ``read of 0x02c ... expected apb_slverr and data 0``
   * - A core register read waits during a core reset
     - ``status``
     - ``... 1 wait cycles; a core register in a core reset reads 0 in the first access cycle``
   * - ``report_valid`` dropped while ``report_ready`` is low
     - ``backpressure``
     - ``report word ... changed or withdrew before it was taken``
   * - ``SCALE`` kept through an APB reset
     - ``apb_reset_even``
     - ``SCALE after an APB reset ... expected 0x00000005``
   * - ``MALFORMED`` never counts
     - ``framing``
     - ``MALFORMED ... expected 0x00000008``
   * - No fetch after a core reset
     - ``core_reset_odd``
     - ``no beat taken for 30000 cycles``
   * - ``ingest_ready`` high in a core reset
     - ``core_reset_even``
     - ``ingest_ready is high while the core is in reset``
   * - ``report_last`` on a wrong word
     - ``workload``
     - ``report_last is 1 on word 1``
   * - ``apb_ready`` high in an APB reset
     - ``apb_reset_even``
     - ``apb_ready is high while the APB side is in reset``
   * - ``report_valid`` without reset, in the four-state simulator
     - ``framing``
     - ``report_valid is unknown``
   * - Pursuit's gap counter restarted in every cycle
     - ``workload``, ``status``, ``engines``
     - ``LAYER_MAX 4137 is more than eight passes and seven gaps of
       LOOP_MAX 1 allow (4088)``
   * - Rounding constant 8194 in the stage 2 multiply of transform lane 1
     - ``directed``
     - ``report mismatch on directed layer 8``
   * - Directed reports at shift 5, layer 9 word 0 beam 2 phase code set
       from 6 to 7
     - ``directed``
     - ``vector: the phase-bound layer's codes on the two sides of sector
       bound 2 are not 6 and 9``
   * - Second sector bound 43794 in place of 43790: ``+ (u <<< 1)`` in
       place of ``- (u <<< 1)`` in its lower partial sum in ``quantizer``
     - ``directed``
     - ``report mismatch on directed layer 9``
   * - The transform's clock gate enabled always
     - all twelve
     - ``clock gate chcomp_tb.dut.u_engine0.u_transform.u_gate.u_icg runs
       while its unit is idle``
   * - ``magnitude_busy`` with ``compare_valid`` inverted
     - all twelve
     - ``clock gate chcomp_tb.dut.u_engine0.u_result.u_gate.u_icg runs while
       its unit is idle``
   * - Engine 1's transform clock gate enabled always
     - all twelve
     - ``clock gate chcomp_tb.dut.u_engine1.u_transform.u_gate.u_icg runs
       while its unit is idle``
   * - Clock gates not opened by their reset
     - ``framing``
     - ``clock gate chcomp_tb.dut.u_quantizer.u_gate.u_icg is stopped while
       its unit must run``
   * - Ingest's clock gate closed while a buffer is free
     - ``framing``
     - ``clock gate chcomp_tb.dut.u_engine0.u_ingest.u_gate.u_icg is stopped
       while its unit must run``
   * - Register file's clock gate never enabled
     - ``framing``
     - ``clock gate chcomp_tb.dut.u_apb_regs.u_gate.u_icg is stopped while
       its unit must run``
   * - Bench asks 600 transform cycles a layer
     - ``framing``
     - ``clock gates of UNIT_TRANSFORM ran 9504 cycles for 16 layers, at
       least 9600 needed``

Coverage
--------

Sign-off's coverage check builds the bench with line and branch coverage and
adds up all twelve runs. A module counts once however many instances it
has, so the engine's figures are those of ``chcomp_engine`` and its units as
the top's bench drives them through all eight copies. The bar is 90% of
lines and of branches at each level.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - level
     - run
     - lines
     - branches
   * - engine
     - ``final-engine-1``
     - 100% (1,030 of 1,030)
     - 99.78% (461 of 462)
   * - top
     - ``final-top-1``
     - 99.94% (1,673 of 1,674)
     - 99.60% (754 of 757)

Before this, run ``engine-full-3`` measured 84.3% of lines and 87.2% of
branches at the engine, and run ``top-full-1`` 89.7% of lines at the top.
Nearly all of the difference is the twiddle ROM. The reset bypass in
``chcomp_engine`` and ``reset_sync`` was the other gap, and the test mode
part of ``core_reset_even`` now covers it.

Points that no input can reach are excluded in the two configurations, with
these reasons:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - point
     - points
     - reason
   * - ``twiddle_rom``, 64 of the 128 entries
     - 64
     - The FFT stages ask for W(4i) and W(8i) and the transform lanes for
       W(s r) with subband s up to 31 and rotation r up to 3, so every
       index below 32, the even ones below 64 and the multiples of 3 up to
       93 are used. The other 64 entries are never selected.
   * - ``pursuit``, the saturation of the gap counter at 255
     - 2
     - Pursuit has no stall inside a layer, so every pass-to-pass gap is 8
       cycles.
   * - ``pursuit``, the saturation of the layer counter at 65,535
     - 2
     - For the same reason every layer takes 4,137 cycles.

Three points stay uncovered and stay counted, since we can't show that no
input reaches them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - point
     - why no run reaches it
   * - ``transform``, the ``else`` of ``else if (busy)``
     - The unit's clock gate opens only with ``busy`` or ``start``, so the
       arm needs a clock edge with neither, which only ``scan_en`` gives. A
       functional run can't raise ``scan_en``, because in gate-level
       simulation that shifts the netlist's scan chains.
   * - ``apb_regs``, ``default`` of the configuration write
     - A write completes without ``apb_slverr`` only to ``CTRL``, ``MASK``
       or ``SCALE``, and APB holds the address from the setup phase to the
       access phase. Only a master that breaks the protocol reaches it.
   * - ``quantizer``, the ``else`` of ``if (delays_load)``
     - The quantizer takes a header only once its pipeline is empty, and by
       then the merge has always captured the delays word as well. No run
       has shown a gap between the two words.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, against bars of 26 and 14. At the engine's level it draws
from the engine's modules alone and puts each mutant into all eight copies,
which the same twelve runs test.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - level
     - run
     - all modules
     - control logic
   * - top
     - ``final-top-1``
     - 28 of 30
     - 20 of 20
   * - engine
     - ``final-engine-1``
     - 29 of 30
     - 17 of 20

Before this, the engine's run ``engine-full-3`` caught 28 of 30 and 16 of
20, and the top's run ``mutants-top-2`` 28 of 30 and 20 of 20. Two of the
engine's survivors are now caught:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - test
   * - ``fft_stage``: rounding constant 8192 changed to 8194 in the
       constant multiply of stage 2, transform lane 1
     - Only products whose low 14 bits are 8190 or 8191 tell the two
       apart, and in 9,000 random channel layers run through the model with
       and without the change no report differed at either shift. The
       directed case holds a rounding layer, one beam
       with two subbands set. After the pre-rotation by r = 2, subband 1
       reaches that multiply as a value with im - re = -705, and 11585 x
       -705 leaves 8191 in the low bits. Subband 7 was chosen with the model
       so that the extra 1 changes the report at shift 5. ``directed``
       catches it with ``report mismatch on directed layer 8``.
   * - ``pursuit``: the gap counter's start condition stuck at 1
     - The counter then restarts in every cycle and ``LOOP_MAX`` reads 1,
       which is still within 1 to 9. The bound of ``LAYER_MAX`` against
       ``LOOP_MAX`` (see Checks in every run) catches it in ``workload``,
       ``status`` and ``engines``.

The last whole runs, ``engine-full-5`` and ``top-full-2``, drew the same
mutants as the runs above and left six survivors. The clock-gate checks of
the second bench (see Clock gates) catch three of them. Sign-off counts
those for its mutant check, but a release counts the main bench alone, and
there the three still survive. The release run (``runs/release.rst``), on
the same draw, counts 29 of 30 and 17 of 20 at the engine and 28 of 30 and
20 of 20 at the top, above the bars of 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - test
   * - ``transform``: the unit's clock gate always enabled (engine)
     - The transform's gated clock then runs while the engine is idle.
       Every run of the second bench fails, in run ``mutants-cg-1`` first
       ``framing`` with ``clock gate
       chcomp_tb.dut.u_engine0.u_transform.u_gate.u_icg runs while its unit
       is idle`` at cycle 102.
   * - ``result``: ``magnitude_busy`` with ``compare_valid`` inverted
       (engine)
     - The flag is then high whenever the magnitude pipeline is empty, so
       the result unit's clock gate never closes. The report itself only
       leaves one cycle earlier, which the specification allows, so the
       bench still checks no exact latency. Run ``mutants-cg-1`` catches it
       in ``framing`` with ``clock gate
       chcomp_tb.dut.u_engine0.u_result.u_gate.u_icg runs while its unit is
       idle``. With this and the transform's gate the engine's count in
       control logic went from 17 to 19 of 20.
   * - ``clock_gate``: the enable of engine 1's transform clock gate stuck
       at 1 (top)
     - Run ``mutants-cg-2`` catches it in ``framing`` with ``clock gate
       chcomp_tb.dut.u_engine1.u_transform.u_gate.u_icg runs while its unit
       is idle``, so the top's count went from 28 to 29 of 30, with 20 of
       20 in control logic.

This survives at the top (run ``mutants-cg-2``, 29 of 30 and 20 of 20):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - survivor
     - state
   * - ``status_bridge``: bit 6 of ``LOOP_MAX`` stuck at 0
     - Weakness. The pass-to-pass gap is 8 cycles in every layer, so no
       input at the ports can make it reach 64.

and at the engine (run ``mutants-cg-1``, 29 of 30 and 19 of 20):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - survivor
     - state
   * - ``transform``: reset value of ``bank_wr_half`` inverted
     - Weakness. The half select matters only with ``bank_wr_en``, which
       resets low and is written in the same cycle as the select, so no
       output changes.
   * - ``engine_control``: the write of buffer 1's shift bit 0 taken on
       every layer load
     - No bench run can show it. Buffer 1's shift is read once, when its
       transform starts. The next layer can load into buffer 0 only after
       buffer 0's previous layer has been sent, and so after that layer's
       pursuit has released the bank. Buffer 1's transform starts at that
       release, or as soon as its own layer has loaded if that is later,
       and its layer always loads first. The overwrite therefore always
       lands after the read. Shifts 5 and 3 also share bit 0. A formal
       check of ``engine_control`` alone does catch it (see below).

Formal check of the shift hand-over
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/formal/shift_check.sby`` checks ``engine_control`` on its own, with
its clock gate and the bench's model of the gate cell, and every other
input free. The only assumption is that ingest loads a layer only into the
buffer that the control reports free. The harness records the shift of the
layer loaded into each buffer and asserts that every transform starts with
the shift of its own buffer's layer. Without the engine's other units, the
pursuit can finish and a buffer can be sent and refilled before the other
buffer's transform has started, which the engine itself never does.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - design
     - result
     - where
   * - RTL as it is
     - pass
     - no failure in 60 steps from reset (bounded)
   * - buffer 1's shift bit 0 written with the loaded shift on every load
     - fail
     - step 13
   * - the same bit written with 0 on loads into buffer 0
     - fail
     - step 13

We could not tell from the mutant's text which value Yosys's mux feeds to
the bit on a load into buffer 0, so both forms were tried on scratch copies
of the RTL. The check is bounded, not a proof: a k-induction at depth 24
did not close, because the gated clock and the free clock input leave
unreachable start states that would need more invariants. The run took
11 minutes on one core. Sign-off does not run it, so the mutant stays a
survivor in sign-off's count.

Sector bounds of the phase code
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fault that moves one of the four sector bounds ``T`` changes only the
phase code of a coefficient whose ``65536 * v / u`` lies between the old
and the new bound. One such fault is ``+ (u <<< 1)`` in place of
``- (u <<< 1)`` in the lower partial sum of the second bound in
``quantizer``, which makes that bound 43794 in place of 43790. At random
angles about 3 in 100,000 coefficients fall between the two (four bands of
4.2e-5 rad in a turn). Counted with the model, none of the 9,856
coefficients that the other layers of the top's cases quantize, at each
case's shifts, does.

The directed case's tenth layer, the phase-bound layer
(``phase_bound_layer`` in ``model/gen_cases.py``), is built for this. It
holds two on-grid paths at delays 37 and 41. They are 4 apart, where the
kernel is zero, so the pursuit takes them apart exactly and the taps are
the chosen integers. Beam 0 of delay 37 is ``c_max = (8000, 0)``. Against a
real ``c_max``, ``z`` has the ratio ``v / u`` of the coefficient itself.
Beams 1 to 4 of delay 37 then hold one coefficient with ``65536 * v - T *
u`` in ``[0, u)`` for each bound in turn, in quadrants I to IV. Beams 1 to
4 of delay 41 hold one with it in ``[-u, 0)``, in quadrants IV to I. Each
lies within 1/65536 of its bound in ``65536 * v / u``, so any change of a
bound by 1 or more moves one of them into the other sector. The generator
fails unless the model's taps are these coefficients and each lies in its
band. The layer does not saturate at either shift.

Results:

* The fault above, on a scratch copy of the RTL, fails ``directed`` with
  ``report mismatch on directed layer 9``. The same copy passed
  ``directed`` with the vectors and bench from before this layer. Both
  were sign-off bench runs with ``directed`` alone.
* In the model (``model/gen_cases.py``'s layer and ``report_from_result``
  with each bound changed in turn), raising or lowering any of the four
  bounds by 1 or by 4 changes the layer's report at shift 5. At shift 3,
  where the taps are four times larger and rounded apart, all of these
  change it but the fourth bound lowered by 1 or by 4. These model results
  were not simulated.
* Weakness: the layer leaves out the exact bound, ``65536 * v = T * u``, so
  it does not tell ``>=`` from ``>`` in the compare. Against a real
  ``c_max`` the first bound needs ``Re c`` to be a multiple of 16384 and the
  second and third a multiple of 32768, beyond a coefficient's range. The
  fourth needs a multiple of 256 and could be met, but is not.

Running the bench
-----------------

Sign-off builds and runs the bench from the files in ``design.json``:

.. code-block:: sh

   signoff run signoff/chcomp.toml --only design,bench --out build/signoff/bench-NAME

For a single run outside sign-off, build ``chcomp_tb`` with Verilator
(``--binary --timing``) from the RTL files, the two SRAM models in
``tb/sram`` and ``tb/chcomp_tb.sv``, and start it from the repository's root
with ``+test=NAME``. ``+cases=DIR`` reads the vectors from another folder,
which is how the bad vectors above were fed in. A random start of the design
and bench (``+verilator+rand+reset+2``) with seeds 1 to 8 passed every run.

Outside sign-off the gate cell needs a model: take ``tb/cells``, and add
``tb/gate_check.sv`` for the clock-gate checkers. With the current bench all
twelve runs pass, with and without the checkers, in Verilator and in the
four-state simulator. The mutant check runs both benches:

.. code-block:: sh

   signoff run signoff/chcomp_engine.toml --only bench,mutants -j 3 --out build/signoff/mutants-NAME

The formal check of the shift hand-over runs with ``make formal-shift``
(about 11 minutes to depth 60). It is not part of CI or of ``make
signoff``.

Release 1.1
-----------

Release 1.1 is built from the patched copy of the RTL and bench
(``eco/stall_counters``), so the bench of release 1.1 is this bench with
``tb.patch`` applied. A monitor counts the stall cycles at the ports itself,
for every edge of ``clk`` that finds the core out of reset by the bench's
model of the reset synchronizer. A read of INGEST_STALLS must lie between
the monitor's count three cycles before the read's setup phase and its
count at completion (two cycles for REPORT_STALLS). When the stream is idle
that window holds one value, so the read must be exact.

The sign-off command takes at most 12 runs, so ``+test=`` takes a list, and
each test after the first starts from a reset of both domains. The three
new tests ride on existing runs:

=================================  ===========================================
run                                what the new test checks
=================================  ===========================================
``backpressure,stalls``            the first layer offered for about 1,500 to
                                   2,000 cycles with ``CTRL.enable`` at 0;
                                   then traffic with 20% ingest gaps,
                                   ``report_ready`` high half the time, one
                                   report stall of 12,000 cycles and more of
                                   300 to 1,800; about 70 reads in traffic
``core_reset_odd,stall_resets``    two core resets in mid-traffic clear both
                                   counters, a read in the first ``pclk``
                                   cycle after each returns 0 at once; two
                                   APB resets keep the counts, and the first
                                   read after each waits for the handshake
``status,revision``                ID 0x43430101, also after an APB reset;
                                   0x034 to 0x040, 0x06C, 0x800 and unaligned
                                   offsets end with ``apb_slverr``; writes to
                                   the counters end with ``apb_slverr`` and
                                   change nothing
=================================  ===========================================

Every run also reads both counters at its end, when they must be exact.
Three checks of release 1.0's runs change with the register map: the
expected ID is 0x43430101, the unmapped read in ``status`` moves from 0x02C
to 0x034, and the APB timing check counts the two new offsets as core
registers.

Faults planted in scratch copies of the 1.1 RTL, each caught: the increment
removed, the count not cleared by a core reset, the ingest stall with
``ingest_ready``'s polarity flipped, 0x02C and 0x030 swapped, the map
extended to 0x034, the revision byte at 0x00, and REPORT_STALLS cleared by
an APB reset. Pipeline stages that a core reset does not clear survived at
first; the held-off report word at the end of a core reset in
``stall_resets`` and the beat offered with ``CTRL.enable`` at 0 in
``revision`` now catch them. A bench with one extra expected report stall
fails (``REPORT_STALLS reads 12558, the ports gave 12559 to 12559``).

The counters' arithmetic has its own formal check, ``make
formal-stall-wrap`` (``eco/stall_counters/formal``, run by the solver
that the bounded check of the shift hand-over uses). It takes the patched
``stall_counter`` with two register stages, as at the ingest port, and with
one, as at the report port, from any starting value, and proves by
induction at depth 8 that each cycle the count steps by the stall seen the
number of stages plus one cycles earlier, modulo 2^32, and that a core
reset clears it; a cover reaches the step from 0xFFFFFFFF to 0. Its
self-test runs two broken counters, one that stops at 0xFFFFFFFF and one
that counts the stall without its stages; both fail the proof. The proof
is of the module: which number of stages ``chcomp`` gives each instance is
checked by the bench and the sign-off equivalence only.

Weaknesses of the 1.1 bench, not mended:

- The status answer is captured about 2 ``pclk`` and 3 ``clk`` cycles
  after the read's setup phase, so a counter that follows the ports by
  any lag up to about 20 cycles stays inside the read window, and the
  latencies of the interface description (three and two cycles) are not
  checked (an ingest counter with one stage instead of two survived).
- The counters reach about 2^15 in the runs, so the wrap at 2^32 is never
  reached in simulation and a stuck upper bit is caught by the bench only
  where it sticks at 1; the formal check above proves the wrap and every
  bit on the RTL, and the sign-off equivalence carries that to the
  netlist.
- The clearing of the ingest stages by a core reset is shown only in
  ``revision``, with ``CTRL.enable`` at 0.

Release 1.2
-----------

Release 1.2 changes no RTL and no bench: it puts the 67 registers of
release 1.1 on scan chain 32 by a scan ECO on the layout. Its sign-off
(``chcomp-eco2``) runs the 1.1 bench, coverage and mutants on the patched
copy of release 1.1, the same gate-level runs on the new netlist, and the
equivalence of the layout with release 1.1's synthesis, where the scan
insertion is an ``[[inserted]]`` change held off by ``scan_en`` at 0. The
new links themselves are shifted by the scan shift check (``make
checks-eco2``), whose self-test cuts chain 32 at a register that the ECO
added, and ``make check-scan`` shows that no register of the top is off a
chain. The weaknesses of the 1.1 bench above stand as they are.

Release 1.3
-----------

Release 1.3 holds the status word through a core reset (Specification,
Configuration crossing). A two-state run always resolves the capture of a
changing word to one side, so the ports never show the mixed word that the
hazard gives, and the test watches the word itself. The patch
``eco/status_hold/tb.patch`` adds two checkers, bound in the bench that
binds checkers (``tb/status_hold_check.sv``), and two runs:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check or run
     - what it holds
   * - status word checker, in ``apb_regs``
     - ``status_data`` never changes while ``status_ack_sync`` is high. It
       watches every change of the word, since the word changes on
       ``clk`` edges.
   * - configuration checker, in ``config_fetch``
     - ``held_enable``, ``held_mask`` and ``held_shift`` are the same at
       the ``clk`` edge before a load, at the loading edge and at the edge
       after it, each with a message of its own.
   * - ``status_sweep`` (with ``framing``)
     - After one one-beat layer, ``rst_n`` falls 0 to 95 ``clk`` edges
       after the setup phase of a LAYERS_IN read, once with a 6-cycle
       reset (shorter than a ``pclk`` cycle) and once with a 100-cycle
       reset, 192 steps, each with a core reset of its own. Each read must
       end with 0 or with the value read before the reset, and both must
       occur (LAYERS_IN is 0 after the reset, so a value from after it is
       0 too).
   * - ``fetch_sweep`` (with ``apb_reset_even``)
     - After writes of SCALE 3 and CTRL 1 and their fetch, MASK is written
       and ``presetn`` falls at ``pclk`` edge -1 to 10 of the fetch that
       the write starts, 12 steps. CTRL, MASK and SCALE must then read
       their defaults, enable 0 must hold layers back, and 8 layers at
       shift 3 must match the vectors.
   * - ``make status-hold-before``
     - The checker run (``+test=fetch_sweep,status_sweep``) in the
       simulator on release 1.2's RTL with this bench must fail, on the
       status word alone, and still reach BENCH PASS.
   * - ``make status-hold-check``
     - The same run on release 1.3's RTL passes with both checkers bound
       and exercised.

In the working tree on 2026-12-23, ``make status-hold-before`` failed as
it must, 68 times, first with::

    ERROR: build/eco/status_hold_before/tb/status_hold_check.sv:23: status_data changed from 0x00000001 to 0x00000000 while status_ack_sync is high

and ``make status-hold-check`` passed with ``crossing checkers: 1 on the
status word over 392 answers, 1 on the configuration copy over 239
loads``. In the sweep on release 1.3, 31 reads ended with 0 and 161 with
the value before the reset, and on release 1.2, 94 and 98. The main bench
passes on release 1.2's RTL as well, as it must, and the configuration
checker passes on both. A variant of the RTL that loads the copy on the
raw acknowledge (``load = fetch_req & fetch_ack``) fails the
configuration checker (``held_shift changed from 5 to 3 in the clk cycles
around a load``).

Weaknesses of these tests:

- The port-level checks of the sweep cannot see a mixed word, and pass on
  release 1.2. Only the checkers catch the hazard, and they run in the
  bench that binds checkers, which does not count at a release.
- The mutant check flattens the design, so the checkers find no
  ``apb_regs`` or ``config_fetch`` there and print ``none bound``.
- The configuration argument rests on the clock ratio: ``fetch_sweep``
  with the core clock at 3.0 ns fails the configuration checker
  (``held_enable changed from 1 to 0 in the clk cycles around a load``).
  It passes at 2.5 ns and at 0.9042 ns. The specification states the
  ratio that the design needs.
- ``restart()`` pulls ``rst_n`` low while ``test_mode`` is still 1 after
  ``core_reset_even``, so a test placed after ``core_reset_even`` in one
  run fails with ``ingest_ready is high while the core is in reset``.
  ``status_sweep`` is therefore paired with ``framing``. The bench is
  left as it is.
- ``status_sweep`` reads LAYERS_IN, which stays 0 after a reset until the
  next layer, so a read that the core answers after a short reset reads 0
  there. The sweep therefore does not show a value from after the reset,
  which the interface allows (Interface, Where requests meet), nor a read
  that takes one where it should end with 0 (design review, H1). A sweep
  over STATUS was not kept, because 0x1 from after the reset is also what
  a mix of 0x3 and 0 gives at the ports.
- The case that the request of a read drops unanswered and the core
  answers it late, after ``releasing`` has ended, is not shown: at the
  specified clocks the late acknowledge falls in time, and no failing case
  was found.
