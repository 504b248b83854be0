# Model trials with small faults

import argparse
import sys

import cases
import chip
import fec
import search

FAULTS = ("best", "compare", "cordic")
active = [None]
original_best_state = fec.best_state
original_angle = search.cordic_angle


def faulty_best_state(metrics, states):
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


def faulty_compare(metric, branch, constraint, low):
    """Cost of the x = 0 branch in the compare, with bit 0 of the metric of state 48 inverted (K = 7)."""
    if constraint == 7 and low == 48:
        metric ^= 1
    return (metric + branch) % fec.METRIC_MOD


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


def set_fault(fault):
    """Put one fault into the model through its hooks, or none."""
    active[0] = fault
    fec.best_state = faulty_best_state if fault == "best" else original_best_state
    fec.compare_fault = faulty_compare if fault == "compare" else None


def changed_streams(scenario, samples, fault):
    set_fault(None)
    good = chip.run_chip(samples, scenario.registers, cases.LANE_COUNT)["streams"]
    set_fault(fault)
    bad = chip.run_chip(samples, scenario.registers, cases.LANE_COUNT)["streams"]
    set_fault(None)
    return [key for key in sorted(good) if good[key] != bad[key]]


def main():
    parser = argparse.ArgumentParser(description="Show which bench streams change under small model faults.")
    parser.add_argument("--long-seed", type=int, default=cases.LOWSNR_LONG_SEED)
    parser.add_argument("--timing-seed", type=int, default=cases.LOWSNR_TIMING_SEED)
    arguments = parser.parse_args()
    cases.LOWSNR_LONG_SEED = arguments.long_seed
    cases.LOWSNR_TIMING_SEED = arguments.timing_seed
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
