# Tours-DDU reference model

import math

LANES = 4
SEGMENTS = 256
LFSR_RESET = 0xACE1
PACK_LFSR_RESET = 0x1D0F
RATE_MIN = 2
RATE_MAX = 12
PIPELINE_DEPTH = 8
QUEUE_DEPTH = 4
COUNT_MAX = 0xFFFF

FRACTION_BITS = 4
DEVIATION_LIMIT = 2047
EXPONENT_MAX = 7
MANTISSA_MAX = 255
OFF_MANTISSA_MIN = -128
OFF_MANTISSA_MAX = 127
MEAN_I2_MAX = 8191
MEAN_Q_MIN = -4096
MEAN_Q_MAX = 4095
WEIGHT_MIN = -16384
WEIGHT_MAX = 16383
Y_MIN = -32767
Y_MAX = 32767

# Entry order 00, 11, 22, 01, 02, 12
ENTRY_INDEX = ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2))

MASK_WEIGHTS = 0b0111


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lfsr_next(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & 0xFFFF) | feedback


def rate_of(cfg_rate):
    return clamp(cfg_rate, RATE_MIN, RATE_MAX)


# Channels and features

def channel_word(ap, an, bp, bn):
    return (ap & 0xFFF) | (an & 0xFFF) << 12 | (bp & 0xFFF) << 24 | (bn & 0xFFF) << 36


def features(chan):
    ap = chan & 0xFFF
    an = (chan >> 12) & 0xFFF
    bp = (chan >> 24) & 0xFFF
    bn = (chan >> 36) & 0xFFF
    return (ap + an + bp + bn, ap - an, bp - bn)


def outer_products(deviation):
    c0, c1, c2 = deviation
    if not (-DEVIATION_LIMIT <= c0 <= DEVIATION_LIMIT and -DEVIATION_LIMIT <= c1 <= DEVIATION_LIMIT
            and -DEVIATION_LIMIT <= c2 <= DEVIATION_LIMIT):
        c0, c1, c2 = [clamp(d, -DEVIATION_LIMIT, DEVIATION_LIMIT) for d in deviation]
    return [c0 * c0, c1 * c1, c2 * c2, c0 * c1, c0 * c2, c1 * c2]


# Covariance word

def word_fields(word):
    exponents = (word & 0x7, (word >> 3) & 0x7, (word >> 6) & 0x7)
    m01, m02, m12 = (word >> 33) & 0xFF, (word >> 41) & 0xFF, (word >> 49) & 0xFF
    mean_qa, mean_qb = (word >> 70) & 0x1FFF, (word >> 83) & 0x1FFF
    mantissas = [(word >> 9) & 0xFF, (word >> 17) & 0xFF, (word >> 25) & 0xFF,
                 m01 - 256 if m01 & 0x80 else m01, m02 - 256 if m02 & 0x80 else m02,
                 m12 - 256 if m12 & 0x80 else m12]
    means = ((word >> 57) & 0x1FFF, mean_qa - 8192 if mean_qa & 0x1000 else mean_qa,
             mean_qb - 8192 if mean_qb & 0x1000 else mean_qb)
    return exponents, mantissas, means


def make_word(exponents, mantissas, means=(0, 0, 0)):
    word = exponents[0] | exponents[1] << 3 | exponents[2] << 6
    for n, mantissa in enumerate(mantissas):
        word |= (mantissa & 0xFF) << (9 + 8 * n)
    word |= (means[0] & 0x1FFF) << 57
    word |= (means[1] & 0x1FFF) << 70
    word |= (means[2] & 0x1FFF) << 83
    return word


def entry_shifts(exponents):
    f0, f1, f2 = exponents
    return (2 * f0, 2 * f1, 2 * f2, f0 + f1 + 1, f0 + f2 + 1, f1 + f2 + 1)


def pack_exponent(wide):
    for exponent in range(EXPONENT_MAX + 1):
        if (wide >> (2 * exponent + FRACTION_BITS)) <= MANTISSA_MAX:
            return exponent
    return EXPONENT_MAX


