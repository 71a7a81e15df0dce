Reference model
===============

The reference model repeats the arithmetic of the channel compressor bit for
bit, so every bench can compare the RTL against it word by word. It is plain
Python with integer arithmetic only (``model/chcomp_model.py``), and
``model/gen_cases.py`` writes from it every test vector that the benches
read. ``model/float_check.py`` holds the model against a floating-point DFT
and pursuit, which is how we know that the fixed-point steps of the
specification do what the design intends, and ``model/check_cases.py``
checks the vector files on their own.

The model and the generator need Python 3.11 and nothing else. The two
checks also need numpy. Scripts that use the model add ``model/`` to ``sys.path`` and
import ``chcomp_model``, which works from any directory.

How the model follows the specification
---------------------------------------

Each step of the specification is one function, named after the step.

=================================  =========================================
specification                      model
=================================  =========================================
Data (beat and sample packing)     ``layer_from_beats``, ``beats_from_layer``
Transform, steps 1 and 2           ``transform``, ``fft32``,
                                   ``transform_trace`` (every stage)
Transform, step 3                  ``scale_component``
Pursuit                            ``pursuit``, ``subtract``, ``pick``
Strongest coefficient              ``strongest``
Quantizer                          ``quantize``, ``amplitude_code``,
                                   ``phase_code``
Engine result                      ``engine_result``
Report                             ``report_from_result``
Framing                            ``frame``
Engine structure (bank words)      ``bank_words``
=================================  =========================================

``run_engine(beats, shift)`` runs one layer through an engine and returns the
transform output, the residuals of passes 2 to 7, the taps, the saturation
flag and the 34 result words. ``run_top(beats, shift)`` frames an ingest
stream and returns the 8 report words of every framed layer, computed from
the engine result as the top does it.

