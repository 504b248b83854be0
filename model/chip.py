# Chip-level receive model

import argparse
import importlib
import sys

import numpy as np

CHANNELS = 8
LANE_COUNT = 8

REC_DETECT = 0
REC_HEADER = 1
REC_PAYLOAD = 2
REC_STATUS = 3

STATUS_FRAME_LOST = 1
STATUS_DETECT_LOST = 4

# Written samples between the result or sample that issues a job and the cycle in which rx_demod takes it.
# An OFDM job follows the pass schedule, which lags the writes by up to about three passes.
OFFER_EXTRA = 16
FSK_OFFER_LATE = 4

# Samples past the lost age of a frame's last step by which its context is free: a scan pass, an LTF step
# and a symbol step of other channels, and the step itself
FREE_EXTRA = 64

# An OFDM PHR error is known once the LTF (320 samples) and the PHR symbol (160) are in
PHR_END = 480

# Register addresses of the settings that a scenario can write
REG_CH_ENABLE = 0x02
REG_CH_MODE = 0x03
REG_STF_THRESHOLD = 0x04
REG_FSK_THRESHOLD = 0x05
REG_MS_TIMEOUT = 0x06

UNIT_MODULES = {
    "capture": ("capture_channel",),
    "search": ("search_channel", "default_config"),
    "demod": ("demod_frame",),
    "fec": ("decode_phr", "decode_payload"),
}


class ModelError(Exception):
    pass


def load_units():
    """Import the unit models, failing with a message naming what is missing."""
    units = {}
    missing = []
    for name, functions in UNIT_MODULES.items():
        try:
            module = importlib.import_module(name)
        except ImportError as error:
            missing.append("model/%s.py (%s)" % (name, error))
            continue
        for function in functions:
            if not hasattr(module, function):
                missing.append("%s.%s" % (name, function))
        units[name] = module
    if missing:
        raise ModelError("unit model missing: " + ", ".join(missing))
    return units


def reset_registers(lane_count=LANE_COUNT):
    search = load_units()["search"]
    defaults = search.default_config(lane_count)
    return {
        REG_CH_ENABLE: 0x00FF,
        REG_CH_MODE: 0x0000,
        REG_STF_THRESHOLD: defaults["stf_threshold"],
        REG_FSK_THRESHOLD: defaults["fsk_threshold"],
        REG_MS_TIMEOUT: defaults["ms_timeout"],
    }


def channel_config(search, registers, channel, lane_count):
    cfg = search.default_config(lane_count)
    cfg["stf_threshold"] = registers[REG_STF_THRESHOLD]
    cfg["fsk_threshold"] = registers[REG_FSK_THRESHOLD]
    cfg["ms_timeout"] = registers[REG_MS_TIMEOUT]
    cfg["ch_mode"] = (registers[REG_CH_MODE] >> (2 * channel)) & 3
    cfg["ch_enable"] = (registers[REG_CH_ENABLE] >> channel) & 1
    return cfg


def status_time(job, record):
    """Sample index at which a demodulation status record is raised, for ordering only."""
    if record["bytes"][0] == STATUS_FRAME_LOST:
        return job["start"]
    return job["start"] + PHR_END


def offer_window(job, lane_count):
    """First and last written count of the channel at which rx_demod can take a job."""
    if job["mode"] == 1:
        return job["issue"] + 1, job["issue"] + FSK_OFFER_LATE
    return job["issue"] + 1, job["issue"] + 3 * lane_count + OFFER_EXTRA


def busy_window(units, words, job):
    """Written counts from which the frame of a taken job may have ended, and by which it has ended."""
    demod = units["demod"]
    phr = None
    if job["mode"] == 0:
        phr = units["fec"].decode_phr(demod.demod_items(words, job)[0])
    position, ready_age, lost_age = demod.last_step(job, phr)
    return position + ready_age, position + lost_age + FREE_EXTRA


