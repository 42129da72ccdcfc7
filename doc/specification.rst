Strait-BRF specification
========================

Strait-BRF registers the bands of a push-broom hyperspectral sensor. Each
sensor frame is one scene line of up to 1024 spatial pixels by 128 bands of
12 bits, read out band by band. The chip corrects keystone (a spatial shift
that varies with band and position) and smile (a spectral shift that varies
with position) by bilinear resampling, bins the bands in pairs and sends 64
bands out. A correlator measures keystone and smile from the image itself,
and a refit stage updates the correction polynomials, so the correction
follows the optics as they drift.

The chip is built in IHP SG13G2 as one flat level, ``strait_brf``, which holds
the pad ring and the core ``brf_core``. The core clock ``clk`` runs at
133.33 MHz (7.5 ns).

The RTL is frozen. A change to it from now on needs a reason from a report,
a review finding or a failing test, and is recorded with that reason.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Receiver
     - ``brf_rx``
     - ``sens_clk``, ``clk``
     - Captures two pixels per ``sens_clk``, crosses them through an
       asynchronous FIFO and writes one word per cycle into the band store
   * - Band store
     - ``brf_store``
     - ``clk``
     - Ten 256x32 strips holding the band lines in one ring, the queue of
       waiting frames, the pair schedule, four read streams and the
       correlator's read port
   * - Warp evaluator
     - ``brf_warp``
     - ``clk``
     - Owns the coefficient SRAM and steps both lanes' source positions
   * - Interpolator lanes
     - ``brf_lane`` (two)
     - ``clk``
     - Bilinear interpolation, one output pixel per lane per cycle
   * - Binner
     - ``brf_binner``
     - ``clk``
     - Averages bands 2k and 2k+1
   * - Output port
     - ``brf_tx``
     - ``clk_div2``
     - Two binned pixels per ``clk_div2`` cycle, forwarded ``out_clk``
   * - Correlator
     - ``brf_corr``
     - ``clk``
     - 64-point transforms, cross-power spectrum, peak, column sampling
   * - Refit
     - ``brf_refit``
     - ``clk``
     - Least-squares map, smoothing, coefficient write-back
   * - Control
     - ``brf_spi``, ``brf_regs``
     - ``spi_sclk``, ``clk``
     - SPI mode-0 slave and register file
   * - Memory BIST
     - ``brf_bist``, ``brf_bist_collar``
     - ``clk``
     - March tests on all 13 SRAMs through their BIST ports
   * - Clocks and resets
     - ``brf_clkrst``
     - all
     - Divider, forwarded clock, test clock multiplexers, reset
       synchronizers

The sizing parameter ``BUTTERFLIES`` in ``brf_pkg`` sets the number of
radix-2 butterflies in the correlator.

Planned size
~~~~~~~~~~~~

The planned size is about 62,600 logic cells, as the first synthesis counted
them at ``BUTTERFLIES`` = 1, the smallest setting. The count leaves out the
buffers that synthesis inserts and the flow removes before placement, and it
includes 8,400 flops, 35 clock gates, 13 SRAMs and 82 pads. Placement, the
clock tree and repair add buffers on top of it. A hierarchical synthesis of
the same RTL keeps every module whole and merges less, so its total of 71,382
is higher, but it shows how the cells divide between the units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells, hierarchical synthesis
   * - Correlator
     - 37,213
   * - Two lanes
     - 9,200
   * - Refit
     - 6,851
   * - Band store with its four streams
     - 6,848
   * - Warp evaluator
     - 3,458
   * - Receiver with its FIFO
     - 3,071
   * - Registers, SPI, BIST, collars and output port
     - about 4,700

Frame geometry
--------------

The line length ``L`` (register ``LINE_LENGTH``, even, 64 to 1024) and the band
count ``NB`` (register ``BAND_COUNT``, even, 8 to 128) are latched by the
receiver when a frame starts, and hold for the whole frame. Pixel ``x`` of
band ``b`` is written ``P(b, x)``. A band line holds ``L/2`` words, and word
``w`` holds pixels ``2w`` (bits 11:0) and ``2w+1`` (bits 23:12).

Receiver
--------

The sensor presents one pixel pair on ``sens_pix`` at each rising edge of
``sens_clk`` while ``sens_valid`` is high. Bits 11:0 are pixel ``2w`` and bits
23:12 pixel ``2w+1``. ``sens_sof`` is high with the first pair of a frame.
Pairs run in band order, pixel order within a band, with no gap between bands.
``sens_valid`` may be low between pairs of a frame.

Capture registers on ``sens_clk`` feed an asynchronous FIFO of 16 entries (24
data bits and the start flag). The core side takes at most one pair per
``clk`` cycle and writes it into the store in the same order.

Framing rules:

* While a reset that affects the receiver or the pipeline is held
  (``rst_n``, ``rx_reset``, ``pipe_reset``), and after it ends until a pair with
  ``sens_sof``, every pair is dropped. Each pair dropped while the receiver
  itself is out of reset increments ``DROP_COUNT``.
* A pair with ``sens_sof`` starts a new frame. If the previous frame had not
  received all ``L*NB/2`` pairs, that frame is abandoned and ``FRAME_ERRORS``
  increments. The pipeline stops the abandoned frame's output within the
  binned band in progress, so the output stream can end a frame early, and
  restarts with the new frame. A frame cut by a reset is not counted.
* Pairs after a frame's last pair and before the next ``sens_sof`` are dropped
  and counted in ``DROP_COUNT``.
* ``FRAME_COUNT`` counts frames started since the last pipeline reset. The
  first frame after a reset is frame 0.
* ``FRAME_CYCLES`` holds, for the last complete frame, the number of core
  cycles from the store write of the frame's first word to the store write of
  its last word, inclusive.

Band store
----------

The ten strips form one ring of 2,560 words. Ring word ``a`` is held in
strip ``a mod 10`` at strip address ``a / 10``, and bits 31:24 are written as
zero. The receiver writes each frame's band lines one after another, from
where the previous frame ended. Line ``n`` of a frame starts at ring word
``base + n * P``, where the pitch ``P = 10 * q + 2`` with
``q = ceil((L/2 - 2) / 10)`` is the shortest length of at least ``L/2`` words
that leaves 2 when divided by 10 (``P`` is 512 at ``L = 1024`` and 32 at
``L = 64``). A pipeline reset starts the write at ring word 0.

Binned pair ``k`` (bands ``2k`` and ``2k+1``) needs band lines ``2k-1`` to
``2k+2``, where a band below 0 is replaced by band 0 and a band above
``NB-1`` by band ``NB-1``. Pair ``k`` starts when band ``min(2k+2, NB-1)`` is
complete and pair ``k-1`` has read its last word. Its four lines are
streamed in pixel order into a register window per line, at half a word per
cycle each. Because the lines start two strips apart, the four streams of a
pair want four different strips in any cycle in which they are in step.
Each strip serves the write first, then the streams in line order, then the
correlator. The write takes one strip in two consecutive cycles only when a
line ends nine words short of its pitch, so a stream read that it displaces
is served within two cycles, inside the window's lead of two words. The
write always trails the oldest word that a pair still has to read (see
Budgets, Band store).

A frame that starts while the pairs still read an earlier frame waits in a
queue of eight frames, which holds each frame's base, ``L`` and ``NB``. Its
pairs start after the last pair of the frame before it. An early
``sens_sof`` that abandons a waiting frame replaces it in the queue with the
new frame, so nothing of the abandoned frame is output. An early
``sens_sof`` that abandons the frame whose pairs run stops that frame's pair
and its four streams in the cycle that the new frame is adopted.

Warp evaluator
--------------

Coefficient formats
~~~~~~~~~~~~~~~~~~~

The coefficient SRAM holds, for band ``b``, the keystone polynomial at word
``2b`` and the smile polynomial at word ``2b+1``. Each word holds one
polynomial in forward-difference form:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
     - Meaning
   * - 63:44
     - ``c0``
     - signed, 20 bits, 16 fraction bits
     - offset at pixel 0
   * - 43:22
     - ``c1``
     - signed, 22 bits, 26 fraction bits
     - first difference at pixel 0
   * - 21:0
     - ``c2``
     - signed, 22 bits, 36 fraction bits
     - second difference

Keystone offsets are in pixels and smile offsets in bands.

Stepping
~~~~~~~~

At the start of pair ``k`` the evaluator reads the four words of bands ``2k``
(lane 0) and ``2k+1`` (lane 1). For each polynomial it keeps an offset
register ``v`` (24 bits, 20 fraction bits) and a difference register ``d``
(32 bits, 36 fraction bits), both two's complement and wrapping:

* at pixel 0, ``v = c0 << 4`` and ``d = c1 << 10``;
* from pixel ``x`` to ``x+1``, ``v = v + (d >>> 16)`` and ``d = d + c2``.

The step of ``v`` is one 24-bit add and one select, and it is a single-cycle
register-to-register path, because the next step needs its result.

Source positions
~~~~~~~~~~~~~~~~

