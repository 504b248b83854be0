# Correlator bank and detector model

import numpy as np

import capture
import preamble

SEGMENT_TAPS = preamble.SEGMENT_TAPS
SEG_W = 6
RESULT_W = 16
CODE_MAX = 127

# Pass gain in eighths of an octave of the window level
BUS_W = 9
MANTISSA = tuple(int(round(32 * 2 ** (-k / 8))) for k in range(8))
OCTAGON_SCALE = 181
GAIN_RESET = 127
GAIN_SCALED_MAX = 63
GAIN_OFFSET = -11
GAIN_JUMP = 8
GAIN_SETTLE = 12
GAIN_DEADBAND = 2
GAIN_HOLD = 12
GAIN_LAG = 12

# OFDM tracking, in samples
SETTLE_EXTRA = 16
DECIDE_SKIP = 2
DECIDE_SPAN = 64
END_GAP = 48
EDGE_EXTRA = 3
STF_END_BACK = 49
TRACK_LIMIT = 1536
LTF_GUARD = 320
MARK_W = 12

# FSK bit-rate matcher, positions in thirds of a sample
THIRDS_PER_BIT = 80
THIRDS_PER_SAMPLE = 3
CUM_W = 10
DC_START = 40
DC_SPAN = 480
DC_BITS = 18
TIMING_WAIT = 8
HUNT_BITS = DC_START + DC_SPAN + TIMING_WAIT
TIMING_W = 13
TIMING_SCALE = 7
HUNT_LIMIT = 4000
HUNT_RISE = 8
PREAMBLE_PATTERNS = (0x5555, 0xAAAA)

# Bit clock from the angle of the timing sum: a quarter period less half a
# sample (38.5 thirds), in units of 2*pi/16384 of the two-bit period
TIMING_OFFSET = 3942

# FSK job_cfo = 128 D / DC_SPAN, taken as (273 D + 512) / 1024
FSK_CFO_SCALE = 273
FSK_CFO_SHIFT = 10

# Status codes
STATUS_PHR_ERROR = 2
STATUS_MODE_SWITCH = 3

# Channel modes
MODE_BOTH = 0
MODE_OFDM_ONLY = 1
MODE_FSK_ONLY = 2

# Carrier offset CORDIC, angles in units of 2*pi/16384
CORDIC_STEPS = 12
CORDIC_IN_W = 14
CORDIC_ATAN = tuple(int(round(np.arctan(2.0 ** -i) / (2 * np.pi) * 16384)) for i in range(CORDIC_STEPS))
CFO_SCALE = 1424
CFO_ROUND = 145556

# Detector states
SEARCH, TRACK, HUNT, PHR, HOLD, IDLE = range(6)


def lane_taps(lane_count):
    return SEGMENT_TAPS * lane_count


def stf_end_offset(lane_count):
    """Samples from the last result near the STF level back to the LTF start.

    The value is congruent to K - 1 modulo the STF period, so that the estimate
    falls on the LTF start or a whole number of periods before it.
    """
    return lane_taps(lane_count) - STF_END_BACK


def edge_codes(lane_count):
    """Codes below the STF level that still count as STF.

    The level falls more slowly with a longer window, so the edge is set
    lower for more lanes and falls where the last segments leave the STF.
    """
    return lane_count + EDGE_EXTRA


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def default_config(lane_count=12):
    stf, fsk = preamble.ref_taps(lane_count)
    return {
        "stf_threshold": preamble.DEFAULT_STF_THRESHOLD,
        "fsk_threshold": preamble.DEFAULT_FSK_THRESHOLD,
        "ms_timeout": preamble.DEFAULT_MS_TIMEOUT,
        "ch_mode": MODE_BOTH,
        "ch_enable": 1,
        "stf_taps": stf,
        "fsk_taps": fsk,
    }


# Correlator bank

def _unpack(words):
    data = np.asarray(words, dtype=np.int64)
    i = (data >> 20) & 0xFFF
    q = (data >> 8) & 0xFFF
    i = np.where(i >= 2048, i - 4096, i)
    q = np.where(q >= 2048, q - 4096, q)
    phase = (data >> 3) & 0x1F
    phase = np.where(phase >= 16, phase - 32, phase)
    return i, q, phase, data & 7