def run_channel(units, channel, samples, registers, lane_count):
    """Host records of one channel: dict of record type to byte list, and a log of what happened."""
    # capture and search the channel
    words = units["capture"].capture_channel(samples)
    cfg = channel_config(units["search"], registers, channel, lane_count)
    events, jobs, status = units["search"].search_channel(words, lane_count, cfg, channel)

    # collect detect records
    streams = {kind: [] for kind in range(4)}
    for index, record in events:
        streams[REC_DETECT] += record

    # run every job to its end within the stream
    timed_status = [(record["index"], [record["code"], record["arg"]]) for record in status]
    frames = []
    dropped = []
    busy = None
    for job in jobs:
        # drop a job whose channel is still receiving a frame
        offer_first, offer_last = offer_window(job, lane_count)
        if busy is not None and offer_first <= busy[1]:
            if offer_last >= busy[0]:
                raise ModelError("ch%d: the job issued at sample %d reaches rx_demod at written count %d to %d, "
                                 "while the frame before it ends between %d and %d, so whether it is taken "
                                 "depends on cycle timing" % (channel, job["issue"], offer_first, offer_last,
                                                              busy[0], busy[1]))
            record = [STATUS_FRAME_LOST, units["demod"].LOST_BUSY]
            timed_status.append((job["issue"], record))
            dropped.append(job)
            continue
        try:
            records = units["demod"].demod_frame(words, job, units["fec"])
        except IndexError:
            raise ModelError("ch%d: the frame of the job at sample %d runs past the end of the stream"
                             % (channel, job["start"]))
        except (ValueError, AssertionError, KeyError) as error:
            raise ModelError("ch%d: demod_frame failed on the %s job at sample %d: %s: %s"
                             % (channel, "FSK" if job["mode"] else "OFDM", job["start"],
                                type(error).__name__, error))
        decoded = {"job": job, "header": [], "payload": [], "status": []}
        for record in records:
            if record["ch"] != channel:
                raise ModelError("ch%d: a record came back for channel %d" % (channel, record["ch"]))
            if record["type"] == "status":
                timed_status.append((status_time(job, record), list(record["bytes"])))
                decoded["status"].append(list(record["bytes"]))
            else:
                decoded[record["type"]] += record["bytes"]
        streams[REC_HEADER] += decoded["header"]
        streams[REC_PAYLOAD] += decoded["payload"]
        frames.append(decoded)
        busy = busy_window(units, words, job)

    # merge status records by sample
    for _, record in sorted(timed_status, key=lambda entry: entry[0]):
        streams[REC_STATUS] += record

    log = {"words": words, "events": events, "jobs": jobs, "status": timed_status, "frames": frames,
           "dropped": dropped}
    return streams, log


def run_chip(channel_samples, registers=None, lane_count=LANE_COUNT):
    """Expected host streams and counters for eight channels' sample streams.

    channel_samples holds one (n, 2) array of 12-bit (I, Q) per channel, all of one
    length, starting with the first sample after reset. Returns a dict with
    streams[(channel, type)] as byte lists, registers by name and a log per channel.
    """
    units = load_units()
    if len(channel_samples) != CHANNELS:
        raise ModelError("a scenario has %d channels, not %d" % (len(channel_samples), CHANNELS))
    settings = reset_registers(lane_count)
    settings.update(registers or {})

    # run each channel alone
    streams = {}
    logs = []
    for channel, samples in enumerate(channel_samples):
        records, log = run_channel(units, channel, samples, settings, lane_count)
        for kind in range(4):
            streams[(channel, kind)] = records[kind]
        logs.append(log)

    # count events at the end
    detects = sum(len(log["events"]) for log in logs)
    finished = sum(1 for log in logs for frame in log["frames"] if not frame["status"])
    lost = sum(1 for log in logs for _, record in log["status"]
               if record[0] in (STATUS_FRAME_LOST, STATUS_DETECT_LOST))
    counters = {"DETECT_COUNT": detects & 0xFFFF, "FRAME_COUNT": finished & 0xFFFF, "LOST_COUNT": lost & 0xFFFF}
    return {"streams": streams, "registers": counters, "logs": logs}


def describe(result):
    for channel, log in enumerate(result["logs"]):
        for index, record in log["events"]:
            mode = "FSK" if record[0] >> 7 else "OFDM"
            print("  ch%d detect %s metric %d at sample %d" % (channel, mode, record[0] & 127, index))
        for frame in log["frames"]:
            job = frame["job"]
            cfo = job["cfo"] - 4096 if job["cfo"] >= 2048 else job["cfo"]
            print("  ch%d job %s start %d cfo %d: header %s, %d payload bytes, status %s"
                  % (channel, "FSK" if job["mode"] else "OFDM", job["start"], cfo,
                     bytes(frame["header"]).hex(), len(frame["payload"]), frame["status"]))
        for job in log["dropped"]:
            print("  ch%d job %s start %d dropped, the channel's frame is still under way"
                  % (channel, "FSK" if job["mode"] else "OFDM", job["start"]))
        for index, record in log["status"]:
            print("  ch%d status code %d argument %d near sample %d" % (channel, record[0], record[1], index))
    print("  counters " + ", ".join("%s %d" % item for item in result["registers"].items()))


def expected_job_start(burst):
    return burst.start + burst.frame.payload_start


