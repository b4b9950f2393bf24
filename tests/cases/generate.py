#!/usr/bin/env python3
# ============================================================================
# generate.py
# Test case writer for the sfn_echo testbench
# ============================================================================

import argparse
import functools
import sys
import time
from dataclasses import dataclass
from pathlib import Path
from types import SimpleNamespace

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import sfn_echo_model as model

COMMAND = "python3 tests/cases/generate.py"

# ----------------------------------------------------------------------------
# Signal constants
# ----------------------------------------------------------------------------

ROLLOFF         = 0.05
PULSE_CHIPS     = 128
BODY_SYMBOLS    = 3780
HEADER_START    = 2 * BODY_SYMBOLS
PERIOD_OFFSET   = 2 * model.GUARD_CHIPS
SEQUENCE_START  = 3 * model.PERIOD_SAMPLES - PERIOD_OFFSET
SEQUENCE_REPEAT = 8
REFERENCE_SCALE = 3600
SAMPLE_MAX      = 2047
BANK_MAX        = (1 << 23) - 1


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

@dataclass
class Case:
    name: str
    seed: int
    log2_frames: int
    periods: int
    max_paths: int
    threshold: int
    pn_taps: int
    pn_seed: int
    level: float
    snr_db: float
    drift: float
    paths: tuple
    pulse: str = "rc"
    reference_scale: float = REFERENCE_SCALE
    fade_db: float = 0.0
    rolloff: float = ROLLOFF
    signal: str = "frame"

    @property
    def frames(self):
        return 1 + self.periods * (1 << self.log2_frames)

    def frame_level(self, frame):
        if frame <= 1 << self.log2_frames:
            return self.level
        return self.level * 10 ** (-self.fade_db / 20)


# Paths are (lag, gain in dB, phase in degrees). Level is the chip amplitude
# of the 0 dB path on each of I and Q, in LSB. The recorded lags of all cases
# together fall on every correlator lane (lag mod 32), so each lane's shadow
# register reaches a path word.
CASES = [
    Case("workload", seed=101, log2_frames=4, periods=1, max_paths=16,
         threshold=0, pn_taps=0x011, pn_seed=0x1FF, level=200.0, snr_db=15.0,
         drift=0.25,
         paths=((481, 0.0, 0), (502, -6.0, 70), (486, -10.0, 200),
                (300, -4.0, 120), (153, -9.0, 30), (622, -3.0, 300),
                (720, -7.0, 45), (810, -5.0, 160), (905, -11.0, 250),
                (1000, -8.0, 10), (1131, -12.0, 90), (1272, -9.0, 330),
                (1402, -13.0, 180), (1565, -10.0, 270), (1763, -14.0, 60),
                (1905, -12.0, 140))),
    Case("image", seed=202, log2_frames=4, periods=1, max_paths=16,
         threshold=215000, pn_taps=0x011, pn_seed=0x1FF, level=450.0,
         snr_db=25.0, drift=0.25,
         paths=((695, 0.0, 0), (755, -18.0, 110))),
    Case("edges", seed=303, log2_frames=4, periods=1, max_paths=16,
         threshold=2400000, pn_taps=0x011, pn_seed=0x1FF, level=1100.0,
         snr_db=25.0, drift=0.25,
         paths=((2047, 0.0, 0), (0, -3.0, 235))),
    Case("saturate", seed=404, log2_frames=4, periods=2, max_paths=16,
         threshold=3300000, pn_taps=0x011, pn_seed=0x1FF, level=8000.0,
         snr_db=30.0, drift=0.02, reference_scale=14500.0, fade_db=38.0,
         paths=((900, 0.0, 0), (1499, -6.0, 180))),
    Case("long", seed=505, log2_frames=5, periods=1, max_paths=12,
         threshold=175000, pn_taps=0x021, pn_seed=0x0A5, level=250.0,
         snr_db=15.0, drift=0.15, pulse="srrc",
         paths=((621, 0.0, 0), (613, -8.0, 200), (562, -5.0, 80),
                (706, -8.0, 160), (1095, -11.0, 300), (1487, -6.0, 20),
                (308, -14.0, 150), (1301, -9.0, 250), (1758, -10.0, 100),
                (1852, -12.0, 330))),
    Case("ratio", seed=606, log2_frames=4, periods=1, max_paths=12,
         threshold=9000, pn_taps=0x011, pn_seed=0x1FF, level=635.0,
         snr_db=35.0, drift=0.25, rolloff=0.25, signal="sequence",
         paths=((540, 0.0, 0), (233, -30.0, 130), (905, -39.0, 300),
                (820, -48.0, 250), (1340, -49.0, 200))),
]


