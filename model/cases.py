# Bench vector generator

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

import chip
import frames
import ofdm
import preamble

LANE_COUNT = chip.LANE_COUNT
BLIND_SAMPLES = 12 * LANE_COUNT - 1
FIRST_START = BLIND_SAMPLES + 20
TAIL_SAMPLES = 300
NOISE_DBFS = -52.0
FSK_OFFSET_HZ = 10.0e3
NOISE_RESTARTS = 16
CHANNELS_FADED = (2, 3, 6)
LOWSNR_SOLO_SAMPLES = LANE_COUNT
LOWSNR_LONG_SEED = 265
LOWSNR_TIMING_SEED = 352
LOAD_SEED = 20
WORKLOAD_CH7_START = 1470

# Fault scenario, levels in LSB rms
FAULTS_SEED = 31
FAULTS_LENGTH = 15200
FAULTS_START = 300
DRIFT_SEED = 41
DRIFT_OCTETS = 1000
DRIFT_PPM = 40.0
DRIFT_LEVEL = 300.0
DRIFT_NOISE = 4.0
STAIRCASE_SEED = 86
STAIRCASE_LEVEL = 285.0
STAIRCASE_BLOCKS = 60
STAIRCASE_SPIKE = (5, 4.0)
STAIRCASE_STEP = (9, 1.09)
STAIRCASE_HZ = 500.0e3
COLLISION_SEED = 1
COLLISION_START = 2600
COLLISION_OCTETS = 100
COLLISION_AFTER = 1300
COLLISION_LEVEL = 300.0
COLLISION_NOISE = 6.0
COLLISION_OFFSET_HZ = 5.0e3
PAIR_SEEDS = (22, 12)
PAIR_NOISE = 10.0
PAIR_LEVEL = 300.0
VICTIM_SEED = 5
VICTIM_START = 4500
BLIND_NOISE = 20.0
BLIND_LEVEL = 20.0
BLIND_FRAME_LEVEL = 280.0
BLIND_TONE_HZ = -40.0e3
BLIND_SEEDS = (3, 4)
LONG_PREAMBLE_SEED = 7
LONG_PREAMBLE_LEVEL = 500.0
LONG_PREAMBLE_NOISE = 4.0
LONG_PREAMBLE_START = 6500

# Weak OFDM frames over DC offsets and tones, levels in LSB rms
OFFSETS_SEED = 2
OFFSETS_NOISE = 20.0
OFFSETS_TONE = 20.0
OFFSETS_TONES_HZ = (0.0, 0.0, 0.0, 0.0, -40.0e3, 20.0e3)
OFFSETS_FRAMES = 2
OFFSETS_OCTETS = (8, 16)
OFFSETS_LEVEL = (40.0, 44.0)
OFFSETS_OFFSET_HZ = 10.0e3
OFFSETS_FIRST = (1500, 2500)
OFFSETS_GAP = (1500, 3000)

# An OFDM job may start up to this many samples before the LTF (search chapter, OFDM frames)
OFDM_START_EARLY = 16

# Two gain jumps in one SFD hunt, the same samples on every channel
JUMPS_SEED = 1
JUMPS_NOISE = 20.0
JUMPS_DC = 20.0
JUMPS_DC_PHASE = 1.0
JUMPS_LEVEL = 1500.0
JUMPS_START = 1496
JUMPS_LENGTH = 3400

# FSK frames that restart SFD hunts on DC offsets and tones, levels in LSB rms
RESTARTS_SEED = 501
RESTARTS_OCTETS = (1, 2)
RESTARTS_LEVEL = (42.0, 46.0)
RESTARTS_OFFSET_HZ = 5.0e3
RESTARTS_START = (900, 1300)
RESTARTS_CHANNELS = (0, 1, 2, 4, 5)

# An STF over the preamble of an FSK frame during its SFD hunt, on channels that search for FSK alone, levels
# in LSB rms
FSKONLY_SEED = 1
FSKONLY_LEVEL = 300.0
FSKONLY_NOISE = 6.0
FSKONLY_STF_DB = 2.0
FSKONLY_PREAMBLE_OCTETS = 8
FSKONLY_OCTETS = (1, 2)
FSKONLY_OFFSET_HZ = 5.0e3
FSKONLY_STF_AFTER = (700, 1000)
FSKONLY_SWITCH_GAP = 150
FSKONLY_SETTING = (0, 1, 2, 3)
FSKONLY_CHANNELS = tuple(range(8))


@dataclass
class Scenario:
    name: str
    seed: int
    summary: str
    length: int
    bursts: list
    registers: dict = field(default_factory=dict)
    noise_dbfs: float = NOISE_DBFS
    channel_noise_dbfs: dict = field(default_factory=dict)
    solo_samples: int = 0
    tones: dict = field(default_factory=dict)
    strict: bool = False
    found_only: bool = False
    restart_channels: tuple = ()
    mode_channels: tuple = ()
    same_samples: bool = False
    clipping: bool = False


def channel_length(scenario, channel):
    """Samples of a channel, counting those that channel 0 receives alone before the first group."""
    return scenario.length + (scenario.solo_samples if channel == 0 else 0)


def offset(rng, limit=frames.OFFSET_LIMIT_HZ):
    return float(rng.uniform(-limit, limit))


def phase(rng):
    return float(rng.uniform(0.0, 2.0 * np.pi))