def bus_values(i, q, scale):
    """(I + Q) and (I - Q) as the bus carries them, 9 bits.

    Both are rounded to 1/8, multiplied by scale / 64, rounded again and
    limited to 255.
    """
    top = (1 << (BUS_W - 1)) - 1
    plus = ((i + q + 4) >> 3) * scale + 32 >> 6
    minus = ((i - q + 4) >> 3) * scale + 32 >> 6
    return np.minimum(plus, top), np.minimum(minus, top)


def unit_values(i, q):
    """(I + Q) and (I - Q) rounded to 1/16 and limited to 255, for the level."""
    top = (1 << (BUS_W - 1)) - 1
    return np.minimum((i + q + 8) >> 4, top), np.minimum((i - q + 8) >> 4, top)


def octagon(a, b):
    """Magnitude of a bus word within 3 percent of any phase: max(|a|, |b|, 0.707 (|a| + |b|))."""
    a = np.abs(a)
    b = np.abs(b)
    return np.maximum(np.maximum(a, b), ((a + b) * OCTAGON_SCALE) >> 8)


def _segments(plus, minus, taps, lane_count):
    """Segment sums (re, im) of every window: arrays [window end, segment].

    A tap multiplies by the conjugate of its reference, which only swaps and
    negates the bus values.
    """
    taps_count = lane_taps(lane_count)
    term_re = np.zeros((len(plus), taps_count), dtype=np.int64)
    term_im = np.zeros((len(plus), taps_count), dtype=np.int64)
    ends = np.arange(taps_count - 1, len(plus))
    for t in range(taps_count):
        index = ends - taps_count + 1 + t
        sign_i, sign_q = taps[t]
        swap = sign_i ^ sign_q
        op_re = minus[index] if swap else plus[index]
        op_im = plus[index] if swap else minus[index]
        term_re[ends, t] = -op_re if sign_i else op_re
        term_im[ends, t] = op_im if sign_q else -op_im
    seg_re = term_re.reshape(len(plus), lane_count, SEGMENT_TAPS).sum(axis=2)
    seg_im = term_im.reshape(len(plus), lane_count, SEGMENT_TAPS).sum(axis=2)
    return seg_re, seg_im


def _combine(seg_re, seg_im, shifts):
    low = -(1 << (SEG_W - 1))
    high = (1 << (SEG_W - 1)) - 1
    a = np.clip(seg_re >> shifts, low, high)
    b = np.clip(seg_im >> shifts, low, high)
    re = (a[:, 1:] * a[:, :-1] + b[:, 1:] * b[:, :-1]).sum(axis=1)
    im = (b[:, 1:] * a[:, :-1] - a[:, 1:] * b[:, :-1]).sum(axis=1)
    return re, im


def gain_base(lane_count):
    """Gain code at which a pass is not scaled.

    The level sum grows with the window length. The noise in a result grows
    with the number of segment pairs, which lowers the scale by a quarter
    octave for each doubling, so one threshold serves every lane count.
    """
    window = lane_taps(lane_count) + lane_count - 1
    pairs = lane_count - 1
    return int(round(8 * np.log2(window) - 2 * np.log2(pairs / 7))) + GAIN_OFFSET


def next_gain(gain, settle, hold, lag, lag_gain, seen):
    """One pass of the gain rule: returns (gain, settle, hold, lag, lag_gain).

    The gain jumps to a level at least GAIN_JUMP higher at once. While it
    settles it follows every rise and small fall, and it settles once
    GAIN_SETTLE passes have gone by without a rise beyond the dead band. Any
    other change beyond the dead band is taken only after GAIN_HOLD passes in
    a row, settling or not. After a fall taken that way, lag counts the
    GAIN_LAG passes whose windows still hold samples from before the fall,
    and lag_gain keeps the gain from before it. A jump ends the lag. The
    first fall after a reset comes from GAIN_RESET, which no level set, and
    starts no lag.
    """
    difference = seen - gain
    moved = abs(difference) >= GAIN_DEADBAND
    lag = max(0, lag - 1)
    if difference >= GAIN_JUMP:
        return seen, 0, 0, 0, lag_gain
    if settle < GAIN_SETTLE and difference > -GAIN_DEADBAND:
        return seen, 0 if moved else settle + 1, 0, lag, lag_gain
    if not moved:
        return gain, settle, 0, lag, lag_gain
    if hold + 1 >= GAIN_HOLD:
        if difference < 0 and gain != GAIN_RESET:
            return seen, 0, 0, GAIN_LAG, gain
        return seen, 0, 0, lag, lag_gain
    return gain, min(settle + 1, GAIN_SETTLE), hold + 1, lag, lag_gain


