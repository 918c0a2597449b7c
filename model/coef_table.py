import math

PHASES = 128
UNITY = 64


# KERNELS
def linear(x):
    return max(0.0, 1.0 - abs(x))


def keys_cubic(x, a=-0.5):
    x = abs(x)
    if x <= 1.0:
        return (a + 2.0) * x ** 3 - (a + 3.0) * x ** 2 + 1.0
    if x < 2.0:
        return a * x ** 3 - 5.0 * a * x ** 2 + 8.0 * a * x - 4.0 * a
    return 0.0


def sinc(x):
    if x == 0.0:
        return 1.0
    return math.sin(math.pi * x) / (math.pi * x)


def lanczos3(x):
    if abs(x) >= 3.0:
        return 0.0
    return sinc(x) * sinc(x / 3.0)


KERNELS = {2: linear, 4: keys_cubic, 6: lanczos3}
KERNEL_NAMES = {2: "linear", 4: "Keys cubic convolution, a = -0.5", 6: "Lanczos-3"}


# TABLE
def tap_distances(taps, fraction):
    return [i - taps // 2 + 1 - fraction for i in range(taps)]


def ideal_row(taps, fraction):
    kernel = KERNELS[taps]
    return [kernel(distance) for distance in tap_distances(taps, fraction)]


def quantized_row(taps, k):
    row = [int(math.floor(UNITY * weight + 0.5)) for weight in ideal_row(taps, k / PHASES)]

    # The rounded taps need not add up to 1.0, so the largest tap takes the
    # difference. A row that does not sum to 64 shifts a flat field.
    largest = row.index(max(row))
    row[largest] += UNITY - sum(row)
    assert all(-128 <= value <= 127 for value in row)
    return tuple(row)


def table(taps):
    return [quantized_row(taps, k) for k in range(PHASES)]


def row_word(row):
    word = 0
    for i, value in enumerate(row):
        word |= (value & 0xFF) << (8 * i)
    return word
