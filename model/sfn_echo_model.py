# ============================================================================
# sfn_echo_model.py
# Bit-accurate reference model of sfn_echo
# ============================================================================

from dataclasses import dataclass

import numpy as np

# ----------------------------------------------------------------------------
# Sizes and constants
# ----------------------------------------------------------------------------

CHIPS          = 511
GUARD_CHIPS    = 217
LAGS           = 2048
WINDOW         = 3072
LANES          = 32
GROUPS         = LAGS // LANES
PERIOD_SAMPLES = 2 * CHIPS
CORDIC_STEPS   = 14
CORDIC_BITS    = 23
BANK_BITS      = 24
IMAGE_OFFSET   = 2 * CHIPS
IMAGE_PAIRS    = 1026
DECOUPLE_SELF  = 4997
DECOUPLE_CROSS = 2122
TEMPLATE_TAPS  = 37

TEMPLATE_RESET = (
    2047, 1302, 0, -432, 0, 257, 0, -181, 0, 138, 0, -110, 0, 91, 0, -76,
    0, 64, 0, -55, 0, 48, 0, -41, 0, 35, 0, -31, 0, 26, 0, -23, 0, 20, 0,
    -17, 0,
)

# ----------------------------------------------------------------------------
# Register addresses
# ----------------------------------------------------------------------------

ADDR_CTRL      = 0x01
ADDR_PERIOD    = 0x02
ADDR_MAX_PATHS = 0x03
ADDR_THRESH_LO = 0x04
ADDR_THRESH_HI = 0x05
ADDR_PN_TAPS   = 0x06
ADDR_PN_SEED   = 0x07
ADDR_TEMPLATE  = 0x20
ADDR_REF_ADDR  = 0x50
ADDR_REF_DATA  = 0x51


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return np.minimum(np.maximum(value, -high - 1), high)


def to_signed(value, bits):
    return wrap(int(value), bits)


def magnitude(value_i, value_q):
    abs_i = np.abs(value_i)
    abs_q = np.abs(value_q)
    return np.maximum(abs_i, abs_q) + (np.minimum(abs_i, abs_q) >> 1)


# ----------------------------------------------------------------------------
# PN chips
# ----------------------------------------------------------------------------

def pn_bits(taps=0x011, seed=0x1FF, count=CHIPS):
    state = seed & 0x1FF
    bits = np.empty(count, dtype=np.int64)
    for k in range(count):
        bits[k] = state & 1
        feedback = bin(state & taps).count("1") & 1
        state = (feedback << 8) | (state >> 1)
    return bits


def chip_signs(taps=0x011, seed=0x1FF):
    return 1 - 2 * pn_bits(taps, seed)


# ----------------------------------------------------------------------------
# Correlation and strongest lag
# ----------------------------------------------------------------------------

def correlate(samples, signs):
    samples = np.asarray(samples, dtype=np.int64)
    taps = np.lib.stride_tricks.sliding_window_view(samples, 2 * CHIPS - 1)
    return taps[:LAGS, ::2] @ np.asarray(signs, dtype=np.int64)


def pass_order(reference_lag):
    first = reference_lag // LANES
    return [((first + n) % GROUPS) * LANES + lane
            for n in range(GROUPS) for lane in range(LANES)]


def strongest_lag(corr_i, corr_q, reference_lag=0):
    # Tracked in the correlator's delivery order to show that the tie rule,
    # not the order, decides. The lowest-lag argmax must agree.
    magnitudes = magnitude(corr_i, corr_q)
    best_lag, best = -1, -1
    for lag in pass_order(reference_lag):
        value = int(magnitudes[lag])
        if value > best or (value == best and lag < best_lag):
            best_lag, best = lag, value
    if best_lag != int(np.argmax(magnitudes)):
        raise AssertionError("strongest lag depends on the pass order")
    return best_lag


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

def cordic_vector(ref_i, ref_q):
    x, y = int(ref_i), int(ref_q)
    flip = x < 0
    if flip:
        x, y = wrap(-x, CORDIC_BITS), wrap(-y, CORDIC_BITS)

    directions = []
    for step in range(CORDIC_STEPS):
        up = y >= 0
        directions.append(up)
        if up:
            x, y = x + (y >> step), y - (x >> step)
        else:
            x, y = x - (y >> step), y + (x >> step)
        x, y = wrap(x, CORDIC_BITS), wrap(y, CORDIC_BITS)
    return flip, directions, (x, y)


