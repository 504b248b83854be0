# Forward error correction model

from collections import namedtuple

# Codes, generators with delay 0 in the most significant bit
K7_GENERATORS = (0o133, 0o171)
K4_GENERATORS = (0o13, 0o17)
K7_TAIL = 6
K4_TAIL = 3
FSK_PAD = 5

# OFDM option 1 without frequency repetition
DATA_TONES = 96
OFDM_COLUMNS = 12
PHR_BITS = 24

# FSK interleaver, a 4 by 4 block of coded bits
FSK_BLOCK = 16
FSK_COLUMNS = 4

# PHR rate field
RATE_BPSK = 0
RATE_QPSK = 1
HCS_POLY = 0x07
HCS_INIT = 0xFF

# Soft values, 3 bits, 0 is a sure 0 and 7 a sure 1
SOFT_MAX = 7
OFDM_SOFT_SHIFT = 10
FSK_SOFT_SHIFT = 2

# Decoder
TRACEBACK = 35
METRIC_INIT = 32
METRIC_MOD = 256
BANK_VALUES = 192
TAIL_STEPS_MAX = 42

MODE_OFDM = 0
MODE_FSK = 1


def _parity(value):
    return bin(value).count("1") & 1


def bytes_to_bits(data):
    """Octets to bits, least significant bit first."""
    bits = []
    for octet in data:
        bits += [(octet >> j) & 1 for j in range(8)]
    return bits


def bits_to_bytes(bits):
    """Bits, least significant first, to octets; a short last octet is filled with zeros."""
    out = []
    for start in range(0, len(bits), 8):
        chunk = bits[start:start + 8]
        out.append(sum(bit << j for j, bit in enumerate(chunk)))
    return out


def _conv_encode(bits, generators, constraint):
    window = 0
    coded = []
    for bit in bits:
        window = (window >> 1) | ((bit & 1) << (constraint - 1))
        coded += [_parity(window & generators[0]), _parity(window & generators[1])]
    return coded


def conv_encode_k7(bits):
    """Rate 1/2 K = 7 code (133, 171 octal) from the zero state, two coded bits per input bit."""
    return _conv_encode(bits, K7_GENERATORS, 7)


def conv_encode_k4(bits):
    """Rate 1/2 K = 4 code (13, 17 octal) from the zero state."""
    return _conv_encode(bits, K4_GENERATORS, 4)


# Interleavers, coded bit k to air position i

