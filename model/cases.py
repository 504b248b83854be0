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
LOWSNR_LONG_SEED = 233
LOWSNR_TIMING_SEED = 352
LOAD_SEED = 20
WORKLOAD_CH7_START = 1470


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


def noise():
    seed = 14
    return Scenario("noise", seed, "noise alone, no detection from any start", 2000, [[] for _ in range(chip.CHANNELS)])


SCENARIOS = (workload, mixed, alldetect, lowsnr, load, noise)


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
    """Quantized samples of every channel, each over the scenario's noise floor or its own."""
    streams = []
    for channel, bursts in enumerate(scenario.bursts):
        rng = np.random.default_rng([scenario.seed, channel])
        level = scenario.channel_noise_dbfs.get(channel, scenario.noise_dbfs)
        signal = frames.render_channel(channel_length(scenario, channel), bursts, level, rng)
        if frames.clipped_fraction(signal) > 0.0:
            raise chip.ModelError("%s ch%d clips, lower its level" % (scenario.name, channel))
        streams.append(frames.quantize(signal))
    return streams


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
    faults = chip.check_frames(result, scenario.bursts)
    if scenario.name == "noise":
        faults += ["ch%d: detect at sample %d after a restart at %d" % (channel, index, restart)
                   for channel, restart, index in quiet_restarts(scenario, channel_samples)]
    return channel_samples, result, faults


def write_case(folder, scenario, channel_samples, result):
    header = "model/cases.py: %s (seed %d), %s" % (scenario.name, scenario.seed, scenario.summary)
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


def generate(folder, names=None, verbose=True):
    """Write every scenario's files into folder; returns (paths, faults)."""
    os.makedirs(folder, exist_ok=True)
    paths = []
    all_faults = []
    for make in SCENARIOS:
        scenario = make()
        if names and scenario.name not in names:
            continue
        if verbose:
            print("%s: seed %d, %d samples a channel" % (scenario.name, scenario.seed, scenario.length), flush=True)
        channel_samples, result, faults = build(scenario)
        paths += write_case(folder, scenario, channel_samples, result)
        if verbose:
            chip.describe(result)
            for fault in faults:
                print("  note: " + fault)
        all_faults += ["%s %s" % (scenario.name, fault) for fault in faults]
    return paths, all_faults


def main():
    parser = argparse.ArgumentParser(description="Write the bench scenarios as $readmemh files.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                      "cases"))
    parser.add_argument("--only", nargs="+", help="scenario names")
    arguments = parser.parse_args()
    try:
        paths, faults = generate(arguments.out, arguments.only)
    except chip.ModelError as error:
        print("FAIL: %s" % error)
        return 1
    print("wrote %d files to %s, %d disagreements between sent and received frames"
          % (len(paths), os.path.normpath(arguments.out), len(faults)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