def scale_gain(gain, lag, lag_gain):
    """Gain that scales a pass: the gain from before a fall while the lag lasts, if it is larger."""
    return max(gain, lag_gain) if lag else gain


def correlate(words, lane_count, cfg):
    """Lane results of one channel: list of (index, stf_re, stf_im, fsk_re, fsk_im, jump).

    Passes cover lane_count new samples each, and the first covers the window
    that ends at sample K + B - 2, so results start at index K - 1. jump is 1 on
    the first result of a pass whose gain rose by GAIN_JUMP or more at once.
    """
    taps_count = lane_taps(lane_count)
    window = taps_count + lane_count - 1
    i, q, _, _ = _unpack(words)
    passes = max(0, (len(words) - taps_count + 1) // lane_count)
    if passes == 0:
        return []

    # gain of each pass from the level of the words that the previous pass read
    level = octagon(*unit_values(i, q))
    base = gain_base(lane_count)
    shifts = np.zeros((len(words), 1), dtype=np.int64)
    fractions = np.zeros(len(words), dtype=np.int64)
    jumps = np.zeros(len(words), dtype=np.int64)
    gain, settle, hold, lag, lag_gain = GAIN_RESET, 0, 0, 0, 0
    for number in range(passes):
        first = taps_count - 1 + number * lane_count
        if number > 0:
            start = first - lane_count - taps_count + 1
            seen = level_code(int(level[start:start + window].sum()), cap=False)
            jumps[first] = seen - gain >= GAIN_JUMP
            gain, settle, hold, lag, lag_gain = next_gain(gain, settle, hold, lag, lag_gain, seen)
        scaled = min(max(0, scale_gain(gain, lag, lag_gain) - base), GAIN_SCALED_MAX)
        shifts[first:first + lane_count, 0] = scaled >> 3
        fractions[first:first + lane_count] = scaled & 7

    # segments for every mantissa in use, then pick each result's own
    stf_taps = [cfg["stf_taps"][t % preamble.STF_PERIOD] for t in range(taps_count)]
    segments = {}
    for fraction in sorted(set(fractions[taps_count - 1:taps_count - 1 + passes * lane_count])):
        plus, minus = bus_values(i, q, MANTISSA[fraction])
        segments[fraction] = (_segments(plus, minus, stf_taps, lane_count),
                              _segments(plus, minus, cfg["fsk_taps"], lane_count))
    shape = segments[next(iter(segments))][0][0].shape
    stf = [np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=np.int64)]
    fsk = [np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=np.int64)]
    for fraction, (stf_parts, fsk_parts) in segments.items():
        rows = fractions == fraction
        for part in range(2):
            stf[part][rows] = stf_parts[part][rows]
            fsk[part][rows] = fsk_parts[part][rows]
    stf_re, stf_im = _combine(stf[0], stf[1], shifts)
    fsk_re, fsk_im = _combine(fsk[0], fsk[1], shifts)

    results = []
    for index in range(taps_count - 1, taps_count - 1 + passes * lane_count):
        results.append((index, int(stf_re[index]), int(stf_im[index]),
                        int(fsk_re[index]), int(fsk_im[index]), int(jumps[index])))
    return results


# Detector arithmetic

def magnitude(re, im):
    a = abs(re)
    b = abs(im)
    return max(a, b) + (min(a, b) >> 1)


def level_code(value, cap=True):
    """Eight steps an octave: value below 16 as is, else 8 * octave + three mantissa bits."""
    if value < 16:
        return value
    shift = value.bit_length() - 4
    code = 8 * (shift + 1) + ((value >> shift) & 7)
    return min(CODE_MAX, code) if cap else code