def pack_cov(cov, means, dither):
    # cov and means are the wide values (16 times the value); dither is the pack LFSR state
    exponents = tuple(pack_exponent(cov[n]) for n in range(3))
    shifts = entry_shifts(exponents)
    mantissas = []
    for n in range(6):
        shift = shifts[n] + FRACTION_BITS
        shifted = (cov[n] + (dither & ((1 << shift) - 1))) >> shift
        if n < 3:
            mantissas.append(min(shifted, MANTISSA_MAX))
        else:
            mantissas.append(clamp(shifted, OFF_MANTISSA_MIN, OFF_MANTISSA_MAX))
    packed_means = (min((means[0] + (dither & 0x1F)) >> 5, MEAN_I2_MAX),
                    clamp((means[1] + (dither & 0xF)) >> 4, MEAN_Q_MIN, MEAN_Q_MAX),
                    clamp((means[2] + (dither & 0xF)) >> 4, MEAN_Q_MIN, MEAN_Q_MAX))
    return make_word(exponents, mantissas, packed_means)


def unpack_cov(word):
    exponents, mantissas, means = word_fields(word)
    shifts = entry_shifts(exponents)
    cov = [mantissas[n] << (shifts[n] + FRACTION_BITS) for n in range(6)]
    return cov, [means[0] << 5, means[1] << 4, means[2] << 4]


def cov_values(word):
    # Covariance and means in counts, as the solver and the reference mean see them
    exponents, mantissas, means = word_fields(word)
    shifts = entry_shifts(exponents)
    return [mantissas[n] << shifts[n] for n in range(6)], (means[0] << 1, means[1], means[2])


def reference_of(word):
    return cov_values(word)[1]


def wide_of(values):
    return [value << FRACTION_BITS for value in values]


def init_cov_word(cov_init):
    wide = cov_init << FRACTION_BITS
    return pack_cov([wide, wide, wide, 0, 0, 0], (0, 0, 0), 0)


def cov_matrix(cov):
    c00, c11, c22, c01, c02, c12 = cov
    return [[c00, c01, c02], [c01, c11, c12], [c02, c12, c22]]


# Weight word

def weight_word(w0, w1, w2, wexp, threshold):
    return ((w0 & 0x7FFF) | (w1 & 0x7FFF) << 15 | (w2 & 0x7FFF) << 30
            | (wexp & 0x7) << 45 | (threshold & 0xFFFF) << 48)


def weight_fields(word):
    return (signed(word, 15), signed(word >> 15, 15), signed(word >> 30, 15),
            (word >> 45) & 0x7, (word >> 48) & 0xFFFF)


def merge_weight(old, data, mask):
    bits = 0
    for field in range(4):
        if mask >> field & 1:
            bits |= 0xFFFF << (16 * field)
    return (old & ~bits) | (data & bits)


WEIGHT_CACHE = {}


def project(word, deviation):
    fields = WEIGHT_CACHE.get(word)
    if fields is None:
        fields = WEIGHT_CACHE[word] = weight_fields(word)
    w0, w1, w2, wexp, threshold = fields
    accumulator = w0 * deviation[0] + w1 * deviation[1] + w2 * deviation[2]
    y = clamp(accumulator >> (10 + wexp), Y_MIN, Y_MAX)
    score = y * y
    return y, score, score > threshold


def record_word(lane, index, seg, intensity, y):
    cand = (intensity & 0x3FFF) | (y & 0xFFFF) << 14 | (seg & 0xFF) << 30 | (index & 0xFFFFFF) << 38
    return (lane & 0x3) << 62 | cand


def record_fields(word):
    return {"lane": word >> 62, "index": (word >> 38) & 0xFFFFFF, "seg": (word >> 30) & 0xFF,
            "y": signed(word >> 14, 16), "intensity": word & 0x3FFF}


# Forgetting update

# Move each entry a 2^-k step toward the new sample, the update rule of
# "Applying SOFM and Its FPGA Implementation on Event Processing of PET Block
# Detector" (sections 2 and 5) applied to the covariance and the mean.
# The wide entries keep four fraction bits, and the rounding is still dithered
# from the LFSR because any fixed rounding stalls an entry once |p - C| < 2^(k-5).
def forget(value, target, dither, rate):
    return value + ((target - value + dither) >> rate)