def burst(rng, frame, start, snr_db=None, offset_hz=None, ignored=False):
    if snr_db is None:
        snr_db = float(rng.uniform(20.0, 26.0))
    if offset_hz is None:
        offset_hz = offset(rng, frames.OFFSET_LIMIT_HZ if frame.mode == "ofdm" else FSK_OFFSET_HZ)
    return frames.Burst(frame, start, snr_db, offset_hz, phase(rng), ignored)


def latest_start(length, frame):
    return length - TAIL_SAMPLES - frame.length


# Scenarios

def workload():
    seed = 11
    rng = np.random.default_rng(seed)
    length = 3100
    channel_frames = [
        frames.ofdm_frame(frames.psdu_bytes(rng, 5)),
        frames.ofdm_frame(frames.psdu_bytes(rng, 11), qpsk=True),
        frames.ofdm_frame(frames.psdu_bytes(rng, 4)),
        frames.ofdm_frame(frames.psdu_bytes(rng, 9), qpsk=True),
        frames.fsk_frame(frames.psdu_bytes(rng, 1)),
        frames.fsk_frame(frames.psdu_bytes(rng, 1)),
        frames.ofdm_frame(frames.psdu_bytes(rng, 5)),
        frames.ofdm_frame(frames.psdu_bytes(rng, 11), qpsk=True),
    ]
    bursts = []
    for frame in channel_frames:
        start = int(rng.integers(FIRST_START, latest_start(length, frame) + 1))
        bursts.append([burst(rng, frame, start)])

    # Move channel 7 so that the FSK step of channel 5 ends while channel 7 holds an accepted OFDM job and
    # waits for its long training field. A step of one channel must then leave another channel's waiting
    # context as it was.
    bursts[7][0].start = WORKLOAD_CH7_START
    return Scenario("workload", seed, "one frame on every channel, OFDM on six and FSK on two", length, bursts)


def mixed():
    seed = 12
    rng = np.random.default_rng(seed)
    length = 3900
    timeout = 300
    bursts = [[] for _ in range(chip.CHANNELS)]

    # mode switch to OFDM, then the announced frame
    switch = frames.mode_switch_frame(preamble.SCHEME_OFDM)
    bursts[0].append(burst(rng, switch, FIRST_START, offset_hz=offset(rng, FSK_OFFSET_HZ)))
    announced = frames.ofdm_frame(frames.psdu_bytes(rng, 5))
    bursts[0].append(burst(rng, announced, FIRST_START + switch.length + 200))

    # mode switch to another FSK mode that never comes, then an OFDM frame after the time-out
    switch = frames.mode_switch_frame(preamble.SCHEME_FSK, mode=1)
    bursts[1].append(burst(rng, switch, FIRST_START, offset_hz=offset(rng, FSK_OFFSET_HZ)))
    # The time-out counts results only once the lane window has passed the PHR, so place the frame K
    # samples plus the time-out plus a margin after the switch frame ends.
    late = frames.ofdm_frame(frames.psdu_bytes(rng, 5))
    bursts[1].append(burst(rng, late, FIRST_START + switch.length + LANE_COUNT * 11 + timeout + 50))

    # OFDM at both ends of the offset range
    bursts[2].append(burst(rng, frames.ofdm_frame(frames.psdu_bytes(rng, 11), qpsk=True),
                           int(rng.integers(FIRST_START, 600)), offset_hz=frames.OFFSET_LIMIT_HZ))
    first = frames.ofdm_frame(frames.psdu_bytes(rng, 5))
    bursts[3].append(burst(rng, first, FIRST_START, offset_hz=-frames.OFFSET_LIMIT_HZ))

    # OFDM frame whose header check fails
    broken = frames.ofdm_frame(frames.psdu_bytes(rng, 5), phr_error=True)
    bursts[3].append(burst(rng, broken, FIRST_START + first.length + 400))

    # FSK coded and uncoded
    bursts[4].append(burst(rng, frames.fsk_frame(frames.psdu_bytes(rng, 1), coded=True), FIRST_START + 100))
    bursts[5].append(burst(rng, frames.fsk_frame(frames.psdu_bytes(rng, 3)), FIRST_START + 300))

    # two OFDM frames back to back
    first = frames.ofdm_frame(frames.psdu_bytes(rng, 4))
    bursts[6].append(burst(rng, first, FIRST_START + 50))
    bursts[6].append(burst(rng, frames.ofdm_frame(frames.psdu_bytes(rng, 10), qpsk=True),
                           FIRST_START + 50 + first.length + 150))

    # FSK-only channel: its OFDM frame is ignored
    ignored = frames.ofdm_frame(frames.psdu_bytes(rng, 5))
    bursts[7].append(burst(rng, ignored, FIRST_START, ignored=True))
    bursts[7].append(burst(rng, frames.fsk_frame(frames.psdu_bytes(rng, 1)), FIRST_START + ignored.length + 100))

    registers = {chip.REG_MS_TIMEOUT: timeout, chip.REG_CH_MODE: 2 << 14}
    return Scenario("mixed", seed,
                    "mode switches with and without the announced frame, offsets, PHR error, FSK-only channel",
                    length, bursts, registers)


def alldetect():
    seed = 13
    rng = np.random.default_rng(seed)
    length = 1800
    start = FIRST_START + 40
    bursts = []
    for channel in range(chip.CHANNELS):
        qpsk = bool(channel % 2)
        frame = frames.ofdm_frame(frames.psdu_bytes(rng, 11 if qpsk else 5), qpsk=qpsk)
        bursts.append([burst(rng, frame, start)])
    return Scenario("alldetect", seed, "OFDM frames starting on all eight channels at one sample", length, bursts)