def cordic_rotate(values_i, values_q, flip, directions):
    x = np.asarray(values_i, dtype=np.int64)
    y = np.asarray(values_q, dtype=np.int64)
    if flip:
        x, y = wrap(-x, CORDIC_BITS), wrap(-y, CORDIC_BITS)

    for step, up in enumerate(directions):
        if up:
            x, y = x + (y >> step), y - (x >> step)
        else:
            x, y = x - (y >> step), y + (x >> step)
        x, y = wrap(x, CORDIC_BITS), wrap(y, CORDIC_BITS)
    return x, y


# ----------------------------------------------------------------------------
# Scaling and bank update
# ----------------------------------------------------------------------------

def scale(rotated, log2_frames):
    scaled = rotated >> (log2_frames - 2)
    bits = 25 - log2_frames
    if np.any(wrap(scaled, bits) != scaled):
        raise AssertionError(f"scaled value exceeds {bits} bits")
    return scaled


def accumulate(bank_i, bank_q, scaled_i, scaled_q, first):
    if first:
        return scaled_i.copy(), scaled_q.copy(), 0

    sum_i = bank_i + scaled_i
    sum_q = bank_q + scaled_q
    new_i = saturate(sum_i, BANK_BITS)
    new_q = saturate(sum_q, BANK_BITS)
    events = int(np.count_nonzero((new_i != sum_i) | (new_q != sum_q)))
    return new_i, new_q, events


# ----------------------------------------------------------------------------
# Image decoupling
# ----------------------------------------------------------------------------

def decouple(bank_i, bank_q):
    high_limit = (1 << (BANK_BITS - 1)) - 1
    result = []
    for bank in (bank_i, bank_q):
        values = [int(v) for v in bank]
        for low in range(IMAGE_PAIRS):
            high = low + IMAGE_OFFSET
            y_low, y_high = values[low], values[high]
            x_low = (DECOUPLE_SELF * y_low - DECOUPLE_CROSS * y_high) >> 12
            x_high = (DECOUPLE_SELF * y_high - DECOUPLE_CROSS * y_low) >> 12
            values[low] = max(-high_limit - 1, min(high_limit, x_low))
            values[high] = max(-high_limit - 1, min(high_limit, x_high))
        result.append(np.array(values, dtype=np.int64))
    return result[0], result[1]


# ----------------------------------------------------------------------------
# Search, stop and template subtraction
# ----------------------------------------------------------------------------

@dataclass
class Path:
    lag: int
    i: int
    q: int
    magnitude: int


def subtract_template(bank_i, bank_q, path, template):
    amp_i = path.i >> 8
    amp_q = path.q >> 8
    for offset in range(TEMPLATE_TAPS):
        tap = int(template[offset])
        for lag in sorted({path.lag - offset, path.lag + offset}):
            if 0 <= lag < LAGS:
                bank_i[lag] = saturate(int(bank_i[lag]) - ((tap * amp_i) >> 3), BANK_BITS)
                bank_q[lag] = saturate(int(bank_q[lag]) - ((tap * amp_q) >> 3), BANK_BITS)


def cancel(bank_i, bank_q, max_paths, threshold, template=TEMPLATE_RESET,
           revision="A"):
    bank_i = np.array(bank_i, dtype=np.int64)
    bank_q = np.array(bank_q, dtype=np.int64)
    paths = []
    candidates = []
    first_mag = 0

    while True:
        if len(paths) == max_paths:
            stop = "max_paths"
            break

        magnitudes = magnitude(bank_i, bank_q)
        lag = int(np.argmax(magnitudes))
        cand_mag = int(magnitudes[lag])
        candidates.append((lag, cand_mag))

        if cand_mag < threshold:
            stop = "threshold"
            break
        # Revision B joins the 1/128 test to the stop term.
        if revision == "B" and (cand_mag >> 12) < ((first_mag >> 12) >> 7):
            stop = "ratio"
            break

        path = Path(lag, int(bank_i[lag]), int(bank_q[lag]), cand_mag)
        paths.append(path)
        if len(paths) == 1:
            first_mag = cand_mag
        subtract_template(bank_i, bank_q, path, template)

    return {
        "paths": paths,
        "first_mag": first_mag,
        "stop": stop,
        "candidates": candidates,
        "remaining_i": bank_i,
        "remaining_q": bank_q,
    }


