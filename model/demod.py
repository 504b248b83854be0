# Demodulation path model

import math
from collections import namedtuple

import ofdm

WINDOW_ADVANCE = 16
LTF_WINDOW = ofdm.LTF_CP_LEN - WINDOW_ADVANCE
SYMBOL_WINDOW = ofdm.CP_LEN - WINDOW_ADVANCE
FSK_BLOCK_BITS = 16
FSK_TAIL_BITS = 3
FSK_PAD_BITS = 5
LOST_LIMIT = 496
TURN_SAMPLES = 128
DRIFT_BITS = 22
DRIFT_SYMBOL = 252
PILOT_CENTRE = 4
FSK_EDGE_SAMPLES = 4
FSK_LOOP_LIMIT = 64
STATUS_LOST = 1
STATUS_PHR_ERROR = 2
LOST_OVERWRITTEN = 0
LOST_BUSY = 1

# Ready and lost ages of the steps, in samples
FSK_READY_AGE = 432
FSK_LOST_AGE = LOST_LIMIT
SYMBOL_READY_AGE = ofdm.SYMBOL_LEN
SYMBOL_LOST_AGE = 512

# Quarter-wave sine in units of 1/256, saturated at 255
SINE_TABLE = [min(255, math.floor(256 * math.sin(2 * math.pi * i / 128) + 0.5)) for i in range(33)]
CORDIC_ANGLES = [512, 302, 160, 81, 41, 20, 10, 5, 3]

Item = namedtuple("Item", "ch mode phr first sym_last frame_last qpsk coded "
                          "y_re y_im h_re h_im fsk_phr fsk_length")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def bit_reverse(index, bits=7):
    return int(format(index, "0%db" % bits)[::-1], 2)


def split_word(word):
    return signed(word >> 20, 12), signed(word >> 8, 12), signed(word >> 3, 5)


def cos_sin(index):
    quadrant = (index >> 5) & 3
    step = index & 31
    low = SINE_TABLE[step]
    high = SINE_TABLE[32 - step]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


def cmul(a_re, a_im, c, s, round_bits):
    # multiply by (c - js) with round half up at round_bits
    rounding = (1 << (round_bits - 1)) if round_bits else 0
    re = a_re * c + a_im * s + rounding
    im = a_im * c - a_re * s + rounding
    return re >> round_bits, im >> round_bits


def phase_index(phase):
    return ((phase + 16) >> 5) & 127


def derotate(sample, phase):
    c, s = cos_sin(phase_index(phase))
    return cmul(sample[0], sample[1], c, s, 5)


def fft_fixed(points):
    data = list(points)
    for stage in range(7):
        span = 64 >> stage
        out = list(data)
        for top in range(128):
            if top & span:
                continue
            bottom = top + span
            a_re, a_im = data[top]
            b_re, b_im = data[bottom]
            out[top] = ((a_re + b_re + 1) >> 1, (a_im + b_im + 1) >> 1)
            c, s = cos_sin((top & (span - 1)) << stage)
            out[bottom] = cmul(a_re - b_re, a_im - b_im, c, s, 9)
        data = out
    return data


def tone_value(spectrum, tone):
    return spectrum[bit_reverse(ofdm.tone_bin(tone))]


def cordic_phase(x, y):
    """Angle of (x, y) in units of 2 pi/4096, 0 to 4095."""
    z = 0
    if x < 0:
        x, y, z = -x, -y, 2048
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return z & 4095


def sign(value):
    return -1 if value < 0 else 1


def ltf_correlation(words, start):
    """Signs of the second LTF repetition times the conjugate signs of the first, at half scale."""
    c_re = 0
    c_im = 0
    for n in range(TURN_SAMPLES):
        i1, q1, _ = split_word(words[start + LTF_WINDOW + n])
        i2, q2, _ = split_word(words[start + LTF_WINDOW + ofdm.FFT_SIZE + n])
        c_re += (sign(i1) * sign(i2) + sign(q1) * sign(q2)) // 2
        c_im += (sign(i1) * sign(q2) - sign(q1) * sign(i2)) // 2
    return c_re, c_im


def refine_cfo(coarse, c_re, c_im):
    """job_cfo refined by the LTF phase turn over 128 samples, within 16 units either way."""
    turn = cordic_phase(c_re, c_im)
    residual = signed(turn - coarse * ofdm.FFT_SIZE, 12)
    return signed(coarse + ((residual + 64) >> 7), 12)