def noise_burst(rng, start, length, snr_db):
    """Noise over part of a frame, as a burst that the receiver must not report."""
    frame = frames.Frame("noise", frames.noise(rng, length, 1.0), [], 0)
    return frames.Burst(frame, start, snr_db, 0.0, 0.0, ignored=True)


def buried_ofdm(seed, channel, octets, snr_db, burst_db):
    """A BPSK frame from the first start on, whose data symbols lie under a noise burst."""
    rng = np.random.default_rng([seed, channel])
    frame = frames.ofdm_frame(frames.psdu_bytes(rng, octets))
    sent = burst(rng, frame, FIRST_START, snr_db=snr_db)
    data = FIRST_START + frame.payload_start + ofdm.LTF_LEN + ofdm.SYMBOL_LEN
    return [sent, noise_burst(rng, data, FIRST_START + frame.length - data, burst_db)]


def buried_fsk(seed, channel, octets, snr_db, burst_db):
    """An uncoded FSK frame with five preamble octets, whose PSDU lies under a noise burst."""
    rng = np.random.default_rng([seed, channel])
    frame = frames.fsk_frame(frames.psdu_bytes(rng, octets), preamble_octets=5)
    start = int(rng.integers(FIRST_START, FIRST_START + 61))
    sent = burst(rng, frame, start, snr_db=snr_db)
    return [sent, noise_burst(rng, start + frame.payload_start, frame.length - frame.payload_start, burst_db)]


def lowsnr():
    seed = 18
    rng = np.random.default_rng(seed)
    length = 3500
    channel_frames = [
        frames.ofdm_frame(frames.psdu_bytes(rng, 12)),
        frames.ofdm_frame(frames.psdu_bytes(rng, 20), qpsk=True),
        frames.fsk_frame(frames.psdu_bytes(rng, 4), preamble_octets=5),
        frames.fsk_frame(frames.psdu_bytes(rng, 2), coded=True),
        frames.ofdm_frame(frames.psdu_bytes(rng, 12)),
        frames.ofdm_frame(frames.psdu_bytes(rng, 20), qpsk=True),
        frames.fsk_frame(frames.psdu_bytes(rng, 4), preamble_octets=5),
        frames.fsk_frame(frames.psdu_bytes(rng, 1), coded=True),
    ]

    # OFDM at 2 to 5 dB decodes with a few byte errors. Channels 4 to 7 are received at -23 to -2 dBFS,
    # so the OFDM exponent reaches 1 and 2 and channel 7 the top gain tag.
    snr_db = [2.0, 4.0, 10.0, 10.0, 5.0, 3.0, 10.0, 25.0]
    noise_dbfs = [-40.0, -40.0, -40.0, -40.0, -28.0, -18.0, -22.0, -27.0]

    # start the FSK frames early, because a misread PHR can announce a long PSDU
    bursts = []
    for channel, frame in enumerate(channel_frames):
        latest = latest_start(length, frame) if frame.mode == "ofdm" else FIRST_START + 60
        start = int(rng.integers(FIRST_START, latest + 1))
        bursts.append([burst(rng, frame, start, snr_db=snr_db[channel])])

    # Raise the noise by 12 dB over the PSDU of channels 2, 3 and 6 only. Their SFD and PHR then stay
    # clean, while the bit sums of the PSDU sit near zero. The uncoded frames have five preamble octets, so
    # that their PSDU starts exactly on a sample.
    fade = np.random.default_rng([seed, CHANNELS_FADED[0]])
    for channel in CHANNELS_FADED:
        sent = bursts[channel][0]
        begin = sent.start + sent.frame.payload_start
        bursts[channel].append(noise_burst(fade, begin, sent.frame.length - sent.frame.payload_start, 12.0))

    # Channels 0 and 1 get other frames, each from its own seed, which leaves the draws of the other
    # channels as they were. Channel 0 carries a long BPSK frame whose data symbols lie under a burst, so
    # that many decoder jobs start their traceback from the best state in noise. Channel 1 carries an
    # uncoded FSK frame whose PSDU lies under a burst. Both seeds were kept because a traceback start from
    # a wrong state, a path compare off by one, and a carrier CORDIC whose x update is slightly off each
    # change decoded bytes of these frames in the model.
    bursts[0] = buried_ofdm(LOWSNR_LONG_SEED, 0, 64, 4.0, 8.0)
    bursts[1] = buried_fsk(LOWSNR_TIMING_SEED, 1, 4, 10.0, 8.0)

    # Channel 0 receives its first samples alone, each marked with smp_frame, as a front end that
    # resynchronises would send them. Its sample count then runs one pass ahead of the other channels.
    return Scenario("lowsnr", seed, "frames near the decoding threshold, four of them at high input levels",
                    length, bursts, noise_dbfs=noise_dbfs[0], channel_noise_dbfs=dict(enumerate(noise_dbfs)),
                    solo_samples=LOWSNR_SOLO_SAMPLES)


def load():
    seed = LOAD_SEED
    rng = np.random.default_rng(seed)
    length = 3300
    bursts = [[] for _ in range(chip.CHANNELS)]

    # FSK frames start early, so that their PSDU blocks fall among the data symbols of the OFDM frames. A
    # QPSK symbol job then often runs in the decoder while an FSK block is written, and a block that follows
    # such a symbol at once ends while that job is still running.
    for channel in range(4, 8):
        frame = frames.fsk_frame(frames.psdu_bytes(rng, 1 if channel % 2 else 3), coded=bool(channel % 2))
        start = int(rng.integers(FIRST_START, latest_start(length, frame) + 1))
        bursts[channel].append(burst(rng, frame, start))
    for channel in range(4):
        frame = frames.ofdm_frame(frames.psdu_bytes(rng, 60), qpsk=True)
        start = int(rng.integers(600, latest_start(length, frame) + 1))
        bursts[channel].append(burst(rng, frame, start))
    return Scenario("load", seed, "QPSK frames on four channels beside FSK frames on the other four", length,
                    bursts)