# ----------------------------------------------------------------------------
# Pulse, header and reference
# ----------------------------------------------------------------------------

def raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    regular = np.sinc(t) * np.cos(np.pi * rolloff * t) / np.where(singular, 1.0, denominator)
    return np.where(singular, np.pi / 4 * np.sinc(1 / (2 * rolloff)), regular)


def root_raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    edge = 1.0 / (4.0 * rolloff)
    singular = np.abs(np.abs(t) - edge) < 1e-9
    safe = np.where((t == 0) | singular, 0.5, t)
    regular = (np.sin(np.pi * safe * (1 - rolloff))
               + 4 * rolloff * safe * np.cos(np.pi * safe * (1 + rolloff))) \
        / (np.pi * safe * (1 - (4 * rolloff * safe) ** 2))
    at_edge = rolloff / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * rolloff))
                                      + (1 - 2 / np.pi) * np.cos(np.pi / (4 * rolloff)))
    peak = 1 - rolloff + 4 * rolloff / np.pi
    return np.where(t == 0, peak, np.where(singular, at_edge, regular)) / peak


# A receiver without the matched filter sees the transmitter's root raised
# cosine alone. Its samples at whole chips are not zero, so the even template
# taps of such a case are not zero either.
PULSE_SHAPES = {"rc": raised_cosine, "srrc": root_raised_cosine}


@functools.lru_cache
def pulse(kind, rolloff=ROLLOFF):
    samples = PULSE_SHAPES[kind](np.arange(-2 * PULSE_CHIPS, 2 * PULSE_CHIPS + 1) / 2, rolloff)
    samples.flags.writeable = False
    return samples


def template_taps(kind, rolloff=ROLLOFF):
    taps = np.round(2047 * pulse(kind, rolloff)[2 * PULSE_CHIPS:][:model.TEMPLATE_TAPS]).astype(int)
    return tuple(int(tap) for tap in taps)


assert template_taps("rc") == model.TEMPLATE_RESET


def shape(symbols, case):
    upsampled = np.zeros(2 * len(symbols), dtype=complex)
    upsampled[::2] = symbols
    return np.convolve(upsampled, pulse(case.pulse, case.rolloff), mode="same")


def header_chips(taps, seed):
    signs = model.chip_signs(taps, seed)
    return np.concatenate([signs[-model.GUARD_CHIPS:], signs, signs[:model.GUARD_CHIPS]])


def reference_samples(case):
    signs = model.chip_signs(case.pn_taps, case.pn_seed)
    upsampled = np.zeros(3 * model.PERIOD_SAMPLES)
    upsampled[::2] = np.tile(signs, 3)
    shaped = np.convolve(upsampled, pulse(case.pulse, case.rolloff), mode="same")
    middle = shaped[model.PERIOD_SAMPLES:2 * model.PERIOD_SAMPLES]
    reference = np.round(case.reference_scale * middle).astype(np.int64)
    assert np.max(np.abs(reference)) < 1 << 15
    return reference


# ----------------------------------------------------------------------------
# Received windows
# ----------------------------------------------------------------------------

def body_symbols(rng, count):
    levels = np.array([-3.0, -1.0, 1.0, 3.0]) / np.sqrt(10.0)
    return rng.choice(levels, count) + 1j * rng.choice(levels, count)


def received_window(rng, case, chips, frame):
    # Header chips go out on I and Q with the same sign, at twice the power
    # of the 16-QAM body. A sounder sends the bare m-sequence without a
    # break, placed so that a period starts where a header's would.
    if case.signal == "sequence":
        period = chips[model.GUARD_CHIPS:model.GUARD_CHIPS + model.CHIPS]
        stream = shape((1 + 1j) * np.tile(period, SEQUENCE_REPEAT), case)
        start = SEQUENCE_START
    else:
        symbols = np.concatenate([body_symbols(rng, BODY_SYMBOLS), (1 + 1j) * chips,
                                  body_symbols(rng, BODY_SYMBOLS)])
        stream = shape(symbols, case)
        start = HEADER_START

    samples = np.arange(model.WINDOW)
    window = np.zeros(model.WINDOW, dtype=complex)
    for lag, gain_db, degrees in case.paths:
        delay = lag - PERIOD_OFFSET
        gain = 10 ** (gain_db / 20) * np.exp(1j * (np.radians(degrees) + frame * case.drift))
        window += gain * stream[start + samples - delay]
    window *= case.frame_level(frame)

    sigma = np.sqrt(np.mean(np.abs(window) ** 2) / 2 / 10 ** (case.snr_db / 10))
    window += sigma * (rng.standard_normal(model.WINDOW) + 1j * rng.standard_normal(model.WINDOW))

    window_i = np.clip(np.round(window.real), -SAMPLE_MAX - 1, SAMPLE_MAX).astype(np.int64)
    window_q = np.clip(np.round(window.imag), -SAMPLE_MAX - 1, SAMPLE_MAX).astype(np.int64)
    return window_i, window_q