# ----------------------------------------------------------------------------
# MER rebuild and sums
# ----------------------------------------------------------------------------

def mer_sums(paths, window_i, window_q, reference):
    if not paths:
        return 0, 0, 0, 0

    start = paths[0].lag & ~1
    samples = np.arange(start, start + PERIOD_SAMPLES)
    sum_i = np.zeros(PERIOD_SAMPLES, dtype=np.int64)
    sum_q = np.zeros(PERIOD_SAMPLES, dtype=np.int64)
    for path in paths:
        index = (samples - path.lag) % PERIOD_SAMPLES
        if any(reference[m] is None for m in index):
            raise ValueError("MER reads a reference sample that was never loaded")
        ref = np.array([reference[m] for m in index], dtype=np.int64)
        sum_i += (path.i >> 8) * ref
        sum_q += (path.q >> 8) * ref

    rebuilt_i = saturate(sum_i >> 15, 16)
    rebuilt_q = saturate(sum_q >> 15, 16)
    x_i = np.asarray(window_i, dtype=np.int64)[samples]
    x_q = np.asarray(window_q, dtype=np.int64)[samples]

    pxx = int(np.sum(x_i * x_i + x_q * x_q))
    pss = int(np.sum(rebuilt_i * rebuilt_i + rebuilt_q * rebuilt_q))
    cre = int(np.sum(x_i * rebuilt_i + x_q * rebuilt_q))
    cim = int(np.sum(x_q * rebuilt_i - x_i * rebuilt_q))
    return pxx, pss, cre, cim


def mer_db(pxx, pss, cre, cim):
    if pss == 0 or pxx == 0:
        return None
    signal = (cre * cre + cim * cim) / pss
    error = pxx - signal
    if error <= 0:
        return float("inf")
    return 10.0 * np.log10(signal / error)


# ----------------------------------------------------------------------------
# Result words
# ----------------------------------------------------------------------------

def header_word(period, count, ref_ready, log2_frames, first_mag):
    return ((period & 0xFFFF) << 48) | ((count & 0xFF) << 40) \
        | ((1 if ref_ready else 0) << 32) | ((log2_frames & 0xF) << 24) \
        | (first_mag & 0xFFFFFF)


def path_word(index, path):
    return ((index & 0xF) << 59) | ((path.lag & 0x7FF) << 48) \
        | ((path.i & 0xFFFFFF) << 24) | (path.q & 0xFFFFFF)


def mer_words(pxx, pss, cre, cim):
    mask = (1 << 64) - 1
    return [pxx & ((1 << 34) - 1), pss & ((1 << 42) - 1), cre & mask, cim & mask]


# ----------------------------------------------------------------------------
# Register file
# ----------------------------------------------------------------------------

class Registers:

    def __init__(self):
        self.enable = False
        self.ref_ready = False
        self.log2_frames = 4
        self.max_paths = 16
        self.thresh_lo = 0
        self.thresh_hi = 0
        self.pn_taps = 0x011
        self.pn_seed = 0x1FF
        self.template = list(TEMPLATE_RESET)
        self.ref_addr = 0
        self.reference = [None] * PERIOD_SAMPLES

    @property
    def threshold(self):
        return (self.thresh_hi << 16) | self.thresh_lo

    def write(self, address, data):
        data &= 0xFFFF
        if address == ADDR_CTRL:
            self.enable = bool(data & 1)
            self.ref_ready = bool(data & 2)
        elif address == ADDR_PERIOD:
            self.log2_frames = min(max(data & 0xF, 4), 10)
        elif address == ADDR_MAX_PATHS:
            self.max_paths = min(max(data & 0x1F, 1), 16)
        elif address == ADDR_THRESH_LO:
            self.thresh_lo = data
        elif address == ADDR_THRESH_HI:
            self.thresh_hi = data & 0xFF
        elif address == ADDR_PN_TAPS:
            self.pn_taps = data & 0x1FF
        elif address == ADDR_PN_SEED:
            self.pn_seed = data & 0x1FF
        elif ADDR_TEMPLATE <= address < ADDR_TEMPLATE + TEMPLATE_TAPS:
            self.template[address - ADDR_TEMPLATE] = to_signed(data & 0xFFF, 12)
        elif address == ADDR_REF_ADDR:
            self.ref_addr = data & 0x3FF
        elif address == ADDR_REF_DATA:
            if self.ref_addr < PERIOD_SAMPLES:
                self.reference[self.ref_addr] = to_signed(data, 16)
            self.ref_addr = self.ref_addr + 1 if self.ref_addr < PERIOD_SAMPLES - 1 else 0
            self.ref_ready = False

    def working_copy(self):
        return {
            "log2_frames": self.log2_frames,
            "max_paths": self.max_paths,
            "threshold": self.threshold,
            "pn_taps": self.pn_taps,
            "pn_seed": self.pn_seed,
        }