def ofdm_position(k, coded_bits):
    return (coded_bits // OFDM_COLUMNS) * (k % OFDM_COLUMNS) + k // OFDM_COLUMNS


def fsk_position(k):
    base = k - k % FSK_BLOCK
    k %= FSK_BLOCK
    return base + (FSK_BLOCK // FSK_COLUMNS) * (k % FSK_COLUMNS) + k // FSK_COLUMNS


def ofdm_interleave(coded):
    size = len(coded)
    out = [0] * size
    for k, bit in enumerate(coded):
        out[ofdm_position(k, size)] = bit
    return out


def fsk_interleave(coded):
    out = [0] * len(coded)
    for k, bit in enumerate(coded):
        out[fsk_position(k)] = bit
    return out


# OFDM PHR

def hcs(value16):
    crc = HCS_INIT
    for j in range(15, -1, -1):
        feedback = ((crc >> 7) ^ (value16 >> j)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= HCS_POLY
    return crc


def ofdm_phr24(length, qpsk):
    """24-bit PHR: rate [23:19], frame length [18:8], header check [7:0]."""
    if not 0 <= length < 2048:
        raise ValueError("frame length %d does not fit 11 bits" % length)
    head = ((RATE_QPSK if qpsk else RATE_BPSK) << 11) | length
    return (head << 8) | hcs(head)


def phr_fields(phr24):
    """(ok, length, qpsk) of a received PHR."""
    head = phr24 >> 8
    rate = head >> 11
    ok = hcs(head) == (phr24 & 0xFF) and rate in (RATE_BPSK, RATE_QPSK)
    return ok, head & 0x7FF, bool(rate & RATE_QPSK)


def ofdm_phr_coded_bits(phr24):
    """The PHR with tail and padding, coded and interleaved onto the 96 data tones of one BPSK symbol."""
    bits = [(phr24 >> j) & 1 for j in range(PHR_BITS - 1, -1, -1)]
    bits += [0] * (DATA_TONES // 2 - len(bits))
    return ofdm_interleave(conv_encode_k7(bits))


# OFDM data

def ofdm_data_bits_per_symbol(qpsk):
    return DATA_TONES if qpsk else DATA_TONES // 2


def ofdm_symbol_count(length, qpsk):
    per_symbol = ofdm_data_bits_per_symbol(qpsk)
    return (8 * length + K7_TAIL + per_symbol - 1) // per_symbol


def ofdm_data_coded_bits(psdu_bytes, qpsk):
    """Coded data field in tone order: each symbol of 96 (BPSK) or 192 (QPSK, I then Q per tone)
    coded bits is interleaved on its own."""
    per_symbol = ofdm_data_bits_per_symbol(qpsk)
    count = ofdm_symbol_count(len(psdu_bytes), qpsk)
    bits = bytes_to_bits(psdu_bytes)
    bits += [0] * (count * per_symbol - len(bits))
    coded = conv_encode_k7(bits)
    out = []
    for index in range(count):
        out += ofdm_interleave(coded[2 * per_symbol * index:2 * per_symbol * (index + 1)])
    return out


# FSK PSDU

def fsk_coded_bit_count(length):
    return 2 * (8 * length + K4_TAIL + FSK_PAD)


def fsk_psdu_bits(psdu_bytes, coded):
    """PSDU bits in air order, uncoded, or coded with tail, padding and the FSK interleaver."""
    bits = bytes_to_bits(psdu_bytes)
    if not coded:
        return bits
    bits += [0] * (K4_TAIL + FSK_PAD)
    return fsk_interleave(conv_encode_k4(bits))


# Soft demapper

def _saturate_soft(value):
    return max(0, min(SOFT_MAX, value))


def ofdm_soft(y_re, y_im, h_re, h_im, qpsk):
    """Soft values of one tone, y times conj(h); a positive real part is bit 0."""
    values = [_saturate_soft(3 - ((y_re * h_re + y_im * h_im) >> OFDM_SOFT_SHIFT))]
    if qpsk:
        values.append(_saturate_soft(3 - ((y_im * h_re - y_re * h_im) >> OFDM_SOFT_SHIFT)))
    return values


def fsk_soft(y_re):
    """Soft value of one FSK bit; a positive phase difference is bit 1."""
    return _saturate_soft(4 + (y_re >> FSK_SOFT_SHIFT))


# Receive side

PhrResultBase = namedtuple("PhrResult", "ok length qpsk phr_bytes")


class PhrResult(PhrResultBase):
    """Unpacks as (ok, length, qpsk, phr_bytes) and also reads by field name."""

    def __getitem__(self, key):
        if isinstance(key, str):
            return getattr(self, key)
        return super().__getitem__(key)


def _field(item, name):
    if isinstance(item, dict):
        return item[name] if name in item else item["dm_" + name]
    return getattr(item, name)


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _less(a, b):
    """Modulo metric compare: a is below b."""
    return ((a - b) & (METRIC_MOD - 1)) >= METRIC_MOD // 2


# Fault hook of the compare: None in the model, or a function (metric, branch, constraint, low) that returns
# the x = 0 branch's cost as a faulty compare would see it. model/fault_trials.py sets it.
compare_fault = None


def best_state(metrics, states):
    """Traceback start of a job that is not terminated: the best state, lowest index on ties.

    model/fault_trials.py replaces it to model a faulty best-state search."""
    state = 0
    for candidate in range(1, states):
        if _less(metrics[candidate], metrics[state]):
            state = candidate
    return state


class Channel:
    def __init__(self):
        self.metrics = [0] * 64
        self.tail = []
        self.bytes_done = 0
        self.length = 0
        self.after_phr = False


class FecDecoder:
    """Job-by-job decoder as the hardware runs it, one context per channel.

    Feed the dm item stream with push(); every completed symbol or block is decoded at once.
    Events are appended to self.events in the order that one channel produces them:
    ("phr", ch, ok, length, qpsk), ("header", ch, bytes), ("payload", ch, bytes), ("frame", ch).
    """

    def __init__(self):
        self.channels = [Channel() for _ in range(8)]
        self.pending = None
        self.events = []

    # demap items into the bank of their symbol or block
    def push(self, item):
        if self.pending is None:
            self.pending = {"ch": _field(item, "ch"), "mode": _field(item, "mode"),
                            "phr": _field(item, "phr"), "coded": _field(item, "coded"),
                            "qpsk": _field(item, "qpsk"), "first": _field(item, "first"),
                            "fsk_phr": _field(item, "fsk_phr"),
                            "fsk_length": _field(item, "fsk_length"), "values": []}
        job = self.pending
        y_re = _signed(_field(item, "y_re"), 12)
        if job["mode"] == MODE_FSK:
            values = [fsk_soft(y_re)]
        else:
            values = ofdm_soft(y_re, _signed(_field(item, "y_im"), 12), _signed(_field(item, "h_re"), 8),
                               _signed(_field(item, "h_im"), 8), job["qpsk"])

        # drop values past a full bank
        if len(job["values"]) < BANK_VALUES:
            job["values"] += values
        if _field(item, "sym_last"):
            job["last"] = _field(item, "frame_last")
            self.pending = None
            self.run_job(job)

    def run_job(self, job):
        ch = job["ch"]
        context = self.channels[ch]
        first = job["first"] or (context.after_phr and not job["phr"])
        terminated = job["last"] or job["phr"]
        fsk = job["mode"] == MODE_FSK
        context.after_phr = bool(job["phr"])
        if first:
            context.tail = []
            context.bytes_done = 0
            context.metrics = [0] + [METRIC_INIT] * 63
            if fsk:
                context.length = job["fsk_length"]
                header = [job["fsk_phr"] >> 8 & 0xFF, job["fsk_phr"] & 0xFF]
                self.events.append(("header", ch, header))

        # decide bits
        values = job["values"]
        if fsk and not job["coded"]:
            if len(values) % 8 and not job["last"]:
                raise ValueError("an uncoded FSK block holds whole octets")
            bits = [value >> 2 for value in values]
        else:
            bits = self.decode(context, self.deinterleave(values, fsk), 4 if fsk else 7, terminated)

        if job["phr"]:
            phr24 = 0
            for bit in bits[:PHR_BITS]:
                phr24 = (phr24 << 1) | bit
            ok, length, qpsk = phr_fields(phr24)
            context.length = length
            self.events.append(("phr", ch, ok, length, qpsk))
            if ok:
                self.events.append(("header", ch, [phr24 >> 16, phr24 >> 8 & 0xFF, phr24 & 0xFF]))
            return

        # payload bytes, zero-filled up to the length at the end of a frame
        out = bits_to_bytes(bits)[:max(0, context.length - context.bytes_done)]
        if job["last"]:
            out += [0] * (context.length - context.bytes_done - len(out))
        context.bytes_done += len(out)
        if out:
            self.events.append(("payload", ch, out))
        if job["last"]:
            self.events.append(("frame", ch))

    @staticmethod
    def deinterleave(values, fsk):
        count = len(values)
        if fsk and count % FSK_BLOCK:
            raise ValueError("a coded FSK block holds whole interleaver blocks of %d bits" % FSK_BLOCK)
        if not fsk and count not in (DATA_TONES, 2 * DATA_TONES):
            raise ValueError("an OFDM symbol holds 96 or 192 soft values")
        ordered = [values[fsk_position(k) if fsk else ofdm_position(k, count)] for k in range(count)]
        return [(ordered[2 * t], ordered[2 * t + 1]) for t in range(count // 2)]

    @staticmethod
    def decode(context, new_pairs, constraint, terminated):
        memory = constraint - 1
        states = 1 << memory
        generators = K7_GENERATORS if constraint == 7 else K4_GENERATORS
        pairs = context.tail + new_pairs
        steps = len(pairs)
        if terminated:
            decided = steps
        else:
            decided = max(0, (steps - TRACEBACK) // 8 * 8)

        # branch labels of the x = 0 branch into every state
        labels = []
        for state in range(states):
            window = state << 1
            labels.append((_parity(window & generators[0]), _parity(window & generators[1])))

        # add, compare, select
        metrics = list(context.metrics[:states])
        saved = None
        decisions = []
        fault = compare_fault
        for t, (first, second) in enumerate(pairs):
            if t == decided:
                saved = list(metrics)
            branch = {}
            for out0 in (0, 1):
                for out1 in (0, 1):
                    branch[(out0, out1)] = (SOFT_MAX - first if out0 else first) + \
                                           (SOFT_MAX - second if out1 else second)
            new = []
            word = 0
            for state in range(states):
                low = (state << 1) & (states - 1)
                label = labels[state]
                cost0 = (metrics[low] + branch[label]) % METRIC_MOD
                cost1 = (metrics[low | 1] + branch[(1 - label[0], 1 - label[1])]) % METRIC_MOD
                compared = cost0 if fault is None else fault(metrics[low], branch[label], constraint, low)
                if _less(cost1, compared):
                    new.append(cost1)
                    word |= 1 << state
                else:
                    new.append(cost0)
            metrics = new
            decisions.append(word)

        # traceback from state 0 or from the best state, lowest index on ties
        state = 0 if terminated else best_state(metrics, states)
        bits = [0] * decided
        for t in range(steps - 1, -1, -1):
            if t < decided:
                bits[t] = state >> (memory - 1)
            state = ((state << 1) & (states - 1)) | ((decisions[t] >> state) & 1)

        # keep the undecided tail for the next job
        if not terminated:
            if saved is None:
                saved = list(metrics)
            context.metrics = saved + context.metrics[states:]
            context.tail = pairs[decided:]
            assert len(context.tail) <= TAIL_STEPS_MAX
        return bits[:decided]


def _records(events):
    records = []
    for event in events:
        if event[0] not in ("header", "payload"):
            continue
        if records and records[-1]["type"] == event[0] == "payload" and records[-1]["ch"] == event[1]:
            records[-1]["bytes"] += event[2]
        else:
            records.append({"ch": event[1], "type": event[0], "bytes": list(event[2])})
    return records


def decode_phr(items):
    """Decode the OFDM PHR symbol: (ok, length, qpsk, phr_bytes)."""
    decoder = FecDecoder()
    for item in items:
        decoder.push(item)
    for event in decoder.events:
        if event[0] == "phr":
            _, ch, ok, length, qpsk = event
            header = [e[2] for e in decoder.events if e[0] == "header"]
            return PhrResult(ok, length, qpsk, header[0] if header else [])
    raise ValueError("the items hold no complete PHR symbol")


def decode_payload(items, job=None):
    """Host records (header, payload) of one frame from its items.

    The items are those of a whole frame: the FSK blocks, or the OFDM PHR symbol and the data symbols.
    For OFDM data symbols alone, pass job with the decoded "length".
    """
    decoder = FecDecoder()
    items = list(items)
    if items and _field(items[0], "mode") == MODE_OFDM and not _field(items[0], "phr"):
        ch = _field(items[0], "ch")
        decoder.channels[ch].after_phr = True
        decoder.channels[ch].length = job["length"]
    for item in items:
        decoder.push(item)
    return _records(decoder.events)