# ----------------------------------------------------------------------------
# Ring setup
# ----------------------------------------------------------------------------

def setup_writes(case, reference):
    writes = [(model.ADDR_REF_ADDR, 0)]
    writes += [(model.ADDR_REF_DATA, int(sample) & 0xFFFF) for sample in reference]
    writes += [
        (model.ADDR_PERIOD,    case.log2_frames),
        (model.ADDR_MAX_PATHS, case.max_paths),
        (model.ADDR_THRESH_LO, case.threshold & 0xFFFF),
        (model.ADDR_THRESH_HI, case.threshold >> 16),
        (model.ADDR_PN_TAPS,   case.pn_taps),
        (model.ADDR_PN_SEED,   case.pn_seed),
    ]
    writes += [(model.ADDR_TEMPLATE + k, tap & 0xFFF)
               for k, tap in enumerate(template_taps(case.pulse, case.rolloff))]
    writes.append((model.ADDR_CTRL, 0x0003))
    return writes


# ----------------------------------------------------------------------------
# Helpers for the checks
# ----------------------------------------------------------------------------

def db(ratio):
    return 20.0 * np.log10(ratio) if ratio > 0 else float("-inf")


def lags_of(paths):
    return [path.lag for path in paths]


def true_lags(case):
    return sorted(lag for lag, _, _ in case.paths)


def is_maximal(taps, seed):
    bits = model.pn_bits(taps, seed, 2 * model.CHIPS)
    if not np.array_equal(bits[:model.CHIPS], bits[model.CHIPS:]):
        return False
    return all(not np.array_equal(bits[:model.CHIPS - d], bits[d:model.CHIPS])
               for d in (7, 73))


def short_template():
    return [tap if k <= 16 else 0 for k, tap in enumerate(model.TEMPLATE_RESET)]


def bank_magnitude(period, lag, stage):
    return int(model.magnitude(period[f"{stage}_i"][lag], period[f"{stage}_q"][lag]))


def strongest_without_bit(case, windows, bit):
    # Frames whose strongest lag moves when one magnitude bit is lost, for
    # lags where I is the larger part and for lags where Q is.
    signs = model.chip_signs(case.pn_taps, case.pn_seed)
    moved = {"I": 0, "Q": 0}
    for window_i, window_q in windows:
        corr_i = model.correlate(window_i, signs)
        corr_q = model.correlate(window_q, signs)
        magnitudes = model.magnitude(corr_i, corr_q)
        strongest = int(np.argmax(magnitudes))
        i_major = np.abs(corr_i) >= np.abs(corr_q)
        for part, major in (("I", i_major), ("Q", ~i_major)):
            cut = np.where(major, magnitudes & ~(1 << bit), magnitudes)
            if int(np.argmax(cut)) != strongest:
                moved[part] += 1
    return moved


def rebuild_clips(paths, reference):
    start = paths[0].lag & ~1
    samples = np.arange(start, start + model.PERIOD_SAMPLES)
    reference = np.array(reference, dtype=np.int64)
    clips = 0
    for part in ("i", "q"):
        total = np.zeros(model.PERIOD_SAMPLES, dtype=np.int64)
        for path in paths:
            total += (getattr(path, part) >> 8) * reference[(samples - path.lag) % model.PERIOD_SAMPLES]
        clips += int(np.count_nonzero(model.saturate(total >> 15, 16) != total >> 15))
    return clips


def recorded_lags(words):
    lags = []
    position = 0
    while position < len(words):
        count = (words[position] >> 40) & 0xFF
        lags += [(word >> 48) & 0x7FF for word in words[position + 1:position + 1 + count]]
        position += 5 + count
    return lags


# ----------------------------------------------------------------------------
# Per-case checks
# ----------------------------------------------------------------------------

