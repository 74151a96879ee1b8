"""Simulated two-user scene: QPSK at two samples per symbol through random per-bin channels."""

import numpy as np

import mud_arith as arith

SYMBOLS = 128
DEFAULTS = dict(level=512, channel_rms=0.4, snr_db=12.0, pulse="rrc", offset=24, spread=0.3)
DEFAULT_AMPL = 3


class Scene:
    """Symbols of user u at +-level on I and Q, seen through channel u and a pulse shifted by
    -offset (user 0) or +offset (user 1) bins. Each bin's gain is a fixed part plus a random part
    of relative size spread."""

    def __init__(self, seed, level=512, channel_rms=0.4, snr_db=12.0, pulse="rrc", offset=24, spread=0.3):
        self.rng = np.random.default_rng(seed)
        self.offset = offset
        self.spread = spread
        self.level = level
        self.channel_rms = channel_rms
        self.snr_db = snr_db
        self.pulse = pulse

    def pulse_spectrum(self):
        k = np.arange(arith.BINS)
        if self.pulse == "rect":
            return 1 + np.exp(-2j * np.pi * k / arith.BINS)

        # root-raised-cosine, roll-off 0.35, at two samples per symbol
        frequency = np.minimum(k, arith.BINS - k) / arith.BINS * 2
        rolloff = 0.35
        edge_low = (1 - rolloff) / 2
        edge_high = (1 + rolloff) / 2
        shape = np.where(frequency <= edge_low, 1.0,
                         np.where(frequency >= edge_high, 0.0,
                                  np.sqrt(0.5 * (1 + np.cos(np.pi / rolloff * (frequency - edge_low))))))
        return shape * np.sqrt(2)

    def channels(self):
        """H_u(k) for both users as complex arrays of 256, in the estimate convention H = G / 2."""
        raw = (self.rng.normal(size=(2, arith.BINS)) + 1j * self.rng.normal(size=(2, arith.BINS))) / np.sqrt(2)
        phase = np.exp(2j * np.pi * self.rng.random(size=(2, 1)))
        gain = (np.sqrt(1 - self.spread ** 2) + self.spread * raw) * phase
        pulse = self.pulse_spectrum()
        shaped = np.stack([np.roll(pulse, -self.offset), np.roll(pulse, self.offset)])
        return gain * self.channel_rms * shaped

    def noise_variance(self):
        """Complex noise variance per sample for the scene's SNR per user."""
        signal = 4 * self.channel_rms ** 2 * np.mean(np.abs(self.pulse_spectrum()) ** 2) * self.level ** 2
        return signal / 10 ** (self.snr_db / 10)

    def s2(self):
        """Noise register value: noise over symbol-spectrum power, 1.0 = 4096."""
        value = self.noise_variance() / (2 * 2 * self.level ** 2)
        return int(round(value * 4096))

    def block(self, h):
        """One block: symbols (2 x 128 complex of +-1 +-j) and 12-bit samples (I, Q)."""
        bits = self.rng.integers(0, 2, size=(2, 2, SYMBOLS))
        symbols = (1 - 2 * bits[:, 0, :]) + 1j * (1 - 2 * bits[:, 1, :])
        spectrum = np.fft.fft(symbols * self.level, axis=-1)
        received = np.zeros(arith.BINS, dtype=complex)
        for u in range(2):
            received += 2 * h[u] * np.tile(spectrum[u], 2)
        signal = np.fft.ifft(received)
        noise = (self.rng.normal(size=arith.BINS) + 1j * self.rng.normal(size=arith.BINS)) * np.sqrt(self.noise_variance() / 2)
        samples = signal + noise
        si = np.clip(np.round(samples.real), -2048, 2047).astype(np.int64)
        sq = np.clip(np.round(samples.imag), -2048, 2047).astype(np.int64)
        clipped = int(np.sum(np.abs(np.round(samples.real)) > 2047) + np.sum(np.abs(np.round(samples.imag)) > 2047))
        return symbols, si, sq, clipped


def quantize_channels(h):
    """Complex H (2 x 256) -> 256 set entries of 64 bits, clamped to Q3.12."""
    def q(value):
        return (int(np.clip(np.round(value.real * 4096), -32768, 32767)),
                int(np.clip(np.round(value.imag * 4096), -32768, 32767)))

    entries = []
    for k in range(arith.PAIRS):
        for bin_index in (k, k + arith.PAIRS):
            entries.append(arith.pack_entry(q(h[0][bin_index]), q(h[1][bin_index])))
    return entries


def bit_errors(symbols, values_i, values_q):
    errors = np.sum(np.sign(values_i) != np.sign(symbols.real)) + np.sum(np.sign(values_q) != np.sign(symbols.imag))
    return int(errors)


def run(seed=7, blocks=40, ampl=DEFAULT_AMPL, **options):
    """Error counts of the soft symbols after the first and the second weighting."""
    scene = Scene(seed, **options)
    totals = dict(bits=0, first=0, second=0, clipped=0, output_saturated=0)
    for _ in range(blocks):
        h = scene.channels()
        words = arith.engine_set(quantize_channels(h), scene.s2())
        weights = arith.weights_from_words(words)
        symbols, si, sq, clipped = scene.block(h)
        trace = {}
        out = arith.process_block(si, sq, weights, ampl, trace)
        totals["bits"] += 4 * SYMBOLS
        totals["clipped"] += clipped
        for u in range(2):
            first = trace["d%d" % u]
            totals["first"] += bit_errors(symbols[u], first[0], first[1])
            totals["second"] += bit_errors(symbols[u], out[2 * u], out[2 * u + 1])
            totals["output_saturated"] += int(np.sum(np.abs(out[2 * u]) >= 2047) + np.sum(np.abs(out[2 * u + 1]) >= 2047))
    totals["s2"] = scene.s2()
    return totals


if __name__ == "__main__":
    result = run()
    print("s2 %d, %d bits, bit error rate %.4f after the first weighting, %.4f after the second, "
          "%d clipped samples, %d saturated outputs" % (
              result["s2"], result["bits"], result["first"] / result["bits"], result["second"] / result["bits"],
              result["clipped"], result["output_saturated"]))
