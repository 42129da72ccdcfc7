import numpy as np
import pytest

from brf import chip, correlate, warp
from brf.formats import pack_coef, unpack_coef
from brf.lanes import binner
from brf.refit import scale_registers
from brf.scene import Scene

# Keystone tolerance: 0.25 px per window (see test_correlate) times the fit's error gain,
# 1.50 between the first and last window centres and 2.47 at the line ends, plus 0.04 px
# because the windows sit up to 3.7 px from their nominal u_i.
KEYSTONE_SPAN_TOLERANCE = 0.42
KEYSTONE_LINE_TOLERANCE = 0.66

# Smile tolerance per column: the parabola through a whitened peak reports 0.52 to 0.56 of a
# shift below a quarter sample, so up to 0.48 of the smile is lost, plus 0.14 band of texture
# leakage, band edges and noise (0.129 was the largest excess over 120 columns of 30 scenes).
# The fit passes a column error on with a gain of at most 1.46 at the columns.
SMILE_RELATIVE_LOSS = 0.48
SMILE_MARGIN = 0.14
SMILE_FIT_GAIN = 1.46


def smile_fit_tolerance(truth):
    return SMILE_FIT_GAIN * (SMILE_RELATIVE_LOSS * np.max(np.abs(truth)) + SMILE_MARGIN)


def run(frames, registers, coef):
    model = chip.Chip(registers, coef)
    outputs = [model.run_frame(frame) for frame in frames]
    return model, outputs


def keystone_error(scene, word, band, span=None):
    x = np.arange(scene.length)
    error = np.abs(warp.offsets(word, scene.length) / 2**20 - scene.keystone_at(band, x))
    if span is not None:
        error = error[span[0]:span[1] + 1]
    return error.max()


def window_span(length):
    starts = correlate.window_starts(length)
    return starts[0] + 32, starts[-1] + 32


@pytest.fixture(scope="module")
def scene():
    # the scene of the converge case
    return Scene(1024, 128, seed=104)


@pytest.fixture(scope="module")
def frames(scene):
    return [scene.frame(index) for index in range(5)]


@pytest.fixture(scope="module")
def converge(frames):
    registers = chip.Registers(refit_enable=1, refit_smooth=0)
    return run(frames, registers, [0] * 256)[0]


def test_true_coefficients_align_every_band():
    # a smooth line keeps the bilinear error small, so a wrong sign or a missing term shows
    scene = Scene(1024, 128, seed=301, texture_cutoff=0.08, profile_cutoff=0.08)
    aligned = scene.frame(0, aligned=True)
    ideal = np.stack([binner(aligned[2 * k], aligned[2 * k + 1]) for k in range(64)])

    def error(coef):
        words = run([scene.frame(0)], chip.Registers(), coef)[1][0]
        pixels = np.array([(w >> shift) & 0xFFF for w in words for shift in (0, 12)])
        return np.sqrt(np.mean((pixels.reshape(64, 1024) - ideal)[:, 8:-8] ** 2))

    truth = scene.true_coef()
    negated = [pack_coef(*(-field for field in unpack_coef(word))) for word in truth]
    keystone_only = [word if index % 2 == 0 else 0 for index, word in enumerate(truth)]
    smile_only = [word if index % 2 else 0 for index, word in enumerate(truth)]
    aligned_error = error(truth)
    assert aligned_error < 8
    assert error(negated) > 10 * aligned_error
    assert error([0] * 256) > 10 * aligned_error
    assert error(keystone_only) > 2 * aligned_error
    assert error(smile_only) > 2 * aligned_error


def test_every_band_refit_within_five_frames(converge):
    counts = [len(record.refit_bands) for record in converge.log]
    assert counts == [26, 26, 26, 25, 25]
    refit = sorted(b for record in converge.log for b in record.refit_bands)
    assert refit == list(range(128))
    assert converge.log[2].frame % 5 == 2 and len(converge.log[2].refit_bands) == 26


def test_zero_start_converges_keystone(scene, converge):
    span = window_span(1024)
    for band in range(128):
        word = converge.coef[2 * band]
        assert keystone_error(scene, word, band, span) <= KEYSTONE_SPAN_TOLERANCE, band
        assert keystone_error(scene, word, band) <= KEYSTONE_LINE_TOLERANCE, band
    assert keystone_error(scene, 0, 127, span) > 1.0