def update_entry(cov, means, deviation, feature, dither, rate):
    products = outer_products(deviation)
    for n in range(6):
        value = cov[n]
        cov[n] = value + (((products[n] << FRACTION_BITS) - value + dither) >> rate)
    for n in range(3):
        value = means[n]
        means[n] = value + (((feature[n] << FRACTION_BITS) - value + dither) >> rate)


# Lane

class ActiveEntry:
    def __init__(self, seg, word):
        cov, means = unpack_cov(word)
        self.seg = seg
        self.cov = cov
        self.means = means
        self.dirty = False
        self.count = 0
        self.source_cycle = None


# Outer-product multipliers that the lane is built with (its default parameter)
BUILT_MULTIPLIERS = 3


class Lane:
    def __init__(self, number=0, multipliers=6):
        self.number = number
        self.multipliers = multipliers
        self.rate = 6
        self.flush_pixels = 0x400
        self.idle_cycles = 0x40
        self.learn = False
        self.cov_init = 0x100
        self.enabled = True
        self.records = []
        self.writebacks = []
        self.listeners = []
        self.decisions = []
        self.keep_decisions = False
        self.initialize()

    def initialize(self):
        self.cov_store = [init_cov_word(self.cov_init)] * SEGMENTS
        self.weight_base = [0] * SEGMENTS
        self.weight_log = {}
        self.mean_log = {}
        self.lfsr = LFSR_RESET
        self.pack_lfsr = PACK_LFSR_RESET
        self.parity = 0
        self.index = 0
        self.store_cycle = [None] * SEGMENTS
        self.active = None
        self.victim = None
        self.last_accept = None
        self.last_formation = None
        self.pixel_count = 0
        self.update_count = 0
        self.clean_changes = 0
        self.history_loads = 0
        self.loads = 0
        self.victim_loads = 0

    # Weight writes

    def set_weight(self, seg, word):
        self.weight_base[seg] = word
        self.weight_log.pop(seg, None)

    def write_weight(self, cycle, seg, data, mask):
        log = self.weight_log.setdefault(seg, [])
        old = log[-1][1] if log else self.weight_base[seg]
        if log and cycle < log[-1][0]:
            raise ValueError("weight writes out of cycle order")
        log.append((cycle, merge_weight(old, data, mask)))

    def weight_for(self, seg, cycle):
        for stamp, word in reversed(self.weight_log.get(seg, ())):
            if stamp <= cycle:
                return word
        return self.weight_base[seg]

    # Reference mean

    def reference_means(self, seg, cycle):
        for stamp, means in reversed(self.mean_log.get(seg, ())):
            if stamp <= cycle:
                return means
        return (0, 0, 0)

    # Write-back points

    def write_back(self, cycle, cause):
        # Stamp with the formation cycle (wb_valid follows in the next cycle)
        if self.last_formation is not None and cycle <= self.last_formation:
            raise ValueError("write-backs formed out of order or two in one cycle")
        self.last_formation = cycle
        entry = self.active
        word = pack_cov(entry.cov, entry.means, self.pack_lfsr)
        self.pack_lfsr = lfsr_next(self.pack_lfsr)
        self.cov_store[entry.seg] = word
        self.store_cycle[entry.seg] = cycle
        self.mean_log.setdefault(entry.seg, []).append((cycle, reference_of(word)))
        entry.dirty = False
        entry.count = 0
        writeback = (cycle, entry.seg, word, cause)
        self.writebacks.append(writeback)
        for listener in self.listeners:
            listener(self.number, writeback)

    def idle_trigger(self):
        if self.last_accept is None:
            return None
        return self.last_accept + PIPELINE_DEPTH + max(1, self.idle_cycles)

    def catch_up(self, cycle):
        # Write back an idle entry whose count ends before this cycle
        trigger = self.idle_trigger()
        if trigger is not None and trigger < cycle and self.active is not None and self.active.dirty:
            self.write_back(trigger, "idle")

    def finish(self):
        trigger = self.idle_trigger()
        if trigger is not None and self.active is not None and self.active.dirty:
            self.write_back(trigger, "idle")
        return trigger

    def disable(self, cycle):
        self.enabled = False
        if self.active is None or not self.active.dirty:
            return None
        drained = cycle if self.last_accept is None else max(cycle, self.last_accept + PIPELINE_DEPTH + 1)
        trigger = self.idle_trigger()
        if trigger is not None and trigger < drained:
            self.write_back(trigger, "idle")
            return trigger
        self.write_back(drained, "disable")
        return drained

    def enable(self):
        self.enabled = True

    # Pixel path

    def pixel(self, cycle, seg, sof, chan):
        if not self.enabled:
            return None
        if self.last_accept is not None and cycle <= self.last_accept:
            raise ValueError("pixels out of cycle order")
        self.catch_up(cycle)

        # Count and select the pixel
        if sof:
            self.index = 0
        index = self.index
        self.index = (self.index + 1) & 0xFFFFFF
        selected = self.multipliers >= 6 or self.parity == 0
        self.parity ^= 1

        # Decide with the means formed and the weights written by cycle a+3
        feature = features(chan)
        reference = self.reference_means(seg, cycle + 3)
        deviation = (feature[0] - reference[0], feature[1] - reference[1], feature[2] - reference[2])
        word = self.weight_for(seg, cycle + 3)
        y, score, candidate = project(word, deviation)
        record = None
        if candidate:
            record = record_word(self.number, index, seg, feature[0], y)
            self.records.append((cycle, record))
        if self.keep_decisions:
            self.decisions.append((cycle, seg, y, score, candidate))

        # Apply the pixel in L8
        updates = (self.learn or not candidate) and selected
        self.apply(cycle + PIPELINE_DEPTH, seg, feature, deviation, updates)
        self.last_accept = cycle
        self.pixel_count += 1
        return record

    def apply(self, cycle, seg, feature, deviation, updates):
        if self.active is None or self.active.seg != seg:
            if self.active is not None:
                if self.active.dirty:
                    self.write_back(cycle, "change")
                else:
                    self.clean_changes += 1
            outgoing = self.active
            self.active = self.load(cycle, seg)
            self.victim = outgoing
        entry = self.active
        if not updates:
            return
        rate = rate_of(self.rate)
        update_entry(entry.cov, entry.means, deviation, feature, self.lfsr & ((1 << rate) - 1), rate)
        entry.dirty = True
        entry.count = min(entry.count + 1, COUNT_MAX)
        self.update_count += 1
        self.lfsr = lfsr_next(self.lfsr)

        # Form the flush in the next cycle, from the entry after this update. Nothing
        # else can form in that cycle, because the entry is clean until a later update.
        if self.flush_pixels and entry.count >= self.flush_pixels:
            self.write_back(cycle + 1, "flush")

    def load(self, cycle, seg):
        # Take the newest write-back formed before this cycle
        formed = self.store_cycle[seg]
        if formed is not None and formed >= cycle:
            raise ValueError("entry loaded from a write-back formed in its own cycle")
        entry = ActiveEntry(seg, self.cov_store[seg])
        entry.source_cycle = formed
        self.loads += 1

        # Take the entry that left last in its full width, since the stored word has lost its fractions
        if self.victim is not None and self.victim.seg == seg:
            entry.cov = self.victim.cov[:]
            entry.means = self.victim.means[:]
            self.victim_loads += 1

        # Count the loads that the L2 read cannot serve (write-back formed after cycle a)
        if formed is not None and formed >= cycle - PIPELINE_DEPTH + 1:
            self.history_loads += 1
        return entry


