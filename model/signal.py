# Test signal for the canceller

from types import SimpleNamespace

import numpy as np

from model.pnc_model import N_SUB, PTRS_AMP_RESET, scale_sample

# Signal parameters
FFT_SIZE = 2048
CYCLIC_PREFIX = 144
PTRS_SPACING = 24
CHANNEL_TAPS = 6
PHASE_STEP_DEG = 0.25
SNR_DB = 32.0
UNIT_LSB = 256
QAM_LEVELS = np.arange(-15, 16, 2)


class TestSignal:
    """256-QAM with QPSK PTRS through a 6-tap channel, Wiener phase noise and white noise.

    Subcarrier k sits in FFT bin k - 792, so the band is centred on DC.
    Constellation points are in units (levels +-1 to +-15), and the FFT output
    is scaled so that one unit is 256 LSB after equalization at REF_EXP.
    """

    def __init__(self, seed=1, ptrs_amp=PTRS_AMP_RESET, ref_exp=0,
                 phase_step_deg=PHASE_STEP_DEG, snr_db=SNR_DB):
        self.seed = seed
        self.phase_step_deg = phase_step_deg
        self.snr_db = snr_db
        self.ptrs_amp = ptrs_amp
        self.ref_exp = ref_exp
        self.random = np.random.default_rng(seed)
        self.bins = (np.arange(N_SUB) - N_SUB // 2) % FFT_SIZE
        self.ptrs = (np.arange(N_SUB) % PTRS_SPACING) == 0
        self.channel = self._make_channel()
        self.response = np.fft.fft(self.channel, FFT_SIZE)[self.bins]
        self.symbols = []

    # Channel
    def _make_channel(self):
        # Draw until the inverse fits Q4.12 with margin
        profile = np.exp(-np.arange(CHANNEL_TAPS) / 2.0)
        while True:
            taps = (self.random.normal(size=CHANNEL_TAPS) + 1j * self.random.normal(size=CHANNEL_TAPS))
            taps *= np.sqrt(profile / 2)
            response = np.fft.fft(taps, FFT_SIZE)[self.bins]
            taps /= np.sqrt(np.mean(np.abs(response) ** 2))
            response = np.fft.fft(taps, FFT_SIZE)[self.bins]
            if np.max(1 / np.abs(response)) < 6.0:
                return taps

    def coefficients(self):
        """Equalizer: the inverse of the true channel in Q4.12."""
        inverse = 4096.0 / self.response
        e_re = np.clip(np.round(inverse.real), -32768, 32767).astype(np.int64)
        e_im = np.clip(np.round(inverse.imag), -32768, 32767).astype(np.int64)
        return e_re, e_im

    # Symbols
    def _next_symbol(self):
        data = (self.random.choice(QAM_LEVELS, N_SUB) + 1j * self.random.choice(QAM_LEVELS, N_SUB))
        ptrs_level = self.ptrs_amp / UNIT_LSB
        qpsk = (self.random.choice([-1, 1], N_SUB) + 1j * self.random.choice([-1, 1], N_SUB)) * ptrs_level
        points = np.where(self.ptrs, qpsk, data)

        # Transmit through the channel with a cyclic prefix
        spectrum = np.zeros(FFT_SIZE, dtype=complex)
        spectrum[self.bins] = points
        samples = np.fft.ifft(spectrum)
        received = np.fft.ifft(np.fft.fft(samples) * np.fft.fft(self.channel, FFT_SIZE))

        # Apply Wiener phase noise from the start of the prefix
        steps = self.random.normal(scale=np.deg2rad(self.phase_step_deg), size=CYCLIC_PREFIX + FFT_SIZE)
        walk = np.cumsum(steps)
        received = received * np.exp(1j * walk[CYCLIC_PREFIX:])

        # Add white noise at the SNR of the occupied band
        signal_power = np.mean(np.abs(self.response * points) ** 2)
        noise_sigma = np.sqrt(signal_power / 10 ** (self.snr_db / 10) / FFT_SIZE / 2)
        received = received + noise_sigma * (self.random.normal(size=FFT_SIZE)
                                             + 1j * self.random.normal(size=FFT_SIZE))
        output = np.fft.fft(received)[self.bins]

        symbol = SimpleNamespace()
        symbol.points = points
        symbol.ptrs = self.ptrs.copy()
        symbol.cpe_deg = float(np.rad2deg(np.mean(walk[CYCLIC_PREFIX:])))
        symbol.spectrum = output
        return symbol

    def symbol(self, index, ref_exp=None):
        """Symbol number index of the stream, quantized as the FFT delivers it."""
        while len(self.symbols) <= index:
            self.symbols.append(self._next_symbol())
        symbol = self.symbols[index]
        ref_exp = self.ref_exp if ref_exp is None else ref_exp
        values, exponent = quantize(symbol.spectrum * UNIT_LSB * 2.0 ** ref_exp)
        symbol.v_re = values.real.astype(np.int64)
        symbol.v_im = values.imag.astype(np.int64)
        symbol.exponent = exponent
        symbol.ref_exp = ref_exp
        shift = exponent - ref_exp
        symbol.r_re = np.array([scale_sample(int(v), shift) for v in symbol.v_re], dtype=np.int64)
        symbol.r_im = np.array([scale_sample(int(v), shift) for v in symbol.v_im], dtype=np.int64)
        return symbol


def quantize(values):
    """Block floating point: 16-bit samples and the smallest exponent that fits."""
    peak = max(np.max(np.abs(values.real)), np.max(np.abs(values.imag)))
    exponent = 0
    while np.round(peak / 2.0 ** exponent) > 32767:
        exponent += 1
    scaled = values / 2.0 ** exponent
    quantized = np.clip(np.round(scaled.real), -32768, 32767) + 1j * np.clip(np.round(scaled.imag), -32768, 32767)
    if exponent > 15:
        raise ValueError("block exponent above 15")
    return quantized, exponent
