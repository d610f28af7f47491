import sys
from pathlib import Path

# SIZES
LANES = 4
BLOCK = 224
PASS_LENGTH = 256
OVERLAP_DISCARD = 31
HOLDOFF_CYCLES = 1024
RESET_SYNC_EDGES = 2

# REGISTER MAP
ADDR_ID = 0x00
ADDR_STATUS = 0x01
ADDR_GRID_STEP = 0x02
ADDR_LOOP_GAIN = 0x03
ADDR_OVERRUN_COUNT = 0x04
ADDR_POINT_COUNT = 0x05
ADDR_SPARE = 0x06

ID_VALUE = 0x52534D50
GRID_STEP_RESET = 0x00002000
LOOP_GAIN_RESET = 0x000C0703
LOOP_GAIN_MASK = 0x001F1F1F

STATUS_LANE_SKEW = 1 << 0
STATUS_STREAM_BREAK = 1 << 1
STATUS_OVERRUN = 1 << 2
STATUS_LOCKED = 1 << 8
STATUS_STREAM_ACTIVE = 1 << 9
STATUS_STICKY = 0xF

# CSD DIGITS OF g = 2 - sqrt(3)
CSD_TERMS = ((1, 2), (1, 6), (1, 9), (1, 11), (-1, 13), (1, 18), (1, 20))

# CORDIC
CORDIC_STEPS = 14
CORDIC_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

# TRACKER
SEED_UPDATE = 14
SEED_ORIGIN_CYCLES = -16
LOOP_CLOSE = 20
RESIDUAL_DELAY = 5
LOCK_FIRST_RESIDUAL = 15
LOCK_RUN = 64
LOCK_LIMIT = 4096
LOCK_OFFSET = 6


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check_range(value, bits, what):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise OverflowError(f"{what} = {value} does not fit {bits} bits")
    return value


def loop_gains(loop_gain):
    if isinstance(loop_gain, tuple):
        return loop_gain
    return (loop_gain & 31, (loop_gain >> 8) & 31, (loop_gain >> 16) & 31)


# CONSTANT MULTIPLY

def csd_g(value, terms=CSD_TERMS):
    """g*v as the sum of separately shifted terms (arithmetic shifts)."""
    total = 0
    for sign, shift in terms:
        total += sign * (value >> shift)
    return total


# FORWARD ELIMINATION

def forward_terms(samples, terms=CSD_TERMS):
    """z(n) in Q15.9 for n = 0 .. N-2 (z(N-1) has no successor)."""
    count = len(samples)
    z = [0] * max(count - 1, 0)
    for n in range(1, count - 1):
        second_difference = samples[n + 1] - 2 * samples[n] + samples[n - 1]
        z[n] = check_range((second_difference << 9) - csd_g(z[n - 1], terms), 24, "z")
    return z


def buffer_word(sample, term):
    return ((sample & 0xFFF) << 20) | (term & 0xFFFFF)


def word_sample(word):
    return signed(word >> 20, 12)


def word_term(word):
    return signed(word, 20)


def forward_stream(samples, terms=CSD_TERMS):
    """Solve-buffer words {y(n), z(n)[23:4]} for n = 0 .. N-1, the last with z = 0."""
    z = forward_terms(samples, terms)
    words = []
    for n, sample in enumerate(samples):
        stored = z[n] >> 4 if n < len(z) else 0
        words.append(buffer_word(sample, stored))
    return words


# BACK-SUBSTITUTION

def back_pass(words, start, count, first_zero, terms=CSD_TERMS):
    """One pass over solve words; knot words for i = start down to start-count+1, in that order.

    With first_zero the pass is a last pass: M'(start) = 0 is written as the first
    result. Otherwise M'(start+1) = 0 and every step is computed. The caller drops
    the overlap of a normal pass.
    """
    knots = []
    previous = 0
    for step in range(count):
        i = start - step
        word = words[i]
        if first_zero and step == 0:
            term = 0
        else:
            extended = word_term(word) << 5
            product = signed(csd_g(extended, terms), 24)
            term = check_range(product - csd_g(previous, terms), 24, "M'")
        previous = term
        knots.append(buffer_word(word_sample(word), term >> 4))
    return knots