# Fault scenario

def lsb_dbfs(rms):
    return 20.0 * np.log10(rms / frames.FULL_SCALE)


def lsb_snr(level, noise_rms):
    return 20.0 * np.log10(level / noise_rms)


def drifting_ofdm(channel, ppm):
    """A long QPSK frame from a transmitter whose clock and carrier are ppm off."""
    rng = np.random.default_rng([DRIFT_SEED, channel])
    frame = frames.ofdm_frame(frames.psdu_bytes(rng, DRIFT_OCTETS), qpsk=True)
    return [frames.Burst(frame, FAULTS_START, lsb_snr(DRIFT_LEVEL, DRIFT_NOISE), frames.clock_offset_hz(ppm),
                         phase(rng), ppm=ppm)]


def staircase():
    """A tone whose amplitude steps on pass boundaries, then a BPSK frame at the tone's last level.

    The spike block leaves the window while the gain is still settling, so the level falls two steps
    below G for two passes. The step after it brings the level back within one step of G, and the
    settling count then decides whether G follows it.
    """
    rng = np.random.default_rng(STAIRCASE_SEED)
    profile = np.ones(STAIRCASE_BLOCKS * LANE_COUNT)
    block, factor = STAIRCASE_SPIKE
    profile[block * LANE_COUNT:(block + 1) * LANE_COUNT] *= factor
    block, factor = STAIRCASE_STEP
    profile[block * LANE_COUNT:] *= factor
    time = np.arange(len(profile))
    waveform = profile * np.exp(2j * np.pi * STAIRCASE_HZ * time / frames.SAMPLE_RATE)
    rms = float(np.sqrt(np.mean(profile ** 2)))
    tone = frames.Frame("tone", waveform, [], 0)
    sent = [frames.Burst(tone, FAULTS_START, lsb_snr(STAIRCASE_LEVEL * rms, COLLISION_NOISE), 0.0, 0.0,
                         ignored=True)]

    # the frame takes over from the tone at the same level
    frame = frames.ofdm_frame(frames.psdu_bytes(rng, 10))
    level = STAIRCASE_LEVEL * profile[-1]
    sent.append(burst(rng, frame, FAULTS_START + len(profile), snr_db=lsb_snr(level, COLLISION_NOISE)))
    return sent


def collision():
    """A BPSK frame with a second transmitter's STF over its data symbols."""
    rng = np.random.default_rng(COLLISION_SEED)
    frame = frames.ofdm_frame(frames.psdu_bytes(rng, COLLISION_OCTETS))
    snr_db = lsb_snr(COLLISION_LEVEL, COLLISION_NOISE)
    stf = preamble.ofdm_stf()
    intruder = frames.Frame("collision", stf, [], len(stf))
    return [burst(rng, frame, COLLISION_START, snr_db=snr_db, offset_hz=0.0),
            burst(rng, intruder, COLLISION_START + COLLISION_AFTER, snr_db=snr_db, offset_hz=COLLISION_OFFSET_HZ)]


def frame_pair(seed, start, octets, qpsk, level, offset_hz, gap):
    """An OFDM frame and a 10-octet BPSK frame gap samples after its end, at one level and offset."""
    rng = np.random.default_rng(seed)
    snr_db = lsb_snr(level, PAIR_NOISE)
    first = frames.ofdm_frame(frames.psdu_bytes(rng, octets), qpsk=qpsk)
    second = frames.ofdm_frame(frames.psdu_bytes(rng, 10))
    return [burst(rng, first, start, snr_db=snr_db, offset_hz=offset_hz),
            burst(rng, second, start + first.length + gap, snr_db=snr_db, offset_hz=offset_hz)]


def blinded(seed, fsk_octets, ofdm_octets, first_fsk, first_start, gap):
    """Two frames over a DC offset or a tone: one FSK and one OFDM, in either order."""
    rng = np.random.default_rng(seed)
    snr_db = lsb_snr(BLIND_FRAME_LEVEL, BLIND_NOISE)
    fsk = frames.fsk_frame(frames.psdu_bytes(rng, fsk_octets))
    ofdm_frame = frames.ofdm_frame(frames.psdu_bytes(rng, ofdm_octets))
    first, second = (fsk, ofdm_frame) if first_fsk else (ofdm_frame, fsk)
    return [burst(rng, first, first_start, snr_db=snr_db),
            burst(rng, second, first_start + first.length + gap, snr_db=snr_db)]


def long_preamble(channel, octets, coded, start):
    """An FSK frame with a long preamble. A coded frame carries one octet, as long as four uncoded."""
    rng = np.random.default_rng([LONG_PREAMBLE_SEED, channel, octets])
    frame = frames.fsk_frame(frames.psdu_bytes(rng, 1 if coded else 4), coded=coded, preamble_octets=octets)
    return [burst(rng, frame, start, snr_db=lsb_snr(LONG_PREAMBLE_LEVEL, LONG_PREAMBLE_NOISE), offset_hz=0.0)]


