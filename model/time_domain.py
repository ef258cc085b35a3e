#!/usr/bin/env python3
import os

for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[name] = "1"

import numpy as np

from celle_model import estimate, phase_of
from kernel import CENTRE_TAP, HALF_TAPS, kernel_table

FFT_SIZE = 4096
SUBCARRIERS = 3840
PREFIXES = (192, 256, 512, 640, 768, 1024)
EDGE = 8
ZERO_BIN = 1920

SEED = 20
TRIALS = 16
QAM_LEVELS = 16
QAM_STEP = 128
ECHO_DELAY = 4
ECHO_TAPS = 12
ECHO_DECAY = 0.7
ECHO_PEAK = 0.5

CASES = (
    (0, ZERO_BIN),
    (-100, ZERO_BIN),
    (40, ZERO_BIN),
    (63, ZERO_BIN),
    (1024, ZERO_BIN),
    (2048, ZERO_BIN),
    (4050, ZERO_BIN),
    (4095, ZERO_BIN),
    (4050, 0),
)


def qam(rng):
    levels = 2 * rng.integers(0, QAM_LEVELS, size=(SUBCARRIERS, 2)) - (QAM_LEVELS - 1)
    return levels.astype(np.int64) * QAM_STEP


def echo_channel(rng, bins):
    gains = rng.standard_normal(ECHO_TAPS) + 1j * rng.standard_normal(ECHO_TAPS)
    gains *= ECHO_DECAY ** np.arange(ECHO_TAPS)
    taps = np.concatenate([np.zeros(ECHO_DELAY), gains])

    response = np.fft.fft(taps, FFT_SIZE)[bins]
    peak = max(np.abs(response.real).max(), np.abs(response.imag).max())
    return taps * ECHO_PEAK / peak


def ofdm_symbol(x_codes, bins, prefix):
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    spectrum[bins] = (x_codes[:, 0] + 1j * x_codes[:, 1]) / 2048
    body = np.fft.ifft(spectrum)
    return np.concatenate([body[FFT_SIZE - prefix:], body])


def trial(rng, kernel, tau, n0_block):
    bins = (np.arange(SUBCARRIERS) - ZERO_BIN) % FFT_SIZE
    channel = echo_channel(rng, bins)
    response = np.fft.fft(channel, FFT_SIZE)[bins]
    h_codes = np.stack([np.rint(response.real * 32768), np.rint(response.imag * 32768)], axis=-1)
    h_codes = np.clip(h_codes, -32768, 32767).astype(np.int64)

    # previous symbol, a and b
    prefixes = rng.choice(PREFIXES, size=3)
    symbols = [qam(rng) for _ in range(3)]
    stream = np.concatenate([ofdm_symbol(x, bins, cp) for x, cp in zip(symbols, prefixes)])
    received = np.convolve(stream, channel)[:len(stream)]

    body_a = prefixes[0] + FFT_SIZE + prefixes[1]
    window = received[body_a + tau:body_a + tau + FFT_SIZE]
    ideal = np.fft.fft(window)[bins]

    est = estimate(h_codes, symbols[1], symbols[2], tau, int(prefixes[2]), n0_block, kernel)
    residual = ideal - (est[:, 0] + 1j * est[:, 1]) / 2 ** 25
    return np.abs(ideal) ** 2, np.abs(residual) ** 2


def truncation_floor(tau):
    """Depth left by the exact 16 + 16 taps of this tau, for white unit-power products."""
    if tau <= 0:
        return np.inf

    window_a = (np.arange(FFT_SIZE) < FFT_SIZE - tau).astype(float)
    leak = np.abs(np.fft.fft(window_a) / FFT_SIZE) ** 2
    offsets = np.arange(CENTRE_TAP - HALF_TAPS + 1, CENTRE_TAP + 1) % FFT_SIZE
    leak[offsets] = 0.0

    # outside the taps the b window leaks exactly as much as the a window
    return -10 * np.log10(2 * leak.sum())


def depth(echo, residual):
    return 10 * np.log10(echo.sum() / residual.sum())


def main():
    rng = np.random.default_rng(SEED)
    kernel = kernel_table()
    inner = slice(EDGE, SUBCARRIERS - EDGE)

    print(f"{'tau':>6} {'n0':>5} {'phase':>5} {'all dB':>8} {'inner dB':>9} {'floor dB':>9}")
    for tau, n0_block in CASES:
        echo = np.zeros(SUBCARRIERS)
        residual = np.zeros(SUBCARRIERS)
        for _ in range(TRIALS):
            echo_power, residual_power = trial(rng, kernel, tau, n0_block)
            echo += echo_power
            residual += residual_power
        print(f"{tau:>6} {n0_block:>5} {phase_of(tau):>5} {depth(echo, residual):>8.1f} "
              f"{depth(echo[inner], residual[inner]):>9.1f} {truncation_floor(tau):>9.1f}")


if __name__ == "__main__":
    main()