def normal_pass_count(count):
    """Normal passes started in a stream of count samples (pass k needs word 224k+255)."""
    if count - 1 < PASS_LENGTH - 1:
        return 0
    return (count - 1 - (PASS_LENGTH - 1)) // BLOCK + 1


def interval_block(index, count):
    """Block whose knots serve interval index; the last pass may hold up to 254 intervals."""
    return min(index // BLOCK, normal_pass_count(count))


def knot_blocks(words, terms=CSD_TERMS, complete=True):
    """Knot words per block: {k: [knot 224k, knot 224k+1, ...]}.

    Normal passes keep 225 knots. With complete (the stream has ended) the last
    pass adds the block from 224K to N-1.
    """
    count = len(words)
    blocks = {}
    if count < 2:
        return blocks
    passes = normal_pass_count(count)
    for k in range(passes):
        start = BLOCK * k + PASS_LENGTH - 1
        result = back_pass(words, start, PASS_LENGTH, False, terms)
        kept = result[OVERLAP_DISCARD:]
        blocks[k] = list(reversed(kept))
    if complete:
        first = BLOCK * passes
        result = back_pass(words, count - 1, count - first, True, terms)
        blocks[passes] = list(reversed(result))
    return blocks


# QUADRATURE FILTER AND CORDIC

def quadrature(aux, m):
    return 2 * aux[m], aux[m - 1] - aux[m + 1]


def cordic_angle(in_phase, quadrature_value):
    """Full-circle angle of (I, Q) as an unsigned 16-bit fraction of a cycle."""
    x = in_phase << 2
    y = quadrature_value << 2
    angle = 0
    if x < 0:
        x = -x
        y = -y
        angle = 32768
    for j in range(CORDIC_STEPS):
        if y >= 0:
            x, y, angle = x + (y >> j), y - (x >> j), angle + CORDIC_TABLE[j]
        else:
            x, y, angle = x - (y >> j), y + (x >> j), angle - CORDIC_TABLE[j]
        check_range(x, 18, "CORDIC X")
        check_range(y, 18, "CORDIC Y")
    return angle & 0xFFFF


def angles(aux):
    """a(m) for m = 1 .. N-2; None where the filter has no neighbours."""
    result = [None] * len(aux)
    for m in range(1, len(aux) - 1):
        result[m] = cordic_angle(*quadrature(aux, m))
    return result


# TRACKER

class TrackerResult:
    def __init__(self, count):
        self.angles = [None] * count
        self.residuals = [None] * count
        self.phase = [0] * count
        self.frequency = [0] * count
        self.chirp = [0] * count
        self.tags = [0] * count
        self.lock_sample = None
        self.seed_sum = None


def tracker_states(aux, gains=LOOP_GAIN_RESET):
    """Every loop state S(n), residual r(m), angle a(m), tag and the lock sample."""
    kp, kf, kc = loop_gains(gains)
    count = len(aux)
    result = TrackerResult(count)
    result.angles = angles(aux)
    phase = 0
    frequency = 0
    chirp = 0
    run = 0
    for n in range(count):
        result.phase[n] = phase
        result.frequency[n] = frequency
        result.chirp[n] = chirp
        result.tags[n] = (phase >> 24) & 0xFFFFFFFF

        angle = result.angles[n]
        if angle is not None:
            result.residuals[n] = signed(angle - ((phase >> 24) & 0xFFFF), 16)
            if n >= LOCK_FIRST_RESIDUAL and result.lock_sample is None:
                if abs(result.residuals[n]) < LOCK_LIMIT:
                    run += 1
                    if run == LOCK_RUN:
                        result.lock_sample = n + LOCK_OFFSET
                else:
                    run = 0

        if n == count - 1:
            break

        if n == SEED_UPDATE:
            seed = 0
            for j in range(1, 9):
                seed += signed(result.angles[j + 1] - result.angles[j], 16)
            result.seed_sum = check_range(seed, 20, "W")

            # W << 24 overflows 42 bits above 0.25 cycle per sample, so the shift pair is exact
            frequency = seed << 21
            chirp = 0
            phase = signed((SEED_ORIGIN_CYCLES << 40) + (result.angles[9] << 24) + 6 * frequency, 56)
            continue

        error = 0
        if n >= LOOP_CLOSE:
            error = result.residuals[n - RESIDUAL_DELAY] << 24
        phase = signed(phase + frequency + (error >> kp), 56)
        frequency, chirp = signed(frequency + chirp + (error >> kf), 42), signed(chirp + (error >> kc), 42)
    return result


def tracker(aux, gains=LOOP_GAIN_RESET):
    """Tags (Q16.16, 32-bit unsigned), residuals r(m) (None where undefined) and the lock sample."""
    result = tracker_states(aux, gains)
    return result.tags, result.residuals, result.lock_sample


# KNOT SELECTOR

def select(tags, lock_sample, step, last_interval=None):
    """Points (index, numerator, denominator) of one stream, in walk order."""
    points = []
    if lock_sample is None or step == 0:
        return points
    if last_interval is None:
        last_interval = len(tags) - 2
    grid = tags[lock_sample] if lock_sample < len(tags) else 0
    for i in range(lock_sample, last_interval + 1):
        difference = signed(tags[i + 1] - tags[i], 32)
        if difference <= 0:
            continue
        while signed(grid - tags[i + 1], 32) < 0:
            numerator = (grid - tags[i]) & 0xFFFFFFFF
            if numerator >= difference:
                raise ValueError(f"numerator {numerator} outside interval {i} of width {difference}")
            points.append((i, numerator, difference))
            grid = (grid + step) & 0xFFFFFFFF
    return points


# FRACTION AND WEIGHTS

def fraction(numerator, denominator):
    t = (numerator << 16) // denominator
    if not 0 <= t < 1 << 16:
        raise ValueError(f"fraction {t} out of range")
    return t


def weights(t):
    u = (1 << 16) - t
    t2 = (t * t) >> 16
    t3 = (t2 * t) >> 16
    u2 = (u * u) >> 16
    u3 = (u2 * u) >> 16
    return u, t, u3 - u, t3 - t


# EVALUATOR

def saturate16(value):
    return max(-32768, min(32767, value))


def evaluate(knot_pair, weight_set):
    """Q14.2 output of one lane from knot words (i, i+1) and (w0, w1, w2, w3)."""
    left, right = knot_pair
    w0, w1, w2, w3 = weight_set
    linear = w0 * word_sample(left) + w1 * word_sample(right)
    acc = (linear << 6) + w2 * word_term(left) + w3 * word_term(right)
    return saturate16((acc + (1 << 19)) >> 20)


def pack_point(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * lane)
    return word


# ONE STREAM

class StreamResult:
    def __init__(self):
        self.start_cycle = None
        self.end_cycle = None
        self.aux = []
        self.lanes = []
        self.ended = False
        self.tracker = None
        self.knots = []
        self.points = []


def resample_stream(aux, lanes, grid_step=GRID_STEP_RESET, loop_gain=LOOP_GAIN_RESET, ended=True):
    """Run one stream through every unit. Points are dicts in output order."""
    stream = StreamResult()
    stream.aux = list(aux)
    stream.lanes = [list(lane) for lane in lanes]
    stream.ended = ended
    count = len(aux)
    stream.tracker = tracker_states(aux, loop_gain)
    stream.knots = [knot_blocks(forward_stream(lane), complete=ended) for lane in lanes]
    if count < 2:
        return stream

    last_interval = count - 2
    if not ended:
        last_interval = BLOCK * normal_pass_count(count) - 1
    walk = select(stream.tracker.tags, stream.tracker.lock_sample, grid_step, last_interval)
    for index, numerator, denominator in walk:
        t = fraction(numerator, denominator)
        weight_set = weights(t)
        block = interval_block(index, count)
        offset = index - BLOCK * block
        values = []
        for lane_knots in stream.knots:
            pair = (lane_knots[block][offset], lane_knots[block][offset + 1])
            values.append(evaluate(pair, weight_set))
        stream.points.append({
            "index": index,
            "numerator": numerator,
            "denominator": denominator,
            "t": t,
            "weights": weight_set,
            "values": values,
            "word": pack_point(values),
        })
    return stream


# ADC CYCLES

STIM_AUX_DATA = 48
STIM_AUX_VALID = 64
STIM_MEAS_VALID = 68
STIM_RESET = 72
STIM_RESET_EARLY = 73
STIM_DIGITS = 19

class AdcCycle:
    """One ADC cycle of a case. early moves the fall of adc_rst_n before the first flagged cycle from
    10 ns to 2 ns after the edge before it, which changes no sampled value."""

    def __init__(self, reset=False, aux_valid=False, meas_valid=0, aux=0, meas=None, early=False):
        self.reset = bool(reset)
        self.early = bool(early)
        self.aux_valid = bool(aux_valid)
        self.meas_valid = meas_valid
        self.aux = aux
        self.meas = list(meas) if meas is not None else [0] * LANES

    def pack(self):
        word = 0
        for lane, value in enumerate(self.meas):
            word |= (value & 0xFFF) << (12 * lane)
        word |= (self.aux & 0xFFF) << STIM_AUX_DATA
        word |= int(self.aux_valid) << STIM_AUX_VALID
        word |= (self.meas_valid & ((1 << len(self.meas)) - 1)) << STIM_MEAS_VALID
        word |= int(self.reset) << STIM_RESET
        word |= int(self.reset and self.early) << STIM_RESET_EARLY
        return word

    @classmethod
    def unpack(cls, word, lanes=LANES):
        meas = [signed(word >> (12 * lane), 12) for lane in range(lanes)]
        aux = signed(word >> STIM_AUX_DATA, 12)
        aux_valid = (word >> STIM_AUX_VALID) & 1
        meas_valid = (word >> STIM_MEAS_VALID) & ((1 << lanes) - 1)
        reset = (word >> STIM_RESET) & 1
        early = (word >> STIM_RESET_EARLY) & 1
        return cls(reset, aux_valid, meas_valid, aux, meas, early)


def idle_cycle(lanes=LANES):
    return AdcCycle(False, False, 0, 0, [0] * lanes)


def sample_cycle(aux, meas):
    return AdcCycle(False, True, (1 << len(meas)) - 1, aux, meas)


def reset_cycle(lanes=LANES):
    return AdcCycle(True, False, 0, 0, [0] * lanes)


# ADC CROSSING

def adc_crossing(stim_cycles, lanes=LANES):
    """Words written into the crossing: ("sample", cycle, aux, meas) or ("break", cycle, skew)."""
    words = []
    sync_left = RESET_SYNC_EDGES
    break_pending = True
    holdoff = 0
    running = False
    for cycle_number, item in enumerate(stim_cycles):
        cycle = item if isinstance(item, AdcCycle) else AdcCycle.unpack(item, lanes)
        if cycle.reset:
            sync_left = RESET_SYNC_EDGES
            break_pending = True
            holdoff = 0
            running = False
            continue
        if sync_left > 0:
            sync_left -= 1
            continue
        if break_pending:
            words.append(("break", cycle_number, False))
            break_pending = False
            holdoff = HOLDOFF_CYCLES
            continue
        if holdoff > 0:
            holdoff -= 1
            continue

        full = (1 << len(cycle.meas)) - 1
        all_high = cycle.aux_valid and cycle.meas_valid == full
        all_low = not cycle.aux_valid and cycle.meas_valid == 0
        if all_high:
            words.append(("sample", cycle_number, cycle.aux, list(cycle.meas)))
            running = True
        elif not all_low:
            words.append(("break", cycle_number, True))
            running = False
            holdoff = HOLDOFF_CYCLES
        elif running:
            words.append(("break", cycle_number, False))
            running = False
            holdoff = HOLDOFF_CYCLES
    return words


# REGISTER FILE

class Registers:
    def __init__(self):
        self.status = 0
        self.grid_step = GRID_STEP_RESET
        self.loop_gain = LOOP_GAIN_RESET
        self.overrun_count = 0
        self.point_count = 0
        self.spare = 0

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDR_STATUS:
            self.status &= ~(data & STATUS_STICKY)
        elif address == ADDR_GRID_STEP:
            self.grid_step = data
        elif address == ADDR_LOOP_GAIN:
            self.loop_gain = data & LOOP_GAIN_MASK
        elif address == ADDR_OVERRUN_COUNT:
            self.overrun_count = 0
        elif address == ADDR_SPARE:
            self.spare = data

    def read(self, address):
        values = {
            ADDR_ID: ID_VALUE,
            ADDR_STATUS: self.status & 0x30F,
            ADDR_GRID_STEP: self.grid_step,
            ADDR_LOOP_GAIN: self.loop_gain,
            ADDR_OVERRUN_COUNT: self.overrun_count,
            ADDR_POINT_COUNT: self.point_count,
            ADDR_SPARE: self.spare,
        }
        return values.get(address, 0)


# WHOLE CASE

class CaseResult:
    def __init__(self):
        self.points = []
        self.streams = []
        self.registers = Registers()


def run_case_detail(stim_cycles, cfg_writes=(), lanes=LANES):
    """Unstalled run of a whole case: every stream with its points, and the registers at the end."""
    result = CaseResult()
    registers = result.registers
    for address, data in cfg_writes:
        registers.write(address, data)

    current = None
    for word in adc_crossing(stim_cycles, lanes):
        if word[0] == "sample":
            _, cycle_number, aux, meas = word
            if current is None:
                current = StreamResult()
                current.start_cycle = cycle_number
                current.lanes = [[] for _ in range(lanes)]
                result.streams.append(current)
            current.aux.append(aux)
            for lane in range(lanes):
                current.lanes[lane].append(meas[lane])
            current.end_cycle = cycle_number
            continue
        _, cycle_number, skew = word
        if skew:
            registers.status |= STATUS_LANE_SKEW
        if current is not None:
            registers.status |= STATUS_STREAM_BREAK
            current.ended = True
            current = None

    finished = []
    for stream in result.streams:
        solved = resample_stream(stream.aux, stream.lanes, registers.grid_step, registers.loop_gain, stream.ended)
        solved.start_cycle = stream.start_cycle
        solved.end_cycle = stream.end_cycle
        finished.append(solved)
        result.points.extend(point["word"] for point in solved.points)
    result.streams = finished

    if current is not None:
        registers.status |= STATUS_STREAM_ACTIVE
        lock = finished[-1].tracker.lock_sample
        if lock is not None and lock < len(current.aux):
            registers.status |= STATUS_LOCKED
    registers.point_count = len(result.points) & 0xFFFFFFFF
    return result


def run_case(stim_cycles, cfg_writes=(), lanes=LANES):
    """(points, STATUS, OVERRUN_COUNT, POINT_COUNT) of an unstalled run."""
    result = run_case_detail(stim_cycles, cfg_writes, lanes)
    registers = result.registers
    return (result.points, registers.read(ADDR_STATUS), registers.read(ADDR_OVERRUN_COUNT),
            registers.read(ADDR_POINT_COUNT))


# CASE FILES

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_counted(path):
    """Words 1 .. count of a file whose first word is the count."""
    values = read_hex(path)
    return values[1:1 + values[0]]


def read_case(prefix):
    prefix = str(prefix)
    stim = read_counted(prefix + ".stim")
    cfg = [((word >> 32) & 0xFF, word & 0xFFFFFFFF) for word in read_counted(prefix + ".cfg")]
    return stim, cfg


def check_case(prefix, lanes=LANES):
    """Rerun a case from its stimulus files and compare with its expected files."""
    prefix = str(prefix)
    stim, cfg = read_case(prefix)
    points, status, overrun_count, point_count = run_case(stim, cfg, lanes)
    expected_points = read_counted(prefix + ".exp")
    registers = read_hex(prefix + ".sts")
    mismatches = []
    if points != expected_points:
        mismatches.append(f"points differ ({len(points)} against {len(expected_points)})")
    if [status, overrun_count, point_count] != registers[:3]:
        mismatches.append("registers differ")
    return mismatches


def main(arguments):
    if not arguments:
        print("usage: rsmp_model.py tests/cases/NAME [...]")
        return 2
    failed = 0
    for prefix in arguments:
        mismatches = check_case(prefix)
        print(f"{prefix}: {'ok' if not mismatches else '; '.join(mismatches)}")
        failed += bool(mismatches)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