def faults():
    """One item of the receiver's search, scheduling and timing on each channel or pair of channels."""
    seed = FAULTS_SEED
    rng = np.random.default_rng(seed)
    bursts = [[] for _ in range(chip.CHANNELS)]
    noise_rms = [DRIFT_NOISE, DRIFT_NOISE, COLLISION_NOISE, PAIR_NOISE, BLIND_NOISE, BLIND_NOISE,
                 LONG_PREAMBLE_NOISE, LONG_PREAMBLE_NOISE]

    # long QPSK frames from a fast and a slow transmitter
    bursts[0] = drifting_ofdm(0, DRIFT_PPM)
    bursts[1] = drifting_ofdm(1, -DRIFT_PPM)

    # gain staircase, a frame whose data meet another transmitter's STF, and a long FSK preamble
    bursts[2] = staircase() + collision() + long_preamble(2, 20, True, LONG_PREAMBLE_START)

    # Two pairs of frames whose first frame ends with a detection in its tail. The victim frame in between
    # is one of those whose jobs come while the collision job of channel 2 waits.
    bursts[3] = frame_pair(PAIR_SEEDS[0], FAULTS_START, 41, True, PAIR_LEVEL, 11.5e3, 640)
    victim = np.random.default_rng(VICTIM_SEED)
    bursts[3].append(burst(victim, frames.ofdm_frame(frames.psdu_bytes(victim, 10), qpsk=True), VICTIM_START,
                           snr_db=lsb_snr(COLLISION_LEVEL, PAIR_NOISE)))
    bursts[3] += frame_pair(PAIR_SEEDS[1], 6300, 20, False, PAIR_LEVEL, -10.8e3, 704)

    # DC offset and a tone
    tones = {4: [frames.Tone(BLIND_LEVEL, 0.0, phase(rng))],
             5: [frames.Tone(BLIND_LEVEL, BLIND_TONE_HZ, phase(rng))]}
    bursts[4] = blinded(BLIND_SEEDS[0], 5, 10, True, 3000, 4700)
    bursts[5] = blinded(BLIND_SEEDS[1], 3, 8, False, 2500, 4500)

    # FSK preambles of 18 to 21 octets
    bursts[6] = long_preamble(6, 18, False, FAULTS_START)
    bursts[7] = long_preamble(7, 19, True, FAULTS_START + 50) + long_preamble(7, 21, False, 6300)

    noise_dbfs = {channel: lsb_dbfs(rms) for channel, rms in enumerate(noise_rms)}
    return Scenario("faults", seed, "frames lost by the search, the job scheduling and transmitter clock offsets",
                    FAULTS_LENGTH, bursts, noise_dbfs=noise_dbfs[0], channel_noise_dbfs=noise_dbfs, tones=tones,
                    strict=True)


def offsets():
    """Three weak OFDM frames on every channel, six of them with a DC offset or a tone at the noise level.

    The frames lie 6.0 to 6.8 dB over the noise. Channels 0 to 3 carry a DC offset, channel 4 a tone at
    -40 kHz and channel 5 one at +20 kHz, each as strong as the noise, and channels 6 and 7 carry none. The
    offset and the tones keep raising FSK detections, whose SFD hunts must not hide the frames.
    """
    seed = OFFSETS_SEED
    rng = np.random.default_rng(seed)
    bursts = []
    tones = {}
    for channel in range(chip.CHANNELS):
        start = int(rng.integers(OFFSETS_FIRST[0], OFFSETS_FIRST[1] + 1))
        sent = []
        for _ in range(OFFSETS_FRAMES):
            octets = int(rng.integers(OFFSETS_OCTETS[0], OFFSETS_OCTETS[1] + 1))
            frame = frames.ofdm_frame(frames.psdu_bytes(rng, octets), qpsk=bool(rng.integers(0, 2)))
            level = float(rng.uniform(*OFFSETS_LEVEL))
            sent.append(burst(rng, frame, start, snr_db=lsb_snr(level, OFFSETS_NOISE),
                              offset_hz=float(rng.uniform(-OFFSETS_OFFSET_HZ, OFFSETS_OFFSET_HZ))))
            start += frame.length + int(rng.integers(OFFSETS_GAP[0], OFFSETS_GAP[1] + 1))
        bursts.append(sent)
        if channel < len(OFFSETS_TONES_HZ):
            tones[channel] = [frames.Tone(OFFSETS_TONE, OFFSETS_TONES_HZ[channel], phase(rng))]
    length = max(item.start + item.length for sent in bursts for item in sent) + TAIL_SAMPLES
    return Scenario("offsets", seed, "weak OFDM frames over DC offsets and tones as strong as the noise", length,
                    bursts, noise_dbfs=lsb_dbfs(OFFSETS_NOISE), tones=tones, strict=True, found_only=True)


def jumps():
    """One strong OFDM frame during an SFD hunt on a DC offset, the same samples on every channel.

    The DC offset raises an FSK detection, and the channel hunts. The frame's onset then raises the gain by
    rule 1 on two passes in a row, and the first of these jumps must end the hunt on every channel.
    """
    seed = JUMPS_SEED
    rng = np.random.default_rng(seed)
    frame = frames.ofdm_frame(frames.psdu_bytes(rng, 10))
    sent = [burst(rng, frame, JUMPS_START, snr_db=lsb_snr(JUMPS_LEVEL, JUMPS_NOISE))]
    tone = [frames.Tone(JUMPS_DC, 0.0, JUMPS_DC_PHASE)]
    return Scenario("jumps", seed, "two gain jumps in one SFD hunt, the same samples on every channel",
                    JUMPS_LENGTH, [list(sent) for _ in range(chip.CHANNELS)], noise_dbfs=lsb_dbfs(JUMPS_NOISE),
                    tones={channel: tone for channel in range(chip.CHANNELS)}, strict=True, same_samples=True,
                    clipping=True)