For output pixel ``x`` of band ``b``, with keystone offset ``vk`` and smile
offset ``vs``:

* ``kc = clamp(vk, -4*2^20, 4*2^20 - 1)``, ``xi = x + (kc >>> 20)``,
  ``fx = kc[19:12]``;
* ``x0 = clamp(xi, 0, L-1)``, ``x1 = clamp(xi + 1, 0, L-1)``;
* ``sc = clamp(vs, -2^19, 2^19 - 1)``, ``bi = b + (sc >>> 20)``,
  ``fy = sc[19:12]``;
* ``b0 = clamp(bi, 0, NB-1)``, ``b1 = clamp(bi + 1, 0, NB-1)``.

The clamps keep every source pixel within ``x-4`` to ``x+5`` and every source
line within ``b-1`` to ``b+1``, which is what the store's windows hold.

Lanes and binner
----------------

Lane 0 computes band ``2k`` and lane 1 band ``2k+1`` for the same ``x`` in the
same cycle. With ``p00 = P(b0, x0)``, ``p01 = P(b0, x1)``, ``p10 = P(b1, x0)``,
``p11 = P(b1, x1)``:

* ``h0 = p00*(256-fx) + p01*fx`` and ``h1 = p10*(256-fx) + p11*fx``;
* ``q = (h0*(256-fy) + h1*fy + 2^15) >> 16``, a 12-bit result.

The binner forms ``(q0 + q1 + 1) >> 1`` from the two lanes, one binned pixel
per core cycle.

In its first stage each lane picks line ``b0`` from two of its three windows
(``sel_b0``) and line ``b1`` likewise (``sel_b1``), and then the 12-bit pixels
at the window positions of ``x0`` and ``x1`` from each line. The evaluator
registers these window positions once for every line of every lane, so each
lane has two copies, loaded with the same value in the same cycle. Each line's
select reads its own copy, which can then be placed beside that select. With
one register per lane, each position bit drove up to 195 gates spread over
both lines, and the register was placed at one edge of that spread, up to
1,650 um from its farthest gate. The copies carry the ``keep`` attribute,
because synthesis would otherwise merge them into one register. The lanes'
cycle timing is the same as with one register.

Output port
-----------

``brf_tx`` sends two binned pixels per ``clk_div2`` cycle: ``out_pix[11:0]`` is
pixel ``2w`` and ``out_pix[23:12]`` pixel ``2w+1`` of binned band ``k``, in the
order ``k = 0 .. NB/2-1``, ``w = 0 .. L/2-1``. ``out_valid`` is high with each
word and ``out_sof`` with the first word of binned band 0. ``out_clk`` is a
half-rate clock from a register on the falling edge of ``clk``; it rises
11.25 ns after the rising ``clk`` edge that launches the data, so the
receiver samples each word on the rising edge of ``out_clk``. Every change of
``out_pix``, ``out_valid`` and ``out_sof`` is launched by a rising
``clk_div2`` edge, a stop by ``pipe_reset`` too. Only ``rst_n`` clears the
output registers asynchronously.

Correlator
----------

Band selection
~~~~~~~~~~~~~~

The correlator measures, in frame ``f``, every band ``b < NB`` with
``b mod S = f mod S``, where ``S`` is ``REFIT_STRIDE`` (1 to 15, reset 5).
With ``S = 5`` and 128 bands that is 26 bands in frames with ``f mod 5`` of
0, 1 or 2, and 25 in the others, and every band is measured once in five
consecutive frames. Software sets ``S`` to at least ``ceil(5120 / L)``. The
reference band (``REF_BAND``, 0 or 1) is transformed in every frame. Refit
runs only while ``REFIT_ENABLE`` is set and ``L`` is at least 768
(``REFIT_MIN_LENGTH``); below that no column set is sampled, no band is
measured and no smile fit is committed, and only a column set sampled in the
frame before is still measured.

The correlator must finish each selected band before the next selected band
completes. When a selected band completes and its windows cannot be copied
because the previous band still holds the copy area, the band is skipped and
``STATUS.corr_overrun`` is set. When band ``REF_BAND+3`` completes before the
reference task has started, no band of the frame is measured and
``STATUS.corr_overrun`` is set. Within the stated limits of ``L`` and ``S``
neither happens, although at ``L = 768`` the reference band's last window
pair is loaded only shortly before its line is overwritten when the previous
frame's last band was measured first. This margin rests on timing alone, and so
does the rule that new coefficients are first used in the next frame (the
warp reads a band's words at least 443 cycles before refit can write them,
with one butterfly). An abandoned frame holds the engine no longer than the
phase in progress when the next frame starts (see Write-back), so the frame
after it is measured as any other.

Windows and columns
~~~~~~~~~~~~~~~~~~~

Window ``i`` (0 to 5) of a band holds the 64 pixels from
``x0_i = (2i+1)*uw - 32``, where ``uw = (L * 2731) >> 15``. Column ``c`` (0 to
4) is at ``xc_c = (2c+1)*uc``, where ``uc = (L * 3277) >> 15``.

A measured band's six windows are copied into the workspace when the band is
complete, before its line is overwritten. The reference band's windows are
read from the store when it is complete.

Column samples are taken from the receiver's write stream in sampled frames
(``f`` even): sample ``j`` of column ``c`` is
``(P(2j, xc_c) + P(2j+1, xc_c) + 1) >> 1`` for ``j < NB/2``, and 2048 for
``NB/2 <= j < 64``. In odd frames the column set is frozen while the
correlator reads it.

The column sampler registers the receiver's write stream (``wr_valid``,
``wr_data``, ``wr_word``, ``wr_band``) as it arrives, with no logic in front
of the register, and compares, selects and averages from that register in
the next cycle. It keeps each column's pixel of the even band, and at column
4 of each odd band it requests workspace word ``112 + j``, which it gets in
the first cycle that the engine leaves the workspace port free, ahead of the
window copy. The frame's sampling flag and the column positions are not
delayed with the stream, because they settle four cycles after a frame starts
and the first column lies at least 38 words into the line.

Sample scaling
~~~~~~~~~~~~~~

A 12-bit pixel ``p`` enters a transform as the 16-bit signed value
``(p - 2048) << 3``.

Transform
~~~~~~~~~

Samples are complex, with 16-bit signed real and imaginary parts. A 64-point
transform is radix-2 decimation in frequency, in place, in six stages. Stage
``t`` (0 to 5) pairs element ``a = z[g*2h + j]`` with ``b = z[g*2h + j + h]``,
where ``h = 32 >> t``, and uses twiddle index ``j << t``. Each butterfly
computes, with ``>>>`` an arithmetic shift:

* ``a' = ((ar + br + 1) >>> 1, (ai + bi + 1) >>> 1)``;
* ``dr = ar - br``, ``di = ai - bi``;
* ``b' = ((dr*wr - di*wi + 2^14) >>> 15, (dr*wi + di*wr + 2^14) >>> 15)``.

The forward twiddle ``m`` (0 to 31) is ``wr = round(16384*cos(2*pi*m/64))``,
``wi = round(-16384*sin(2*pi*m/64))``, rounded to nearest. The inverse
transform uses ``-wi``. Each stage halves the values, so the output is the
transform divided by 64, in bit-reversed order. With inputs within
``±16384*sqrt(2)`` no stage overflows, so there is no saturation.

Two real sequences ``a`` and ``b`` share one transform as ``z = a + j*b``.
With ``Z`` the result in natural order, for ``k = 1 .. 31``:

* ``Xa[k] = ((Zr[k] + Zr[64-k] + 1) >>> 1, (Zi[k] - Zi[64-k] + 1) >>> 1)``;
* ``Xb[k] = ((Zi[k] + Zi[64-k] + 1) >>> 1, (Zr[64-k] - Zr[k] + 1) >>> 1)``.

Bins 0 and 32 are not used.

Reference spectra
~~~~~~~~~~~~~~~~~

The reference band's windows are transformed in the pairs (0, 1), (2, 3) and
(4, 5), and ``Xa``, ``Xb`` are stored as ``R0`` to ``R5``. The centre column
(column 2) is transformed as the pair (column 2, zeros), and its ``Xa`` is
stored as ``Rc``. A stored spectrum takes 16 words: word ``m`` holds bin
``2m`` in bits 31:0 and bin ``2m+1`` in bits 63:32, each with the real part in
the low half. Bin 0 is stored as zero.

Cross-power spectrum
~~~~~~~~~~~~~~~~~~~~

For ``k = 1 .. 31``, with ``X`` the measured spectrum and ``R`` the reference:

* ``Pr = Xr*Rr + Xi*Ri`` and ``Pi = Xi*Rr - Xr*Ri``;
* ``m = max(|Pr|, |Pi|)``; if ``m = 0``, ``C[k] = 0``;
* otherwise, with ``e`` the position of the leading one of ``m``,
  ``C[k] = (Pr, Pi) >>> (e - 12)`` when ``e >= 12``, and
  ``(Pr, Pi) << (12 - e)`` otherwise.