def check_channel(channel, log, bursts):
    """Compare what the model received on one channel with what was sent; returns the disagreements."""
    faults = []
    heard = [burst for burst in bursts if not burst.ignored]
    if len(log["events"]) != len(heard):
        faults.append("ch%d: %d detect events for %d frames, at samples %s"
                      % (channel, len(log["events"]), len(heard), [index for index, _ in log["events"]]))

    # pair every job with the frame whose start is nearest
    sent = [burst for burst in heard if burst.frame.mode != "switch"]
    unmatched = list(log["frames"])
    for burst in sent:
        frame = burst.frame
        target = expected_job_start(burst)
        mode = int(frame.mode == "fsk")
        near = [decoded for decoded in unmatched
                if decoded["job"]["mode"] == mode and abs(decoded["job"]["start"] - target) < 200]
        if not near:
            faults.append("ch%d: no job for the %s frame at sample %d" % (channel, frame.mode, burst.start))
            continue
        decoded = min(near, key=lambda entry: abs(entry["job"]["start"] - target))
        unmatched.remove(decoded)
        job = decoded["job"]
        if job["start"] != target:
            faults.append("ch%d: job_start %d, the %s frame's %s starts at %d"
                          % (channel, job["start"], frame.mode, "LTF" if frame.mode == "ofdm" else "PSDU",
                             target))
        if frame.phr_error:
            if [2, 0] not in decoded["status"]:
                faults.append("ch%d: no PHR error status for the frame with a bad header check" % channel)
            continue
        if decoded["header"] != frame.header:
            faults.append("ch%d: header %s, sent %s" % (channel, bytes(decoded["header"]).hex(),
                                                         bytes(frame.header).hex()))
        if decoded["payload"] != frame.psdu:
            errors = sum(a != b for a, b in zip(decoded["payload"], frame.psdu))
            faults.append("ch%d: payload of %d bytes with %d wrong, sent %d bytes"
                          % (channel, len(decoded["payload"]), errors, len(frame.psdu)))
    for decoded in unmatched:
        faults.append("ch%d: job at sample %d matches no frame" % (channel, decoded["job"]["start"]))

    switches = sum(1 for burst in heard if burst.frame.mode == "switch")
    announced = sum(1 for _, record in log["status"] if record[0] == 3)
    if announced != switches:
        faults.append("ch%d: %d mode-switch status records for %d mode-switch headers"
                      % (channel, announced, switches))
    return faults


def check_frames(result, channel_bursts):
    faults = []
    for channel, bursts in enumerate(channel_bursts):
        faults += check_channel(channel, result["logs"][channel], bursts)
    return faults


def clean_scenario(seed, level_dbfs, snr_db, offset_hz):
    import frames

    rng = np.random.default_rng(seed)
    kinds = [("ofdm", False), ("ofdm", True), ("fsk", False), ("fsk", True)] * 2
    channel_bursts = []
    for channel, (mode, option) in enumerate(kinds):
        if mode == "ofdm":
            frame = frames.ofdm_frame(frames.psdu_bytes(rng, 11 if option else 5), qpsk=option)
        else:
            frame = frames.fsk_frame(frames.psdu_bytes(rng, 2), coded=option)
        sign = 1 if channel % 2 else -1
        offset = sign * offset_hz if channel >= 4 else 0.0
        burst = frames.Burst(frame, int(rng.integers(200, 400)), snr_db, offset, float(rng.uniform(0, 2 * np.pi)))
        channel_bursts.append([burst])
    length = max(bursts[0].start + bursts[0].frame.length for bursts in channel_bursts) + 300
    return channel_bursts, frames.render_channels(channel_bursts, length, level_dbfs - snr_db, seed)


def main():
    parser = argparse.ArgumentParser(description="Run clean frames of every kind through the unit models.")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--level", type=float, default=-30.0, help="signal level, dBFS")
    parser.add_argument("--snr", type=float, default=30.0, help="dB")
    parser.add_argument("--offset", type=float, default=34.7e3, help="carrier offset on channels 4 to 7, Hz")
    arguments = parser.parse_args()

    units = load_units()
    settings = reset_registers()
    failures = 0
    for seed in arguments.seeds:
        channel_bursts, samples = clean_scenario(seed, arguments.level, arguments.snr, arguments.offset)
        print("seed %d: OFDM BPSK, OFDM QPSK, FSK uncoded and FSK coded on channels 0 to 3 at 0 Hz "
              "and on 4 to 7 at -/+%.0f Hz, %.0f dBFS, SNR %.0f dB"
              % (seed, arguments.offset, arguments.level, arguments.snr))
        for channel in range(CHANNELS):
            burst = channel_bursts[channel][0]
            try:
                _, log = run_channel(units, channel, samples[channel], settings, LANE_COUNT)
                faults = check_channel(channel, log, channel_bursts[channel])
            except ModelError as error:
                faults = [str(error)]
            for fault in faults:
                print("  FAIL " + fault)
            if not faults:
                print("  pass ch%d: %s frame at sample %d found and decoded"
                      % (channel, burst.frame.mode, burst.start))
            failures += bool(faults)
    print("%d of %d frames failed" % (failures, CHANNELS * len(arguments.seeds)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