def check_workload(case, signal, frames, periods, lines):
    period = periods[-1]
    paths = period["paths"]
    assert len(paths) == 16 and period["stop"] == "max_paths"
    assert sorted(lags_of(paths)) == true_lags(case), "recorded lags differ from the channel"
    strongest = case.paths[0][0]
    assert all(frame["strongest_lag"] == strongest for frame in frames)
    assert period["sat_events"] == 0

    short = model.cancel(period["decoupled_i"], period["decoupled_q"], 16, 0, short_template())
    changed = sum((a.lag, a.i, a.q) != (b.lag, b.i, b.q) for a, b in zip(paths, short["paths"]))
    assert changed > 0, "template taps 17 to 36 leave no trace in the results"

    residual = int(np.max(model.magnitude(period["remaining_i"], period["remaining_q"])))
    weakest = min(path.magnitude for path in paths)
    assert weakest > 1.25 * residual, "weakest path too close to the residual floor"

    lines.append("Every channel path is recorded, and the engine stops at MAX_PATHS with "
                 "16 paths.")
    lines.append(f"The weakest recorded path ({weakest}) is {db(weakest / residual):.1f} dB "
                 f"above the strongest residual left after 16 paths ({residual}).")
    tail_pairs = [(a, b) for a in true_lags(case) for b in true_lags(case)
                  if 17 <= b - a <= 35 and (b - a) % 2]
    assert tail_pairs, "no two paths 17 to 35 half-chips apart"
    for a, b in tail_pairs:
        lines.append(f"Paths {a} and {b} are {b - a} half-chips apart, so tap {b - a} of the "
                     f"template changes the bank value of the weaker one once the stronger "
                     f"is subtracted.")
    lines.append(f"With taps 17 to 36 cleared, {changed} of the 16 path words would differ.")


def check_image(case, signal, frames, periods, lines):
    period = periods[-1]
    strong, echo = case.paths[0][0], case.paths[1][0]
    image = strong + model.IMAGE_OFFSET
    paths = period["paths"]
    assert lags_of(paths) == [strong, echo] and period["stop"] == "threshold"
    assert abs(image - echo) > 36 and abs(strong - echo) > 36

    before = bank_magnitude(period, image, "bank")
    after = bank_magnitude(period, image, "decoupled")
    echo_mag = paths[1].magnitude
    residual_lag, residual = period["candidates"][2]
    threshold = period["working"]["threshold"]
    assert before > 2 * echo_mag, "image not above the echo before decoupling"
    assert db(before / max(after, 1)) >= 20.0, "decoupling took less than 20 dB off the image"
    assert echo_mag > 1.25 * threshold and threshold > 1.25 * residual, "threshold margin below 2 dB"

    raw = model.cancel(period["bank_i"], period["bank_q"], 16, threshold)
    raw_lags = lags_of(raw["paths"])
    assert any(abs(lag - image) <= 1 for lag in raw_lags), "image not recorded without decoupling"

    short = model.cancel(period["decoupled_i"], period["decoupled_q"], 16, threshold,
                         short_template())
    first = paths[0].magnitude
    lines.append(f"Image lag {image}: magnitude {before} before decoupling "
                 f"({db(before / first):.1f} dB re the strong path) and {after} after "
                 f"({db(after / first):.1f} dB, {db(before / max(after, 1)):.1f} dB lower).")
    lines.append(f"The echo ({echo_mag}, {db(echo_mag / first):.1f} dB) is "
                 f"{db(echo_mag / threshold):.1f} dB above THRESHOLD {threshold}. The largest "
                 f"residual after two paths ({residual} at lag {residual_lag}, "
                 f"{db(residual / first):.1f} dB) is {db(threshold / residual):.1f} dB below it.")
    lines.append(f"That residual is a partial correlation of the header {residual_lag - strong} "
                 f"half-chips from the strong path, the same in every frame.")
    lines.append(f"Without decoupling the same THRESHOLD records {len(raw_lags)} paths, "
                 f"at lags {raw_lags}.")
    lines.append(f"With template taps 17 to 36 cleared, {len(short['paths'])} paths would be "
                 f"recorded, at lags {lags_of(short['paths'])}. The tails left by a 17-tap "
                 f"template (-30 dB and less) lie below this THRESHOLD, so the workload case "
                 f"is the one that checks taps 17 to 36.")