The larger part of ``C[k]`` then lies in ``[2^12, 2^13)``. This normalizes the
spectrum to within a factor of two of unit magnitude without a divider.

Inverse and peak
~~~~~~~~~~~~~~~~

Two cross-power spectra ``Ca`` and ``Cb`` share one inverse transform. For
``k = 1 .. 31``:

* ``Y[k] = (Car - Cbi, Cai + Cbr)``;
* ``Y[64-k] = (Car + Cbi, Cbr - Cai)``;
* ``Y[0] = Y[32] = 0``.

The inverse transform of ``Y`` gives ``y``; ``corr_a[n] = yr[n]`` and
``corr_b[n] = yi[n]``.

For each correlation, ``n*`` is the first index of the largest value,
``d = n*`` if ``n* < 32`` else ``n* - 64``, and with ``y0 = corr[n*]``,
``ym = corr[(n*-1) mod 64]``, ``yp = corr[(n*+1) mod 64]``:

* ``num = yp - ym`` and ``den = 2*(2*y0 - ym - yp)``;
* ``delta = trunc(num * 256 / den)`` (toward zero) if ``den > 0``, else 0,
  limited to ``[-128, 128]``;
* the shift is ``d*256 + delta`` (8 fraction bits) and the peak is ``y0``.

A band whose content is the reference's moved right by ``d0`` pixels gives a
shift of ``+d0``.

The search reads the 32 words of ``y`` once and keeps the largest value, its
index and both neighbours of each correlation. The parabola is then evaluated
for ``corr_a`` and then ``corr_b``. For each, a select cycle registers
``num``, ``den``, ``y0`` and ``n*`` of that correlation, a load cycle sets
the remainder to ``|num| * 256``, and a check cycle ends the division early
when ``den <= 0`` or when ``|num| >= den/2`` (``delta`` of 128). Otherwise a
restoring division finds quotient bits 6 to 0, one a cycle, and a last cycle
forms the shift and its acceptance. The peak phase takes 59 cycles when both
correlations run all seven steps.

Measurements
~~~~~~~~~~~~

A band is measured in the window pairs (0, 1), (2, 3), (4, 5) against
``(R0, R1)``, ``(R2, R3)``, ``(R4, R5)``: each pair is transformed, split,
multiplied with its references, transformed back and searched. This gives six
keystone shifts ``dk_i`` in pixels.

Columns are measured in odd frames from the set sampled in the frame before:
the pairs (column 0, column 1) and (column 3, column 4) against ``(Rc, Rc)``.
Each column shift ``dc_c`` is in binned bands, so the smile at column ``c`` is
``sm_c = 2*dc_c`` bands (8 fraction bits), with ``sm_2 = 0``.

Acceptance
~~~~~~~~~~

A keystone measurement is accepted only if every window's peak is at least
``PEAK_THRESHOLD`` and every ``|dk_i| <= 1024`` (4 pixels). A smile
measurement is accepted only if every column's peak is at least
``PEAK_THRESHOLD`` and every ``|sm_c| <= 128`` (half a band). A flat or empty
scene fails the threshold in every band but the reference band, which is
measured against its own spectra and refit as on any scene.

The reset value of ``PEAK_THRESHOLD`` (2560) lies between the peaks of flat
and textured windows in the reference model. The lowest of six window peaks
was 2999 to 5747 for textured scenes and at most 2176 for flat scenes with
0.3 to 4 LSB of noise. For the column peaks with 16 bands there is no such
margin (flat up to 2560, textured from 2520), so the smile measurement is
meant for frames of 128 bands.

The reference band is measured like any other band when it is selected. It
is then correlated with its own spectra, gives a shift of exactly 0 and is
refit toward zero keystone.

Schedule
~~~~~~~~

The correlator has one engine, which works through jobs on the scratch SRAM.
A job takes two real 64-sample sequences (a window pair or a column pair) and
runs these phases:

.. list-table::
   :header-rows: 1

   * - Phase
     - Scratch accesses
     - Work
   * - Load
     - 32 writes
     - samples from the store (reference band), the copy area (measured band)
       or the column set, scaled and packed into words 0 to 31
   * - Forward
     - 192
     - three passes of 32 reads and 32 writes, two radix-2 stages a pass
   * - Cross-power
     - 32 reads, 32 writes
     - split, cross-power against the reference and forming of ``Y`` into
       words 32 to 63
   * - Inverse
     - 192
     - three passes on words 32 to 63
   * - Peak
     - 32 reads
     - search and parabola for both correlations

A reference job ends after the split, which writes its two spectra to the
workspace instead of forming ``Y`` (32 scratch reads). The tasks are:

.. list-table::
   :header-rows: 1

   * - Task
     - Jobs
     - Scratch accesses
   * - Reference band
     - window pairs (0, 1), (2, 3), (4, 5), forward and split
     - 768
   * - Measured band
     - window pairs (0, 1), (2, 3), (4, 5), all phases
     - 1,536
   * - Columns (odd frames)
     - centre column forward and split, then (0, 1) and (3, 4), all phases
     - 1,280

When the engine is idle it takes, in this order, a measured band whose
reference spectra of the same frame are complete, the reference band, and the
column task. The column task waits for a gap in the odd frame and expires when
a band within four of the frame's last band completes, so that it never holds
up the next frame's reference band. A measured band gives up the copy area
one window pair at a time, as its load phases finish, and the next selected
band's copy fills each pair region once it is free.

Workspace and scratch
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Workspace, 256 words of 64 bits
   :header-rows: 1

   * - Words
     - Content
     - Format
   * - 0 to 95
     - reference spectra ``R0`` to ``R5``, 16 words each
     - two bins a word (see Reference spectra)
   * - 96 to 111
     - centre column spectrum ``Rc``
     - as the reference spectra
   * - 112 to 175
     - column samples, word ``112 + j`` for sample ``j``
     - column ``c`` in bits ``12c+11:12c``, bits 63:60 zero
   * - 176 to 201, 202 to 227, 228 to 253
     - copied window pairs (0, 1), (2, 3), (4, 5), 26 words each
     - five 12-bit samples a word in the order ``a[0], b[0], a[1], b[1]``,
       the last word holding three
   * - 254, 255
     - unused
     -

.. list-table:: Scratch, 64 words of 64 bits
   :header-rows: 1

   * - Words
     - Content
   * - 0 to 31
     - forward transform of the loaded pair, in place
   * - 32 to 63
     - inverse input ``Y`` and the inverse transform, in place

A scratch word holds two complex samples, each with its real part in the low
16 bits.

Refit
-----

Least-squares map
~~~~~~~~~~~~~~~~~

Keystone is fitted as ``a0 + a1*u + a2*u^2`` with ``u = x/L``, from the six
shifts at ``u_i = (2i+1)/12``; smile likewise from the five column shifts at
``u_c = (2c+1)/10``. The fixed matrices hold the pseudo-inverses times 65536,
rounded:

.. list-table:: Keystone matrix ``KK`` (rows ``a0``, ``a1``, ``a2``)
   :header-rows: 0

   * - 74606
     - 20656
     - -11937
     - -23172
     - -13049
     - 18432
   * - -266825
     - 8426
     - 157286
     - 179756
     - 75835
     - -154478
   * - 210651
     - -42130
     - -168521
     - -168521
     - -42130
     - 210651

.. list-table:: Smile matrix ``KS`` (rows ``a0``, ``a1``, ``a2``)
   :header-rows: 0

   * - 85665
     - 9596
     - -26683
     - -23172
     - 20129
   * - -299593
     - 84261
     - 234057
     - 149797
     - -168521
   * - 234057
     - -117029
     - -234057
     - -117029
     - 234057

For row ``r``, ``g_r = (sum_i K[r][i] * s_i + 2^7) >>> 8``, with ``s_i`` the
shifts (8 fraction bits). ``g_0``, ``g_1``, ``g_2`` are ``a0``, ``a1``, ``a2``
with 16 fraction bits.

Scaling to the line length
~~~~~~~~~~~~~~~~~~~~~~~~~~

The forward-difference fields follow from the fit and the registers
``SCALE1 = round(4096 * 1024 / L)`` and ``SCALE2 = round(4096 * (1024/L)^2)``:

* ``c0 = g_0``;
* ``c1 = ((g_1 * SCALE1 + 2^11) >>> 12) + ((g_2 * SCALE2 + 2^21) >>> 22)``;
* ``c2 = (g_2 * SCALE2 + 2^10) >>> 11``.

Each is limited to its field's range. At ``L = 1024`` both registers are 4096.

Smoothing
~~~~~~~~~

For each field, ``c = c + ((c_fit - c) >>> SMOOTH)``, where ``SMOOTH`` is
``REFIT_SMOOTH`` (0 to 7, reset 2) and ``c`` the value read from the
coefficient SRAM.

Write-back
~~~~~~~~~~