class Frame:
    def __init__(self, words, job):
        self.words = words
        self.ch = job["ch"]
        self.start = job["start"]
        self.cfo = signed(job["cfo"], 12)
        self.drift = 0
        self.shift = 0

    def advance_drift(self, increment):
        """Add the clock drift of one symbol; returns the carry, the whole samples that the window moves back."""
        total = self.drift + increment * self.cfo
        half = 1 << (DRIFT_BITS - 1)
        carry = 1 if total >= half else -1 if total < -half else 0
        self.drift = total - (carry << DRIFT_BITS)
        return carry

    def drift_slope(self):
        """Remaining timing offset in units of 1/32 sample, -16 to 16."""
        return (self.drift + (1 << (DRIFT_BITS - 6))) >> (DRIFT_BITS - 5)

    def measure_offset(self):
        self.cfo = refine_cfo(self.cfo, *ltf_correlation(self.words, self.start))

    def sample(self, offset):
        return split_word(self.words[self.start + offset])

    def phase(self, offset):
        return (self.cfo * offset) & 4095

    def derotated(self, offset):
        return derotate(self.sample(offset)[:2], self.phase(offset))

    def ltf_estimate(self):
        points = []
        for n in range(128):
            first = self.derotated(LTF_WINDOW + n)
            second = self.derotated(LTF_WINDOW + ofdm.FFT_SIZE + n)
            points.append(((first[0] + second[0] + 1) >> 1, (first[1] + second[1] + 1) >> 1))
        spectrum = fft_fixed(points)

        # pick the exponent from the largest component
        values = []
        for tone in ofdm.ACTIVE_TONES:
            y_re, y_im = tone_value(spectrum, tone)
            sign = ofdm.LTF_SIGNS[tone]
            values.append((sign * y_re, sign * y_im))
        largest = max(max(abs(v[0]), abs(v[1])) for v in values)
        exponent = max(0, largest.bit_length() - 7)
        rounding = (1 << (exponent - 1)) if exponent else 0

        estimate = {}
        for tone, (v_re, v_im) in zip(ofdm.ACTIVE_TONES, values):
            estimate[tone] = (saturate((v_re + rounding) >> exponent, 8),
                              saturate((v_im + rounding) >> exponent, 8))
        return estimate, exponent

    def symbol_tones(self, index, estimate, exponent):
        # move the window by whole samples of drift, then turn each tone by the rest
        self.shift -= self.advance_drift(DRIFT_SYMBOL)
        slope = self.drift_slope()
        base = ofdm.LTF_LEN + ofdm.SYMBOL_LEN * index + SYMBOL_WINDOW + self.shift
        spectrum = fft_fixed(self.derotated(base + n) for n in range(128))

        # common phase from the pilots
        p_re = 0
        p_im = 0
        for tone in ofdm.PILOT_TONES:
            y_re, y_im = tone_value(spectrum, tone)
            h_re, h_im = estimate[tone]
            term = cmul(y_re, y_im, h_re, h_im, 0)
            p_re += term[0]
            p_im += term[1]
        common = cordic_phase(p_re >> 8, p_im >> 8)

        tones = []
        for tone in ofdm.DATA_TONES:
            y_re, y_im = tone_value(spectrum, tone)
            c, s = cos_sin(phase_index(common + (tone - PILOT_CENTRE) * slope))
            r_re, r_im = cmul(y_re, y_im, c, s, 8 + exponent)
            tones.append((saturate(r_re, 12), saturate(r_im, 12)) + estimate[tone])
        return tones


def ofdm_items(frame, tones, phr, first, frame_last, qpsk):
    items = []
    for index, (y_re, y_im, h_re, h_im) in enumerate(tones):
        last = index == len(tones) - 1
        items.append(Item(frame.ch, 0, int(phr), int(first and index == 0), int(last),
                          int(frame_last and last), int(qpsk), 1,
                          y_re, y_im, h_re, h_im, 0, 0))
    return items


def fsk_bit_count(length, coded):
    if coded:
        return 2 * (8 * length + FSK_TAIL_BITS + FSK_PAD_BITS)
    return 8 * length