def drive(lane, pixels, start=0):
    cycle = start - 1
    for gap, seg, sof, chan in pixels:
        cycle += gap + 1
        lane.pixel(cycle, seg, sof, chan)
    return cycle


# Solver

# Use the table generator of the RTL where it is on the path
try:
    from gen_solver_table import table_root
except ImportError:
    def table_root(index):
        return math.isqrt((1 << 92) // ((2 * index + 1) << 25))


def rsqrt_table():
    return [table_root(i) for i in range(16, 64)]


RSQRT_TABLE = rsqrt_table()


def solver_terms(word):
    exponents, mantissas, _ = word_fields(word)
    c00, c11, c22 = mantissas[:3]
    c01, c02, c12 = [2 * mantissa for mantissa in mantissas[3:]]
    a00 = c11 * c22 - c12 * c12
    a01 = c02 * c12 - c01 * c22
    a02 = c01 * c12 - c02 * c11
    a11 = c00 * c22 - c02 * c02
    a12 = c01 * c02 - c00 * c12
    a22 = c00 * c11 - c01 * c01
    det = c00 * a00 + c01 * a01 + c02 * a02
    return exponents, (c00, a00, a01, a02, a11, a12, a22, det)


def solve(word, signature):
    exponents, (c00, a00, a01, a02, a11, a12, a22, det) = solver_terms(word)
    if c00 <= 0 or a22 <= 0 or det <= 0:
        return None

    # Scale the signature to the largest feature exponent
    largest = max(exponents)
    t0, t1, t2 = [signature[i] << (largest - exponents[i]) for i in range(3)]
    u = (a00 * t0 + a01 * t1 + a02 * t2,
         a01 * t0 + a11 * t1 + a12 * t2,
         a02 * t0 + a12 * t1 + a22 * t2)
    q = t0 * u[0] + t1 * u[1] + t2 * u[2]
    if q <= 0:
        return None

    # Normalize q det to an even exponent
    q_shift = max(0, q.bit_length() - 24)
    d_shift = max(0, det.bit_length() - 24)
    product = (q >> q_shift) * (det >> d_shift)
    exponent = q_shift + d_shift
    shift = product.bit_length() - 32
    if (shift + exponent) & 1:
        shift += 1
    mantissa = product >> shift if shift >= 0 else product << -shift
    exponent += shift

    # Refine the table seed with two Newton steps
    y = RSQRT_TABLE[(mantissa >> 26) - 16]
    for _ in range(2):
        g = (mantissa * ((y * y) >> 30)) >> 30
        y = (y * (3 * (1 << 32) - g)) >> 33

    u_shift = max(0, max(abs(value).bit_length() for value in u) - 24)
    scaled = [(value >> u_shift) * y for value in u]
    bases = [32 + exponent // 2 + exponents[i] - u_shift for i in range(3)]

    # Take the finest weight exponent at which all weights fit
    for wexp in range(7, -1, -1):
        weights = [round_shift(scaled[i], bases[i] - wexp) for i in range(3)]
        if all(WEIGHT_MIN <= weight <= WEIGHT_MAX for weight in weights):
            return weights[0], weights[1], weights[2], wexp
    weights = [clamp(round_shift(scaled[i], bases[i]), WEIGHT_MIN, WEIGHT_MAX) for i in range(3)]
    return weights[0], weights[1], weights[2], 0


def round_shift(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def solve_float(matrix, signature):
    inverse = invert3(matrix)
    u = [sum(inverse[i][j] * signature[j] for j in range(3)) for i in range(3)]
    q = sum(signature[i] * u[i] for i in range(3))
    return [value / math.sqrt(q) for value in u]


def invert3(m):
    a00 = m[1][1] * m[2][2] - m[1][2] * m[2][1]
    a01 = m[0][2] * m[2][1] - m[0][1] * m[2][2]
    a02 = m[0][1] * m[1][2] - m[0][2] * m[1][1]
    a10 = m[1][2] * m[2][0] - m[1][0] * m[2][2]
    a11 = m[0][0] * m[2][2] - m[0][2] * m[2][0]
    a12 = m[0][2] * m[1][0] - m[0][0] * m[1][2]
    a20 = m[1][0] * m[2][1] - m[1][1] * m[2][0]
    a21 = m[0][1] * m[2][0] - m[0][0] * m[2][1]
    a22 = m[0][0] * m[1][1] - m[0][1] * m[1][0]
    det = m[0][0] * a00 + m[0][1] * a10 + m[0][2] * a20
    return [[a00 / det, a01 / det, a02 / det],
            [a10 / det, a11 / det, a12 / det],
            [a20 / det, a21 / det, a22 / det]]


def weights_true(solution):
    w0, w1, w2, wexp = solution
    scale = 2.0 ** -(14 + wexp)
    return [w0 * scale, w1 * scale, w2 * scale]


def result_data(solution):
    w0, w1, w2, wexp = solution
    return weight_word(w0, w1, w2, wexp, 0)


# Top

class Top:
    def __init__(self, signature=(0x4000, 0, 0)):
        self.signature = signature
        self.lfsrs = [LFSR_RESET] * LANES
        self.queues = [[] for _ in range(LANES)]
        self.results = [None] * LANES
        self.next_lane = 0
        self.counters = [self.new_counters() for _ in range(LANES)]
        self.same_cycle_replacements = 0

    @staticmethod
    def new_counters():
        return {"WB_COUNT": 0, "WB_MERGES": 0, "WB_DROPS": 0, "SOLVES": 0, "NPD": 0,
                "CAND_COUNT": 0, "CAND_DROPS": 0, "LAST_SEG": 0, "LAST_W01": 0, "LAST_W2": 0}

    def writeback(self, lane, seg, word):
        counters = self.counters[lane]
        queue = self.queues[lane]
        counters["WB_COUNT"] += 1
        for entry in queue:
            if entry[0] == seg:
                entry[1] = word
                counters["WB_MERGES"] += 1
                return "merge"
        if len(queue) < QUEUE_DEPTH:
            queue.append([seg, word])
            return "append"

        # Replace a queued entry chosen by the lane's own LFSR, oldest at index 0. The LFSR
        # then advances twice, so that consecutive draws share no bit.
        queue[self.lfsrs[lane] & 3] = [seg, word]
        self.lfsrs[lane] = lfsr_next(lfsr_next(self.lfsrs[lane]))
        counters["WB_DROPS"] += 1
        return "replace"

    def receive(self, writebacks):
        # Take (cycle, lane, seg, word) in order of formation cycle, then lane. Every
        # cause has the same latency from formation to wb_valid, so this is arrival order.
        outcomes = []
        for cycle, lane, seg, word in sorted(writebacks, key=lambda w: (w[0], w[1])):
            outcomes.append((cycle, lane, seg, self.writeback(lane, seg, word)))
        replaced = {}
        for cycle, lane, seg, outcome in outcomes:
            if outcome == "replace":
                replaced[cycle] = replaced.get(cycle, 0) + 1
        self.same_cycle_replacements += sum(1 for count in replaced.values() if count > 1)
        return outcomes

    def listener(self, lane, writeback):
        self.writeback(lane, writeback[1], writeback[2])

    def initialize(self, lane):
        # Keep the replacement LFSR, which only a core reset restarts
        self.queues[lane] = []
        self.results[lane] = None

    def solve_next(self):
        for offset in range(LANES):
            lane = (self.next_lane + offset) % LANES
            if self.queues[lane] and self.results[lane] is None:
                self.next_lane = (lane + 1) % LANES
                seg, word = self.queues[lane].pop(0)
                solution = solve(word, self.signature)
                if solution is None:
                    self.counters[lane]["NPD"] += 1
                else:
                    self.counters[lane]["SOLVES"] += 1
                    self.results[lane] = (seg, solution)
                return lane, seg, solution
        return None

    def deliver(self, lane):
        seg, solution = self.results[lane]
        self.results[lane] = None
        w0, w1, w2, wexp = solution
        counters = self.counters[lane]
        counters["LAST_SEG"] = seg
        counters["LAST_W01"] = (w0 & 0x7FFF) | (w1 & 0x7FFF) << 16
        counters["LAST_W2"] = (w2 & 0x7FFF) | wexp << 16
        return seg, result_data(solution), MASK_WEIGHTS
