import math

import pytest

from model import c2c_model as cm
from model import coef_table


def smooth(length=6000):
    return [int(round(2048 + 1200 * math.sin(2 * math.pi * j / 97)
                      + 500 * math.cos(2 * math.pi * j / 41 + 1.0))) for j in range(length)]


def error_bound(weights, pixels):
    # Rounding costs half an LSB. The weight errors act on the tap values,
    # and only their sum acts on the common level of the taps.
    spread = max(pixels) - min(pixels)
    middle = (max(pixels) + min(pixels)) / 2.0
    total = sum(weights)
    return 0.5 + sum(abs(w) for w in weights) * spread / 2.0 + abs(total) * abs(middle) + 1e-9


def direct_next(pixels, m, pitch, taps):
    kernel = coef_table.KERNELS[taps]
    whole = int(math.floor(pitch))
    positions = [m + whole - taps // 2 + 1 + i for i in range(taps)]
    return positions, [kernel(j - (m + pitch)) for j in positions]


def direct_prev(pixels, m, pitch, taps):
    kernel = coef_table.KERNELS[taps]
    whole = int(math.floor(pitch))
    positions = [m - whole - taps // 2 + i for i in range(taps)]
    return positions, [kernel(j - (m - pitch)) for j in positions]


def plan_prev_reference(pixels, m, whole, k, table):
    # previous-cell reference of the first plan: row (128 - k) mod 128 on a
    # window one pixel further back
    row = table[(cm.PHASES - k) % cm.PHASES]
    taps = len(row)
    base = m - (whole + 1) - taps // 2 + 1
    return cm.round_and_clamp(sum(row[i] * pixels[base + i] for i in range(taps)))


def reference_errors(taps, pitch, prev_function=None):
    table = coef_table.table(taps)
    pixels = smooth()
    fixed = int(round(pitch * 65536))
    whole = cm.integer_pitch(fixed)
    row = table[cm.phase(fixed)]
    worst = []
    for m in range(whole + taps, whole + taps + 400, 7):
        positions, ideal = direct_next(pixels, m, pitch, taps)
        value = cm.next_reference(pixels, m, whole, row)
        truth = sum(w * pixels[j] for w, j in zip(ideal, positions))
        weights = [c / 64.0 - w for c, w in zip(row, ideal)]
        worst.append((abs(value - truth), error_bound(weights, [pixels[j] for j in positions])))

        positions, ideal = direct_prev(pixels, m, pitch, taps)
        if prev_function is None:
            value = cm.prev_reference(pixels, m, whole, row)
        else:
            value = prev_function(pixels, m, whole, cm.phase(fixed), table)
        truth = sum(w * pixels[j] for w, j in zip(ideal, positions))
        weights = [row[taps - 1 - i] / 64.0 - w for i, w in enumerate(ideal)]
        worst.append((abs(value - truth), error_bound(weights, [pixels[j] for j in positions])))
    return worst


PITCHES = [16.0, 17.0, 300.0, 301.0, 2047.0, 2048.0,
           300.0 + 1 / 256, 301.0 + 1 / 200, 16.0 + 1 / 65536, 2047.0 + 1 / 130,
           16.5, 300.3, 517.3, 2047.75, 1000.99]


@pytest.mark.parametrize("taps", [2, 4, 6])
@pytest.mark.parametrize("pitch", PITCHES)
def test_references_match_kernel(taps, pitch):
    for error, bound in reference_errors(taps, pitch):
        assert error <= bound


@pytest.mark.parametrize("taps", [2, 4, 6])
@pytest.mark.parametrize("pitch", [16.0, 301.0, 2048.0, 300.0 + 1 / 256])
def test_plan_prev_reference_is_rejected(taps, pitch):
    # the check must catch the phase-0 error of the first plan
    errors = reference_errors(taps, pitch, plan_prev_reference)
    assert any(error > bound for error, bound in errors)


@pytest.mark.parametrize("taps", [2, 4, 6])
def test_table_rows(taps):
    table = coef_table.table(taps)
    assert len(table) == cm.PHASES
    assert table[0] == cm.unit_row(taps)
    for k, row in enumerate(table):
        assert sum(row) == 64
        ideal = coef_table.ideal_row(taps, k / cm.PHASES)
        largest = row.index(max(row))
        for i, (value, weight) in enumerate(zip(row, ideal)):
            limit = 0.5 if i != largest else 0.5 + taps / 2.0
            assert abs(value - 64 * weight) <= limit


def test_coefficient_file_matches_table():
    import os
    from model import gen_vectors
    path = os.path.join(gen_vectors.CASES, f"coef_taps{cm.TAPS}.hex")
    with open(path) as handle:
        lines = [line.strip() for line in handle if not line.startswith("//")]
    assert lines == ["%016X" % coef_table.row_word(row) for row in coef_table.table(cm.TAPS)]


def test_reversed_row_is_mirrored_phase():
    # prev with row k equals next evaluated at the mirrored position
    table = coef_table.table(4)
    pixels = smooth()
    for k in (0, 1, 37, 64, 127):
        row = table[k]
        m = 3000
        prev = cm.prev_reference(pixels, m, 517, row)
        mirrored = list(reversed(pixels))
        n = len(pixels) - 1 - m
        assert prev == cm.next_reference(mirrored, n, 517, row)