def restarts():
    """One weak uncoded FSK frame on every channel, six of them during an SFD hunt on a DC offset or a tone.

    The offset and the tones are those of the offsets scenario. Each raises an FSK detection within 500
    samples, and its frame reaches its full FSK level after the span that the hunt's window measured. The
    frames lie 6.4 to 7.2 dB over the noise, too weak to raise a gain jump over the offset or tone, so the
    hunt finds them only when it restarts its window. The seed was kept because every frame is found and
    five channels (RESTARTS_CHANNELS) lose theirs without the restart.
    """
    seed = RESTARTS_SEED
    rng = np.random.default_rng(seed)
    bursts = []
    tones = {}
    for channel in range(chip.CHANNELS):
        start = int(rng.integers(RESTARTS_START[0], RESTARTS_START[1] + 1))
        octets = int(rng.integers(RESTARTS_OCTETS[0], RESTARTS_OCTETS[1] + 1))
        frame = frames.fsk_frame(frames.psdu_bytes(rng, octets))
        level = float(rng.uniform(*RESTARTS_LEVEL))
        bursts.append([burst(rng, frame, start, snr_db=lsb_snr(level, OFFSETS_NOISE),
                             offset_hz=float(rng.uniform(-RESTARTS_OFFSET_HZ, RESTARTS_OFFSET_HZ)))])
        if channel < len(OFFSETS_TONES_HZ):
            tones[channel] = [frames.Tone(OFFSETS_TONE, OFFSETS_TONES_HZ[channel], phase(rng))]
    length = max(item.start + item.length for sent in bursts for item in sent) + TAIL_SAMPLES
    return Scenario("restarts", seed, "weak FSK frames during SFD hunts on DC offsets and tones", length, bursts,
                    noise_dbfs=lsb_dbfs(OFFSETS_NOISE), tones=tones, strict=True, found_only=True,
                    restart_channels=RESTARTS_CHANNELS)


def fskonly():
    """An FSK frame on every channel with a second transmitter's STF over its preamble during the SFD hunt.

    Channels 0 to 3 search for FSK alone by CH_MODE. Channels 4 to 7 search for both waveforms and first
    receive a mode-switch header that announces FSK, so their search is FSK alone through the switch. The
    STF starts 700 to 1,000 samples after the frame, once the hunt has measured its window, and is 2 dB
    stronger than the frame, so in a search of both waveforms it would end the hunt. The preamble of 8
    octets goes on for 120 to 362 samples after the STF in this draw, too few for a new hunt, and every
    frame must be received as sent.
    """
    seed = FSKONLY_SEED
    rng = np.random.default_rng(seed)
    snr_db = lsb_snr(FSKONLY_LEVEL, FSKONLY_NOISE)
    bursts = []
    for channel in range(chip.CHANNELS):
        sent = []
        start = FIRST_START
        if channel not in FSKONLY_SETTING:
            switch = frames.mode_switch_frame(preamble.SCHEME_FSK)
            sent.append(burst(rng, switch, start, snr_db=snr_db, offset_hz=offset(rng, FSKONLY_OFFSET_HZ)))
            start += switch.length + FSKONLY_SWITCH_GAP
        octets = int(rng.integers(FSKONLY_OCTETS[0], FSKONLY_OCTETS[1] + 1))
        frame = frames.fsk_frame(frames.psdu_bytes(rng, octets), preamble_octets=FSKONLY_PREAMBLE_OCTETS)
        sent.append(burst(rng, frame, start, snr_db=snr_db, offset_hz=offset(rng, FSKONLY_OFFSET_HZ)))
        stf = preamble.ofdm_stf()
        intruder = frames.Frame("collision", stf, [], len(stf))
        after = int(rng.integers(FSKONLY_STF_AFTER[0], FSKONLY_STF_AFTER[1] + 1))
        sent.append(burst(rng, intruder, start + after, snr_db=snr_db + FSKONLY_STF_DB))
        bursts.append(sent)
    setting = sum(2 << (2 * channel) for channel in FSKONLY_SETTING)
    length = max(item.start + item.length for sent in bursts for item in sent) + TAIL_SAMPLES
    return Scenario("fskonly", seed, "an STF over the preamble of FSK frames on FSK-only channels", length,
                    bursts, registers={chip.REG_CH_MODE: setting}, noise_dbfs=lsb_dbfs(FSKONLY_NOISE),
                    strict=True, mode_channels=FSKONLY_CHANNELS)


def noise():
    seed = 14
    return Scenario("noise", seed, "noise alone, no detection from any start", 2000, [[] for _ in range(chip.CHANNELS)])


SCENARIOS = (workload, mixed, alldetect, lowsnr, load, noise, faults, offsets, jumps, restarts, fskonly)


# Files