# ----------------------------------------------------------------------------
# Frame and period driver
# ----------------------------------------------------------------------------

def run(windows, registers, revision="A"):
    """Run accepted windows in order from ENABLE on.

    Every window is taken as an accepted PN945 marker. Returns the result
    words, one record per frame and one per completed period.
    """
    if not registers.enable:
        raise ValueError("ENABLE must be set before the first window")

    words = []
    frames = []
    periods = []
    reference_lag = 0
    period_count = 0
    find_only = True
    frame_in_period = 0
    working = None
    signs = None
    bank_i = bank_q = None
    period_sat_events = 0
    period_first_frame = None

    for index, (window_i, window_q) in enumerate(windows):
        window_i = np.asarray(window_i, dtype=np.int64)
        window_q = np.asarray(window_q, dtype=np.int64)
        if len(window_i) != WINDOW or len(window_q) != WINDOW:
            raise ValueError(f"window {index} does not hold {WINDOW} samples")

        # Working copies
        if find_only or frame_in_period == 0:
            working = registers.working_copy()
            signs = chip_signs(working["pn_taps"], working["pn_seed"])

        corr_i = correlate(window_i, signs)
        corr_q = correlate(window_q, signs)
        strongest = strongest_lag(corr_i, corr_q, reference_lag)
        frame = {
            "index": index,
            "kind": "find" if find_only else "accumulate",
            "reference_lag": reference_lag,
            "first_group": reference_lag // LANES,
            "strongest_lag": strongest,
            "sat_events": 0,
        }

        if find_only:
            find_only = False
            reference_lag = strongest
            frames.append(frame)
            continue

        # Rotation and bank update
        flip, directions, _ = cordic_vector(corr_i[reference_lag], corr_q[reference_lag])
        rotated_i, rotated_q = cordic_rotate(corr_i, corr_q, flip, directions)
        scaled_i = scale(rotated_i, working["log2_frames"])
        scaled_q = scale(rotated_q, working["log2_frames"])
        bank_i, bank_q, events = accumulate(bank_i, bank_q, scaled_i, scaled_q,
                                            frame_in_period == 0)
        if frame_in_period == 0:
            period_sat_events = 0
            period_first_frame = index
        period_sat_events += events
        frame.update(
            period_frame=frame_in_period,
            flip=flip,
            directions=directions,
            scaled_i=scaled_i,
            scaled_q=scaled_q,
            sat_events=events,
        )
        reference_lag = strongest
        frame_in_period += 1
        frames.append(frame)

        if frame_in_period < (1 << working["log2_frames"]):
            continue

        # Period end
        frame_in_period = 0
        decoupled_i, decoupled_q = decouple(bank_i, bank_q)
        outcome = cancel(decoupled_i, decoupled_q, working["max_paths"],
                         working["threshold"], registers.template, revision)
        paths = outcome["paths"]
        sums = mer_sums(paths, window_i, window_q, registers.reference)

        period_words = [header_word(period_count, len(paths), registers.ref_ready,
                                    working["log2_frames"], outcome["first_mag"])]
        period_words += [path_word(n, path) for n, path in enumerate(paths)]
        period_words += mer_words(*sums)
        words += period_words

        frame["stop"] = outcome["stop"]
        periods.append({
            "number": period_count,
            "first_frame": period_first_frame,
            "last_frame": index,
            "working": dict(working),
            "sat_events": period_sat_events,
            "bank_i": bank_i.copy(),
            "bank_q": bank_q.copy(),
            "decoupled_i": decoupled_i,
            "decoupled_q": decoupled_q,
            "words": period_words,
            "sums": sums,
            **outcome,
        })
        period_count = (period_count + 1) & 0xFFFF

    return words, frames, periods
