#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Self-test of the sfn_echo reference model
# ============================================================================

import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import sfn_echo_model as model

RESET_TAPS = 0x011
RESET_SEED = 0x1FF


# ----------------------------------------------------------------------------
# Clean header window
# ----------------------------------------------------------------------------

def clean_header_window(delay, amp_i, amp_q):
    # Chips are held for two samples, so lags p and p + 1 tie exactly.
    signs = model.chip_signs(RESET_TAPS, RESET_SEED)
    header = np.concatenate([signs[-model.GUARD_CHIPS:], signs, signs[:model.GUARD_CHIPS]])
    held = np.repeat(header, 2)
    window_i = np.zeros(model.WINDOW, dtype=np.int64)
    window_q = np.zeros(model.WINDOW, dtype=np.int64)
    window_i[delay:delay + len(held)] = amp_i * held
    window_q[delay:delay + len(held)] = amp_q * held
    return window_i, window_q


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def test_pn_maximal():
    for taps in (RESET_TAPS, 0x021):
        bits = model.pn_bits(taps, RESET_SEED, 2 * model.CHIPS)
        assert np.array_equal(bits[:model.CHIPS], bits[model.CHIPS:]), "period is not 511"
        assert int(bits[:model.CHIPS].sum()) == 256, "sequence is not balanced"
        cyclic = np.concatenate([bits[:model.CHIPS], bits[:8]])
        states = {int("".join(str(b) for b in cyclic[k:k + 9]), 2) for k in range(model.CHIPS)}
        assert len(states) == model.CHIPS and 0 not in states, "not every nonzero state is visited"


def test_header_peak():
    delay, amp_i, amp_q = 237, 1000, -600
    peak = 434 + delay
    window_i, window_q = clean_header_window(delay, amp_i, amp_q)
    signs = model.chip_signs(RESET_TAPS, RESET_SEED)
    corr_i = model.correlate(window_i, signs)
    corr_q = model.correlate(window_q, signs)

    assert corr_i[peak] == 511 * amp_i and corr_q[peak] == 511 * amp_q
    for offset in range(2, 435, 2):
        for lag in (peak - offset, peak + offset):
            assert corr_i[lag] == -amp_i and corr_q[lag] == -amp_q, f"sidelobe at {lag}"

    # Group 21 runs first and sees the tied lag 672 before lag 671.
    assert corr_i[peak + 1] == corr_i[peak]
    assert model.strongest_lag(corr_i, corr_q, reference_lag=peak + 1) == peak


def test_tie_across_wrap():
    corr_i = np.zeros(model.LAGS, dtype=np.int64)
    corr_q = np.zeros(model.LAGS, dtype=np.int64)
    corr_i[5] = 700
    corr_q[2040] = -700
    assert model.strongest_lag(corr_i, corr_q, reference_lag=2040) == 5


def test_decoupling():
    delay, amp = 120, 900
    peak = 434 + delay
    image = peak + model.IMAGE_OFFSET
    window = clean_header_window(delay, amp, amp)

    registers = model.Registers()
    registers.write(model.ADDR_REF_ADDR, 0)
    for sample in np.repeat(model.chip_signs(), 2):
        registers.write(model.ADDR_REF_DATA, int(sample) * 4000)
    registers.write(model.ADDR_MAX_PATHS, 1)
    registers.write(model.ADDR_CTRL, 3)
    _, _, periods = model.run([window] * 17, registers)
    period = periods[0]

    before = int(model.magnitude(period["bank_i"][image], period["bank_q"][image]))
    after = int(model.magnitude(period["decoupled_i"][image], period["decoupled_q"][image]))
    main = int(model.magnitude(period["decoupled_i"][peak], period["decoupled_q"][peak]))
    assert before > 0 and 20 * np.log10(before / max(after, 1)) >= 20.0, "image not 20 dB lower"
    assert abs(main - int(model.magnitude(period["bank_i"][peak], period["bank_q"][peak]))) \
        < main // 100, "decoupling changed the path"
    assert [path.lag for path in period["paths"]] == [peak]


