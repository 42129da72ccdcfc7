from dataclasses import dataclass, field

import numpy as np

from . import correlate, refit
from .formats import PIXEL_MID, sext
from .lanes import binned_band

SLOTS = 5
REFIT_MIN_LENGTH = 768
COEF_WORDS = 256


@dataclass
class Registers:
    line_length: int = 1024
    band_count: int = 128
    refit_enable: int = 0
    ref_band: int = 0
    refit_stride: int = 5
    refit_smooth: int = 2
    peak_threshold: int = 2560
    scale1: int = 4096
    scale2: int = 4096


@dataclass
class SmileMeasurement:
    frame: int
    sm: list
    peaks: list
    accepted: bool
    fit: tuple


@dataclass
class Cut:
    # a frame abandoned by an early sens_sof after this many pairs; which of its measurements had
    # ended by then depends on timing, so the caller names them
    pairs: int
    finished: list = field(default_factory=list)
    columns_finished: bool = False


@dataclass
class FrameRecord:
    frame: int
    complete: bool
    refit_active: bool = False
    selected: list = field(default_factory=list)
    refit_bands: list = field(default_factory=list)
    keystone: dict = field(default_factory=dict)
    smile: SmileMeasurement = None
    committed: tuple = None


def store_location(line_counter, word):
    slot = line_counter % SLOTS
    return 2 * slot + (word & 1), word >> 1


def frame_pairs(frame):
    frame = np.asarray(frame, dtype=np.int64)
    pairs = (frame[:, 1::2] << 12) | frame[:, 0::2]
    words = pairs.reshape(-1).tolist()
    words[0] |= 1 << 24
    return words


def out_words(binned):
    words = []
    for k, line in enumerate(binned):
        line = np.asarray(line, dtype=np.int64)
        words.extend(((line[1::2] << 12) | line[0::2]).tolist())
    if words:
        words[0] |= 1 << 24
    return words


def column_samples(frame, length, bands):
    frame = np.asarray(frame, dtype=np.int64)
    columns = []
    for position in correlate.column_positions(length):
        even = frame[0:bands:2, position]
        odd = frame[1:bands:2, position]
        column = ((even + odd + 1) >> 1).tolist()
        column += [PIXEL_MID] * (64 - len(column))
        columns.append(column)
    return columns


