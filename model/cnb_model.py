import math
from operator import index, mul

LANES = 3
WORD_ELEMENTS = 4
ELEMENTS = 64
BEAMS = 16
SLOTS = 4
BEATS_PER_VECTOR = ELEMENTS // WORD_ELEMENTS
GROUPS = -(-ELEMENTS // LANES)
COV_BEATS = ELEMENTS * BEATS_PER_VECTOR
WGT_BEATS = BEAMS * BEATS_PER_VECTOR

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
LFSR_SEED = 0xACE1
RESTART_LEVEL = 4096
COUNTER_MASK = 0xFFFF

CONFIG_RESET = 0x0000_1514
RESIDUAL_MIN_RESET = 38
NORM_MIN = 4096
# Grades (specification, "Iteration", step 3f): an error of grade g has a power of
# about 11 * 2^(30 - g) squared LSBs at the normalized scale.
GRADE_UNIT = 30         # a normalized vector's power is about 2^30; the greatest grade
ROUNDING_GRADE = 29     # the roundings of steps 3b and 3e together
GAIN_GRADE = 52         # a normalized vector's squared norm is within 2^-11 of 2^30
ID_VALUE = 0x434E_0000 | (LANES << 8) | 0x01

# REGISTER ADDRESSES
REG_ID = 0x00
REG_CONFIG = 0x01
REG_RESIDUAL_MIN = 0x02
REG_IRQ_ENABLE = 0x03
REG_IRQ_STATUS = 0x04
REG_STATUS = 0x05
REG_ITERATION_JOBS = 0x06
REG_PROJECTION_JOBS = 0x07
REG_COV_FRAME_ERRORS = 0x08
REG_WGT_FRAME_ERRORS = 0x09
REG_COEF_SATURATIONS = 0x0A

IRQ_ITERATION_DONE = 1 << 0
IRQ_PROJECTION_DONE = 1 << 1
IRQ_FRAME_ERROR = 1 << 2
IRQ_COEF_SATURATED = 1 << 3


# GRADES

def coef_lead(c_real, c_imag):
    """Leading-one position of the OR of the parts' magnitudes, a negative part
    taken as -x - 1; 0 for a zero coefficient. |C|^2 <= 2^(2 * lead + 3)."""
    magnitude = (c_real if c_real >= 0 else -c_real - 1) | (c_imag if c_imag >= 0 else -c_imag - 1)
    return max(magnitude.bit_length() - 1, 0)


def leak_grade(span, c_real, c_imag):
    """Grade of the span error of q_i that coefficient c_i carries into a residual."""
    return max(0, min(GRADE_UNIT, span + GRADE_UNIT - 3 - 2 * coef_lead(c_real, c_imag)))


def gain_grade(c_real, c_imag):
    """Grade of the normalization's gain error of q_i that coefficient c_i leaves along q_i."""
    return max(0, min(GRADE_UNIT, GAIN_GRADE - 2 * coef_lead(c_real, c_imag)))


def residual_grade(lead, base):
    """Grade of a valid residual's error of grade base, after dividing by the residual."""
    return max(0, min(base + lead - GRADE_UNIT, GRADE_UNIT))


# NUMBER FORMATS

def round_half_up(value, shift):
    if shift < 0:
        raise ValueError("negative rounding position")
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate16(value):
    if value > SAMPLE_MAX:
        return SAMPLE_MAX, True
    if value < SAMPLE_MIN:
        return SAMPLE_MIN, True
    return value, False


def _sat(value):
    if value > SAMPLE_MAX:
        return SAMPLE_MAX
    if value < SAMPLE_MIN:
        return SAMPLE_MIN
    return value


def _check_sample(value):
    value = index(value)
    if value < SAMPLE_MIN or value > SAMPLE_MAX:
        raise ValueError("sample part %d outside Q1.15" % value)
    return value


def _check_vector(elements, length=ELEMENTS):
    if len(elements) != length:
        raise ValueError("expected %d elements, got %d" % (length, len(elements)))
    return [(_check_sample(real), _check_sample(imag)) for real, imag in elements]


def _split(vector):
    return [i for i, _ in vector], [q for _, q in vector]


def _join(real, imag):
    return list(zip(real, imag))


# BEAT PACKING

def _to_u16(value):
    return value & 0xFFFF


def _from_u16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def pack_vector(elements):
    elements = _check_vector(elements)
    beats = []
    for beat in range(BEATS_PER_VECTOR):
        word = 0
        for position in range(WORD_ELEMENTS):
            real, imag = elements[WORD_ELEMENTS * beat + position]
            word |= (_to_u16(real) | (_to_u16(imag) << 16)) << (32 * position)
        beats.append(word)
    return beats


def unpack_vector(beats):
    if len(beats) != BEATS_PER_VECTOR:
        raise ValueError("expected %d beats, got %d" % (BEATS_PER_VECTOR, len(beats)))
    elements = []
    for word in beats:
        if word < 0 or word >> (32 * WORD_ELEMENTS):
            raise ValueError("beat outside 128 bits")
        for position in range(WORD_ELEMENTS):
            field = (word >> (32 * position)) & 0xFFFF_FFFF
            elements.append((_from_u16(field), _from_u16(field >> 16)))
    return elements


def pack_matrix(rows):
    if len(rows) != ELEMENTS:
        raise ValueError("expected %d rows" % ELEMENTS)
    return [word for row in rows for word in pack_vector(row)]


def unpack_matrix(beats):
    if len(beats) != COV_BEATS:
        raise ValueError("expected %d beats" % COV_BEATS)
    return [unpack_vector(beats[BEATS_PER_VECTOR * r:BEATS_PER_VECTOR * (r + 1)])
            for r in range(ELEMENTS)]


def pack_subband(beams):
    if len(beams) != BEAMS:
        raise ValueError("expected %d beams" % BEAMS)
    return [word for beam in beams for word in pack_vector(beam)]


def unpack_subband(beats):
    if len(beats) != WGT_BEATS:
        raise ValueError("expected %d beats" % WGT_BEATS)
    return [unpack_vector(beats[BEATS_PER_VECTOR * b:BEATS_PER_VECTOR * (b + 1)])
            for b in range(BEAMS)]


# CONFIG FIELDS

def encode_config(dims, iterations, rq_shift):
    return (dims & 0x7) | ((iterations & 0xF) << 4) | ((rq_shift & 0x1F) << 8)


def decode_config(word):
    return word & 0x7, (word >> 4) & 0xF, (word >> 8) & 0x1F


def register_reset_values():
    return {
        REG_ID: ID_VALUE,
        REG_CONFIG: CONFIG_RESET,
        REG_RESIDUAL_MIN: RESIDUAL_MIN_RESET,
        REG_IRQ_ENABLE: 0,
        REG_IRQ_STATUS: 0,
        REG_STATUS: 0,
        REG_ITERATION_JOBS: 0,
        REG_PROJECTION_JOBS: 0,
        REG_COV_FRAME_ERRORS: 0,
        REG_WGT_FRAME_ERRORS: 0,
        REG_COEF_SATURATIONS: 0,
    }


# NORMALIZATION

def _seed_entry(entry):
    odd = entry >> 5
    fraction = entry & 31
    t = (1.0 + (fraction + 0.5) / 32.0) * (2.0 ** odd)
    return min(65535, math.floor(65536.0 / math.sqrt(t) + 0.5))


SEED_TABLE = tuple(_seed_entry(entry) for entry in range(64))


def rsqrt(norm):
    if norm <= 0 or norm >> 40:
        raise ValueError("norm must be in 1 .. 2^40 - 1")

    position = norm.bit_length() - 1
    half = position >> 1
    odd = position & 1
    mantissa = norm << (39 - position)

    y0 = SEED_TABLE[(odd << 5) | ((mantissa >> 34) & 31)]
    top = mantissa >> 24
    a = (y0 * y0) >> 16
    b = (top * a) >> (15 - odd)
    c = max(0, 196608 - b)
    y1 = (y0 * c) >> 18
    return min(y1, 32767), half


def _scale(real, imag, norm):
    gain, shift = rsqrt(norm)
    if shift == 0:
        return [_sat(x * gain) for x in real], [_sat(x * gain) for x in imag]
    bias = 1 << (shift - 1)
    return ([_sat((x * gain + bias) >> shift) for x in real],
            [_sat((x * gain + bias) >> shift) for x in imag])


# INNER PRODUCTS

def _dot(u_real, u_imag, w_real, w_imag):
    # w * conj(u), summed over the vector
    real = sum(map(mul, w_real, u_real)) + sum(map(mul, w_imag, u_imag))
    imag = sum(map(mul, w_imag, u_real)) - sum(map(mul, w_real, u_imag))
    return real, imag


def grouped_dot(u_real, u_imag, w_real, w_imag, lanes=LANES):
    # The lanes' order: lane l of group g takes element lanes * g + l, zeros past the end.
    # Returns the dot product and the widest lane sum and accumulator, in bits.
    groups = -(-ELEMENTS // lanes)
    acc_real = acc_imag = 0
    sum_bits = acc_bits = 0
    for group in range(groups):
        sum_real = sum_imag = 0
        for lane in range(lanes):
            e = lanes * group + lane
            if e < ELEMENTS:
                sum_real += w_real[e] * u_real[e] + w_imag[e] * u_imag[e]
                sum_imag += w_imag[e] * u_real[e] - w_real[e] * u_imag[e]
        acc_real += sum_real
        acc_imag += sum_imag
        sum_bits = max(sum_bits, _bits(sum_real), _bits(sum_imag))
        acc_bits = max(acc_bits, _bits(acc_real), _bits(acc_imag))
    return (acc_real, acc_imag), sum_bits, acc_bits


def _bits(value):
    # two's complement width
    return (value.bit_length() if value >= 0 else (~value).bit_length()) + 1


def _norm(real, imag):
    return sum(map(mul, real, real)) + sum(map(mul, imag, imag))


def _coef(u_real, u_imag, w_real, w_imag):
    real, imag = _dot(u_real, u_imag, w_real, w_imag)
    c_real, sat_real = saturate16(round_half_up(real, 15))
    c_imag, sat_imag = saturate16(round_half_up(imag, 15))
    return c_real, c_imag, sat_real or sat_imag


def _subtract(base_real, base_imag, terms):
    # sat(round(base * 2^15 - sum of c * q, 15)) with one rounding per element
    out_real = []
    out_imag = []
    bias = 1 << 14
    for e in range(ELEMENTS):
        acc_real = base_real[e] << 15
        acc_imag = base_imag[e] << 15
        for c_real, c_imag, q_real, q_imag in terms:
            acc_real -= c_real * q_real[e] - c_imag * q_imag[e]
            acc_imag -= c_imag * q_real[e] + c_real * q_imag[e]
        out_real.append(_sat((acc_real + bias) >> 15))
        out_imag.append(_sat((acc_imag + bias) >> 15))
    return out_real, out_imag


# RESTART PATTERNS

def lfsr_step(state):
    bit = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) | bit) & 0xFFFF


