# Test frames and channel

from dataclasses import dataclass, field

import numpy as np

import fec
import ofdm
import preamble

SAMPLE_RATE = preamble.SAMPLE_RATE
CARRIER_HZ = 868.0e6
OFFSET_LIMIT_HZ = 40.0e-6 * CARRIER_HZ
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
FULL_SCALE = 2048.0
FSK_TEST_PREAMBLE_OCTETS = preamble.FSK_MIN_PREAMBLE_OCTETS
RESAMPLE_HALF_TAPS = 32
RESAMPLE_BETA = 8.0


@dataclass
class Frame:
    """One transmitted frame at unit mean power, with what the receiver should report."""
    mode: str
    waveform: np.ndarray
    psdu: list
    payload_start: int
    coded: bool = False
    qpsk: bool = False
    phr: int = 0
    header: list = field(default_factory=list)
    phr_error: bool = False

    @property
    def length(self):
        return len(self.waveform)


@dataclass
class Burst:
    """A frame as it reaches the receiver on one channel."""
    frame: Frame
    start: int
    snr_db: float
    offset_hz: float = 0.0
    phase: float = 0.0
    ignored: bool = False
    ppm: float = 0.0

    @property
    def length(self):
        return received_length(self.frame.length, self.ppm)


@dataclass
class Tone:
    """A CW component of one channel, in LSB, with its phase at the channel's first sample.

    A DC offset is a tone at 0 Hz.
    """
    amplitude: float
    frequency_hz: float = 0.0
    phase: float = 0.0


def clock_offset_hz(ppm):
    """Carrier offset of a transmitter whose reference is ppm off, at the specified carrier."""
    return ppm * 1.0e-6 * CARRIER_HZ


def received_length(length, ppm):
    return int(np.floor((length - 1) / (1.0 + ppm * 1.0e-6))) + 1


def resample(waveform, ppm):
    """The waveform as sampled by the receiver when the transmitter clock is ppm fast.

    A positive ppm means a fast transmitter. Received sample n then lies at transmitted time
    n (1 + ppm 1e-6), so the samples are ppm closer together and the frame arrives shorter.
    """
    if ppm == 0.0:
        return waveform
    times = np.arange(received_length(len(waveform), ppm)) * (1.0 + ppm * 1.0e-6)
    base = np.floor(times).astype(np.int64)
    fraction = times - base

    # Interpolate with a Kaiser-windowed sinc over 64 samples. A cubic interpolator loses up to 7 dB on
    # the outer OFDM tones (0.41 of the sample rate) at a half-sample shift, which would add its own errors.
    taps = np.arange(-RESAMPLE_HALF_TAPS + 1, RESAMPLE_HALF_TAPS + 1)
    distance = fraction[:, None] - taps[None, :]
    window = np.i0(RESAMPLE_BETA * np.sqrt(np.clip(1.0 - (distance / RESAMPLE_HALF_TAPS) ** 2, 0.0, None)))
    weights = np.sinc(distance) * window / np.i0(RESAMPLE_BETA)

    # read zeros outside the frame
    padded = np.concatenate([np.zeros(RESAMPLE_HALF_TAPS, complex), waveform, np.zeros(RESAMPLE_HALF_TAPS, complex)])
    indices = base[:, None] + taps[None, :] + RESAMPLE_HALF_TAPS
    return np.sum(padded[indices] * weights, axis=1)


def unit_power(waveform):
    return waveform / np.sqrt(np.mean(np.abs(waveform) ** 2))


def psdu_bytes(rng, length):
    return [int(value) for value in rng.integers(0, 256, length)]


def ofdm_frame(psdu, qpsk=False, phr_error=False):
    """MR-OFDM option 1 frame: STF, LTF, PHR symbol and data symbols.

    With phr_error the header check sequence has its lowest bit inverted.
    """
    phr24 = fec.ofdm_phr24(len(psdu), qpsk) ^ int(phr_error)
    body = ofdm.ofdm_frame_body(fec.ofdm_phr_coded_bits(phr24),
                                fec.ofdm_data_coded_bits(psdu, qpsk), qpsk)
    stf = preamble.ofdm_stf()
    waveform = np.concatenate([stf, body])
    header = [] if phr_error else [phr24 >> 16, (phr24 >> 8) & 0xFF, phr24 & 0xFF]
    return Frame("ofdm", waveform, list(psdu), len(stf), qpsk=qpsk, phr=phr24, header=header,
                 phr_error=phr_error)


