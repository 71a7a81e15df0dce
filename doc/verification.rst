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
a fetched configuration to reach dispatch, which is about ten times the
four-phase handshake and covers at least three layer boundaries under load.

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
kept layers is clean.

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
       period at most 4,250 cycles; prints the figures.
     - R10, cycle budget
   * - ``directed``
     - The eight directed layers at shift 5, then all eight again at
       shift 3.
     - On the vectors: the path's first tap is delay 37 and taps 2 to 8
       have amplitude 0 on every beam; the tie's first tap is delay 1; the
       zero layer is all zero; the sat layer (shift 5) and the two-path
       layer (shift 3) set the saturation flag; the repeat layer picks a
       delay twice; the two edge layers, whose transform reaches exactly
       -32767 at delay 2 and -32768 at delay 0, set the flag at shift 3
       only. Counters.
     - R1, R11, S1, S2, all-zero layer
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
       the reset and in the first cycle after it.
     - Layers started before the reset may be lost, nothing else; later
       layers report at shift 3 with no new write; ``CTRL`` and ``SCALE``
       keep their values; counters count from the reset; ``STATUS`` is 1.
     - R3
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
       ``LOOP_MAX`` and ``LAYER_MAX``; a read that begins together with a core
       reset ends with 0; counters count again from 0 after the reset.
     - Interface, Registers and Where requests meet
   * - ``engines``
     - One workload layer through each engine alone (``MASK`` 0x01, 0x02,
       and so on), with a core reset before each so that the maxima start
       from 0.
     - Counters after each; ``LOOP_MAX`` 1 to 9 and ``LAYER_MAX`` at most
       4,250 for every engine, and the same values from all eight, since
       the engines are identical and each starts idle.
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
the workload. ``latency_cycles`` is the largest time from a layer's last
beat to its first report word over the same reports. The values below come
from sign-off's bench check (``signoff run signoff/chcomp.toml -j 2 --only
design,bench``, out ``build/signoff/bench-final``), whose figures line read
``bench_layer_cycles=4181 bench_report_interval_cycles=522.62
bench_loop_cycles=8 bench_latency_cycles=8099``.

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
   * - ``latency_cycles``, max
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

In the same sign-off run the twelve runs took 8.7 s of simulation together
(``rtl_simulation_s``), and the bench check took 75 s with its build on two
cores. Per run, in seconds of CPU from the run logs:

===================  =========
run                  CPU (s)
===================  =========
``workload``         0.60
``directed``         0.42
``framing``          0.33
``mask``             1.46
``scale``            0.57
``backpressure``     1.06
``core_reset_even``  0.71
``core_reset_odd``   0.50
``apb_reset_even``   0.61
``apb_reset_odd``    0.65
``status``           0.70
``engines``          1.10
===================  =========

Seen to fail
------------

Each kind of check was seen to fail once on a bad input. The bad inputs were
scratch copies outside the repository: vectors with one value changed, and
copies of the RTL with one line changed. None of them is kept.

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

Mutants
-------

Sign-off's mutant check (run ``mutants-top-1``, 9.5 minutes) caught 27 of
30 mutants over all modules and 20 of 20 in control logic, against bars of
26 and 14. Each survivor was followed up, and with the edge layers run
``mutants-top-2`` caught 28 of 30 and 20 of 20:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - survivor
     - answer
   * - ``scale_saturate``: the lower clip bound -32768 changed to -32766,
       in transform lane 1 of engine 6
     - Only a transform output of exactly -32768 or -32767 tells the two
       apart. The directed case now ends with two edge layers, full-scale
       tones whose real part at shift 5 is exactly -32767 at delay 2
       (lane 1) and -32768 at delay 0 (lane 0), without saturating. The
       first of them is the seventh directed layer, so it reaches engine 6,
       where the mutant sets the saturation flag.
   * - ``status_bridge``: bit 6 of ``LOOP_MAX`` stuck at 0
     - Listed as a weakness. The pass-to-pass gap is 8 cycles in every
       layer and pursuit never stalls inside a layer, so no input at the
       ports can make the gap reach 64. The bench checks ``LOOP_MAX``
       between 1 and 9.
   * - ``clock_gate``: the enable of one transform clock gate stuck at 1
     - Listed as a weakness. A gate that never closes changes power, not
       function, so no test at the ports can see it. The proof that would
       set it aside did not finish on the whole design.

At the engine's level the check draws its mutants from the engine's
modules alone and tests every copy through the same twelve runs. Run
``mutants-engine-1`` caught 28 of 30 and 16 of 20 in control logic
(bars 26 and 14). An earlier run with the workload alone
(``engine-full-1``) caught only 25 of 30, which is why the engine's
configuration now lists all twelve runs. The survivors are open:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - survivor
     - state
   * - ``transform``: reset value of ``bank_wr_half`` inverted
     - Weakness: the half select matters only with ``bank_wr_en``, which
       resets low, so no output changes.
   * - ``fft_stage``: rounding constant 8192 changed to 8194 in the
       constant multiply of stage 2
     - Open: only products whose low 14 bits are 8190 or 8191 tell the two
       apart, about 1 in 8,000. A layer searched with the model's stage
       trace to hit that case is the better test still to be written.
   * - ``engine_control``: the write of a buffer's shift always taken
     - Open: needs a shift change between the ingest of two layers into
       one engine while the other buffer is still in use.
   * - ``transform``: the unit's clock gate always enabled
     - Weakness: power only.
   * - ``result``: ``magnitude_busy`` with ``compare_valid`` inverted
     - Open: the busy flag only delays the result unit; a run with results
       arriving back to back at the c_max search would show it.
   * - ``pursuit``: the gap counter's start condition stuck at 1
     - Open: ``LOOP_MAX`` is checked between 1 and 9, and the stuck
       condition still gives a gap within that range; the ``engines`` run
       should check the exact gap of 8.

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
