"""Measurement filter and derotation, bit-exact with maa_frontend."""

import math

import numpy as np

OUTPUTS = 336
WINDOW = 688

# derotation step per output, in pi/16
ROTATION_STEP = (4, 3, 2, 30)

COS_TABLE = np.array([round(32767 * math.cos(k * math.pi / 16)) for k in range(32)], dtype=np.int64)
SIN_TABLE = np.array([round(32767 * math.sin(k * math.pi / 16)) for k in range(32)], dtype=np.int64)


def sat16(value):
    return np.clip(value, -32768, 32767)


def frontend(window, modulation, filter_taps):
    x = np.asarray(window, dtype=np.int64)
    assert x.shape == (WINDOW, 2)
    taps = np.asarray(filter_taps, dtype=np.int64)
    assert taps.shape == (8,)

    # symmetric filter, pre-added pairs halved with floor
    m = np.arange(OUTPUTS)
    total = np.zeros((OUTPUTS, 2), dtype=np.int64)
    for i in range(8):
        pair = (x[2 * m + i] + x[2 * m + 15 - i]) >> 1
        total += taps[i] * pair
    y = sat16((total + (1 << 13)) >> 14)

    # derotation by exp(-j k pi/16)
    k = (m * ROTATION_STEP[modulation]) % 32
    c = COS_TABLE[k]
    s = SIN_TABLE[k]
    out = np.empty((OUTPUTS, 2), dtype=np.int64)
    out[:, 0] = sat16((y[:, 0] * c + y[:, 1] * s + (1 << 14)) >> 15)
    out[:, 1] = sat16((y[:, 1] * c - y[:, 0] * s + (1 << 14)) >> 15)
    return out