def fsk_frame(psdu, coded=False, preamble_octets=FSK_TEST_PREAMBLE_OCTETS):
    """MR-FSK frame: preamble, SFD, PHR and PSDU, coded when the coded SFD is sent."""
    psdu_bits = fec.fsk_psdu_bits(psdu, coded)
    bits = preamble.fsk_frame_bits(psdu_bits, len(psdu), coded, preamble_octets)
    phr = preamble.phr_word(preamble.fsk_phr_bits(len(psdu), coded))
    return Frame("fsk", preamble.fsk_modulate(bits), list(psdu), preamble.fsk_psdu_offset(preamble_octets),
                 coded=coded, phr=phr, header=[phr >> 8, phr & 0xFF])


def mode_switch_frame(scheme, mode=0, preamble_octets=FSK_TEST_PREAMBLE_OCTETS):
    """MR-FSK mode-switch header: preamble, uncoded SFD and the mode-switch PHR, no PSDU."""
    phr_bits = preamble.fsk_mode_switch_phr_bits(preamble.new_mode(scheme, mode))
    bits = preamble.fsk_preamble_bits(preamble_octets) + preamble.sfd_bits(False) + phr_bits
    waveform = preamble.fsk_modulate(bits)
    return Frame("switch", waveform, [], len(waveform), phr=preamble.phr_word(phr_bits))


def noise(rng, count, rms):
    """Complex white Gaussian noise of total power rms squared."""
    scale = rms / np.sqrt(2.0)
    return scale * (rng.standard_normal(count) + 1j * rng.standard_normal(count))


def dbfs_to_rms(level_dbfs):
    return FULL_SCALE * 10.0 ** (level_dbfs / 20.0)


def render_channel(length, bursts, noise_dbfs, rng, tones=()):
    """Received samples of one channel, before quantization, in LSB.

    The noise floor is fixed for the channel and every burst is scaled to its SNR
    against it, resampled for its transmitter clock offset, then rotated by its carrier
    offset and phase from its own first sample. Tones are added last.
    """
    floor = dbfs_to_rms(noise_dbfs)
    signal = noise(rng, length, floor)
    for burst in bursts:
        end = burst.start + burst.length
        if burst.start < 0 or end > length:
            raise ValueError("burst at %d..%d outside the %d-sample stream" % (burst.start, end, length))
        amplitude = floor * 10.0 ** (burst.snr_db / 20.0)
        time = np.arange(burst.length)
        rotation = np.exp(1j * (2.0 * np.pi * burst.offset_hz * time / SAMPLE_RATE + burst.phase))
        received = resample(unit_power(burst.frame.waveform), burst.ppm)
        signal[burst.start:end] += amplitude * received * rotation
    time = np.arange(length)
    for tone in tones:
        signal += tone.amplitude * np.exp(1j * (2.0 * np.pi * tone.frequency_hz * time / SAMPLE_RATE + tone.phase))
    return signal


def quantize(signal):
    """12-bit I and Q, rounded and clipped, as an (n, 2) integer array."""
    pairs = np.stack([np.round(signal.real), np.round(signal.imag)], axis=1)
    return np.clip(pairs, SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)


def clipped_fraction(signal):
    pairs = np.stack([np.round(signal.real), np.round(signal.imag)], axis=1)
    return float(np.mean((pairs < SAMPLE_MIN) | (pairs > SAMPLE_MAX)))


def render_channels(channel_bursts, length, noise_dbfs, seed, channel_tones=None):
    """Quantized samples of every channel, each with its own noise drawn from (seed, channel)."""
    streams = []
    for channel, bursts in enumerate(channel_bursts):
        rng = np.random.default_rng([seed, channel])
        tones = (channel_tones or {}).get(channel, ())
        signal = render_channel(length, bursts, noise_dbfs, rng, tones)
        if clipped_fraction(signal) > 0.0:
            raise ValueError("channel %d clips, lower the signal level" % channel)
        streams.append(quantize(signal))
    return streams