def check_edges(case, signal, frames, periods, lines):
    period = periods[-1]
    paths = period["paths"]
    top = model.LAGS - 1
    image = top - model.IMAGE_OFFSET
    assert all(frame["strongest_lag"] == top for frame in frames)
    assert all(frame["first_group"] == model.GROUPS - 1 for frame in frames[1:])
    assert lags_of(paths) == [top, 0] and period["stop"] == "threshold"

    threshold = period["working"]["threshold"]
    residual_lag, residual = period["candidates"][-1]
    assert paths[-1].magnitude > 1.25 * threshold and threshold > 1.25 * residual
    before = bank_magnitude(period, image, "bank")
    after = bank_magnitude(period, image, "decoupled")
    assert before > threshold and after * 3 < before

    moved = strongest_without_bit(case, signal.windows, 19)
    assert moved["I"] >= 3 and moved["Q"] >= 3, "bit 19 of the frame magnitudes decides too few frames"

    first = paths[0].magnitude
    lines.append("The strongest lag is 2047 in every frame, so frames 1 to 16 run group 63 "
                 "first and wrap to group 0.")
    lines.append("The path at lag 0 is recorded second, and its template subtraction is cut "
                 "at the low end of the lag range. The 2047 path's subtraction is cut at the "
                 "high end.")
    lines.append(f"Lag 2047 is paired with lag {image}, the last decoupling pair. The image "
                 f"of the 2047 path at lag {image} is {before} before the pass and {after} "
                 f"after it, below THRESHOLD {threshold}.")
    lines.append(f"THRESHOLD {threshold} lies {db(paths[-1].magnitude / threshold):.1f} dB below "
                 f"the second path and {db(threshold / residual):.1f} dB above the next "
                 f"candidate ({residual} at lag {residual_lag}, "
                 f"{db(residual / first):.1f} dB re the 2047 path).")
    lines.append(f"The 2047 path's frame magnitude lies between 2^19 and 2^20. Without bit 19 "
                 f"the strongest lag would move in {moved['I']} frames through lags where I is "
                 f"the larger part and in {moved['Q']} through lags where Q is.")


def check_saturate(case, signal, frames, periods, lines):
    strong = case.paths[0][0]
    period = periods[0]
    first, last = period["first_frame"], period["last_frame"]
    assert period["sat_events"] > 0, "no saturation event"
    assert int(period["bank_i"][strong]) == BANK_MAX
    assert frames[first]["sat_events"] == 0
    assert lags_of(period["paths"]) == [lag for lag, _, _ in case.paths]
    assert period["stop"] == "threshold"
    residual_lag, residual = period["candidates"][-1]
    threshold = period["working"]["threshold"]
    assert period["paths"][-1].magnitude > 1.25 * threshold and threshold > 1.25 * residual

    unclipped_i = sum(frame["scaled_i"] for frame in frames[first:last + 1])
    unclipped_q = sum(frame["scaled_q"] for frame in frames[first:last + 1])
    assert int(unclipped_i[strong]) > BANK_MAX
    would_be = int(model.decouple(unclipped_i, unclipped_q)[0][strong])
    assert would_be != period["paths"][0].i
    clips = rebuild_clips(period["paths"], signal.registers.reference)
    assert clips > 0, "no rebuilt MER sample saturates"

    per_frame = [frame["sat_events"] for frame in frames[first:last + 1]]
    echo = period["paths"][1]
    lines.append(f"Period 0: {period['sat_events']} saturation events, by frame {per_frame}. "
                 f"Bank I at lag {strong} is clipped to {BANK_MAX} (0x7FFFFF), and the "
                 f"unclipped sum would be {int(unclipped_i[strong])}.")
    lines.append(f"  The path word carries I = {period['paths'][0].i} after decoupling. From the "
                 f"unclipped sum it would have been {would_be}, clipped by the decoupling pass "
                 f"instead.")
    lines.append(f"  The second path (lag {echo.lag}, I = {echo.i}) takes the odd samples, where "
                 f"the clipped strong path leaves room. Clipping adds a third copy of the "
                 f"sequence at lag {residual_lag} ({residual}), which THRESHOLD {threshold} "
                 f"keeps out by {db(threshold / residual):.1f} dB.")
    lines.append(f"  With the reference at {case.reference_scale:g} per chip, {clips} rebuilt "
                 f"samples of the two paths saturate at 16 bits.")

    for period in periods[1:]:
        first = period["first_frame"]
        assert period["sat_events"] == 0 and frames[first]["sat_events"] == 0
        assert not period["paths"] and period["stop"] == "threshold"
        assert period["first_mag"] == 0 and period["sums"] == (0, 0, 0, 0)
        lag, candidate = period["candidates"][0]
        assert candidate * 1.25 < threshold
        lines.append(f"Period {period['number']}: the input is {case.fade_db:g} dB lower. The "
                     f"first frame writes over the clipped bank and raises no event, the best "
                     f"candidate ({candidate} at lag {lag}) is below THRESHOLD, so K = 0 with "
                     f"first_mag 0 and MER sums 0.")