When a measured band's keystone measurement is accepted, refit reads word
``2b``, smooths it toward the keystone fit and writes it back, and then does
the same for the smile word ``2b+1`` with the committed smile fit. A band
whose keystone measurement is rejected keeps both words. The committed smile
fit is the scaled fit (``c0``, ``c1``, ``c2``) of the column measurement made
in frame ``f-1`` from the set sampled in frame ``f-2``, taken over at the start
of frame ``f`` when ``f`` is even and at least 2 and that measurement was
accepted. A rejected or missing measurement leaves the previous committed fit
in force. Until a fit has been committed, smile words are left unchanged. A
pipeline reset clears the column set, a pending column measurement and the
committed fit.

An abandoned frame writes no coefficients. When the next frame starts, the
abandoned frame's band waiting in the copy area, its reference task and the
column task it runs are dropped if they have not begun, and its task in
progress ends without a result at the end of the current phase. A window
copy in progress runs to its end. The column set it sampled is discarded. Pending writes of a finished measurement are
completed. A frame cut by ``rx_reset`` is abandoned in the same way when the
next frame starts. A band's new coefficients are first used by the warp in
the next frame, because pair ``floor(b/2)`` has already read them when the
measurement ends.

``REFIT_COUNT`` holds the number of bands of the last fully measured frame
whose keystone word was written. An abandoned frame is never counted.

Measurement accuracy
--------------------

The leading-one normalization whitens the spectrum, so the correlation peak
has the shape of a sampled sinc rather than a parabola. A parabola through its
three top samples reports about half of the fractional shift (0.19 for a true
0.30, worst error 0.114 pixel on an ideal peak). In the reference model the
keystone error per window reached 0.22 pixel over 600 textured windows, and
the fitted keystone came within 0.42 pixel between the first and last window
centres. The smile measurement reads about 55 to 70% of the true smile. These
figures are the tolerances of the convergence test in the reference model.
The estimator ``yp/(y0+yp)`` (or ``-ym/(y0+ym)``) removes the bias on an ideal
peak and halves the keystone error, but it doubled the smile error on the
synthetic scene, because the keystone moves the spatial texture within the
column spectra. The parabola is kept until a better smile measurement is
found, and the shortfall is an open item of the design.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Behaviour
   * - ``rst_n`` pad
     - everything
     - Asserts asynchronously, released through a synchronizer in the core
       and sensor domains. The SPI registers stay in reset until the falling
       ``spi_cs_n`` that starts the next transfer, so the rest of a transfer
       cut by ``rst_n`` is ignored. Registers return to their reset values.
   * - ``pipe_reset`` bit
     - line counter, warp, lanes, binner, output port, correlator, refit
     - ``FRAME_COUNT`` and ``REFIT_COUNT`` restart at 0. The other registers
       and the coefficients are kept. The output port finishes the word on
       its pins and at most one more, then sends nothing. After
       release the pipeline starts with the next ``sens_sof``.
   * - ``rx_reset`` bit
     - receiver, both domains
     - The FIFO empties, nothing is written to the store. After release the
       receiver waits for ``sens_sof``. ``FRAME_CYCLES`` reads 0 until the next
       complete frame.
   * - ``spi_cs_n`` high
     - SPI shift register and bit counter
     - Cleared asynchronously, so a cut transfer leaves nothing behind.

Both bits reset to 1, so the datapath stays idle until the coefficients are
loaded. While a part is in reset its port accepts nothing. In ``test_mode``
every reset net comes straight from the ``rst_n`` pad.

Memory BIST
-----------

A write of 1 to ``CTRL.bist_start`` starts BIST only when ``CTRL.rx_reset``
and ``CTRL.pipe_reset`` are both set before the write and in the written
value, and BIST is not running. Otherwise the start is refused and
``STATUS.bist_refused`` is set, while the other bits of the write take
effect. The controller runs the 14N March test (or
March X when ``CTRL.bist_march_x`` is set) on all 13 SRAMs in parallel at the
core clock, through their BIST ports. The 14N test is, with ``5`` and ``A``
the alternating data backgrounds:

* up: write 5;
* up: read 5, write A, read A;
* up: read A, write 5, read 5;
* down: read 5, write A, read A;
* down: read A, write 5, read 5;
* down: read 5.

March X is: up write 5; up read 5, write A; down read A, write 5; up read 5.
The collar beside each SRAM expands the background and compares read data.
``BIST_FAIL`` has one sticky bit per SRAM and ``STATUS.bist_done`` is set at
the end. ``BIST_FAIL`` is cleared when a run starts. ``STATUS.bist_done`` and
``bist_fail`` stay set until written with 1. BIST leaves every SRAM's contents undefined, so coefficients are
loaded again after it.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - free
     - every domain from pad ``clk`` at 40 ns through test clock
       multiplexers; chain ``i`` from ``sens_pix[i]`` to ``out_pix[i]``
   * - ``bist``
     - 0
     - 0
     - ``clk`` at 7.5 ns and ``spi_sclk``, SRAM BIST ports selected

The scan enable of the flops and clock gates is ``scan_en`` AND ``test_mode``,
so the ``scan_en`` pin has no effect outside ``test_mode``.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - ``clk``
     - port ``clk``
     - 7.5 ns
     - every core register, the SRAM clock pins
   * - ``sens_clk``
     - port ``sens_clk``, asynchronous to ``clk``
     - 10 ns
     - capture registers, FIFO write side, sensor reset synchronizer
   * - ``spi_sclk``
     - port ``spi_sclk``, asynchronous to ``clk``, runs only during a
       transfer
     - 80 ns
     - SPI shift register and bit counter on the rising edge, ``spi_miso``
       register on the falling edge
   * - ``spi_cs_n``
     - port ``spi_cs_n``, falling edge, with the master's falling
       ``spi_sclk`` and up to 16 ns after it
     - 80 ns, as ``spi_sclk``
     - ``spi_armed``, which releases the SPI resets
   * - ``clk_div2``
     - generated from ``clk``, divided by 2, on
       ``u_core.u_clkrst.u_div2_buf/X``
     - 15 ns
     - output registers of ``brf_tx``
   * - ``out_clk``
     - generated from ``clk`` on port ``out_clk``, edges 4, 6 and 8
     - 15 ns
     - none, forwarded to the receiver

The divider register ``div_q`` resets to 0 and toggles on every rising
``clk`` edge, so ``clk_div2`` rises at the first ``clk`` edge after reset
release. The generated clock is defined on the buffer behind the register,
because the clock tree builder fails on a clock defined at a register output.

``out_clk`` comes from ``out_clk_reg``, which samples the inverted divider on
the falling edge of ``clk``. It rises 11.25 ns after the rising ``clk_div2``
edge that launches a word, falls 7.5 ns later, and uses the same pad type as
the data. The path from ``div_q`` to ``out_clk_reg`` is a half-cycle path of
3.75 ns by design.

Words pass from ``clk`` to ``clk_div2`` inside ``brf_tx`` without a
synchronizer. The ``clk`` side changes its word only at the end of a cycle in
which ``div2_phase`` is 0, midway between two rising ``clk_div2`` edges, so the
transfer is an ordinary 7.5 ns path with no same-edge race in zero-delay
simulation. ``div2_phase`` is 1 in the ``clk`` cycle that ends with a rising
``clk_div2`` edge.

Test clock multiplexers
~~~~~~~~~~~~~~~~~~~~~~~

Each multiplexer is a ``brf_clkmux`` holding one ``sg13g2_mux2_2`` (``u_mux``)
with the functional clock on ``A0``, pad ``clk`` on ``A1`` and ``test_mode`` on
``S``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Functional clock
   * - ``u_core.u_clkrst.u_sens_clk_mux``
     - ``sens_clk``
   * - ``u_core.u_clkrst.u_spi_sclk_mux``
     - ``spi_sclk``
   * - ``u_core.u_clkrst.u_div2_mux``
     - ``clk_div2``
   * - ``u_core.u_clkrst.u_out_clk_mux``
     - inverted ``clk`` of ``out_clk_reg``
   * - ``u_core.u_clkrst.u_spi_select_mux``
     - inverted ``spi_cs_n`` of ``spi_armed``

In ``shift`` every register is clocked on the rising edge of pad ``clk``,
except the ``spi_miso`` register, which stays on the falling edge and sits at
the head of a chain or behind a lock-up latch.