def test_cordic_by_hand():
    # (-3000, 4000) is flipped to (3000, -4000), then each step was worked on paper.
    flip, directions, result = model.cordic_vector(-3000, 4000)
    steps = [0, 0, 1, 1, 0, 1, 0, 0, 1, 1, 1, 1, 0, 0]
    assert flip and [int(d) for d in directions] == steps
    assert result == (8237, 0)

    rotated_i, rotated_q = model.cordic_rotate([-3000, 0], [4000, 0], flip, directions)
    assert (int(rotated_i[0]), int(rotated_q[0])) == (8237, 0)
    assert int(model.scale(rotated_i, 4)[0]) == 2059


def test_accumulate_saturation():
    bank_i = np.array([(1 << 23) - 10, 0, -(1 << 23) + 1], dtype=np.int64)
    bank_q = np.array([0, (1 << 23) - 1, 0], dtype=np.int64)
    new_i, new_q, events = model.accumulate(bank_i, bank_q, np.array([20, 5, -5]),
                                            np.array([0, 1, 0]), first=False)
    assert list(new_i) == [(1 << 23) - 1, 5, -(1 << 23)]
    assert list(new_q) == [0, (1 << 23) - 1, 0]
    assert events == 3
    assert model.accumulate(bank_i, bank_q, new_i, new_q, first=True)[2] == 0


def test_ratio_stop():
    # first_mag bits 23:19 are 4, so revision B keeps 4 << 12 and stops just
    # below it. A single template tap keeps the residuals small.
    bank_i = np.zeros(model.LAGS, dtype=np.int64)
    bank_q = np.zeros(model.LAGS, dtype=np.int64)
    bank_i[100] = (4 << 19) + 1000
    bank_i[600] = 4 << 12
    bank_q[1200] = -((4 << 12) - 1)
    template = [2047] + [0] * (model.TEMPLATE_TAPS - 1)

    outcome = {revision: model.cancel(bank_i, bank_q, 16, 2000, template, revision)
               for revision in "AB"}
    assert [path.lag for path in outcome["A"]["paths"]] == [100, 600, 1200]
    assert outcome["A"]["stop"] == "threshold"
    assert [path.lag for path in outcome["B"]["paths"]] == [100, 600]
    assert outcome["B"]["stop"] == "ratio" and outcome["B"]["candidates"][-1] == (1200, (4 << 12) - 1)


def test_result_words():
    assert model.header_word(3, 2, True, 4, 0x123456) == 0x0003020104123456
    path = model.Path(lag=2047, i=-1, q=0x7FFFFF, magnitude=0)
    assert model.path_word(5, path) == 0x2FFFFFFFFF7FFFFF
    assert model.mer_words(1, 2, -5, 7) == [1, 2, 0xFFFFFFFFFFFFFFFB, 7]


def test_register_storage():
    registers = model.Registers()
    registers.write(model.ADDR_PERIOD, 2)
    assert registers.log2_frames == 4
    registers.write(model.ADDR_PERIOD, 12)
    assert registers.log2_frames == 10
    registers.write(model.ADDR_MAX_PATHS, 0)
    assert registers.max_paths == 1
    registers.write(model.ADDR_MAX_PATHS, 20)
    assert registers.max_paths == 16
    registers.write(model.ADDR_THRESH_HI, 0x1AB)
    registers.write(model.ADDR_THRESH_LO, 0x2345)
    assert registers.threshold == 0xAB2345

    registers.write(model.ADDR_CTRL, 2)
    registers.write(model.ADDR_REF_ADDR, 1021)
    registers.write(model.ADDR_REF_DATA, 0x8000)
    assert registers.reference[1021] == -32768 and registers.ref_addr == 0
    assert not registers.ref_ready


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS  {name}")
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