def test_zero_start_converges_smile(scene, converge):
    columns = correlate.column_positions(1024)
    truth = scene.smile_at(columns)
    measured = [record.smile for record in converge.log if record.smile is not None]
    assert [m.frame for m in measured] == [0, 2] and all(m.accepted for m in measured)
    for measurement in measured:
        error = np.abs(np.array(measurement.sm) / 256 - truth)
        assert np.all(error <= SMILE_RELATIVE_LOSS * np.abs(truth) + SMILE_MARGIN)

    assert converge.log[2].committed is not None
    for record in converge.log[2:]:
        for band in record.refit_bands:
            fitted = warp.offsets(converge.coef[2 * band + 1], 1024)[columns] / 2**20
            assert np.all(np.abs(fitted - truth) <= smile_fit_tolerance(truth)), band

    # bands refit before the first commit keep their starting smile
    for band in converge.log[0].refit_bands + converge.log[1].refit_bands:
        assert converge.coef[2 * band + 1] == 0


def test_smile_does_not_depend_on_starting_coefficients(scene, frames, converge):
    registers = chip.Registers(refit_enable=1, refit_smooth=0)
    start = scene.true_coef()
    model = run(frames[:3], registers, start)[0]
    assert model.committed_smile == converge.log[2].committed
    for band in model.log[2].refit_bands:
        assert model.coef[2 * band + 1] == converge.coef[2 * band + 1]


def test_true_start_holds(scene, frames):
    registers = chip.Registers(refit_enable=1, refit_smooth=2)
    start = scene.true_coef()
    model = run(frames, registers, start)[0]
    span = window_span(1024)
    columns = correlate.column_positions(1024)
    truth = scene.smile_at(columns)
    for band in range(128):
        assert keystone_error(scene, model.coef[2 * band], band, span) <= KEYSTONE_SPAN_TOLERANCE
        fitted = warp.offsets(model.coef[2 * band + 1], 1024)[columns] / 2**20
        assert np.all(np.abs(fitted - truth) <= smile_fit_tolerance(truth))


def test_columns_frozen_until_measured(scene, frames):
    registers = chip.Registers(refit_enable=1, refit_smooth=0)
    other = Scene(1024, 128, seed=202, smile=(-0.3, 1.0)).frame(1)
    base = run(frames[:3], registers, [0] * 256)[0]
    swapped = run([frames[0], other, frames[2]], registers, [0] * 256)[0]
    assert base.log[1].smile.sm == swapped.log[1].smile.sm
    assert base.committed_smile == swapped.committed_smile

    # the swapped line has a different smile, so measuring it would change the result
    sm_other, _ = correlate.measure_smile(chip.column_samples(other, 1024, 128))
    assert sm_other != base.log[1].smile.sm


def test_flat_scene_keeps_coefficients():
    scene = Scene(1024, 16, seed=203, flat=True)
    start = Scene(1024, 16, seed=203).true_coef()
    registers = chip.Registers(band_count=16, refit_enable=1, refit_smooth=0)
    model = run([scene.frame(index) for index in range(5)], registers, start)[0]
    assert model.coef[:32] == start
    assert model.refit_count == 0
    # the reference band matches itself, so only its own measurement passes
    for record in model.log:
        for band, (_, _, accepted) in record.keystone.items():
            assert accepted == (band == 0)
    assert model.committed_smile is None


def test_refit_at_768_reaches_the_right_edge():
    scene = Scene(768, 32, seed=204)
    frames = [scene.frame(index) for index in range(7)]
    scale1, scale2 = scale_registers(768)
    registers = chip.Registers(line_length=768, band_count=32, refit_enable=1, refit_stride=7,
                               refit_smooth=0, scale1=scale1, scale2=scale2)
    model = run(frames, registers, [0] * 64)[0]
    assert sorted(b for record in model.log for b in record.refit_bands) == list(range(32))

    def edge_error(coef, band):
        edge = warp.offsets(coef[2 * band], 768)[767] / 2**20
        return abs(edge - scene.keystone_at(band, 767))

    assert edge_error(model.coef, 31) <= KEYSTONE_LINE_TOLERANCE
    unscaled = chip.Registers(line_length=768, band_count=32, refit_enable=1, refit_stride=7,
                              refit_smooth=0)
    wrong = run(frames, unscaled, [0] * 64)[0]
    assert edge_error(wrong.coef, 31) > 1.0