def check_long(case, signal, frames, periods, lines):
    period = periods[-1]
    paths = period["paths"]
    threshold = period["working"]["threshold"]
    assert is_maximal(case.pn_taps, case.pn_seed)
    assert period["working"]["pn_taps"] == case.pn_taps
    assert period["working"]["log2_frames"] == 5
    assert period["stop"] == "threshold" and len(paths) < case.max_paths
    assert sorted(lags_of(paths)) == true_lags(case)
    weakest = min(path.magnitude for path in paths)
    residual_lag, residual = period["candidates"][-1]
    assert weakest > 1.25 * threshold and threshold > 1.25 * residual, "threshold margin below 2 dB"

    # A later path 4 to 36 lags below an earlier one is written through the
    # held operand of the even tap group.
    template = signal.registers.template
    assert all(template[k] != 0 for k in range(0, model.TEMPLATE_TAPS, 2))
    pairs = [(a, b) for n, a in enumerate(paths) for b in paths[n + 1:]
             if 0 < a.lag - b.lag <= 36 and (a.lag - b.lag) % 4 == 0]
    assert pairs, "no later path a multiple of 4 lags below an earlier one"
    odd_only = [tap if k % 2 or k == 0 else 0 for k, tap in enumerate(template)]
    without = model.cancel(period["decoupled_i"], period["decoupled_q"], case.max_paths,
                           threshold, odd_only)["paths"]
    changed = [b.lag for a, b in pairs if all((b.lag, b.i, b.q) != (c.lag, c.i, c.q) for c in without)]
    assert changed, "the even template taps leave no trace in the path words"

    lines.append(f"PN_TAPS 0x{case.pn_taps:03X} with PN_SEED 0x{case.pn_seed:03X} gives a "
                 f"maximal 511-chip sequence, used for the header and the reference.")
    lines.append(f"The header is shaped by a root raised cosine alone, and the template written "
                 f"for it has nonzero even taps ({', '.join(str(t) for t in template[:7])}, ...).")
    for a, b in pairs:
        lines.append(f"Path {b.lag} is recorded after path {a.lag}, {a.lag - b.lag} lags above "
                     f"it, so tap {a.lag - b.lag} reaches its word through the held operand.")
    lines.append(f"With the even taps from 2 on cleared, the words of paths {changed} would differ.")
    lines.append(f"{len(paths)} of MAX_PATHS {case.max_paths} are recorded, and the stop term "
                 f"ends the search. The weakest path ({weakest}) is "
                 f"{db(weakest / threshold):.1f} dB above THRESHOLD {threshold}, and the next "
                 f"candidate ({residual} at lag {residual_lag}) is "
                 f"{db(threshold / residual):.1f} dB below it.")


def ratio_limit(first_mag):
    # Revision B stops at a candidate below this magnitude.
    return ((first_mag >> 12) >> 7) << 12


def check_ratio(case, signal, frames, periods, lines):
    period = periods[-1]
    paths = period["paths"]
    threshold = period["working"]["threshold"]
    revision_b = signal.periods_b[-1]
    kept = revision_b["paths"]
    first = revision_b["first_mag"]
    limit = ratio_limit(first)
    assert all(frame["sat_events"] == 0 for frame in frames)

    # Revision A ends by THRESHOLD, revision B earlier by the ratio.
    assert period["stop"] == "threshold" and len(paths) < case.max_paths
    assert revision_b["stop"] == "ratio" and len(kept) < len(paths)
    assert [(p.lag, p.i, p.q) for p in kept] == [(p.lag, p.i, p.q) for p in paths[:len(kept)]]
    stop_lag, stop_mag = revision_b["candidates"][-1]
    assert kept[-1].magnitude > 1.25 * limit and stop_mag * 1.25 < limit
    assert stop_mag > 1.25 * threshold, "THRESHOLD alone would end revision B's search"
    residual_lag, residual = period["candidates"][-1]
    weakest = min(path.magnitude for path in paths)
    assert weakest > 1.25 * threshold and threshold > 1.25 * residual, "threshold margin below 2 dB"
    assert all(any(abs(abs(path.lag - other.lag) - model.IMAGE_OFFSET) <= 1 for other in paths)
               for path in paths), "a recorded path has no periodic copy"

    tails = pulse(case.pulse, case.rolloff)[2 * PULSE_CHIPS + model.TEMPLATE_TAPS:]
    tail_db = db(float(np.max(np.abs(tails))))
    assert tail_db < db(1 / 128) - 12, "pulse tails beyond the template reach the ratio limit"
    lines.append(f"The sequence repeats every {model.PERIOD_SAMPLES} lags, so each path is "
                 f"recorded twice, at its lag and {model.IMAGE_OFFSET} lags away. The pulse "
                 f"tails beyond the {model.TEMPLATE_TAPS} taps stay below {tail_db:.1f} dB.")
    lines.append(f"Revision A records {len(paths)} paths and ends by THRESHOLD {threshold}. The "
                 f"weakest ({weakest}, {db(weakest / first):.1f} dB) is "
                 f"{db(weakest / threshold):.1f} dB above it, and the next candidate ({residual} at "
                 f"lag {residual_lag}) is {db(threshold / residual):.1f} dB below it.")
    lines.append(f"Revision B stops below {limit} (first_mag {first}, bits 23:19 = "
                 f"{first >> 19}), {db(limit / first):.1f} dB re the first path. It keeps "
                 f"{len(kept)} paths, the last {db(kept[-1].magnitude / limit):.1f} dB above that "
                 f"limit, and ends at lag {stop_lag} ({stop_mag}), "
                 f"{db(limit / stop_mag):.1f} dB below it and {db(stop_mag / threshold):.1f} dB "
                 f"above THRESHOLD.")