def cordic_angle(re, im):
    """Angle of (re, im) in units of 2*pi/16384, signed 14 bits."""
    largest = max(abs(re), abs(im))
    shift = max(0, largest.bit_length() - CORDIC_IN_W)
    x = re >> shift
    y = im >> shift
    z = 0
    if x < 0:
        x, y, z = -x, -y, 8192
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + CORDIC_ATAN[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - CORDIC_ATAN[step]
    return signed(z, 14)


def cordic_cfo(re, im):
    """Carrier offset in units of 2*pi/4096 a sample from a differential STF sum."""
    return signed((cordic_angle(re, im) * CFO_SCALE + CFO_ROUND) >> 16, 12)


TIMING_QUARTER = tuple(int(round(TIMING_SCALE * np.cos(2 * np.pi * k / (2 * THIRDS_PER_BIT))))
                       for k in range(THIRDS_PER_BIT // 2 + 1))


def timing_table(position):
    """Reference of the timing sum at a position in thirds of the two-bit period: (cos, sin)."""
    quadrant, step = divmod(position, THIRDS_PER_BIT // 2)
    near = TIMING_QUARTER[step]
    far = TIMING_QUARTER[THIRDS_PER_BIT // 2 - step]
    return ((near, far), (-far, near), (-near, -far), (far, -near))[quadrant]


def bit_phase(re, im):
    """Position of the bit boundaries in thirds, 0 to 79, from the timing sum.

    The sum peaks at the middle of a 1 bit, a quarter period after its start,
    and each position stands for a sample that spans the next three thirds.
    """
    turn = (-cordic_angle(re, im) - TIMING_OFFSET) & 16383
    position = (turn * 5 + 256) >> 9
    return position % THIRDS_PER_BIT


def fsk_cfo(dc):
    return signed((dc * FSK_CFO_SCALE + (1 << (FSK_CFO_SHIFT - 1))) >> FSK_CFO_SHIFT, 12)


def mark_after(index, mark):
    """True when index is at or after mark, both taken modulo 2**MARK_W."""
    return ((index - mark) & ((1 << MARK_W) - 1)) < (1 << (MARK_W - 1))


def mark_distance(index, mark):
    return (index - mark) & ((1 << MARK_W) - 1)


def bch_ok(phr):
    bits = [(phr >> (15 - k)) & 1 for k in range(16)]
    return bits[11:15] == preamble.bch_checksum(bits[:11]) and sum(bits) % 2 == 0


def fsk_bit_count(length, coded):
    """Bits sent after the PHR: coded frames carry the tail and pad bits of fec.py."""
    return 2 * (8 * length + 3 + 5) if coded else 8 * length


class Channel:
    """Detector state of one channel, fed with results and write-stream samples in index order."""

    def __init__(self, lane_count, cfg):
        self.lane_count = lane_count
        self.taps = lane_taps(lane_count)
        self.cfg = cfg
        self.events = []
        self.jobs = []
        self.status = []

        self.state = SEARCH
        self.mode = 0
        self.mark = 0
        self.count = 0
        self.ref_code = 0
        self.fsk_code = 0
        self.peak = (0, 0)
        self.ms_active = False
        self.ms_mode = MODE_BOTH

        # bit-rate matcher
        self.third = 0
        self.parity = 0
        self.cum = 0
        self.saved = 0
        self.shift = 0
        self.dc = 0
        self.timing = (0, 0)
        self.phase = 0
        self.coded = 0
        self.bits = 0
        self.cut = False
        self.cut_mark = 0
        self.restart = False
        self.restart_mark = 0

    def search_mode(self):
        if self.ms_active:
            return self.ms_mode
        mode = self.cfg["ch_mode"] & 3
        return MODE_BOTH if mode == 3 else mode

    def leave_switch(self):
        self.ms_active = False

    # result side

    def result(self, index, stf_re, stf_im, fsk_re, fsk_im, jump=0):
        if not self.cfg["ch_enable"]:
            self.state = SEARCH
            self.ms_active = False
            return
        stf_mag = magnitude(stf_re, stf_im)
        fsk_mag = magnitude(fsk_re, fsk_im)
        if self.state == IDLE and mark_after(index, self.mark):
            self.state = SEARCH
        if jump:
            self.new_burst(index)
        if self.state == HUNT and self.waveform(stf_mag, fsk_mag) == "stf":
            self.arm_cut(index)
        if self.state == HUNT:
            self.rise(index, level_code(fsk_mag))
        if self.state == SEARCH:
            self.search(index, stf_mag, fsk_mag, (stf_re, stf_im))
        elif self.state == TRACK:
            self.track(index, stf_mag, fsk_mag, (stf_re, stf_im))

    def search(self, index, stf_mag, fsk_mag, stf):
        if self.ms_active:
            if self.count >= self.cfg["ms_timeout"]:
                self.ms_active = False
            else:
                self.count += 1
        found = self.waveform(stf_mag, fsk_mag)
        if found is None:
            return
        fsk = found == "fsk"
        code = level_code(fsk_mag if fsk else stf_mag)
        self.events.append((index, [(int(fsk) << 7) | code, (index >> 16) & 255, (index >> 8) & 255, index & 255]))
        self.state = TRACK
        self.count = 0
        self.ref_code = 0
        self.fsk_code = 0
        self.peak = stf
        self.mark = index & ((1 << MARK_W) - 1)

    def waveform(self, stf_mag, fsk_mag):
        """The waveform that a result would detect in search: "stf", "fsk" or None.

        Both must reach their thresholds in a mode that the search allows, and
        when both do, the larger margin over the threshold's code wins, the STF
        on a tie.
        """
        mode = self.search_mode()
        stf_hit = mode != MODE_FSK_ONLY and stf_mag >= self.cfg["stf_threshold"]
        fsk_hit = mode != MODE_OFDM_ONLY and fsk_mag >= self.cfg["fsk_threshold"]
        if not (stf_hit or fsk_hit):
            return None
        stf_margin = level_code(stf_mag) - level_code(self.cfg["stf_threshold"])
        fsk_margin = level_code(fsk_mag) - level_code(self.cfg["fsk_threshold"])
        return "fsk" if fsk_hit and (not stf_hit or fsk_margin > stf_margin) else "stf"

    def new_burst(self, index):
        """Give up a hunt, or a track that has decided its mode, when the gain jumps.

        A track ends at once and the result is searched. A hunt is cut (arm_cut).
        A track still deciding is kept, since the jump may come from the onset of
        its own burst.
        """
        if self.state == TRACK and self.count >= DECIDE_SKIP * self.lane_count + DECIDE_SPAN:
            self.leave_switch()
            self.state = SEARCH
        elif self.state == HUNT:
            self.arm_cut(index)

    def arm_cut(self, index):
        """End the hunt DC_START samples after this result, on the write side, as on a time-out.

        The write side may already have handled samples up to that point. The first
        cut of a hunt stays, so that its end does not depend on when the write side
        passes the mark.
        """
        if not self.cut:
            self.cut = True
            self.cut_mark = (index + DC_START) & ((1 << MARK_W) - 1)

    def rise(self, index, code):
        """Restart the hunt's window DC_START samples after an FSK result an octave above the hunt's level.

        The level is the largest FSK code of the decision span and of the results less
        than DC_SPAN after the hunt's start, the span that its window measured. A frame
        that arrives later needs its own bit clock and carrier offset. A pending restart
        counts as a start, and a pattern move leaves at least DC_SPAN to the start, so
        the outcome does not depend on how far the write side has got.
        """
        if self.cut:
            return
        if self.restart or mark_distance(index, self.mark) < DC_SPAN:
            self.fsk_code = max(self.fsk_code, code)
        elif code >= self.fsk_code + HUNT_RISE:
            self.fsk_code = code
            self.restart = True
            self.restart_mark = (index + DC_START) & ((1 << MARK_W) - 1)

    def decide(self, index, stf_code, fsk_code):
        """Pick the mode from the peaks of both waveforms over the decision span."""
        if self.count > DECIDE_SKIP * self.lane_count:
            self.ref_code = max(self.ref_code, stf_code)
            self.fsk_code = max(self.fsk_code, fsk_code)
        if self.count < DECIDE_SKIP * self.lane_count + DECIDE_SPAN:
            return
        mode = self.search_mode()
        stf_margin = self.ref_code - level_code(self.cfg["stf_threshold"])
        fsk_margin = self.fsk_code - level_code(self.cfg["fsk_threshold"])
        fsk = mode == MODE_FSK_ONLY or (mode == MODE_BOTH and fsk_margin > stf_margin)
        self.ref_code = 0
        if fsk:
            self.state = HUNT
            self.mark = index & ((1 << MARK_W) - 1)
            self.cut = False
            self.restart = False

    def track(self, index, stf_mag, fsk_mag, stf):
        code = level_code(stf_mag)
        self.count += 1
        if self.count <= DECIDE_SKIP * self.lane_count + DECIDE_SPAN:
            self.decide(index, code, level_code(fsk_mag))
            return
        if self.count > self.taps + SETTLE_EXTRA:
            if code > self.ref_code:
                self.ref_code = code
                self.peak = stf
            if code + edge_codes(self.lane_count) >= self.ref_code:
                self.mark = index & ((1 << MARK_W) - 1)
        gap = mark_distance(index, self.mark)
        if self.count > self.taps + SETTLE_EXTRA and gap >= END_GAP:
            start = (index - gap - stf_end_offset(self.lane_count)) & 0xFFFFFF
            self.jobs.append({"ch": None, "mode": 0, "start": start,
                              "cfo": cordic_cfo(*self.peak) & 0xFFF,
                              "coded": 0, "length": 0, "phr": 0, "issue": index})
            self.leave_switch()
            self.state = IDLE
            self.mark = (start + LTF_GUARD + self.taps) & ((1 << MARK_W) - 1)
        elif self.count >= TRACK_LIMIT:
            self.leave_switch()
            self.state = SEARCH

    # write side

    def sample(self, index, phase_step):
        if not self.cfg["ch_enable"]:
            self.state = SEARCH
            self.ms_active = False
        position = self.parity * THIRDS_PER_BIT + self.third
        distance = (self.phase - self.third) % THIRDS_PER_BIT
        crossing = distance < THIRDS_PER_SAMPLE
        if self.third + THIRDS_PER_SAMPLE >= THIRDS_PER_BIT:
            self.parity ^= 1
        self.third = (self.third + THIRDS_PER_SAMPLE) % THIRDS_PER_BIT

        # carrier offset and bit clock over eighteen preamble bits
        if self.state == HUNT:
            since = mark_distance(index, self.mark)
            if since >= HUNT_LIMIT or (self.cut and mark_after(index, self.cut_mark)):
                self.leave_switch()
                self.state = IDLE
                self.mark = index & ((1 << MARK_W) - 1)
            else:
                if self.restart and (index & ((1 << MARK_W) - 1)) == self.restart_mark:
                    self.restart = False
                    self.mark = (index - DC_START) & ((1 << MARK_W) - 1)
                    since = DC_START
                if since == DC_START:
                    self.dc = self.cum
                    self.timing = (0, 0)
                    self.shift = 0
                elif since == DC_START + DC_SPAN:
                    self.dc = signed(self.cum - self.dc, CUM_W)
                    self.phase = bit_phase(*self.timing)
                    self.saved = self.cum
                if DC_START <= since < DC_START + DC_SPAN:
                    cos, sin = timing_table(position)
                    self.timing = (signed(self.timing[0] + phase_step * cos, TIMING_W),
                                   signed(self.timing[1] - phase_step * sin, TIMING_W))
                elif since >= HUNT_BITS and crossing:
                    self.bit_step(index, distance)
        elif self.state in (PHR, HOLD) and crossing:
            self.bit_step(index, distance)

        self.cum = signed(self.cum + phase_step, CUM_W)

    def bit_step(self, index, distance):
        """Decide the bit that ends in this sample; distance places the boundary within it."""
        integral = signed(self.cum - self.saved, CUM_W)
        self.saved = self.cum
        bit = int(DC_BITS * integral > self.dc)
        self.shift = ((self.shift << 1) | bit) & 0xFFFF
        if self.state == HUNT:
            if self.shift in (preamble.SFD_UNCODED, preamble.SFD_CODED):
                self.state = PHR
                self.coded = int(self.shift == preamble.SFD_CODED)
                self.bits = 0
            elif self.shift in PREAMBLE_PATTERNS:
                self.mark = (index - HUNT_BITS) & ((1 << MARK_W) - 1)
            return
        if self.state == PHR:
            self.bits += 1
            if self.bits == preamble.PHR_BITS:
                self.phr_done(index, (index + int(distance != 0)) & 0xFFFFFF, self.shift)
            return
        self.count -= 1
        if self.count == 0:
            self.frame_done(index)

    def frame_done(self, index):
        """Search again once the lane window has passed the frame's last sample."""
        self.leave_switch()
        self.state = IDLE
        self.mark = (index + self.taps) & ((1 << MARK_W) - 1)

    def phr_done(self, index, start, phr):
        if phr >> 15:
            self.state = IDLE
            self.mark = (start + self.taps) & ((1 << MARK_W) - 1)
            if not bch_ok(phr):
                self.leave_switch()
                self.status.append({"index": start, "code": STATUS_PHR_ERROR, "arg": 0})
                return
            field = (phr >> 5) & 127
            scheme = (field >> 4) & 3
            self.status.append({"index": start, "code": STATUS_MODE_SWITCH, "arg": (phr >> 5) & 255})
            if scheme in (preamble.SCHEME_FSK, preamble.SCHEME_OFDM):
                self.ms_active = True
                self.ms_mode = MODE_FSK_ONLY if scheme == preamble.SCHEME_FSK else MODE_OFDM_ONLY
                self.count = 0
            else:
                self.leave_switch()
            return
        length = phr & 0x7FF
        self.jobs.append({"ch": None, "mode": 1, "start": start, "cfo": fsk_cfo(self.dc) & 0xFFF,
                          "coded": self.coded, "length": length, "phr": phr, "issue": index})
        self.count = fsk_bit_count(length, self.coded)
        if self.count == 0:
            self.frame_done(start)
        else:
            self.state = HOLD


def search_channel(words, lane_count, cfg, ch=0):
    """Detect events, frame jobs and status records of one channel.

    words are the channel's history words in write order from reset. Returns
    (events, jobs, status): events are (sample index, [four record bytes]), jobs
    are dicts with the job_* fields and the index of the result or sample that
    issued them ("issue"), status records are dicts with the sample index, code
    and argument. Results of a pass reach the detector after its last sample is
    written, so a result with index n is taken after the writes up to n + B - 1
    and before those from n + DC_START on.
    """
    channel = Channel(lane_count, cfg)
    results = correlate(words, lane_count, cfg)
    _, _, phases, _ = _unpack(words)
    written = 0
    for result in results:
        index = result[0]
        while written < len(words) and written <= index + lane_count - 1 - (index - lane_taps(lane_count) + 1) % lane_count:
            channel.sample(written, int(phases[written]))
            written += 1
        channel.result(*result)
    while written < len(words):
        channel.sample(written, int(phases[written]))
        written += 1
    for job in channel.jobs:
        job["ch"] = ch
    return channel.events, channel.jobs, channel.status


if __name__ == "__main__":
    rng = np.random.default_rng(3)
    cfg = default_config(12)
    stf = preamble.ofdm_stf()
    print("CORDIC table", CORDIC_ATAN)
    for cfo_hz in (0.0, 20000.0, -34700.0):
        import ofdm
        wave = np.concatenate([np.zeros(400), stf, ofdm.ofdm_ltf(), rng.normal(size=600) / 2])
        n = np.arange(len(wave))
        wave = wave * np.exp(2j * np.pi * cfo_hz / preamble.SAMPLE_RATE * n)
        noise = (rng.normal(size=len(wave)) + 1j * rng.normal(size=len(wave))) * 20
        iq = np.round(300 * wave + noise)
        events, jobs, status = search_channel(capture.capture_channel(iq), 12, cfg)
        expected = cfo_hz / preamble.SAMPLE_RATE * 4096
        print(f"OFDM at {cfo_hz:8.0f} Hz: events {events[:2]} jobs "
              f"{[(j['start'] - 400 - 640, signed(j['cfo'], 12)) for j in jobs]} expected cfo {expected:.1f}")