def test_reference_band_one_refits_band_zero():
    scene = Scene(1024, 16, seed=205, ref_band=1)
    registers = chip.Registers(band_count=16, refit_enable=1, ref_band=1, refit_smooth=0)
    model = run([scene.frame(0)], registers, [0] * 32)[0]
    assert 0 in model.log[0].refit_bands
    assert model.coef[0] != 0
    assert keystone_error(scene, model.coef[0], 0, window_span(1024)) <= KEYSTONE_SPAN_TOLERANCE


def test_short_line_with_refit_enabled_leaves_coefficients():
    scene = Scene(512, 16, seed=206, keystone=(-1.5, 1.0, 2.0), smile=(0.3, -1.0))
    start = scene.true_coef()
    registers = chip.Registers(line_length=512, band_count=16, refit_enable=1)
    model, outputs = run([scene.frame(index) for index in range(3)], registers, start)
    assert model.coef[:32] == start
    assert all(not record.refit_active and not record.refit_bands for record in model.log)
    assert all(len(words) == 512 * 16 // 4 for words in outputs)


def test_refit_starts_at_the_minimum_length():
    scene = Scene(768, 16, seed=207)
    registers = chip.Registers(line_length=768, band_count=16, refit_enable=1, refit_stride=7)
    model = run([scene.frame(0)], registers, [0] * 32)[0]
    assert model.log[0].refit_active and model.log[0].refit_bands == [0, 7, 14]


def test_new_coefficients_wait_for_the_next_frame(scene, frames):
    registers = chip.Registers(refit_enable=1, refit_smooth=0)
    refitting = run(frames[:1], registers, [0] * 256)
    frozen = run(frames[:1], chip.Registers(), [0] * 256)
    assert refitting[0].coef != [0] * 256
    assert refitting[1] == frozen[1]


def test_stream_framing_and_drops(scene):
    small = Scene(64, 8, seed=208)
    registers = chip.Registers(line_length=64, band_count=8)
    first, second = small.frame(0), small.frame(1)
    pairs = chip.frame_pairs(first)
    cut = chip.frame_pairs(second)[:50]

    stream = [0x123456, 0x000001]
    stream += cut
    stream += pairs
    stream += [0x0ABCDE] * 3
    stream += chip.frame_pairs(second)

    model = chip.Chip(registers, [0] * 16)
    words = model.run_stream(stream)
    expected = chip.Chip(registers, [0] * 16)
    reference = expected.run_frame(first) + expected.run_frame(second)
    assert words == reference
    assert model.drop_count == 5
    assert model.frame_errors == 1
    assert model.frame_count == 3
    assert [record.complete for record in model.log] == [False, True, True]
    assert words[0] >> 24 == 1 and words[len(words) // 2] >> 24 == 1


def test_abandoned_frame_writes_finished_bands_only():
    scene = Scene(1024, 16, seed=209)
    frames = [scene.frame(index) for index in range(4)]
    registers = chip.Registers(band_count=16, refit_enable=1, refit_smooth=0, peak_threshold=0)
    whole = run(frames[:3], registers, [0] * 32)[0]

    model = chip.Chip(registers, [0] * 32)
    model.run_frame(frames[0], chip.Cut(11 * 512 + 10, [0, 5]))
    assert model.log[0].refit_bands == [0, 5] and not model.log[0].complete
    assert model.coef[10] == whole.coef[10] != 0
    assert model.coef[20] == 0 and whole.coef[20] != 0
    assert model.refit_count == 0 and model.frame_errors == 1 and model.frame_count == 1

    # the cut frame's column set is discarded, so the odd frame after measures none
    model.run_frame(frames[1])
    model.run_frame(frames[2])
    assert model.log[1].smile is None and whole.log[1].smile is not None
    assert model.refit_count == len(model.log[2].refit_bands)
    assert model.coef[2:4] == whole.coef[2:4]


def test_cut_names_only_measurable_bands():
    scene = Scene(1024, 16, seed=209)
    registers = chip.Registers(band_count=16, refit_enable=1)
    with pytest.raises(ValueError):
        chip.Chip(registers, [0] * 32).run_frame(scene.frame(0), chip.Cut(11 * 512 + 10, [1]))
    with pytest.raises(ValueError):
        chip.Chip(registers, [0] * 32).run_frame(scene.frame(0), chip.Cut(3 * 512, [5]))
    with pytest.raises(ValueError):
        chip.Chip(registers, [0] * 32).run_frame(scene.frame(0), chip.Cut(3 * 512, columns_finished=True))