CHECKS = {
    "workload": check_workload,
    "image":    check_image,
    "edges":    check_edges,
    "saturate": check_saturate,
    "long":     check_long,
    "ratio":    check_ratio,
}


# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write(f"// Generated by {COMMAND}. Do not edit.\n")
        for word in words:
            handle.write(f"{word:0{digits}X}\n")


def period_text(period):
    text = []
    first = max(period["first_mag"], 1)
    count = len(period["paths"])
    text.append(f"Period {period['number']} (frames {period['first_frame']} to "
                f"{period['last_frame']}): {count} path{'' if count == 1 else 's'}, stop by "
                f"{period['stop']}, first_mag {period['first_mag']}.")
    if count:
        text.append("    p    lag          I          Q   magnitude   dB re first")
    for index, path in enumerate(period["paths"]):
        text.append(f"  {index:3d}  {path.lag:5d}  {path.i:9d}  {path.q:9d}  {path.magnitude:10d}  "
                    f"{db(path.magnitude / first):12.1f}")
    if period["stop"] == "threshold" and count:
        lag, cand = period["candidates"][-1]
        text.append(f"  Last candidate: lag {lag}, magnitude {cand} ({db(cand / first):.1f} dB), "
                    f"below THRESHOLD.")
    elif period["stop"] == "threshold":
        lag, cand = period["candidates"][-1]
        text.append(f"  First candidate: lag {lag}, magnitude {cand}, below THRESHOLD.")
    pxx, pss, cre, cim = period["sums"]
    text.append(f"  MER sums: Pxx {pxx}, Pss {pss}, Cre {cre}, Cim {cim}.")
    value = model.mer_db(pxx, pss, cre, cim)
    if value is not None:
        text.append(f"  MER with the best complex gain: {value:.1f} dB.")
    text.append("")
    return text


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def replay(folder, revision):
    # Rebuild the expected words from the written files alone, the way the
    # testbench sees them, to catch packing mistakes.
    registers = model.Registers()
    for word in read_hex(folder / "setup.hex"):
        if word == 0xFFFFFF:
            break
        registers.write(word >> 16, word & 0xFFFF)

    samples = read_hex(folder / "window.hex")
    windows = []
    for start in range(0, len(samples), model.WINDOW):
        block = samples[start:start + model.WINDOW]
        windows.append(([model.to_signed(word >> 12, 12) for word in block],
                        [model.to_signed(word & 0xFFF, 12) for word in block]))
    return model.run(windows, registers, revision)[0]


