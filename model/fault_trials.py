# Model trials with small faults

import argparse
import sys

import cases
import chip
import fec
import search

FAULTS = ("best", "compare", "cordic")
active = [None]
original_decode = fec.FecDecoder.decode
original_angle = search.cordic_angle


def best_state(metrics, states):
    """Traceback start as the decoder's best-state search finds it, with bit 5 of each word's best inverted."""
    best = None
    for word in range(states // 4):
        m = metrics[4 * word:4 * word + 4]
        pick_low = fec._less(m[1], m[0])
        pick_high = fec._less(m[3], m[2])
        pair_low = m[1] if pick_low else m[0]
        pair_high = m[3] if pick_high else m[2]
        pick_pair = fec._less(pair_high, pair_low)
        metric = (pair_high if pick_pair else pair_low) ^ 32
        state = 4 * word + 2 * pick_pair + (pick_high if pick_pair else pick_low)
        if best is None or fec._less(metric, best[0]):
            best = (metric, state)
    return best[1]


def faulty_decode(context, new_pairs, constraint, terminated):
    """fec.FecDecoder.decode with the best-state or the compare fault."""
    if active[0] not in ("best", "compare"):
        return original_decode(context, new_pairs, constraint, terminated)
    memory = constraint - 1
    states = 1 << memory
    generators = fec.K7_GENERATORS if constraint == 7 else fec.K4_GENERATORS
    pairs = context.tail + new_pairs
    steps = len(pairs)
    decided = steps if terminated else max(0, (steps - fec.TRACEBACK) // 8 * 8)
    labels = [(fec._parity((state << 1) & generators[0]), fec._parity((state << 1) & generators[1]))
              for state in range(states)]

    # add, compare, select, with bit 0 of the metric of state 48 inverted in the compare alone
    metrics = list(context.metrics[:states])
    saved = None
    decisions = []
    for t, (first, second) in enumerate(pairs):
        if t == decided:
            saved = list(metrics)
        branch = {(out0, out1): (fec.SOFT_MAX - first if out0 else first) + (fec.SOFT_MAX - second if out1 else second)
                  for out0 in (0, 1) for out1 in (0, 1)}
        new = []
        word = 0
        for state in range(states):
            low = (state << 1) & (states - 1)
            label = labels[state]
            cost0 = (metrics[low] + branch[label]) % fec.METRIC_MOD
            cost1 = (metrics[low | 1] + branch[(1 - label[0], 1 - label[1])]) % fec.METRIC_MOD
            compared = cost0
            if active[0] == "compare" and constraint == 7 and low == 48:
                compared = ((metrics[low] ^ 1) + branch[label]) % fec.METRIC_MOD
            if fec._less(cost1, compared):
                new.append(cost1)
                word |= 1 << state
            else:
                new.append(cost0)
        metrics = new
        decisions.append(word)

    # traceback
    if terminated:
        state = 0
    elif active[0] == "best":
        state = best_state(metrics, states)
    else:
        state = 0
        for candidate in range(1, states):
            if fec._less(metrics[candidate], metrics[state]):
                state = candidate
    bits = [0] * decided
    for t in range(steps - 1, -1, -1):
        if t < decided:
            bits[t] = state >> (memory - 1)
        state = ((state << 1) & (states - 1)) | ((decisions[t] >> state) & 1)
    if not terminated:
        if saved is None:
            saved = list(metrics)
        context.metrics = saved + context.metrics[states:]
        context.tail = pairs[decided:]
    return bits[:decided]


def faulty_angle(re, im):
    """search.cordic_angle, with bit 3 of y set where y is added to x."""
    if active[0] != "cordic":
        return original_angle(re, im)
    shift = max(0, max(abs(re), abs(im)).bit_length() - search.CORDIC_IN_W)
    x = re >> shift
    y = im >> shift
    z = 0
    if x < 0:
        x, y, z = -x, -y, 8192
    for step in range(search.CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + ((y | 8) >> step), y - (x >> step), z + search.CORDIC_ATAN[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - search.CORDIC_ATAN[step]
    return search.signed(z, 14)


def changed_streams(scenario, samples, fault):
    active[0] = None
    good = chip.run_chip(samples, scenario.registers, cases.LANE_COUNT)["streams"]
    active[0] = fault
    bad = chip.run_chip(samples, scenario.registers, cases.LANE_COUNT)["streams"]
    active[0] = None
    return [key for key in sorted(good) if good[key] != bad[key]]


def main():
    parser = argparse.ArgumentParser(description="Show which bench streams change under small model faults.")
    parser.add_argument("--long-seed", type=int, default=cases.LOWSNR_LONG_SEED)
    parser.add_argument("--timing-seed", type=int, default=cases.LOWSNR_TIMING_SEED)
    arguments = parser.parse_args()
    cases.LOWSNR_LONG_SEED = arguments.long_seed
    cases.LOWSNR_TIMING_SEED = arguments.timing_seed
    fec.FecDecoder.decode = staticmethod(faulty_decode)
    search.cordic_angle = faulty_angle

    print("lowsnr: rendering", flush=True)
    scenario = cases.lowsnr()
    samples = cases.render(scenario)
    failures = 0
    for fault in FAULTS:
        changed = changed_streams(scenario, samples, fault)
        streams = ", ".join("ch%d type %d" % key for key in changed)
        print("  %s fault: %s" % (fault, streams or "no stream changes"), flush=True)
        failures += not changed
    if failures:
        print("FAIL: %d faults change no stream" % failures)
        return 1
    print("PASS: every fault changes a stream")
    return 0


if __name__ == "__main__":
    sys.exit(main())
