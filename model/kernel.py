import numpy as np

FFT_SIZE = 4096
PHASES = 64
PHASE_WIDTH = 64
HALF_TAPS = 16
CENTRE_TAP = 8
TAP_ONE = 1024
TAP_MIN = -2048
TAP_MAX = 2047


def leakage(window, offsets):
    """DFT of a window at bin offsets d = k - n, divided by the FFT size."""
    return np.fft.fft(window)[np.asarray(offsets) % FFT_SIZE] / FFT_SIZE


def tap_offsets():
    return CENTRE_TAP - np.arange(HALF_TAPS)


def phase_kernel(phase):
    """Complex taps of one phase as floats, shape (32,): a half, then b half."""
    if phase == 0:
        taps = np.zeros(2 * HALF_TAPS, dtype=complex)
        taps[CENTRE_TAP] = 1.0
        return taps

    # The window of symbol a is averaged over every tau of the phase, which
    # gives the least-squares kernel for white E' rather than the kernel of
    # one tau. The b window is the rest of the FFT window.
    taus = np.arange(PHASE_WIDTH * phase, PHASE_WIDTH * (phase + 1))
    samples = np.arange(FFT_SIZE)
    window_a = (samples[None, :] < FFT_SIZE - taus[:, None]).mean(axis=0)
    window_b = 1.0 - window_a

    offsets = tap_offsets()
    return np.concatenate([leakage(window_a, offsets), leakage(window_b, offsets)])


def kernel_table():
    """Kernel taps K[p][t] as codes at scale 2^10, shape (64, 32, 2) holding [I, Q]."""
    table = np.zeros((PHASES, 2 * HALF_TAPS, 2), dtype=np.int64)
    for phase in range(PHASES):
        taps = phase_kernel(phase)
        parts = np.stack([taps.real, taps.imag], axis=-1)
        codes = np.floor(parts * TAP_ONE + 0.5).astype(np.int64)
        table[phase] = np.clip(codes, TAP_MIN, TAP_MAX)
    return table

