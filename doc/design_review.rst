Design review
=============

The plan was reviewed before design work against the requirements, for
faults in ordinary operation, at limits, on errors and on mode changes, and
against its own budgets. A second review of the plan added the cases R2-1 to
R2-4. Each row gives the failing case, its severity, the fix in the design
and the test or run that covers it, with that test's result at commit
f83432c (bench, model tests and placement run place-7).

Severity is one of: blocks tape-out, costs a respin, misses a target, costs
floorplan rework, blocks sign-off as planned.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 28 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover and result
   * - DR-1
     - With the slot taken as ``b mod 5`` (128 mod 5 = 3), the next frame's
       band 0 lands in band 125's slot while pair 63 still reads it, so
       binned band 63 is wrong wherever smile is negative.
     - blocks tape-out
     - The band lines lie in one ring of the ten strips, and the write
       trails the oldest word that a pair still has to read (specification,
       Band store).
     - Bench run ``workload``: three back-to-back full-rate frames whose
       smile is negative at the last bands, binned band 63 compared with the
       model. Every output word and the coefficient words read back match.
       Bench run ``frame_starts``, case ``geometry``: shorter frames at once
       after longer ones. Both pass.
   * - DR-2
     - One complex sample per scratch word makes a transform 768 port cycles
       and a band about 9,000, so only 7 to 8 bands a frame are refit and
       late windows are read after their line is overwritten.
     - misses a target
     - Two samples per scratch word and two radix-2 stages per pass, so a
       transform takes 192 port cycles. Two real windows share one complex
       transform. A measured band's windows are copied into the workspace
       at completion.
     - Bench figure ``refit_bands`` (at least 26) in run ``workload``, and
       the port-cycle count per transform in the correlator's unit test.
       ``refit_bands`` reads 26, and every transform of the unit test takes
       192 port cycles.
   * - DR-3
     - Smile sampled from the corrected output is a residual, so the
       smoothing settles at half the true smile.
     - costs a respin
     - Column samples come from the receiver's raw stream.
     - Bench run ``converge`` (zero starting coefficients, compared with the
       model) and the model test of convergence to the true polynomials.
       Both pass. The smile reaches only 55 to 70% of its value, because the
       parabola under-reads fractional shifts (specification, Measurement
       accuracy); this stays open.
   * - DR-4
     - A reset or an early ``sens_sof`` in mid-frame shifted the band count,
       so bands were stored under wrong numbers and ``out_sof`` came
       mid-frame.
     - misses a target
     - After any reset the receiver drops pairs until the next ``sens_sof``.
       An early ``sens_sof`` abandons the frame, counts an error and starts
       the new frame.
     - Bench run ``resets``: each reset alone in mid-frame, an access in the
       first cycle after each, and an early ``sens_sof``. Passes.
   * - DR-5
     - A synchronizer on the idle ``spi_sclk`` released the SPI reset two
       edges into the first transfer, and a transfer cut by ``spi_cs_n``
       left the bit counter where it stopped.
     - misses a target
     - The shift register and bit counter are cleared asynchronously while
       ``spi_cs_n`` is high or ``rst_n`` is low.
     - Bench run ``resets``: the first transfer after reset and a transfer
       after a cut one. Passes.
   * - DR-6
     - BIST started during imaging destroyed the store and the coefficients.
       In scan shift, reset synchronizer stages drove asynchronous resets.
     - blocks tape-out
     - BIST starts only if ``rx_reset`` and ``pipe_reset`` are set both
       before the starting write and in its value. In ``test_mode`` every
       reset net comes from the ``rst_n`` pad.
     - Bench runs ``bist`` (refused during imaging, then BIST, reload and
       imaging) and ``bist_stuck``, both passing. Scan shift simulation on
       the final netlist: not built yet.
   * - DR-7
     - The north row faced the north arm with 14 slots for 20 pads that need
       the core, so pads and a supply pair sat over the notch.
     - blocks tape-out
     - Pad slots are counted per arm. Only analog pads, I/O supply pads and,
       where an arm's row is full, signal pads face the notch, through a
       routing band.
     - Floorplan check in CI (pad sides, nothing in the notch) and the
       placed layout picture. The check passes on run place-7.
   * - DR-8
     - An output captured 7.5 ns after launch left about 0.45 ns for the
       route, which the far pads exceed.
     - misses a target
     - ``out_clk`` comes from a falling-edge half-rate register and rises
       11.25 ns after the launch edge. Each output register sits beside its
       pad.
     - Placement: the output registers stand 55 to 76 um from their pads'
       pins (two at 111 and 171 um) and ``out_clk``'s at 68 um (run
       route-1). Sign-off slack on the ``out_*`` ports in ``func`` at the
       slow and fast corners: not run yet (needs the routed chip).
   * - DR-9
     - Every output pad's Liberty capacitance limit is below the 10 pF
       board load.
     - blocks sign-off as planned
     - ``sg13g2_IOPadOut16mA``, whose tables reach 15 pF, with its outside
       pin listed under ``[[timing.macro_pin]]``.
     - Sign-off electrical check: not run yet.
   * - DR-10
     - A reference band of 64 left bands up to about 62 unmeasurable.
     - misses a target
     - ``REF_BAND`` takes only 0 or 1.
     - Bench run ``ref1``: band 0 refit with reference band 1. Passes.
   * - DR-11
     - At 512 pixels the late windows were read after their line was
       overwritten.
     - misses a target
     - Windows are copied at completion, positions scale with the line
       length, and refit is off below 768 pixels.
     - Bench run ``refit_short`` at 768 pixels with refit on. Passes.
   * - DR-12
     - The first-cut floorplan had no room for halos or a corridor beside
       the store.
     - costs floorplan rework
     - 20 um halos, 20 um between back-to-back rows, 80 um pin channels, a
       60 um east corridor and a minimum core width.
     - Floorplan check in CI and global route at placement. Both pass on
       run place-7 (no overflow).
   * - R2-1
     - On an empty belt every peak is noise, the fitted shifts reach the
       whole window and refit destroys the coefficients.
     - misses a target
     - A measurement is accepted only if every peak reaches
       ``PEAK_THRESHOLD`` and every shift lies within its range. Bins of
       zero magnitude give zero. The warp clamps offsets to the windows.
       The reference band is measured against its own spectra and refit as
       on any scene.
     - Bench run ``flat`` (every coefficient word as the model gives it,
       which on this scene is the loaded word) and the model test of a flat
       scene. Both pass.
   * - R2-2
     - The next frame overwrote the column samples before the smile
       measurement had read them.
     - misses a target
     - Columns are sampled in even frames and measured in odd frames, while
       the set is frozen. Refit uses the last committed smile fit.
     - Bench run ``workload`` (different scene line every frame) and the
       model test of the frozen column set. Both pass.
   * - R2-3
     - Short lines got the slope and curvature of a 1024-pixel line, and
       fixed columns beyond the line end.
     - misses a target
     - Window and column positions scale with the line length, and the
       fitted terms are scaled by ``SCALE1`` and ``SCALE2``.
     - Bench run ``refit_short`` at 768 pixels and the model test of the
       right-edge offset. Both pass.
   * - R2-4
     - A free correlator locked onto the same bands every frame, so about
       100 bands were never refit.
     - misses a target
     - Band ``b`` is measured in frame ``f`` when ``b mod S = f mod S``.
     - Model test that every band is refit within five frames, and bench run
       ``workload``, which ends on a 26-band frame and reads 26.