Reset nets
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Net
     - Source
     - Release
     - Units
   * - ``core_rst_n``
     - ``u_core_rst_sync``, two stages on ``clk``, cleared by ``rst_n``
     - synchronous to ``clk``
     - ``brf_regs``, ``brf_bist`` and collars, coefficient port of
       ``brf_warp``
   * - ``pipe_rst_n``
     - register ``pipe_run`` (``!CTRL.pipe_reset``), cleared by
       ``core_rst_n``
     - synchronous to ``clk``
     - ``brf_store``, ``brf_warp`` stepping, lanes, binner, ``brf_tx``,
       ``brf_corr``, ``brf_refit``, framing in ``brf_rx``
   * - ``rx_rst_n``
     - register ``rx_run`` (``!CTRL.rx_reset``), cleared by ``core_rst_n``
     - synchronous to ``clk``
     - core side of ``brf_rx``
   * - ``sens_rst_n``
     - ``u_sens_rst_sync`` on ``sens_clk``, cleared by ``rst_n`` and
       ``rx_run``
     - synchronous to ``sens_clk``
     - sensor side of ``brf_rx``
   * - ``spi_rst_n``
     - register ``spi_armed``, cleared by ``rst_n`` and set by the falling
       ``spi_cs_n``
     - at the falling ``spi_cs_n``, 40 ns before the first rising
       ``spi_sclk``
     - request toggle and fields of ``brf_spi``, acknowledge synchronizer
   * - ``spi_clear_n``
     - ``spi_armed`` and not ``spi_cs_n``
     - at the falling ``spi_cs_n``, 40 ns before the first rising
       ``spi_sclk``
     - SPI shift register, bit counter, ``spi_miso`` register

``CTRL.rx_reset`` and ``CTRL.pipe_reset`` are held set while BIST runs. The
SPI domain has no reset synchronizer, because ``spi_sclk`` runs only during a
transfer and a synchronizer on it would release two edges into the first
one. Its reset is released by the falling ``spi_cs_n`` instead. ``spi_armed``
is cleared by ``rst_n`` and set on that edge, so a release of ``rst_n`` during
a transfer, with ``spi_sclk`` running, leaves the SPI registers in reset until
``spi_cs_n`` has been high and falls again. In ``test_mode`` every net in the
table is driven from the ``rst_n`` pad.

Note that ``spi_clear_n`` is a level. A four-state simulation that holds
``spi_cs_n`` high from time 0 sees no edge on it, so the shift register stays
unknown until the end of the first transfer. Such a testbench starts
``spi_cs_n`` low and raises it during reset.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - FIFO write pointer (``sens_clk``)
     - FIFO read side (``clk``)
     - Gray code through a synchronizer, and the reverse for the read pointer
   * - ``u_spi.req_toggle`` (``spi_sclk``)
     - ``u_regs.u_req_sync`` (``clk``)
     - synchronizer
   * - ``u_spi.req_write``, ``req_commit``, ``req_addr``, ``req_data``
     - ``u_regs`` command registers
     - qualified by the request synchronizer, held until the next request
   * - ``u_regs.ack_toggle`` (``clk``)
     - ``u_spi.u_ack_sync`` (``spi_sclk``)
     - synchronizer
   * - ``u_regs.read_data`` (``clk``)
     - ``u_spi.tx_shift``
     - qualified by the acknowledge, loaded at the 16th rising edge
   * - ``rst_n`` and ``rx_run``
     - ``u_sens_rst_sync``
     - asynchronous assertion, release on ``sens_clk``
   * - ``rst_n``
     - ``u_clkrst.spi_armed`` (``spi_cs_n``)
     - asynchronous assertion, release taken by the next falling
       ``spi_cs_n``. A release within the register's recovery time of
       that edge takes or ignores the whole transfer.
   * - ``u_clkrst.spi_armed`` (``spi_cs_n``)
     - SPI registers (``spi_sclk``)
     - recovery timed from the falling ``spi_cs_n`` to the first rising
       ``spi_sclk``, 40 ns less the 16 ns input budget

Paths between asynchronous clocks are bounded to one ``clk`` period and have
no hold check.

Floorplan
---------

The chip is one flat level, with the pad ring in the same database. The core
is an L, whose north-east corner (35% of the core's width and height) is kept
for the analog bias and temperature-sense block and its four pads. The notch
holds no cell, signal wire or supply strap of this design. The floorplan is
generated by rule from the figures below, and every macro and pad is found by
query. The table gives the first cut, with a core bounding box of 1960 by
1760 um, and the size at RTL freeze. The L is resized so that placed cells and
macros fill 53% of its area, but never below the minimum that the macros,
their halos and the corridor need. The size below was set from the cell
area of placement run place-5 and is frozen with the RTL, since the frozen
RTL places at 53.06% of the L (runs place-7 and route-1). The die follows
from the core and the pad ring, and grows instead of the core if the pads
need more.

.. list-table::
   :header-rows: 1

   * - Item
     - First cut
     - At RTL freeze
   * - Core bounding box
     - 1960.32 by 1761.48 um
     - 2097.12 by 1886.22 um
   * - Minimum core bounding box
     - 1947.76 by 1653.90 um
     - 1947.76 by 1653.90 um
   * - Notch
     - core x from 1273.92 um, y from 1141.56 um
     - core x from 1362.72 um, y from 1224.72 um
   * - Core area of the L
     - 3.028 mm²
     - 3.470 mm²
   * - Ring from die edge to core
     - 70 um seal-ring offset, 70 um bond pad, 180 um pad, 40 um gap
     - the same (core origin at 360.00, 362.88 um)
   * - Die
     - 2680.32 by 2487.24 um
     - 2817.12 by 2611.98 um

Sizes snap to the 0.48 um site and the 3.78 um row.

Regions
~~~~~~~

The regions below are those of the first cut. In a larger core the store,
lanes and corridor keep their places, while the correlator arm, the control
region and the notch follow the core's east and north edges, as the pad list
generated from the floorplan rules shows.

.. list-table:: Regions in core coordinates (um)
   :header-rows: 1

   * - Region
     - x
     - y
     - Contents
   * - Receiver
     - 0 to 150
     - 0 to 1761.48
     - capture registers beside the sensor pads, FIFO near the north-west
       corner, line writer
   * - Band store
     - 170 to 1043.28
     - 760 to 1633.90
     - ten strips in five rows, read registers, write multiplexing and
       collars in the channels
   * - East corridor
     - 1063.28 to 1123.28
     - 760 to 1633.90
     - routing from the upper channels and control down to the lanes and
       the correlator
   * - Lanes
     - 150 to 1123.28
     - 150 to 740
     - warp evaluator, both lanes, binner, coefficient SRAM along the south
   * - Control
     - 1123.28 to 1273.92
     - 1141.56 to 1761.48
     - SPI, register file, BIST controller, clocks and resets
   * - Correlator
     - 1123.28 to 1960.32
     - 0 to 1141.56
     - workspace, scratch, butterfly and cross-power logic between them,
       refit
   * - Output registers
     - beside their pads
     - south edge and east arm
     - one ``clk_div2`` register per pad
   * - Notch
     - 1273.92 to 1960.32
     - 1141.56 to 1761.48
     - keep-out

Macros
~~~~~~

Macros sit in R0 or MX only, with pins facing their logic. A macro in R0 has
its pins on its south edge.

.. list-table:: Macro slots, lower-left corner in core coordinates (um)
   :header-rows: 1

   * - Instance
     - x
     - y
     - Orientation
   * - ``u_strip_0``, ``u_strip_1`` (row 1)
     - 170, 626.64
     - 1515.12
     - R0
   * - ``u_strip_2``, ``u_strip_3`` (row 2)
     - 170, 626.64
     - 1276.34
     - MX
   * - ``u_strip_4``, ``u_strip_5`` (row 3)
     - 170, 626.64
     - 1137.56
     - R0
   * - ``u_strip_6``, ``u_strip_7`` (row 4)
     - 170, 626.64
     - 898.78
     - MX
   * - ``u_strip_8``, ``u_strip_9`` (row 5)
     - 170, 626.64
     - 760
     - R0
   * - ``u_coef_ram``
     - 244.40
     - 170
     - MX
   * - ``u_work_ram``
     - 1149.56
     - 1002.78
     - R0
   * - ``u_scratch_ram``
     - 1149.56
     - 638.42
     - MX

Slot ``s`` is row ``s + 1``, with the even-word strip on the west. The two
strips of a row are separated by a 40 um spine (2 x 416.64 + 40 = 873.28 um).
Rows 1 and 2 face each other across a 120 um pin channel, as do rows 3 and 4,
and row 5 faces down onto the lanes. The plan's channels were 80 um; with
the repair buffers of run signoff-7 the 40 um of rows between the halos of
rows 1 and 2 reached 54.7% density and global route overflowed there, so each
pin channel now has 80 um of rows (runs/signoff-7.rst). Back-to-back rows are
20 um apart, and every macro has a 20 um halo. Because the strips block Metal1 to Metal4, read
data from the upper channels reaches the lanes through the spine and the east
corridor. The workspace sits at the top of the correlator arm with its pins
down, and the scratch at the arm's south edge, above the output band, with
its pins up, so the correlator's logic lies between them.

Every pin of the coefficient and scratch SRAMs is on their north edges, and
no signal route crosses them. A hard placement blockage covers the band under
each, from 20 um west of the SRAM to 20 um east of it and from the fourth row
above the core's south edge up to the SRAM (core x 224.40 to 1048.88 um and
1197.96 to 2022.44 um, y 15.12 to 170 um). The four rows along the edge hold
the output registers of the south pads. Without the blockage the placer put
503 of the refit unit's 793 registers under the coefficient SRAM in run
signoff-9, and their nets to the registers above it detoured round its ends
(runs/place-8.rst). Under the scratch SRAM, run signoff-17 had 78 of the peak
unit's 313 cells, and its ten worst setup endpoints were the peak unit's
nets round the SRAM (runs/signoff-17.rst).