def restart_pattern(state):
    real = []
    for _ in range(ELEMENTS):
        state = lfsr_step(state)
        real.append(-RESTART_LEVEL if state & 1 else RESTART_LEVEL)
    return real, [0] * ELEMENTS, state


# CORE DOMAIN

class IterationJob:
    def __init__(self, core, matrix):
        if len(matrix) != ELEMENTS:
            raise ValueError("expected %d rows" % ELEMENTS)
        self.core = core
        self.matrix_real = []
        self.matrix_imag = []
        for row in matrix:
            real, imag = _split(_check_vector(row))
            self.matrix_real.append(real)
            self.matrix_imag.append(imag)
        self.dims = min(core.dims, SLOTS)
        self.iterations = max(core.iterations, 1)
        self.rq_shift = core.rq_shift
        self.residual_min = core.residual_min
        self.rq_saturated = False  # set when any R Q element saturates; read by the model's tests only
        self.done = False

    def finish(self):
        if self.done:
            raise RuntimeError("iteration job already finished")
        self.done = True
        self.core._run_iterations(self)


class CnbCore:
    def __init__(self):
        self.slot_real = [[[0] * ELEMENTS for _ in range(SLOTS)] for _ in range(2)]
        self.slot_imag = [[[0] * ELEMENTS for _ in range(SLOTS)] for _ in range(2)]
        self.core_reset()

    def core_reset(self):
        self.start = [0, 0]
        self.valid = [0, 0]
        self.cur = 0
        self.projection_mask = 0
        self.projection_half = 0
        self.lfsr = LFSR_SEED

        self.zero_flags = 0
        self.weak_flags = 0
        self.iteration_jobs = 0
        self.projection_jobs = 0
        self.coef_saturations = 0
        self.cov_frame_errors = 0
        self.wgt_frame_errors = 0

        dims, iterations, rq_shift = decode_config(CONFIG_RESET)
        self.set_config(dims, iterations, rq_shift, RESIDUAL_MIN_RESET)

    def set_config(self, dims, iterations, rq_shift, residual_min):
        self.dims = dims & 0x7
        self.iterations = iterations & 0xF
        self.rq_shift = rq_shift & 0x1F
        self.residual_min = residual_min & 0x3F

    # STATUS VIEW

    @property
    def valid_mask(self):
        return self.projection_mask

    @property
    def status(self):
        return self.projection_mask | (self.zero_flags << 4) | (self.weak_flags << 8)

    def count_frame_error(self, kind):
        if kind == "cov":
            self.cov_frame_errors = (self.cov_frame_errors + 1) & COUNTER_MASK
        elif kind == "wgt":
            self.wgt_frame_errors = (self.wgt_frame_errors + 1) & COUNTER_MASK
        else:
            raise ValueError("frame kind must be 'cov' or 'wgt'")

    def basis(self, half):
        return [_join(self.slot_real[half][k], self.slot_imag[half][k]) for k in range(SLOTS)]

    def _count_saturation(self):
        self.coef_saturations = (self.coef_saturations + 1) & COUNTER_MASK

    # ITERATION

    def begin_iteration_job(self, matrix):
        return IterationJob(self, matrix)

    def iteration_job(self, matrix):
        self.begin_iteration_job(matrix).finish()

    def _run_iterations(self, job):
        zero_flags = 0
        weak_flags = 0
        for _ in range(job.iterations):
            zero_flags, weak_flags = self._iterate(job)
        self.zero_flags = zero_flags
        self.weak_flags = weak_flags
        self.projection_mask = self.valid[self.cur]
        self.projection_half = self.cur
        self.iteration_jobs = (self.iteration_jobs + 1) & COUNTER_MASK

    def _iterate(self, job):
        dims = job.dims
        cur = self.cur
        nxt = 1 - cur

        # start vectors
        for k in range(dims):
            if not self.start[cur] >> k & 1:
                real, imag, self.lfsr = restart_pattern(self.lfsr)
                self.slot_real[cur][k] = real
                self.slot_imag[cur][k] = imag
                self.start[cur] |= 1 << k

        # R Q
        self.start[nxt] = 0
        self.valid[nxt] = 0
        shift = job.rq_shift
        bias = (1 << (shift - 1)) if shift else 0
        for k in range(dims):
            q_real = self.slot_real[cur][k]
            q_imag = self.slot_imag[cur][k]
            v_real = []
            v_imag = []
            for r_real, r_imag in zip(job.matrix_real, job.matrix_imag):
                acc_real = sum(map(mul, r_real, q_real)) - sum(map(mul, r_imag, q_imag))
                acc_imag = sum(map(mul, r_imag, q_real)) + sum(map(mul, r_real, q_imag))
                v_real.append(_sat((acc_real + bias) >> shift))
                v_imag.append(_sat((acc_imag + bias) >> shift))
                if v_real[-1] != (acc_real + bias) >> shift or v_imag[-1] != (acc_imag + bias) >> shift:
                    job.rq_saturated = True
            self.slot_real[nxt][k] = v_real
            self.slot_imag[nxt][k] = v_imag

        # Gram-Schmidt
        zero_flags = 0
        weak_flags = 0
        span_grade = [0] * SLOTS
        skew_grade = [0] * SLOTS
        for j in range(dims):
            v_real = self.slot_real[nxt][j]
            v_imag = self.slot_imag[nxt][j]
            norm = _norm(v_real, v_imag)
            if norm == 0:
                zero_flags |= 1 << j
                continue
            v_real, v_imag = _scale(v_real, v_imag, norm)
            first_lead = norm.bit_length() - 1

            if norm < NORM_MIN:
                self.slot_real[nxt][j] = v_real
                self.slot_imag[nxt][j] = v_imag
                self.start[nxt] |= 1 << j
                weak_flags |= 1 << j
                continue

            earlier = [i for i in range(j) if self.valid[nxt] >> i & 1]
            if not earlier:
                self.slot_real[nxt][j] = v_real
                self.slot_imag[nxt][j] = v_imag
                self.valid[nxt] |= 1 << j
                self.start[nxt] |= 1 << j
                span_grade[j] = min(first_lead, GRADE_UNIT)
                skew_grade[j] = GRADE_UNIT
                continue

            terms = []
            leaks = []
            gains = []
            for i in earlier:
                q_real = self.slot_real[nxt][i]
                q_imag = self.slot_imag[nxt][i]
                c_real, c_imag, saturated = _coef(q_real, q_imag, v_real, v_imag)
                if saturated:
                    self._count_saturation()
                terms.append((c_real, c_imag, q_real, q_imag))
                leaks.append(leak_grade(span_grade[i], c_real, c_imag))
                gains.append(gain_grade(c_real, c_imag))
            v_real, v_imag = _subtract(v_real, v_imag, terms)

            norm = _norm(v_real, v_imag)
            if norm == 0:
                self.slot_real[nxt][j] = v_real
                self.slot_imag[nxt][j] = v_imag
                zero_flags |= 1 << j
                continue
            v_real, v_imag = _scale(v_real, v_imag, norm)
            self.slot_real[nxt][j] = v_real
            self.slot_imag[nxt][j] = v_imag
            self.start[nxt] |= 1 << j
            span = min([first_lead, ROUNDING_GRADE] + leaks)
            skew = min([ROUNDING_GRADE] + [skew_grade[i] for i in earlier] + gains)
            lead = norm.bit_length() - 1
            if min(span, skew) + lead < job.residual_min:
                weak_flags |= 1 << j
            else:
                self.valid[nxt] |= 1 << j
                span_grade[j] = residual_grade(lead, span)
                skew_grade[j] = residual_grade(lead, skew)

        self.cur = nxt
        return zero_flags, weak_flags

    # PROJECTION

    def projection_job(self, beams):
        if len(beams) != BEAMS:
            raise ValueError("expected %d beams" % BEAMS)
        beams = [_check_vector(beam) for beam in beams]
        half = self.projection_half
        mask = self.projection_mask
        basis = [(self.slot_real[half][k], self.slot_imag[half][k])
                 for k in range(SLOTS) if mask >> k & 1]

        outputs = []
        for beam in beams:
            if not basis:
                outputs.append(list(beam))
                continue
            w_real, w_imag = _split(beam)
            terms = []
            for q_real, q_imag in basis:
                c_real, c_imag, saturated = _coef(q_real, q_imag, w_real, w_imag)
                if saturated:
                    self._count_saturation()
                terms.append((c_real, c_imag, q_real, q_imag))
            outputs.append(_join(*_subtract(w_real, w_imag, terms)))

        self.projection_jobs = (self.projection_jobs + 1) & COUNTER_MASK
        return outputs


