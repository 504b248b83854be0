# Search trials over DC offsets and tones

import argparse
import multiprocessing
import sys

import numpy as np

import capture
import cases
import chip
import frames
import search

FSK_FRAMES = 30
FSK_LEAD = 300
FSK_SNR_DB = (3.0, 40.0)
FSK_PREAMBLE_OCTETS = (4, 8)
FSK_OCTETS = 20
SCENE_FRAMES = 3
SCENE_CHANNELS = 6
VARIANTS = ("tones", "clean", "noise")


def stf_on_fsk(lane_count, seed=9):
    """Largest m against the STF over FSK frames, from 200 samples after each frame's start to 300 after its end."""
    rng = np.random.default_rng([seed, lane_count])
    cfg = search.default_config(lane_count)
    largest = 0
    for number in range(FSK_FRAMES):
        frame = frames.fsk_frame(frames.psdu_bytes(rng, FSK_OCTETS), coded=bool(number % 2),
                                 preamble_octets=int(rng.integers(FSK_PREAMBLE_OCTETS[0], FSK_PREAMBLE_OCTETS[1] + 1)))
        sent = frames.Burst(frame, FSK_LEAD, float(rng.uniform(*FSK_SNR_DB)),
                            float(rng.uniform(-frames.OFFSET_LIMIT_HZ, frames.OFFSET_LIMIT_HZ)),
                            float(rng.uniform(0.0, 2.0 * np.pi)))
        signal = frames.render_channel(FSK_LEAD + frame.length + 300, [sent], cases.lsb_dbfs(20.0), rng)
        for result in search.correlate(capture.capture_channel(frames.quantize(signal)), lane_count, cfg):
            if result[0] >= FSK_LEAD + 200:
                largest = max(largest, search.magnitude(result[1], result[2]))
    return largest


def scene(seed, variant):
    """The offsets scenario with three frames a channel, as sent, without its tones, or over stronger noise."""
    saved = cases.OFFSETS_SEED, cases.OFFSETS_FRAMES
    cases.OFFSETS_SEED, cases.OFFSETS_FRAMES = seed, SCENE_FRAMES
    try:
        scenario = cases.offsets()
    finally:
        cases.OFFSETS_SEED, cases.OFFSETS_FRAMES = saved
    if variant != "tones":
        scenario.tones = {}
    if variant == "noise":
        # noise of the power of the noise and the tone together, with the frames at the same level
        scenario.noise_dbfs = cases.lsb_dbfs(np.hypot(cases.OFFSETS_NOISE, cases.OFFSETS_TONE))
        rise = scenario.noise_dbfs - cases.lsb_dbfs(cases.OFFSETS_NOISE)
        for sent in scenario.bursts:
            for item in sent:
                item.snr_db -= rise
    return scenario


def fsk_scene(seed, variant):
    """The offsets scenario's draw with FSK frames in place of the OFDM frames (4 preamble octets, offsets
    within +-5 kHz), with or without its tones."""
    rng = np.random.default_rng([seed, 1])
    scenario = scene(seed, variant)
    for sent in scenario.bursts:
        start = sent[0].start
        for number, item in enumerate(sent):
            frame = frames.fsk_frame(frames.psdu_bytes(rng, len(item.frame.psdu)))
            sent[number] = frames.Burst(frame, start, item.snr_db, item.offset_hz / 2, item.phase)
            start += frame.length + int(rng.integers(cases.OFFSETS_GAP[0], cases.OFFSETS_GAP[1] + 1))
    scenario.length = max(item.start + item.length for sent in scenario.bursts for item in sent) + cases.TAIL_SAMPLES
    return scenario


def search_jobs(samples, settings, channel, lane_count):
    """The search's jobs for one channel's samples."""
    cfg = chip.channel_config(search, settings, channel, lane_count)
    return search.search_channel(capture.capture_channel(samples), lane_count, cfg, channel)[1]


def count_fsk(job):
    """FSK frames of channels 0 to 5 whose job starts within one sample of the PSDU with the right length."""
    seed, lane_count, variant = job
    scenario = fsk_scene(seed, variant)
    samples = cases.render(scenario)
    settings = chip.reset_registers(lane_count)
    found = 0
    for channel in range(SCENE_CHANNELS):
        jobs = search_jobs(samples[channel], settings, channel, lane_count)
        found += sum(cases.frame_found(jobs, item) for item in scenario.bursts[channel])
    return seed, lane_count, variant, found