def fsk_items(frame, job):
    count = fsk_bit_count(job["length"], job["coded"])
    edge_offset = (2 * FSK_EDGE_SAMPLES * frame.cfo + 64) >> 7
    items = []
    begin = 0
    third = 0
    move = 0
    loop = 0
    tail = 0
    previous = None
    for bit in range(count):
        # the boundary at the end of this bit moves by the pending step, in thirds
        length = 26 + int(third - move >= 1)
        third = (third + 2 - move) % 3
        values = [frame.sample(offset)[2] for offset in range(begin, begin + length)]
        total = sum(values) - ((length * frame.cfo + 64) >> 7)

        # track the boundary before this bit on a change of bit value
        move = 0
        decision = total >= 0
        if previous is not None and decision != previous:
            edge = tail + sum(values[:FSK_EDGE_SAMPLES]) - edge_offset
            loop += edge if previous else -edge
            if loop >= FSK_LOOP_LIMIT:
                move = -1
                loop = 0
            elif loop <= -FSK_LOOP_LIMIT:
                move = 1
                loop = 0
        previous = decision
        tail = sum(values[-FSK_EDGE_SAMPLES:])

        items.append(Item(frame.ch, 1, 0, int(bit == 0),
                          int(bit % FSK_BLOCK_BITS == FSK_BLOCK_BITS - 1 or bit == count - 1),
                          int(bit == count - 1), 0, int(job["coded"]),
                          total, 0, 0, 0,
                          job["phr"] if bit == 0 else 0, job["length"] if bit == 0 else 0))
        begin += length
    return items


def status(ch, code, argument):
    return {"ch": ch, "type": "status", "bytes": [code, argument]}


def lost_on_arrival(job, written):
    # history already overwritten when the frame is first served
    oldest = 0 if job["mode"] == 1 else LTF_WINDOW
    return written is not None and ((written - job["start"]) & 0xFFFFFF) > LOST_LIMIT + oldest


def last_step(job, phr_result=None):
    """Sample index, ready age and lost age of the step that ends a frame.

    For OFDM, phr_result is (ok, length, qpsk) of the decoded PHR. A frame whose PHR fails ends with its
    PHR step.
    """
    if job["mode"] == 1:
        blocks = max(1, -(-fsk_bit_count(job["length"], job["coded"]) // FSK_BLOCK_BITS))
        position = job["start"] + (80 * FSK_BLOCK_BITS * (blocks - 1)) // 3
        return position, FSK_READY_AGE, FSK_LOST_AGE
    ok, length, qpsk = phr_result[:3]
    symbols = ofdm.data_symbol_count(length, qpsk) if ok else 0
    position = job["start"] + ofdm.LTF_LEN + ofdm.SYMBOL_LEN * symbols
    return position, SYMBOL_READY_AGE, SYMBOL_LOST_AGE


def demod_items(words, job, phr_result=None, written=None):
    """Item stream and status records of one frame.

    phr_result is (ok, length, qpsk) as fed back for the PHR, or None to stop after the PHR symbol.
    """
    frame = Frame(words, job)
    if lost_on_arrival(job, written):
        return [], [status(frame.ch, STATUS_LOST, LOST_OVERWRITTEN)]

    if job["mode"] == 1:
        return fsk_items(frame, job), []

    frame.measure_offset()
    estimate, exponent = frame.ltf_estimate()
    items = ofdm_items(frame, frame.symbol_tones(0, estimate, exponent), True, True, False, False)
    if phr_result is None:
        return items, []
    ok, length, qpsk = phr_result
    if not ok:
        return items, [status(frame.ch, STATUS_PHR_ERROR, 0)]

    count = ofdm.data_symbol_count(length, qpsk)
    for index in range(count):
        tones = frame.symbol_tones(1 + index, estimate, exponent)
        items += ofdm_items(frame, tones, False, False, index == count - 1, qpsk)
    return items, []


def demod_frame(words, job, fec, written=None):
    frame = Frame(words, job)
    if lost_on_arrival(job, written):
        return [status(frame.ch, STATUS_LOST, LOST_OVERWRITTEN)]

    if job["mode"] == 1:
        # An uncoded frame with L = 0 has no bits, and the chip still sends its header.
        if fsk_bit_count(job["length"], job["coded"]) == 0:
            return [{"ch": frame.ch, "type": "header", "bytes": [job["phr"] >> 8 & 0xFF, job["phr"] & 0xFF]}]
        items, _ = demod_items(words, job)
        return fec.decode_payload(items, job)

    phr_items, _ = demod_items(words, job)
    phr = fec.decode_phr(phr_items)
    items, records = demod_items(words, job, (phr["ok"], phr["length"], phr["qpsk"]))
    if records:
        return records
    return fec.decode_payload(items, job)