def sample_words(channel_samples, solo=0):
    """Pin words {smp_valid, smp_frame, smp_data}, channel 0 first in every group of eight.

    The first solo samples of channel 0 are sent alone, each with smp_frame, so that every other channel
    starts its count that many samples later.
    """
    words = []
    for i, q in channel_samples[0][:solo]:
        words.append((1 << 25) | (1 << 24) | ((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF))
    for position in range(len(channel_samples[1])):
        for channel, samples in enumerate(channel_samples):
            i, q = (int(value) & 0xFFF for value in samples[position + (solo if channel == 0 else 0)])
            words.append((1 << 25) | (int(channel == 0) << 24) | (i << 12) | q)
    return words


def expect_entries(streams):
    """Entries {host_tag, host_data}, one (channel, type) stream after another."""
    entries = []
    for channel in range(chip.CHANNELS):
        for kind in range(4):
            tag = (channel << 2) | kind
            entries += [(tag << 8) | byte for byte in streams[(channel, kind)]]
    return entries


def spi_writes(registers):
    return [(address << 16) | (value & 0xFFFF) for address, value in sorted(registers.items())]


def write_hex(path, title, values, digits):
    with open(path, "w") as handle:
        handle.write("// %s\n" % title)
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def quiet_restarts(scenario, channel_samples):
    """Detect events found when the receiver restarts at any of several points of a noise stream."""
    units = chip.load_units()
    settings = chip.reset_registers(LANE_COUNT)
    settings.update(scenario.registers)
    found = []
    step = len(channel_samples[0]) // NOISE_RESTARTS
    for channel, samples in enumerate(channel_samples):
        for restart in range(NOISE_RESTARTS):
            _, log = chip.run_channel(units, channel, samples[restart * step:], settings, LANE_COUNT)
            found += [(channel, restart * step, index) for index, _ in log["events"]]
    return found


def render(scenario):
    """Quantized samples of every channel, each over the scenario's noise floor or its own.

    A scenario with same_samples gives every channel the samples of channel 0.
    """
    streams = []
    for channel, bursts in enumerate(scenario.bursts):
        if scenario.same_samples and channel > 0:
            streams.append(streams[0].copy())
            continue
        rng = np.random.default_rng([scenario.seed, channel])
        level = scenario.channel_noise_dbfs.get(channel, scenario.noise_dbfs)
        signal = frames.render_channel(channel_length(scenario, channel), bursts, level, rng,
                                       scenario.tones.get(channel, ()))
        if frames.clipped_fraction(signal) > 0.0 and not scenario.clipping:
            raise chip.ModelError("%s ch%d clips, lower its level" % (scenario.name, channel))
        streams.append(frames.quantize(signal))
    return streams


def caused_by(intruder, index):
    """True for a sample index at which a detection or job can still come from an intruding STF."""
    return intruder.start <= index < intruder.start + intruder.length + LANE_COUNT * 12


def leading_events(events, bursts):
    """For each frame, the last detect event after the frame before it and ahead of its own job start."""
    kept = []
    previous_end = 0
    for item in sorted((item for item in bursts if not item.ignored), key=lambda item: item.start):
        ahead = [event for event in events if previous_end <= event[0] < chip.expected_job_start(item)]
        kept += ahead[-1:]
        previous_end = item.start + item.length
    return kept


def check_received(result, channel_bursts, tone_channels=()):
    """chip.check_frames, after the events that no frame explains are taken out.

    A colliding STF is a real preamble, so it raises its own detection and job, but it carries no
    frame. On a channel with a DC offset or a tone, only the detection that leads to each frame is
    counted, because the specification does not say whether such a component may raise one. Both are
    left to the exact records.
    """
    faults = []
    for channel, bursts in enumerate(channel_bursts):
        log = dict(result["logs"][channel])
        intruders = [item for item in bursts if item.frame.mode == "collision"]
        log["events"] = [event for event in log["events"]
                         if not any(caused_by(item, event[0]) for item in intruders)]
        log["frames"] = [decoded for decoded in log["frames"]
                         if not any(caused_by(item, decoded["job"]["start"]) for item in intruders)]
        sent = [item for item in bursts if item.frame.mode != "collision"]
        if channel in tone_channels:
            log["events"] = leading_events(log["events"], sent)
        faults += chip.check_channel(channel, log, sent)
    return faults


def frame_found(jobs, item):
    """True when a job finds the frame: for OFDM, a job that starts at the LTF or up to 16 samples before it,
    and for FSK, a job of the frame's length that starts within one sample of the PSDU."""
    target = chip.expected_job_start(item)
    if item.frame.mode == "fsk":
        return any(job["mode"] == 1 and abs(job["start"] - target) <= 1 and job["length"] == len(item.frame.psdu)
                   for job in jobs)
    return any(job["mode"] == 0 and 0 <= target - job["start"] <= OFDM_START_EARLY for job in jobs)


def check_found(result, channel_bursts):
    """Frames that the search did not find.

    At low SNR a frame that the search finds can still decode with errors, as it would over noise of the same
    power, so a scenario with found_only asks this of the search alone and leaves the decoded bytes to the
    exact records.
    """
    faults = []
    for channel, bursts in enumerate(channel_bursts):
        for item in bursts:
            if not frame_found(result["logs"][channel]["jobs"], item):
                faults.append("ch%d: no %s job for the frame at sample %d, whose %s starts at %d"
                              % (channel, item.frame.mode.upper(), item.start,
                                 "PSDU" if item.frame.mode == "fsk" else "LTF", chip.expected_job_start(item)))
    return faults


def without_restarts(channel_samples, registers):
    """The model's result when an SFD hunt never restarts its window.

    A rise larger than CODE_MAX is never reached, so the hunt's level alone changes.
    """
    search = chip.load_units()["search"]
    saved = search.HUNT_RISE
    search.HUNT_RISE = search.CODE_MAX + 1
    try:
        return chip.run_chip(channel_samples, registers, LANE_COUNT)
    finally:
        search.HUNT_RISE = saved


def lost_channels(result, channel_bursts):
    """Channels on which the search does not find every OFDM and FSK frame of a result."""
    return [channel for channel, bursts in enumerate(channel_bursts)
            if not all(frame_found(result["logs"][channel]["jobs"], item) for item in bursts
                       if item.frame.mode in ("ofdm", "fsk"))]


def check_restarts(scenario, channel_samples):
    """Compare the channels that lose a frame when hunts never restart with those that the scenario names."""
    lost = lost_channels(without_restarts(channel_samples, scenario.registers), scenario.bursts)
    if lost == sorted(scenario.restart_channels):
        return []
    return ["without restarts the search loses frames on channels %s, the scenario names %s"
            % (lost, sorted(scenario.restart_channels))]


def hunts_in_both_modes(channel_samples, registers):
    """The model's result when an SFD hunt judges the STF as the search of both waveforms does, whatever the
    channel's mode."""
    search = chip.load_units()["search"]
    base = search.Channel

    class Channel(base):
        def search_mode(self):
            return search.MODE_BOTH if self.state == search.HUNT else base.search_mode(self)

    search.Channel = Channel
    try:
        return chip.run_chip(channel_samples, registers, LANE_COUNT)
    finally:
        search.Channel = base


def check_hunt_modes(scenario, channel_samples):
    """Compare the channels that lose a frame when the hunt ignores the search mode with those named."""
    lost = lost_channels(hunts_in_both_modes(channel_samples, scenario.registers), scenario.bursts)
    if lost == sorted(scenario.mode_channels):
        return []
    return ["with hunts that ignore the search mode the search loses frames on channels %s, the scenario names %s"
            % (lost, sorted(scenario.mode_channels))]


def build(scenario):
    # leave every frame room to finish before the stream ends
    for channel, bursts in enumerate(scenario.bursts):
        for item in bursts:
            if item.start + item.length > channel_length(scenario, channel) - TAIL_SAMPLES:
                raise chip.ModelError("%s ch%d: the frame at sample %d ends less than %d samples before the end"
                                      % (scenario.name, channel, item.start, TAIL_SAMPLES))

    # render, then run the model and compare with what was sent
    channel_samples = render(scenario)
    result = chip.run_chip(channel_samples, scenario.registers, LANE_COUNT)
    if scenario.found_only:
        faults = check_found(result, scenario.bursts)
    else:
        faults = check_received(result, scenario.bursts, scenario.tones)
    if scenario.restart_channels:
        faults += check_restarts(scenario, channel_samples)
    if scenario.mode_channels:
        faults += check_hunt_modes(scenario, channel_samples)
    if scenario.name == "noise":
        faults += ["ch%d: detect at sample %d after a restart at %d" % (channel, index, restart)
                   for channel, restart, index in quiet_restarts(scenario, channel_samples)]
    return channel_samples, result, faults


def write_case(folder, scenario, channel_samples, result, faults=()):
    header = "model/cases.py: %s (seed %d), %s" % (scenario.name, scenario.seed, scenario.summary)
    if scenario.strict and faults:
        header += "; written with --allow-faults, %d faults against the frames sent" % len(faults)
    words = sample_words(channel_samples, scenario.solo_samples)
    entries = expect_entries(result["streams"])
    writes = spi_writes(scenario.registers)
    registers = result["registers"]
    counts = [len(words), len(entries), registers["DETECT_COUNT"], registers["FRAME_COUNT"],
              registers["LOST_COUNT"], len(writes)]

    paths = []
    for suffix, values, digits in (("samples", words, 7), ("expect", entries, 4),
                                   ("config", writes, 6), ("counts", counts, 8)):
        path = os.path.join(folder, "%s_%s.hex" % (scenario.name, suffix))
        write_hex(path, header, values, digits)
        paths.append(path)
    return paths


def generate(folder, names=None, verbose=True, allow_faults=False):
    """Write every scenario's files into folder; returns (paths, faults).

    A strict scenario is written only when every frame is received as sent, unless allow_faults is set.
    The others are written first, and a refusal then raises ModelError.
    """
    os.makedirs(folder, exist_ok=True)
    paths = []
    all_faults = []
    refused = []
    for make in SCENARIOS:
        scenario = make()
        if names and scenario.name not in names:
            continue
        if verbose:
            print("%s: seed %d, %d samples a channel" % (scenario.name, scenario.seed, scenario.length), flush=True)
        channel_samples, result, faults = build(scenario)
        if verbose:
            chip.describe(result)
        if verbose or scenario.strict:
            for fault in faults:
                print("  %s: %s" % ("fault" if scenario.strict else "note", fault))
        all_faults += ["%s %s" % (scenario.name, fault) for fault in faults]
        if scenario.strict and faults and not allow_faults:
            print("  %s not written: %d faults against the frames sent" % (scenario.name, len(faults)), flush=True)
            refused.append(scenario.name)
            continue
        paths += write_case(folder, scenario, channel_samples, result, faults)
    if refused:
        raise chip.ModelError("%s: frames not received as sent, files not written (--allow-faults writes them)"
                              % ", ".join(refused))
    return paths, all_faults


def main():
    parser = argparse.ArgumentParser(description="Write the bench scenarios as $readmemh files.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                      "cases"))
    parser.add_argument("--only", nargs="+", help="scenario names")
    parser.add_argument("--allow-faults", action="store_true",
                        help="write strict scenarios even when the model does not receive their frames as sent")
    arguments = parser.parse_args()
    try:
        paths, faults = generate(arguments.out, arguments.only, allow_faults=arguments.allow_faults)
    except chip.ModelError as error:
        print("FAIL: %s" % error)
        return 1
    print("wrote %d files to %s, %d disagreements between sent and received frames"
          % (len(paths), os.path.normpath(arguments.out), len(faults)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