The ROM contents come from the same module, so the RTL generators and the
model cannot disagree on a constant: ``twiddle(k, n)``, ``kernel(delta)``,
``AMP_THRESHOLDS`` and ``PHASE_THRESHOLDS``. ``rnd_half_away`` rounds half
away from zero (Python's ``round`` rounds halves to even and is not used).
The transform asserts that no intermediate value leaves 22 signed bits.

Rules the model settles
~~~~~~~~~~~~~~~~~~~~~~~

The specification leaves a few points open. The model takes these readings,
and the vectors depend on them.

* A component sets a saturation flag only when it lies outside -32768 to
  32767 before clamping. A result of exactly 32767 or -32768 does not.
* The pursuit flag is taken over every delay and beam of passes 2 to 8,
  including pass 8, whose residual is never written.
* The strongest index goes out MSB first, so word 0 carries ``tap[2]`` and
  word 5 carries ``beam[0]``.
* A phase code with ``Re z = 0`` and ``Im z`` nonzero counts all four
  thresholds (``q = 4``), which gives code 4 or 12.
* Beats that end the stream before a layer is complete (fewer than 64 and no
  ``ingest_last``) are not a layer. The top keeps them and waits.
* Layer cycles and the longest gap (bits [62:39] of result word 0) depend on
  timing, so the model writes 0 there. Benches must mask these bits.

Test vectors
------------

Every file under ``tests/cases/`` is written by ``model/gen_cases.py`` with
fixed seeds, and is committed beside it. The files are hex text for
``$readmemh``, one value per line, lowercase, with no comments. All vectors
together take about 0.9 MB.

Engine cases
~~~~~~~~~~~~

An engine case ``NAME`` feeds whole layers straight into one engine. Its
files hold one record per layer, in layer order.

===========================  ============  ====================================
file                         lines/layer   line content
===========================  ============  ====================================
``engine_NAME.beats.hex``    64            32 digits, ``ing_data[127:0]`` of
                                           each beat in order
``engine_NAME.shift.hex``    1             1 digit, the shift of the layer
``engine_NAME.bank.hex``     256           32 digits, the transform's bank
                                           word ``{H[63:0], L[63:0]}`` at
                                           address 0 to 255
``engine_NAME.resid.hex``    1,536         the bank word written by pass 2 at
                                           address 0 to 255, then pass 3, and
                                           so on to pass 7
``engine_NAME.taps.hex``     8             2 digits of delay, then 64 digits
                                           of coefficients, beam ``b`` in bits
                                           [32b+31:32b] (beam 7 leftmost)
``engine_NAME.res.hex``      34            16 digits, the result words, with
                                           bits [62:39] of word 0 at 0
``engine_NAME.sat.hex``      1             1 digit, the saturation flag
``engine_NAME.tsat.hex``     1             1 digit, the transform's part of
                                           the flag
``engine_NAME.psat.hex``     1             1 digit, the pursuit's part of
                                           the flag
===========================  ============  ====================================

The saturation flag is the OR of the other two. A transform bench compares
its flag with ``tsat`` and a pursuit bench with ``psat``, because in the
twopath case only the pursuit saturates.

The bank address is ``{m[4:0], r[0], b[1:0]}``. A half word holds ``X[d, b]``
in bits [63:32] and ``X[d + 2, b]`` in bits [31:0], with ``d = 4m + r``, and
the H half holds beam ``b + 4``. For example, address 13 (``m`` 1, ``r`` 1,
``b`` 1) holds ``{X[5,5], X[7,5], X[5,1], X[7,1]}`` from left to right.

=========  =====  ==========================================================
case       shift  content and what the generator asserts
=========  =====  ==========================================================
random     5      4 channels of 2 to 5 paths at random delays below 48, with
                  per-beam gains and a little noise; no saturation
path       5      one path at delay 37 on every beam, gains 9,000 to 24,750;
                  tap 1 at 37, the residual there zero after pass 2, taps 2
                  to 8 at rounding level
tie        5      paths at delays 1 and 2 phased to add up, so that delays 1
                  and 2 have exactly equal energy and no other delay has as
                  much; tap 1 is delay 1, although delay 2 finishes first
zero       5      all-zero layer; every result word is 0
sat        0      every sample on a corner of the range, in the quadrant of
                  a tone at delay 37; the transform saturates
twopath    3      paths at delays 0 and 6 of gain 9,500, phased so that each
                  lowers the other's peak (largest component 29,907); the
                  transform does not saturate, the subtraction of pass 2
                  does and the flag is set
repeat     5      the same two paths at gain 6,000; taps at delays 0, 6, 0,
                  6, 0, 6, 0, 3, no saturation
=========  =====  ==========================================================

The twopath case runs at shift 3 because two paths that fit in 16-bit samples
cannot reach peaks near 30,000 at shift 5. At shift 5 an output is the mean
of its 32 rotated samples. Two equal paths add up to twice their gain
somewhere in the layer, so the gain is at most 32767 / sqrt(2), about 23,200,
and each peak, lowered to 0.79 of the gain by the other path, stays below
18,300. The tie layer comes from a seeded search over noise patterns, and
``TIE_SEED`` in the generator records the first seed that ties.

Top-level cases
~~~~~~~~~~~~~~~

A top-level case ``NAME`` is an ingest stream with the reports that the top
must send for it.

===================  =========================================================
file                 line content
===================  =========================================================
``NAME.in.hex``      one line per ingest beat, 33 digits: ``ingest_last``,
                     then ``ingest_data[127:0]``
``NAME.sK.out.hex``  8 lines per framed layer, 16 digits of ``report_data``,
                     every layer computed with shift ``K``
``NAME.layers.hex``  one line per framed layer, 5 digits: the index of the
                     layer's first beat in ``NAME.in.hex`` (4 digits), then
                     the malformed flag
===================  =========================================================

==========  =====  =========  ================================================
case        beats  shifts     content
==========  =====  =========  ================================================
workload    2,048  5          32 random channels, well-formed
directed    640    5, 3       the path, tie, zero, sat, twopath, repeat,
                              two edge layers, the rounding layer and the
                              phase-bound layer in this order, well-formed
framing     332    5          8 framed layers, see below
scale       1,024  5, 3       16 random channels at a wider range of levels
                              (3 report saturation in scale.s3.out.hex)
random      4,096  5          64 random channels, well-formed
==========  =====  =========  ================================================

The framing stream sends a good layer, 10 beats with ``ingest_last`` on the
tenth, a good layer, 65 beats with ``ingest_last`` only on the 65th, a good
layer, a single beat with ``ingest_last``, and a good layer. The top frames
this as 8 layers with malformed flags 0, 1, 0, 1, 1, 0, 1, 0. The short
layers are zero-filled. ``directed.s3.out.hex`` is there because the twopath
layer only saturates the pursuit at shift 3. At shift 5 the sat layer still
sets the flag, through the transform. The two edge layers are full-scale tones at delays 2 and 0 whose real part
at shift 5 is exactly -32767 and -32768, the edge of the range, with the
flag clear; at shift 3 both saturate. The rounding layer is beam 0 alone
with subbands 1 and 7 set, so that the constant multiply of stage 2 in
transform lane 1 gets a product whose low 14 bits are 8191, one below a
rounding half, and the result of that rounding shows in the report at
shift 5. The phase-bound layer holds paths at delays 37 and 41 with a real
``c_max`` and, in beams 1 to 4, one coefficient just above and one just
below each of the four sector bounds of the phase code, within 1/65536 in
``65536 * v / u`` (see Verification, Sector bounds of the phase code).

Running the model
-----------------

=================================================  =========  ==============
command                                            run time   result
=================================================  =========  ==============
``python3 model/chcomp_model.py --self-test``      0.4 s      35 checks pass
``python3 model/gen_cases.py``                     8 s        80 files
``python3 model/gen_cases.py --check``             7 s        80 files match
``python3 model/check_cases.py``                   2 s        12 cases pass
``python3 model/float_check.py``                   0.9 s      all checks pass
``python3 model/float_check.py --negative``        0.9 s      exits 1
=================================================  =========  ==============

``gen_cases.py --check`` generates a fresh copy in a temporary directory and
exits 1 when any file under ``tests/cases/`` differs, is missing or is not
generated. Any change to the model must be followed by a regeneration.

The generator also stops when a directed layer no longer does its job. For
the phase-bound layer it stops unless the model's first two taps are the
chosen coefficients at delays 37 and 41, ``c_max`` is tap 0 beam 0, each
test coefficient lies in its band, and neither shift saturates. Run on a
copy of the model's taps, a coefficient with ``Im`` raised by 1 made it
stop with "the first two taps are not the designed coefficients at delays
37 and 41", and the same coefficient taken as the design made it stop with
"beam 2 at delay 37 is not within 1/65536 above sector bound 2".

``check_cases.py`` reads the vector files with its own decoder and checks
them against each other without the model. It checks the digit count of
every line and the line count of every file, the bank against a float DFT of
the beats (within ``1 + 48 / 2^shift`` LSB where no component is near the
limits), each tap against the first maximum of the residual it came from,
the zero left at each chosen delay, the result words against the taps, the
framing of every ingest stream against its layer list, and the side bits and
codes of the strongest coefficient in every report. A missing file, a line
of the wrong width, a beam order turned around in a taps line and a wrong
malformed flag were each seen to fail it.

Floating-point check
--------------------

``float_check.py`` runs the path layer and the repeat layer (two paths at
delays 0 and 6, gain 6,000) through the model and through a
floating-point version of the same algorithm (numpy's matrix DFT divided by
``2^shift``, a float kernel and the same greedy pursuit). The figures below
are from ``python3 model/float_check.py``.

=============================================  ============  ============
figure                                         path at 37    paths at 0, 6
=============================================  ============  ============
largest transform error, component (LSB)       0.97          0.66
largest error of agreeing taps (LSB)           0.52          0.52
delays, model                                  37, 118, ...  0, 6, 0, 6,
                                                             0, 6, 0, 3
delays, floating point                         37, 14, ...   0, 6, 0, 6,
                                                             0, 6, 0, 6
largest coefficient of taps 2 to 8 (LSB)       4.00 (float   not checked
                                               0.18)
=============================================  ============  ============

For the single path, tap 1 is at delay 37 in both. The model's later taps
carry at most 4 LSB against a smallest tap-1 coefficient of 9,000, and their
delays differ from the floating-point ones because both pick among noise.
The check fails when the transform error exceeds 3 LSB, a tap-1 coefficient
differs by more than 4 LSB or a later tap exceeds 8 LSB.

The two-path case shows how greedy pursuit handles paths that are not
orthogonal. Neither pass removes a path completely, so the pursuit alternates
between delays 0 and 6, and the model and the float version agree on the
first 7 taps. The receiver adds the coefficients reported for each delay, and
for beam 0 these sums come to -880-5936j at delay 0 and 6000+0j at delay 6,
against path gains of -880-5935j and 6000+0j.

With ``--negative`` the kernel is replaced by its conjugate, which is the
kernel of the wrong sign. The single path then gives taps at 37, 35, 39, 37,
38, 36, 34, 38 with coefficient magnitudes up to 36,417, the pursuit saturates,
and the two-path delays agree with the float version on the first tap only.
Three checks fail and the script exits 1.