Rows shorter than 75.6 um (more than one TopMetal1 strap
pitch) are removed so that every row reaches straps of both nets. Rows end
one site short of the notch, because a row-end cell's N-well reaches 0.24 um
past its outline.

Pad ring
~~~~~~~~

Pad slots are counted per arm of the L. Core supply pads face an arm. Only
analog pads, I/O supply pads and, where an arm's row is full, signal pads face
the notch. Pads facing an arm are spread evenly along it, and pads facing the
notch are packed at 80 um, signal and I/O supply pads from the arm's end and
analog pads from the corner. A signal pad that faces the notch reaches the
north arm through the 40 um band between the pad row and the core edge, on
Metal2 to Metal5, which no analog pad's connection crosses.

.. list-table:: First cut
   :header-rows: 1

   * - Edge
     - Pads
     - Facing the arm
     - Facing the notch
   * - West
     - 21
     - 21
     - none
   * - North
     - 22
     - 16
     - ``spi_miso``, ``rst_n``, ``scan_en``, ``test_mode``, ``ana_io[0]``,
       ``ana_io[1]``
   * - East
     - 17
     - 13
     - ``IOVDD``, ``IOVSS``, ``ana_io[3]``, ``ana_io[2]``
   * - South
     - 22
     - 22
     - none

The order of every pad is given in the pad list of the interface
specification.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - TopMetal1, TopMetal2
     - core ring, 2 um spacing, 4.5 um from the core, connected to the pads
     - 5.0 um
     - 
   * - TopMetal1, TopMetal2
     - ring-width straps along the notch's inner edges, closing the ring
       around the L
     - 5.0 um
     - 
   * - TopMetal1 (vertical)
     - core straps, each tapping every rail of its net
     - 2.2 um
     - 50.4 um
   * - TopMetal2 (horizontal)
     - core straps
     - 2.2 um
     - 37.8 um
   * - Metal5
     - straps over every SRAM, joining its Metal4 pins (``VDD!``,
       ``VDDARRAY!``, ``VSS!``) to TopMetal1
     - 2.0 um
     - 16 um
   * - Metal1
     - standard-cell rails, joined to TopMetal1
     - 0.44 um
     - row

Metal5 elsewhere and Metal1 to Metal4 are left to signals. The ring never
enters the notch. The correlator, the busiest logic, sits in the south-east
arm beside the east pair and the second south pair, because the notch leaves
that arm few pads.

Budgets
-------

Each figure below names its source: a derivation, the reference model, a unit
simulation (the imaging unit testbench, or the correlator's unit testbench
``tb/unit/run_corr.py``), the top-level bench run that prints it, or "not yet
measured". The bench figures come from the current RTL, whose ``workload``
run still fails on three smile coefficient words while every output word
matches the model.

Frame rate
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Sensor rate in core cycles
     - 200 Mpixel/s x 7.5 ns = 1.5 pixels (0.75 words) a cycle
     - derivation
   * - Full frame, 1024 x 128 pixels
     - 655.36 us = 87,381.3 cycles
     - derivation
   * - Limit
     - 87,400 cycles, 19 cycles to spare
     - the specification's
   * - ``FRAME_CYCLES``, full-rate frame
     - 87,381
     - bench run ``workload`` (``FIGURE frame_cycles``), imaging unit
       simulation
   * - One band line of 1024 pixels
     - 682.7 cycles
     - derivation

The core side of the FIFO reads faster than the sensor writes, so the FIFO
never fills and the receiver needs no back-pressure. No horizontal blanking
is assumed.

Drain
~~~~~

Pair ``k`` starts when band ``2k+2`` is complete and runs for ``L`` cycles
plus the pipeline latency. At 1024 pixels pairs start every 1,365 cycles,
so the lanes are busy 75% of the time. Pair 62 starts 683 cycles before the
frame's last pixel and reads its last word about 341 cycles after it, when
pair 63 starts. Pair 63 ends 1,365 cycles after the last pixel, and with the
pipeline and the output port the last binned pixel leaves about 1,420 cycles
after the last input pixel.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Last input pixel to last binned pixel
     - about 1,420 cycles
     - derivation
   * - Same, measured
     - 1,407 cycles
     - bench run ``workload`` (``FIGURE drain_cycles``), imaging unit
       simulation
   * - Limit
     - 2,100 cycles, 693 to spare
     - the specification's

Band store
~~~~~~~~~~

A pair takes ``L + o`` cycles, where ``o`` is about 10 cycles of start,
priming and tail. The ring must hold every word from the oldest word that a
pair still has to read up to the write. Within a frame this span is largest
when pair ``k`` ends, ``4P + 0.75 * (L + o) - L/2`` words, because the pair
started when the write reached line ``2k+3``.

A frame may follow a longer frame ``A`` at once. ``A``'s last pair starts when
its second last pair ends, ``L_A/3 + o`` cycles after ``A``'s last word is
stored, and ends ``4 * L_A/3 + 2o`` cycles after it. The frames that follow
write 0.75 words a cycle meanwhile, whatever their geometry, and their
pitch takes at most 1.27 times their words in the ring (``L = 66``, 42 words
for 33). The span is largest when ``A``'s second last pair ends,
``5 * P_A - L_A/2 + 1.27 * 0.75 * (L_A/3 + o)`` words. The frames that waited
then leave a backlog, which each of their pairs reduces by ``L/3 - o``
cycles, about 11 at ``L = 64``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Ring span within a frame, ``L = 1024``
     - 2,312 words
     - derivation
   * - Ring span after a frame of 1,006 to 1,024 pixels, any frames after it
     - at most 2,390 words
     - derivation
   * - Limit
     - 2,560 words, 170 to spare
     - ring size
   * - Frames waiting, a 1024-pixel frame followed by 64 x 8 frames
     - 5 (one every 341 cycles during the 1,385-cycle drain)
     - derivation
   * - Limit
     - 8 frames
     - queue size
   * - Last input pixel to last binned pixel of a frame that waited
     - at most ``4 * L_A/3 + 2o`` plus the pipeline, about 1,440 cycles
     - derivation
   * - ``L`` = 1024 x 8 then eight 64 x 8 frames, 360 x 24 then 92 x 20,
       1024 x 128 then 128 x 128, each at once
     - every output word matches the model
     - bench run ``frame_starts``

Correlator
~~~~~~~~~~

The single-port scratch, not the butterfly, sets the rate, so the correlator
is budgeted in scratch accesses. The access counts of the schedule are exact,
and the cycles include the pipeline between phases.

.. list-table::
   :header-rows: 1

   * - Work
     - Scratch accesses
     - Cycles
     - Source
   * - One transform
     - 192
     - 201
     - correlator unit simulation, every transform of five cases
   * - One window pair of a measured band
     - 32 + 192 + 64 + 192 + 32 = 512
     - 60 + 201 + 83 + 201 + 59 = 604
     - correlator unit simulation
   * - Measured band, three pairs
     - 1,536
     - 1,812
     - correlator unit simulation
   * - Reference band, three pairs
     - 768
     - 1,059 to 1,410
     - correlator unit simulation, store reads granted 50 to 80% of cycles
   * - Column task
     - 1,280
     - 1,564
     - correlator unit simulation
   * - Busiest frame (26 bands, reference, columns)
     - 41,984 (48% of 87,381)
     - about 50,100 (57%)
     - derivation from the rows above

Selected bands are ``S`` bands apart, and software keeps ``S * L`` at 5,120 or
more, so they complete at least ``5120 / 1.5 = 3,413`` cycles apart. A band
takes 1,812 cycles, which leaves 1,601. In an odd frame the column task can
fall into one such gap, which then holds 1,812 + 1,564 = 3,376 cycles of work
and leaves 37. Because a band gives up the copy area while its own loads run,
the next selected band is refused only if the previous one has not started
when it completes.

A band line is overwritten from its first pixel ``(2560 - P) / 0.75``
cycles after it is complete while frames of its own geometry follow, and at
least ``(2560 - P) / 0.95`` cycles after it when shorter frames follow (1.27
ring words for each word written at ``L = 66``). The overwrite then advances
1.5 to 1.9 pixels a cycle. Two readers must finish ahead of it.

.. list-table::
   :header-rows: 1

   * - Reader
     - ``L = 1024``
     - ``L = 768``
     - Source
   * - Overwrite of the first pixel after completion
     - 2,731 cycles, at least 2,145 before shorter frames
     - 2,891 cycles, at least 2,271 before shorter frames
     - derivation
   * - Copy of a measured band's windows (192 store reads), started at
       completion when the copy area is free
     - finished well inside the deadline
     - finished well inside the deadline
     - derivation; copy time not yet measured alone
   * - Reference band loads, in the worst order (the previous frame's last
       band measured first)
     - last load done about 2,270 cycles after completion, against 3,220 for
       window 4
     - in time when the store grants the correlator's read requests in at
       least 52% of cycles
     - derivation from the unit simulation's phase cycles at ``L = 1024``,
       unit simulation case ``deadline`` at ``L = 768``