def notes_text(case, frames, periods, lines):
    text = [f"Generated by {COMMAND}. Do not edit.", ""]
    text.append(f"Case {case.name}: P = {case.log2_frames}, {case.frames} frames, "
                f"MAX_PATHS {case.max_paths}, THRESHOLD {case.threshold}, "
                f"PN_TAPS 0x{case.pn_taps:03X}, PN_SEED 0x{case.pn_seed:03X}.")
    text.append(f"Chip level {case.level:g} LSB on I and Q for the 0 dB path, SNR {case.snr_db:g} dB, "
                f"phase drift {case.drift:g} rad a frame.")
    if case.fade_db:
        text.append(f"The level is {case.fade_db:g} dB lower from the second period on.")
    shape_name = "root raised cosine" if case.pulse == "srrc" else "raised cosine"
    taps = template_taps(case.pulse, case.rolloff)
    taps = "their reset values" if taps == model.TEMPLATE_RESET else "the pulse's own samples"
    text.append(f"Pulse {shape_name}, roll-off {case.rolloff:g}. The template taps are written with "
                f"{taps}, and the reference with {case.reference_scale:g} per chip.")
    if case.signal == "sequence":
        text.append("The transmitters send the m-sequence without a break, as a channel sounder "
                    "does, so every lag sees the periodic correlation.")
    text.append("")
    text.append("Channel (lag = delay from the marker + 434):")
    text.append("    lag   delay   gain dB   phase deg")
    for lag, gain_db, degrees in case.paths:
        text.append(f"  {lag:5d}   {lag - PERIOD_OFFSET:5d}   {gain_db:7.1f}   {degrees:9d}")
    text.append("")
    text.append("Frames:")
    text.append("  frame  kind        ref lag  group  strongest  sat events")
    for frame in frames:
        text.append(f"  {frame['index']:5d}  {frame['kind']:10s}  {frame['reference_lag']:7d}  "
                    f"{frame['first_group']:5d}  {frame['strongest_lag']:9d}  {frame['sat_events']:10d}")
    text.append("")
    for period in periods:
        text += period_text(period)
    text.append("What the case exercises:")
    text += [f"  {line}" for line in lines]
    return "\n".join(text) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def build(case, output):
    rng = np.random.default_rng(case.seed)
    chips = header_chips(case.pn_taps, case.pn_seed)
    reference = reference_samples(case)
    windows = [received_window(rng, case, chips, frame) for frame in range(case.frames)]

    writes = setup_writes(case, reference)
    registers = model.Registers()
    for address, data in writes:
        registers.write(address, data)

    words, frames, periods = model.run(windows, registers)
    assert len(periods) == case.periods
    assert len(words) == sum(5 + len(period["paths"]) for period in periods)
    words_b, _, periods_b = model.run(windows, registers, revision="B")
    assert (words_b != words) == (case.name == "ratio"), "revision B changes another case"
    lines = []
    signal = SimpleNamespace(windows=windows, registers=registers, periods_b=periods_b)
    CHECKS[case.name](case, signal, frames, periods, lines)

    count = len(periods_b[-1]["paths"])
    lines.append(f"Revision B records {count} path{'' if count == 1 else 's'} "
                 f"(stop by {periods_b[-1]['stop']}).")

    # Frames whose accumulation saturates set the flag of revision B.
    saturated = sum(1 << frame["index"] for frame in frames if frame["sat_events"])
    assert len(frames) <= 64

    folder = output / case.name
    folder.mkdir(parents=True, exist_ok=True)
    last_frame = case.frames - 1
    write_hex(folder / "case.hex",
              [case.frames, len(words), case.log2_frames, case.periods, last_frame,
               len(words_b), saturated & 0xFFFFFFFF, saturated >> 32], 8)
    write_hex(folder / "setup.hex", [(a << 16) | d for a, d in writes] + [0xFFFFFF], 6)
    write_hex(folder / "window.hex",
              [((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF)
               for window_i, window_q in windows for i, q in zip(window_i, window_q)], 6)
    write_hex(folder / "expect.hex", words, 16)
    write_hex(folder / "expect_b.hex", words_b, 16)
    (folder / "model_notes.txt").write_text(notes_text(case, frames, periods, lines))

    header = read_hex(folder / "case.hex")
    assert header[:2] == [len(windows), len(words)] and header[5] == len(words_b)
    assert replay(folder, "A") == read_hex(folder / "expect.hex") == words
    assert replay(folder, "B") == read_hex(folder / "expect_b.hex") == words_b
    return periods[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=Path(__file__).resolve().parent,
                        help="folder that receives one sub-folder per case")
    parser.add_argument("cases", nargs="*", help="case names, all when omitted")
    arguments = parser.parse_args()

    selected = [case for case in CASES if not arguments.cases or case.name in arguments.cases]
    for case in selected:
        start = time.time()
        period = build(case, arguments.output)
        print(f"{case.name:9s} K {len(period['paths']):2d}  stop {period['stop']:9s}  "
              f"lags {lags_of(period['paths'])}  {time.time() - start:.1f} s")

    # Cases not rebuilt are read from the output folder.
    lanes = set()
    for case in CASES:
        words = read_hex(arguments.output / case.name / "expect.hex")
        lanes |= {lag % model.LANES for lag in recorded_lags(words)}
    missing = sorted(set(range(model.LANES)) - lanes)
    assert not missing, f"no recorded path on lanes {missing}"
    print(f"recorded paths cover all {model.LANES} lanes")


if __name__ == "__main__":
    main()