def count(job):
    """(found, received, open) for one scene: frames of channels 0 to 5 with an OFDM job 0 to 16 samples
    early, those whose PSDU also decodes without error, and channels whose reception the model cannot
    decide.

    The model refuses a channel whose job reaches rx_demod while the frame before it may or may not have
    ended, since cycle timing then decides. Such a channel's frames count as found from the search's jobs
    alone and as not received.
    """
    seed, lane_count, variant = job
    scenario = scene(seed, variant)
    samples = cases.render(scenario)
    units = chip.load_units()
    settings = chip.reset_registers(lane_count)
    found = received = undecided = 0
    for channel in range(SCENE_CHANNELS):
        try:
            _, log = chip.run_channel(units, channel, samples[channel], settings, lane_count)
            decoded = [entry for entry in log["frames"] if entry["job"]["mode"] == 0]
        except chip.ModelError:
            undecided += 1
            jobs = search_jobs(samples[channel], settings, channel, lane_count)
            decoded = [{"job": job, "payload": None, "status": []} for job in jobs if job["mode"] == 0]
        for item in scenario.bursts[channel]:
            target = chip.expected_job_start(item)
            near = [entry for entry in decoded if 0 <= target - entry["job"]["start"] <= cases.OFDM_START_EARLY]
            found += bool(near)
            received += any(entry["payload"] == item.frame.psdu and not entry["status"] for entry in near)
    return seed, lane_count, variant, found, received, undecided


def print_ofdm(rows, arguments, total):
    print("frames of channels 0 to 5, %d a scene: found (OFDM job 0 to 16 samples early) / received,"
          " and (uN) for N channels that the model could not decide" % total)
    print("%-6s %-5s %-16s %-16s %-16s" % ("lanes", "seed", *VARIANTS))
    sums = {}
    for lanes in arguments.lanes:
        for seed in arguments.seeds:
            cells = []
            for variant in VARIANTS:
                _, _, _, found, received, undecided = next(row for row in rows if row[:3] == (seed, lanes, variant))
                entry = sums.setdefault((lanes, variant), [0, 0, 0])
                entry[0] += found
                entry[1] += received
                entry[2] += undecided
                cells.append("%d / %d%s" % (found, received, " (u%d)" % undecided if undecided else ""))
            print("%-6d %-5d %-16s %-16s %-16s" % (lanes, seed, *cells))
        print("%-6d %-5s %-16s %-16s %-16s" % (lanes, "all", *("%d / %d of %d%s" % (
            sums[(lanes, v)][0], sums[(lanes, v)][1], total * len(arguments.seeds),
            " (u%d)" % sums[(lanes, v)][2] if sums[(lanes, v)][2] else "") for v in VARIANTS)))


def main():
    parser = argparse.ArgumentParser(description="Model trials of SFD hunts over DC offsets and tones.")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--lanes", type=int, nargs="+", default=[8, 16])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--level", type=float, nargs=2, default=list(cases.OFFSETS_LEVEL),
                        help="frame levels in LSB rms, lowest and highest")
    parser.add_argument("--fsk-only", action="store_true", help="only the FSK frames")
    arguments = parser.parse_args()
    cases.OFFSETS_LEVEL = tuple(arguments.level)
    print("frame levels %.1f to %.1f LSB rms over %.1f LSB of noise" % (*cases.OFFSETS_LEVEL, cases.OFFSETS_NOISE))

    for lane_count in () if arguments.fsk_only else (8, 12, 16):
        print("B=%d: largest m against the STF over %d FSK frames: %d (STF_THRESHOLD %d)"
              % (lane_count, FSK_FRAMES, stf_on_fsk(lane_count), search.default_config(lane_count)["stf_threshold"]),
              flush=True)

    total = SCENE_FRAMES * SCENE_CHANNELS
    jobs = [(seed, lanes, variant) for lanes in arguments.lanes for seed in arguments.seeds for variant in VARIANTS]
    with multiprocessing.Pool(arguments.jobs) as pool:
        if not arguments.fsk_only:
            print_ofdm(pool.map(count, jobs), arguments, total)

        # the same draws with FSK frames, found by the search alone
        rows = pool.map(count_fsk, jobs)
    print("FSK frames of channels 0 to 5, %d a scene: found (job within one sample, right length)" % total)
    print("%-6s %-5s %-16s %-16s %-16s" % ("lanes", "seed", *VARIANTS))
    for lanes in arguments.lanes:
        sums = [0, 0, 0]
        for seed in arguments.seeds:
            cells = []
            for number, variant in enumerate(VARIANTS):
                found = next(row for row in rows if row[:3] == (seed, lanes, variant))[3]
                sums[number] += found
                cells.append("%d" % found)
            print("%-6d %-5d %-16s %-16s %-16s" % (lanes, seed, *cells))
        print("%-6d %-5s %-16s %-16s %-16s" % (lanes, "all", *("%d of %d" % (value, total * len(arguments.seeds))
                                                                for value in sums)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