The reference loads at ``L = 768`` are the tightest point of the correlator's
schedule. The unit simulation case ``deadline`` measures band 31 of one frame
before the next frame's reference band, and at 51% of store grants the
spectra of window pair (4, 5) come out wrong because that pair's line is
overwritten first. The bench run ``refit_short`` (``L = 768``, ``S = 7``)
goes through the same order with the chip's own store arbitration.

Refit rate
~~~~~~~~~~

With ``S = 5`` and 128 bands, frames with ``f mod 5`` of 0, 1 or 2 measure 26
bands and the others 25, and every band is measured once in five frames
(derivation, and the reference model's test that every band is refit within
five frames). The bench run ``workload`` ends on a 26-band frame and prints
``FIGURE refit_bands 26``, against the specification's minimum of 26. One
butterfly reaches the rate, because a band needs 1,812 of the 3,413 cycles
available.

A band's refit write comes at least 1,812 cycles after the band completes.
Pair ``k`` reads the words of bands ``2k`` and ``2k+1`` about 1,369 cycles
after band ``2k`` completes (1,365 cycles until band ``2k+2`` is complete, and
four reads), so the warp reads the old words at least 443 cycles before refit
writes them. This is the smallest case, at ``L = 1024`` with ``BUTTERFLIES`` =
1 (derivation from the unit simulation's band cycles).

Refit's own time is small beside a measurement. A keystone fit makes its
first coefficient request 329 cycles after the measurement is reported (refit
unit bench), and a smile fit is 48 cycles shorter, because it has five
columns instead of six. Each of the four accesses that follow waits at most 8
cycles for its grant, and a read 2 more for its data, so a band's refit ends
within about 380 cycles of its measurement, or about 660 with a smile fit
ahead of it. That is well before the next measurement, which comes at least
1,812 cycles later. With the fit counted, a band's first refit write comes at
least 2,141 cycles after the band completes, and the warp reads the old words
at least 772 cycles before it.

SRAM read path
~~~~~~~~~~~~~~

Read data is captured by a register at the macro's pins with no logic in
front of it. The access times are those of the kit's Liberty at the slow
corner (1.08 V, 125 C), at a clock slew of 0.11 to 0.19 ns and 5 to 10 fF
on ``A_DOUT``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 256x32
     - 256x64
     - 64x64
   * - Clock to ``A_DOUT``, rising
     - 5.18 to 5.22 ns
     - 5.20 to 5.24 ns
     - 5.20 to 5.24 ns
   * - Clock to ``A_DOUT``, falling
     - 5.07 to 5.10 ns
     - 5.09 to 5.12 ns
     - 5.09 to 5.13 ns
   * - Whole table
     - 5.02 to 5.44 ns
     - 5.04 to 5.46 ns
     - 5.04 to 5.46 ns

.. list-table:: Read path at the slow corner, 64x64 rising
   :header-rows: 1

   * - Item
     - ns
     - Source
   * - Period
     - 7.50
     - the specification's
   * - Setup uncertainty
     - -0.225
     - the specification's
   * - Access
     - -5.24
     - SRAM Liberty
   * - 5% late derate on the access
     - -0.26
     - derivation
   * - Setup of the capture register (``sg13g2_sdfrbp_1``, small slews)
     - -0.35
     - cell Liberty
   * - Left for the wire and clock skew
     - 1.42
     - derivation

The address, data and enable inputs have several nanoseconds to spare, so
the SRAM clock pins may be clocked early. They are clocked one tree buffer
ahead of the registers: each SRAM's ``A_CLK`` and ``A_BIST_CLK`` join the
input net of the nearest leaf buffer of the register tree, not a tree of
their own. Routed slack on these paths is not yet measured.

Sensor port
~~~~~~~~~~~

Sensor data arrives 1.0 to 4.5 ns after the rising ``sens_clk`` at the pin,
which leaves 10 - 4.5 = 5.5 ns for setup and 1.0 ns for hold before the
capture clock's insertion delay. The clock and data pads are the same cell,
so their delays cancel except for OCV. The insertion delay of ``sens_clk``
beyond its pad (multiplexer and tree) therefore comes out of the 1.0 ns hold
window, less 50 ps of hold uncertainty, and the capture registers sit next to
the sensor pads on a short tree (derivation). Sign-off slack is not yet
measured.

Output port
~~~~~~~~~~~

Output data is launched by ``clk_div2`` and captured at the rising
``out_clk`` 11.25 ns later.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
     - Source
   * - Window at the pins
     - 11.25 - 6.0 = 5.25
     - 15 - 11.25 - 1.0 = 2.75
     - derivation
   * - Uncertainty
     - -0.225
     - -0.05
     - the specification's
   * - 5% OCV on two pad delays of 4.24 ns (``sg13g2_IOPadOut16mA``, 10 pF,
       slow corner)
     - -0.42
     - -0.42
     - derivation from the I/O Liberty
   * - Clock to output of the output register
     - about -0.4
     - 
     - estimate
   * - Left for the route and the skew between the ``clk_div2`` tree and
       the ``out_clk`` path
     - about 4.2
     - about 2.3
     - derivation

A capture 7.5 ns after launch would have left about 0.45 ns for the route,
which the far pads exceed. Each output register sits beside its own pad on one
balanced ``clk_div2`` tree. Before the clock tree is built, timing sees the
data pads' delay but not that of the ``out_clk`` pad, so the output ports show
a small negative setup slack until the clocks are propagated. Sign-off slack
is not yet measured.

The output pads' Liberty capacitance limit (2.10 pF for
``sg13g2_IOPadOut16mA``, 0.66 to 2.63 pF over the kit's output pads) lies
below the 10 pF board load. The chosen pad's delay tables reach 15 pF, and its
outside pin is listed under ``[[timing.macro_pin]]`` with that reason.

SPI
~~~

The master launches ``spi_mosi`` and ``spi_cs_n`` on the falling edge and the
slave samples them on the rising edge, 40 ns later. With 16 ns outside, 24 ns
are left for the input pad, the route and setup. ``spi_miso`` is launched on
the falling edge and must reach the master 16 ns before the next rising edge,
which leaves 24 ns for the ``spi_sclk`` insertion delay, the clock to output
and the output pad (about 4.2 ns into 10 pF). Both follow by derivation, and
sign-off slack is not yet measured.

Static IR drop
~~~~~~~~~~~~~~

The limit is 2% per rail at 1.25 times the peak workload's power. Static drop
is linear in current, so the limit at the workload's own power is
2% / 1.25 = 1.6% per rail, 19.2 mV at the nominal 1.2 V (derivation). VDD and
VSS are checked separately. The chip is one flat level, so the whole limit
falls on its own grid. The peak workload is the bench run ``workload``
(full-rate imaging of the random-texture scene, both lanes and the correlator
busy), which gives the activity for power. Peak power and drop are not yet
measured.

Current density
~~~~~~~~~~~~~~~

Every supply wire, via and pad connection must carry at most 70% of the LEF
DC limit derated to half (125 C junction, fifteen years), that is 35% of
``DCCURRENTDENSITY``, at the peak workload (derivation).

.. list-table::
   :header-rows: 1

   * - Layer
     - LEF limit
     - 35%
     - Example
   * - Metal1
     - 1 mA/um
     - 0.35 mA/um
     - 0.154 mA on a 0.44 um rail
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.70 mA/um
     - 1.4 mA on a 2.0 um SRAM strap
   * - TopMetal1
     - 15 mA/um
     - 5.25 mA/um
     - 11.6 mA on a 2.2 um strap, 26.3 mA on the 5 um ring
   * - TopMetal2
     - 16 mA/um
     - 5.60 mA/um
     - 12.3 mA on a 2.2 um strap, 28.0 mA on the 5 um ring
   * - Via1 to Via4
     - 0.4
     - 0.14
     - 
   * - TopVia1
     - 1.4
     - 0.49
     - 
   * - TopVia2
     - 10
     - 3.5
     - 

Via limits are in the LEF's own units for a cut. Clock trunks, from the pad
through the first two levels, are routed at least twice the minimum width,
and their average current meets the same 35%. Supply and clock currents are
not yet measured.

Changes since freeze
--------------------

The RTL is frozen, and each change below is listed with its reason.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Covered by
   * - The window positions ``r0`` and ``r1`` of each lane are registered
       once per line (``pos0_r0_line0`` to ``pos1_r1_line1`` in ``brf_warp``),
       and each line's select in ``brf_lane`` reads its own copy.
     - Run signoff-8 missed setup at the slow corner by 1.270 ns on
       ``u_warp.pos0_r1[0]`` into ``u_lane0.s0_p01[3]``. Of the path's 8.0 ns
       from clock to data, 1.3 ns remain with the wires taken out. The
       register sat 1,240 um from the centre of its 144 gates, which lie in
       two groups, one per line, about 450 um apart.
     - Bench runs against the reference model, mutants and coverage on the
       RTL. The synthesized netlist keeps 32 position flops. At placement the
       first stage gains 1.2 ns of slack in lane 0 and 2.0 ns in lane 1.
       Routed slack is not yet measured.

   * - The peak divider registers ``num``, ``den``, ``y0`` and ``n*`` of the
       selected correlation in a select cycle of its own, so the load cycle
       and the division steps start from registers. The peak phase takes 59
       cycles instead of 57, and a measured band 1,812 instead of 1,806.
     - Run signoff-8 at global route, slow corner: the path from
       ``u_peak.which`` through the operand select, the subtraction and the
       magnitude into ``u_peak.remainder`` (about 40 gates) was among the
       worst, at -0.526 ns.
     - correlator unit simulation (every case, and ``deadline`` for the
       schedule's tightest margin), every bench run
   * - The column sampler registers the receiver's write stream at its
       input, with no logic in front of the register, and takes its samples
       from that register a cycle later. Samples and workspace words are
       unchanged, and each column word's workspace request comes a cycle
       later.
     - Run signoff-8 at global route, slow corner: the path from the
       receiver's write register across the die, through a hold buffer and a
       delay cell near its start, the hit compare, pixel select and
       averaging into the averages of ``u_corr.u_colsamp``, at -0.509 ns
       (``ws_wdata[46]``).
     - correlator unit simulation (smile commits and the centre column's
       spectrum against the model), every bench run
   * - Refit adds the two terms of ``c1`` into ``accumulator`` in a state of
       its own (``SUM``, between ``TERMS`` and ``LIMIT``), so that ``LIMIT``
       only saturates registers. A fit takes one cycle more, and every
       coefficient word it writes is unchanged.
     - Runs signoff-12, signoff-13 and signoff-14 at global route, slow
       corner: every failing endpoint was a fit register of ``u_refit``. In
       signoff-14, 11 endpoints of ``keystone_fit`` and ``smile_fit`` failed
       (-0.098 ns, -0.728 ns in all), from ``accumulator[1]`` or
       ``curve[0]`` through the 48-bit add and the 22-bit limit, where a
       sg13g2_nand3_1 drove 0.079 pF with a delay of 0.936 ns.
     - Refit unit bench against the model (3,267 writes from 2,000 fits,
       with every field's limit reached on both sides, and the same writes
       from the RTL before the change), every bench run, coverage and
       mutants. At placement the fit registers go from +0.31 to +1.17 ns at
       slow, and the refit's worst endpoint is now ``step_word`` at
       +0.35 ns. Routed slack is not yet measured.
   * - The correlator scheduler drops an abandoned frame's work in the
       cycle after the next frame starts: its waiting band, its reference
       and column tasks not yet begun, and its task in progress at the end
       of the current phase, with no result. No task is taken in that
       cycle. A frame counts as abandoned when its last band has not
       completed by then.
     - An abandoned frame's band measurement ran on and was written back.
       With ``L = 1024``, ``NB = 16`` and ``S = 5``, frame 0 cut 10 pairs
       into band 11 had band 10's keystone word smoothed about 2,200 cycles
       later, and frame 1's binned band 5 used it. A frame cut while the
       previous frame's last band was measured kept its reference and band
       queued, so ``corr_overrun`` was set and the next frame lost its
       measurements.
     - Bench run ``handover``, case ``abandon`` (three cut frames, every output
       word, coefficient word, ``STATUS`` and ``REFIT_COUNT`` against the
       model), correlator unit simulation, coverage and mutants.
   * - A committed smile fit is taken over with the first reference task
       after its measuring frame, instead of the reference task of frame
       ``f``.
     - The reference task of an abandoned even frame is now dropped, and
       its fit would never be taken over. The fit still comes before every
       band refit with it, because a frame's bands are measured after its
       reference band.
     - Bench runs ``workload``, ``converge`` and ``handover`` (a commit in
       case ``abandon``), correlator unit simulation.
   * - Refit closes the count of an abandoned frame without publishing it
       in ``REFIT_COUNT``, while the writes of its finished measurements
       are made.
     - ``REFIT_COUNT`` read 3 in the frame after frame 0 of case
       ``abandon`` (bands 0, 5 and 10 written), which had not been fully
       measured.
     - Refit unit bench (``REFIT_COUNT`` after each of 2,000 jobs, 184 of
       them abandoned), case ``abandon``.
   * - ``brf_store`` starts its four streams again with none enabled when a
       frame is abandoned, so the cut pair's streams stop requesting before
       the slot map is rewritten for the new frame.
     - With ``L`` = 64 and ``NB`` = 8, an early ``sens_sof`` while a pair of
       the cut frame fetched left a stream requesting after the rewrite, and
       it was granted against the new map, in which its slot had no owner.
       The assertion ``a_stream_owner`` failed at three of the seven cuts of
       bench run ``frame_starts``. The output was right.
     - bench run ``frame_starts`` (seven cuts in bands 5 to 7, each followed
       by a whole frame, and the frame counters), every bench run, coverage
       and mutants
   * - The output registers of ``brf_tx`` and the word register in front of
       them are cleared by ``core_rst_n`` alone. ``pipe_reset`` empties the
       two-word buffer, so the word register turns invalid at the ``clk``
       edge midway between two rising ``clk_div2`` edges and the pins follow
       at a rising ``clk_div2`` edge, after at most one more word.
       ``out_pix`` keeps its last word while ``out_valid`` is low.
     - ``pipe_run`` falls on any ``clk`` edge. As the clear of the output
       registers it changed ``out_pix``, ``out_valid`` and ``out_sof``
       3.75 ns before the rising ``out_clk`` whenever it fell midway, inside
       the receiver's 6.0 ns setup, with ``out_valid`` still high. The
       recovery and removal checks end at the clear pins, so no timing check
       saw the path to the pads.
     - Port timing check at the pins in every bench run (6.0 ns setup and
       1.0 ns hold at the rising ``out_clk``), and ``pipe_reset`` written
       in the ``resets`` run while a frame's last binned words stream,
       landing once on each phase of ``clk_div2``.
   * - ``spi_rst_n`` and ``spi_clear_n`` come from ``spi_armed``, a register
       in ``brf_clkrst`` that ``rst_n`` clears and the falling ``spi_cs_n``
       sets through the test clock multiplexer ``u_spi_select_mux``.
     - With ``spi_cs_n`` held low, the SPI registers left reset with
       ``rst_n`` while ``spi_sclk`` ran, and the bit counter started again
       at the next rising edge. A 48-bit burst to ``PEAK_THRESHOLD`` cut over
       its 6th to 8th edges wrote 256 to ``LINE_LENGTH``, and cut transfers
       of random content cleared ``rx_reset`` and ``pipe_reset``. That
       release had no recovery check.
     - ``resets`` run: the burst cut over edges 6 to 8, 4 to 5 and 6 to 12,
       and six random transfers whose bits after the release form a whole
       write, each followed by reads of the writable registers at their
       reset values. The release is now timed as recovery from
       ``spi_cs_n`` to ``spi_sclk``. Routed slack is not yet measured.
   * - ``brf_store`` packs the band lines into one ring of the ten strips at
       a pitch of ``10q + 2`` words, in place of one line per slot, and keeps
       frames that start while an earlier frame is read in a queue of eight.
       Streams and the correlator address the ring by row and strip, and the
       correlator names a line by its ring base.
     - A frame whose line was about half as long as the previous frame's, or
       shorter, corrupted data when it followed at once. After 1024 x 8, a
       64 x 8 frame overwrote band 5 of the first frame's last pair (binned
       band 3 wrong from word 0), and after 360 x 24 a 92 x 20 frame
       overwrote its own bands 0 and 1 before its first pair read them. Five
       slots cannot hold the longer frame's last lines and the 1,040 words
       written while it drains, and a string of 64 x 8 frames after a
       1024-pixel frame failed ``a_one_frame_ahead``.
     - bench run ``frame_starts`` (case ``geometry``: 1024 x 8 then eight
       64 x 8 frames, 360 x 24 then 92 x 20, 1024 x 128 then 128 x 128, the
       geometry written while the frame before streams), every bench run,
       correlator unit simulation, coverage and mutants
   * - The correlator's clock gate also stays enabled while the window copy
       is busy and while the fetch has a job or a store read in flight.
     - The gate followed the scheduler alone. When an abandoned frame's task
       stopped while the band it had taken was still being copied, the
       clock stopped in the middle of the copy with the fetch's store
       request raised, and the words the store returned were lost. The next
       selected band found the copy busy, so it and every later selected
       band were skipped with ``corr_overrun`` until a pipeline reset.
     - bench run ``handover``, case ``copy_cuts`` (1024 x 16, ``S = 5``,
       frames 4 and 9 cut 82 and 72 pairs into band 10 after band 9 was
       taken, every output word, ``STATUS``, ``REFIT_COUNT`` and coefficient
       word against the model)