class Chip:
    def __init__(self, registers, coef):
        self.registers = registers
        self.coef = list(coef) + [0] * (COEF_WORDS - len(coef))
        self.frame_count = 0
        self.line_counter = 0
        self.refit_count = 0
        self.drop_count = 0
        self.frame_errors = 0
        self.columns = None
        self.column_frame = None
        self.smile_measurement = None
        self.committed_smile = None
        self.log = []
        self._pending = None

    def refit_active(self):
        regs = self.registers
        return bool(regs.refit_enable) and regs.line_length >= REFIT_MIN_LENGTH

    def pipe_reset(self):
        self.frame_count = 0
        self.line_counter = 0
        self.columns = None
        self.column_frame = None
        self.smile_measurement = None
        self.committed_smile = None
        self._pending = None

    # A cut frame returns the words of the whole frame, which its output follows until it stops.
    def run_frame(self, frame, cut=None):
        regs = self.registers
        length = regs.line_length
        bands = regs.band_count
        frame = np.asarray(frame, dtype=np.int64)
        if frame.shape != (bands, length):
            raise ValueError(f"frame shape {frame.shape} does not match {bands} x {length}")
        if cut is not None and not 0 < cut.pairs < length * bands // 2:
            raise ValueError(f"a cut after {cut.pairs} pairs leaves the frame whole or empty")
        if cut is not None and cut.columns_finished and self.frame_count % 2 == 0:
            raise ValueError("an even frame measures no columns")

        f = self.frame_count
        record = FrameRecord(frame=f, complete=cut is None, refit_active=self.refit_active())

        # smile commit
        if f % 2 == 0 and f >= 2:
            measurement = self.smile_measurement
            if measurement is not None and measurement.frame == f - 2 and measurement.accepted:
                self.committed_smile = measurement.fit
        record.committed = self.committed_smile

        # warp, lanes and binner on the coefficients in force at frame start
        coef = list(self.coef)
        binned = [binned_band(frame, k, coef, length, bands) for k in range(bands // 2)]

        if record.refit_active:
            self._correlate(frame, record, cut)
        elif cut is not None and (cut.finished or cut.columns_finished):
            raise ValueError("a frame without refit has no measurement")

        self.log.append(record)
        if cut is None:
            self.line_counter += bands
        else:
            self.frame_errors = min(self.frame_errors + 1, 0xFFFF)
        self.frame_count = (f + 1) & 0xFFFF
        return out_words(binned)

    def _correlate(self, frame, record, cut=None):
        regs = self.registers
        length = regs.line_length
        bands = regs.band_count
        f = record.frame
        stride = regs.refit_stride
        threshold = sext(regs.peak_threshold, 16)

        refs = correlate.reference_spectra(frame[regs.ref_band], length)
        record.selected = [b for b in range(bands) if b % stride == f % stride]
        measured = record.selected
        if cut is not None:
            # an abandoned frame writes only the bands whose measurement had ended
            complete = cut.pairs // (length // 2)
            for b in cut.finished:
                if b not in record.selected or b >= complete or regs.ref_band >= complete:
                    raise ValueError(f"band {b} cannot have been measured before the cut")
            measured = [b for b in record.selected if b in cut.finished]
        for b in measured:
            shifts, peaks = correlate.measure_keystone(frame[b], refs, length)
            accepted = correlate.keystone_accepted(shifts, peaks, threshold)
            record.keystone[b] = (shifts, peaks, accepted)
            if not accepted:
                continue

            fit = refit.scale(refit.fit_keystone(shifts), regs.scale1, regs.scale2)
            self.coef[2 * b] = refit.smooth(self.coef[2 * b], fit, regs.refit_smooth)
            if self.committed_smile is not None:
                self.coef[2 * b + 1] = refit.smooth(self.coef[2 * b + 1], self.committed_smile,
                                                    regs.refit_smooth)
            record.refit_bands.append(b)
        if cut is None:
            self.refit_count = len(record.refit_bands)

        # columns sampled in even frames, measured in the odd frame after; an abandoned frame's
        # set is discarded, and its measurement of the set before counts only if it had ended
        if f % 2 == 0:
            if cut is None:
                self.columns = column_samples(frame, length, bands)
                self.column_frame = f
        elif self.column_frame == f - 1 and (cut is None or cut.columns_finished):
            sm, peaks = correlate.measure_smile(self.columns)
            accepted = correlate.smile_accepted(sm, peaks, threshold)
            fit = refit.scale(refit.fit_smile(sm), regs.scale1, regs.scale2)
            self.smile_measurement = SmileMeasurement(f - 1, sm, peaks, accepted, fit)
            record.smile = self.smile_measurement

    def run_stream(self, pairs):
        regs = self.registers
        words = []
        for word in pairs:
            sof = (word >> 24) & 1
            if sof:
                if self._pending is not None:
                    self._abandon()
                self._pending = []
            if self._pending is None:
                self.drop_count = min(self.drop_count + 1, 0xFFFF)
                continue

            self._pending.append(word & 0xFFFFFF)
            total = regs.line_length * regs.band_count // 2
            if len(self._pending) == total:
                frame = self._assemble(self._pending)
                self._pending = None
                words.extend(self.run_frame(frame))
        return words

    def _assemble(self, pairs):
        regs = self.registers
        pairs = np.asarray(pairs, dtype=np.int64).reshape(regs.band_count, regs.line_length // 2)
        frame = np.empty((regs.band_count, regs.line_length), dtype=np.int64)
        frame[:, 0::2] = pairs & 0xFFF
        frame[:, 1::2] = pairs >> 12
        return frame

    def _abandon(self):
        # which bands of an abandoned frame were binned or refit depends on timing
        if self.refit_active():
            raise NotImplementedError("an abandoned frame with refit active has no frame-level result")
        self.frame_errors = min(self.frame_errors + 1, 0xFFFF)
        self.log.append(FrameRecord(frame=self.frame_count, complete=False))
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        self._pending = None