# STREAM FRAMING

class StreamFramer:
    def __init__(self, length):
        self.length = length
        self.reset()

    def reset(self):
        self.beats = []

    def accept(self, data, last):
        self.beats.append(data)
        if not last and len(self.beats) < self.length:
            return None
        beats = self.beats
        self.beats = []
        good = bool(last) and len(beats) == self.length
        return ("good" if good else "error"), beats


def split_frames(beats, lasts, length):
    framer = StreamFramer(length)
    frames = []
    for data, last in zip(beats, lasts):
        result = framer.accept(data, last)
        if result is not None:
            frames.append(result)
    return frames


# JOB QUEUE AND REGISTERS

class CnbSystem:
    def __init__(self):
        self.core = CnbCore()
        self.framers = {"cov": StreamFramer(COV_BEATS), "wgt": StreamFramer(WGT_BEATS)}
        self.pending = []
        self.sequence = 0
        self.config_word = CONFIG_RESET
        self.residual_min = RESIDUAL_MIN_RESET
        self.irq_enable = 0
        self.irq_status = 0

    def _send_config(self):
        dims, iterations, rq_shift = decode_config(self.config_word)
        self.core.set_config(dims, iterations, rq_shift, self.residual_min)

    def set_config(self, dims, iterations, rq_shift, residual_min):
        self.config_word = encode_config(dims, iterations, rq_shift)
        self.residual_min = residual_min & 0x3F
        self._send_config()

    def frame_done(self, edge, kind, payload):
        if kind == "cov":
            matrix = unpack_matrix(payload) if _is_beats(payload, COV_BEATS) else payload
            job = ("cov", [list(row) for row in matrix])
            priority = 1
        elif kind == "wgt":
            beams = unpack_subband(payload) if _is_beats(payload, WGT_BEATS) else payload
            job = ("wgt", [list(beam) for beam in beams])
            priority = 0
        else:
            raise ValueError("frame kind must be 'cov' or 'wgt'")
        self.pending.append((edge, priority, self.sequence, job))
        self.sequence += 1

    def frame_error(self, kind):
        self.core.count_frame_error(kind)
        self.irq_status |= IRQ_FRAME_ERROR

    def accept_beat(self, edge, kind, data, last):
        result = self.framers[kind].accept(data, last)
        if result is None:
            return None
        outcome, beats = result
        if outcome == "good":
            self.frame_done(edge, kind, beats)
        else:
            self.frame_error(kind)
        return outcome

    def run(self):
        outputs = []
        self.pending.sort(key=lambda entry: entry[:3])
        while self.pending:
            _, _, _, (kind, payload) = self.pending.pop(0)
            saturations = self.core.coef_saturations
            if kind == "cov":
                self.core.iteration_job(payload)
                self.irq_status |= IRQ_ITERATION_DONE
            else:
                outputs.append(self.core.projection_job(payload))
                self.irq_status |= IRQ_PROJECTION_DONE
            if self.core.coef_saturations != saturations:
                self.irq_status |= IRQ_COEF_SATURATED
        return outputs

    def run_beats(self):
        return [pack_subband(beams) for beams in self.run()]

    # RESETS

    def core_reset(self):
        self.core.core_reset()
        for framer in self.framers.values():
            framer.reset()
        self.pending = []
        self._send_config()

    def ring_reset(self):
        self.config_word = CONFIG_RESET
        self.residual_min = RESIDUAL_MIN_RESET
        self.irq_enable = 0
        self.irq_status = 0
        self._send_config()

    # REGISTER RING

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def read_register(self, address):
        core = self.core
        values = {
            REG_ID: ID_VALUE,
            REG_CONFIG: self.config_word,
            REG_RESIDUAL_MIN: self.residual_min,
            REG_IRQ_ENABLE: self.irq_enable,
            REG_IRQ_STATUS: self.irq_status,
            REG_STATUS: core.status,
            REG_ITERATION_JOBS: core.iteration_jobs,
            REG_PROJECTION_JOBS: core.projection_jobs,
            REG_COV_FRAME_ERRORS: core.cov_frame_errors,
            REG_WGT_FRAME_ERRORS: core.wgt_frame_errors,
            REG_COEF_SATURATIONS: core.coef_saturations,
        }
        return values.get(address, 0)

    def write_register(self, address, value):
        value &= 0xFFFF_FFFF
        if address == REG_CONFIG:
            self.config_word = encode_config(*decode_config(value))
            self._send_config()
        elif address == REG_RESIDUAL_MIN:
            self.residual_min = value
            self._send_config()
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = value & 0xF
        elif address == REG_IRQ_STATUS:
            self.irq_status &= ~value & 0xF


def _is_beats(payload, count):
    return len(payload) == count and all(isinstance(word, int) for word in payload)
