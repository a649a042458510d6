from dataclasses import dataclass, field

from model import fp32

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

LANE_START_SAMPLES = 4

CODE_LENGTH = 1009470
HALF_CODE_LENGTH = CODE_LENGTH // 2

COMPONENTS = (
    "+-",
    "+++--+-",
    "+++---+-++-",
    "++++---+--++-+-",
    "++++-+-+----++-++--",
    "+++++-+-++--++--+-+----",
)
SEQUENCES = tuple(tuple(1 if symbol == "+" else -1 for symbol in text) for text in COMPONENTS)
LENGTHS = tuple(len(sequence) for sequence in SEQUENCES)
PHASE_COUNT = sum(LENGTHS)
FIRST_PHASE = tuple(sum(LENGTHS[:j]) for j in range(len(LENGTHS)))
CRT_FACTORS = (504735, 721050, 642390, 134596, 850080, 175560)

QUARTER_SINE = (
    0, 3, 6, 9, 12, 16, 19, 22, 25, 28, 31, 34, 37, 40, 43, 46,
    49, 51, 54, 57, 60, 63, 65, 68, 71, 73, 76, 78, 81, 83, 85, 88,
    90, 92, 94, 96, 98, 100, 102, 104, 106, 107, 109, 111, 112, 113, 115, 116,
    117, 118, 120, 121, 122, 122, 123, 124, 125, 125, 126, 126, 126, 127, 127, 127,
    127,
)

# channel register offsets
CONTROL = 0x00
STATUS = 0x01
COMMAND = 0x02
CARRIER_BASE = 0x03
CARRIER_STEP = 0x04
CARRIER_GAIN = 0x05
INTEGRATION = 0x06
CARRIER_THRESHOLD = 0x07
CHIP_RATE = 0x08
CHIP_GAIN = 0x09
RANGE_INTERVAL = 0x0A
RANGE_THRESHOLD = 0x0B
CARRIER_WORD = 0x0C
CARRIER_CYCLES = 0x0D
CHIP_PHASE = 0x0E
CODE_PHASE = 0x0F
RANGE_OFFSET = 0x10
OVERFLOW_COUNT = 0x11
BREAK_COUNT = 0x12
BANK_BASE = (0x14, 0x1A)
LOAD_RANGE_LOW = 0x20
LOAD_RANGE_HIGH = 0x21
LOAD_DOPPLER_LOW = 0x22
LOAD_DOPPLER_HIGH = 0x23
PREDICTED_RANGE_LOW = 0x24
PREDICTED_RANGE_HIGH = 0x25
PREDICTED_DOPPLER_LOW = 0x26
PREDICTED_DOPPLER_HIGH = 0x27

ENABLE = 1 << 0
AID_ENABLE = 1 << 1
CARRIER_LOOP = 1 << 2
CHIP_LOOP = 1 << 3
ACQUIRE = 1 << 0
LOAD_PREDICTION = 1 << 1

RESET_VALUES = {CARRIER_GAIN: 0x00001F1F, INTEGRATION: 0x000003E8, CHIP_GAIN: 0x00001F1F}

ARMED = 0
PASS = 1
WAIT = 2
LOCKED = 3
RESTART = "restart"


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sine(index):
    index &= 0xFF
    if index <= 64:
        return QUARTER_SINE[index]
    if index <= 128:
        return QUARTER_SINE[128 - index]
    if index <= 192:
        return -QUARTER_SINE[index - 128]
    return -QUARTER_SINE[256 - index]


def cosine(index):
    return sine(index + 64)


def mix(sample, index):
    in_phase = (sample * cosine(index)) >> 7
    quadrature = (sample * -sine(index)) >> 7
    return in_phase, quadrature


def combined_chip(counters):
    total = 4 * SEQUENCES[0][counters[0]] + sum(SEQUENCES[j][counters[j]] for j in range(1, 6))
    return 1 if total > 0 else -1


def code_chip(code_phase):
    return combined_chip([code_phase % length for length in LENGTHS])


def loop_term(error, shift):
    if shift == 31:
        return 0
    value = (error << 8) >> shift
    return max(-(1 << 31), min((1 << 31) - 1, value))


def code_offset(best_phases):
    return sum(phase * factor for phase, factor in zip(best_phases, CRT_FACTORS)) % CODE_LENGTH


def pin_halves(sample):
    """The two 6-bit halves of a sample in the order they cross the lane pins, rising edge first."""
    return (sample >> 6) & 0x3F, sample & 0x3F


def lane_capture(halves):
    """Samples written into the FIFO when the lane clock first runs after a core reset.

    The lane leaves reset on its second rising edge and releases lane_reset_active two edges later, so the samples
    whose first halves arrive on the first four rising edges are never written.
    """
    return [(rise_half << 6) | fall_half for rise_half, fall_half in halves[LANE_START_SAMPLES:]]


@dataclass
class Bank:
    range_rate: int = 0
    range_accel: int = 0
    doppler_rate: int = 0
    doppler_accel: int = 0


@dataclass
class Dump:
    """Everything a dump makes visible outside the channel."""
    index: int
    word1: int
    word2: int
    range_residual: int
    doppler_residual: int
    predicted_doppler_rate: int
    carrier_lock: int
    range_lock: int
    range_residual_fixed: int = 0
    doppler_residual_fixed: int = 0
    loop_word: int | None = None


@dataclass
class Channel:
    band: int
    range_correlators: int = 77
    registers: dict = field(default_factory=dict)
    delivery_lag: int = 6

    def __post_init__(self):
        self.banks = [Bank(), Bank()]
        self.running = Bank()
        self.predicted_range = 0
        self.predicted_doppler = 0
        self.load_range = 0
        self.load_doppler = 0
        self.range_offset = 0
        self.dumps = []
        self.aid_inputs = None
        self.reset_tracking()

    def register(self, offset):
        return self.registers.get(offset, RESET_VALUES.get(offset, 0))

    def reset_tracking(self):
        self.phase = 0
        self.cycles = 0
        self.frequency = self.register(CARRIER_BASE)
        self.chip_phase = 0
        self.chip_loop_output = 0
        self.counters = [0] * 6
        self.code_phase = 0
        self.sums = [0] * 6
        self.remaining = self.integration_length()
        self.integrator = 0
        self.applied_aid = 0
        self.aided = False
        self.chip_integrator = 0
        self.carrier_lock = 0
        self.range_lock = 0
        self.lock_count = 0
        self.sequence = 0
        self.acquisition = ARMED
        self.pass_left = 0
        self.wait_left = 0
        self.pass_number = 0
        self.pass_length = 1
        self.correlators = [0] * PHASE_COUNT
        self.pending = []
        self.processed = 0
        self.range_offset = 0

    def integration_length(self):
        length = self.register(INTEGRATION) & 0xFFFF
        return 16 if length < 16 else length

    # register writes before samples start

    def write(self, offset, data):
        data &= MASK32
        if offset == COMMAND:
            if data & LOAD_PREDICTION:
                self.predicted_range = self.load_range
                self.predicted_doppler = self.load_doppler
            if data & ACQUIRE:
                self.range_lock = 0
                self.acquisition = ARMED
            return
        if offset == STATUS:
            return
        self.registers[offset] = data
        if offset == CONTROL and not data & ENABLE:
            self.reset_tracking()
        if offset == CARRIER_BASE and not self.register(CONTROL) & ENABLE:
            self.frequency = data
        if offset == INTEGRATION and not self.register(CONTROL) & ENABLE:
            self.remaining = self.integration_length()
        for bank_number, base in enumerate(BANK_BASE):
            if base <= offset < base + 6:
                self.write_bank(self.banks[bank_number], offset - base, data)
        if offset in (LOAD_RANGE_LOW, LOAD_RANGE_HIGH):
            self.load_range = self.join(LOAD_RANGE_LOW, LOAD_RANGE_HIGH)
        if offset in (LOAD_DOPPLER_LOW, LOAD_DOPPLER_HIGH):
            self.load_doppler = self.join(LOAD_DOPPLER_LOW, LOAD_DOPPLER_HIGH)

    def join(self, low, high):
        return (self.register(high) << 32) | self.register(low)

    @staticmethod
    def write_bank(bank, index, data):
        if index == 0:
            bank.range_rate = (bank.range_rate & ~MASK32) | data
        elif index == 1:
            bank.range_rate = (bank.range_rate & MASK32) | (data << 32)
        elif index == 2:
            bank.range_accel = data
        elif index == 3:
            bank.doppler_rate = (bank.doppler_rate & ~MASK32) | data
        elif index == 4:
            bank.doppler_rate = (bank.doppler_rate & MASK32) | (data << 32)
        else:
            bank.doppler_accel = data

    def switch_prediction(self, bank_number):
        """Copy a bank into the running rates and return the FP32 steps for the filter."""
        new = self.banks[bank_number]
        rate_step = signed(self.running.doppler_rate, 64) - signed(new.doppler_rate, 64)
        accel_step = signed(self.running.doppler_accel, 32) - signed(new.doppler_accel, 32)
        self.running = Bank(new.range_rate, new.range_accel, new.doppler_rate, new.doppler_accel)
        return fp32.from_fixed(rate_step, 32), fp32.from_fixed(accel_step, 32)

    def read(self, offset):
        if offset == CONTROL:
            return self.register(CONTROL) & 0xF
        if offset == CARRIER_WORD:
            return self.frequency
        if offset == CARRIER_CYCLES:
            return self.cycles
        if offset == CHIP_PHASE:
            return self.chip_phase
        if offset == CODE_PHASE:
            return self.code_phase
        if offset == RANGE_OFFSET:
            return self.range_offset
        if offset == PREDICTED_RANGE_LOW:
            return self.predicted_range & MASK32
        if offset == PREDICTED_RANGE_HIGH:
            return self.predicted_range >> 32
        if offset == PREDICTED_DOPPLER_LOW:
            return self.predicted_doppler & MASK32
        if offset == PREDICTED_DOPPLER_HIGH:
            return self.predicted_doppler >> 32
        if offset in (COMMAND, STATUS, OVERFLOW_COUNT, BREAK_COUNT) or 0x28 <= offset or offset == 0x13:
            raise ValueError("offset %02X is not modelled for reads" % offset)
        return self.register(offset)

    # per sample

    def process(self, sample):
        if not self.register(CONTROL) & ENABLE:
            return None
        sample = signed(sample, 12)

        # loop words due before this sample
        while self.pending and self.pending[0][0] <= self.processed:
            _, word, chip_word = self.pending.pop(0)
            if word is not None:
                self.frequency = word
            if chip_word is not None:
                self.chip_loop_output = chip_word

        # stage 0, carrier and chip nco
        phase = self.phase
        total = self.phase + signed(self.frequency, 32)
        self.phase = total & MASK32
        self.cycles = (self.cycles + (total >> 32)) & MASK32
        self.frequency = (self.frequency + self.register(CARRIER_STEP)) & MASK32

        chip_phase = self.chip_phase
        increment = (self.register(CHIP_RATE) + self.chip_loop_output) & MASK32
        chip_total = self.chip_phase + increment
        self.chip_phase = chip_total & MASK32
        edge = chip_total >> 32

        self.remaining -= 1
        last = self.remaining == 0
        if last:
            self.remaining = self.integration_length()
            measured_cycles = self.cycles
            measured_phase = self.phase
            measured_chip_phase = self.chip_phase

        # stage 3, mixer and correlators
        in_phase, quadrature = mix(sample, phase >> 24)
        range_clock = 1 if self.counters[0] == 0 else -1
        quarter = chip_phase >> 30
        early = -range_clock if quarter == 3 else range_clock
        late = -range_clock if quarter == 0 else range_clock
        terms = (in_phase, quadrature, early * in_phase, early * quadrature, late * in_phase, late * quadrature)
        self.sums = [accumulated + term for accumulated, term in zip(self.sums, terms)]

        if self.acquisition == PASS:
            self.correlate(quadrature)

        # code counters and acquisition steps at the boundary
        boundary_action = self.boundary_step() if last else None
        if boundary_action == RESTART:
            self.counters = [0] * 6
            self.code_phase = 0
        elif boundary_action is not None:
            best, offset = boundary_action
            self.counters = [(n + edge + s) % length for n, s, length in zip(self.counters, best, LENGTHS)]
            self.code_phase = (self.code_phase + edge + offset) % CODE_LENGTH
        elif edge:
            self.counters = [(n + 1) % length for n, length in zip(self.counters, LENGTHS)]
            self.code_phase = (self.code_phase + 1) % CODE_LENGTH

        self.processed += 1
        if not last:
            return None
        return self.dump(measured_cycles, measured_phase, measured_chip_phase)

    def correlate(self, quadrature):
        low = 0 if self.pass_number == 0 else self.range_correlators
        high = min(PHASE_COUNT, low + self.range_correlators)
        for j, length in enumerate(LENGTHS):
            sequence = SEQUENCES[j]
            count = self.counters[j]
            first = FIRST_PHASE[j]
            for k in range(max(0, low - first), min(length, high - first)):
                value = quadrature if sequence[(count + k) % length] > 0 else -quadrature
                self.correlators[first + k] = signed(self.correlators[first + k] + value, 32)

    def boundary_step(self):
        if self.acquisition == ARMED:
            if self.carrier_lock:
                self.acquisition = PASS
                self.pass_number = 0
                self.pass_length = (self.register(RANGE_INTERVAL) & 0xF) + 1
                self.pass_left = self.pass_length
                self.correlators = [0] * PHASE_COUNT
                return RESTART
            return None

        if self.acquisition == PASS:
            self.pass_left -= 1
            if self.pass_left == 0:
                self.acquisition = WAIT
                self.wait_left = 8
            return None

        self.wait_left -= 1
        if self.wait_left:
            return None
        if self.pass_number == 0 and self.range_correlators < PHASE_COUNT:
            self.pass_number = 1
            self.pass_left = self.pass_length
            self.acquisition = PASS
            return None
        best, best_sums = self.search()
        if min(best_sums) >= signed(self.register(RANGE_THRESHOLD), 32):
            self.acquisition = LOCKED
            self.range_lock = 1
            self.range_offset = code_offset(best)
            return best, self.range_offset
        self.acquisition = ARMED
        return None

    def search(self):
        best = []
        best_sums = []
        for j, length in enumerate(LENGTHS):
            first = FIRST_PHASE[j]
            sums = self.correlators[first:first + length]
            top = max(sums)
            best.append(sums.index(top))
            best_sums.append(top)
        return best, best_sums

    # per dump

    def dump(self, measured_cycles, measured_phase, measured_chip_phase):
        prompt_i, prompt_q, early_i, early_q, late_i, late_q = (signed(value, 28) for value in self.sums)
        self.sums = [0] * 6

        # carrier lock detector
        passing = abs(prompt_i) - abs(prompt_q) >= (self.register(CARRIER_THRESHOLD) & 0xFFFFFFF)
        carrier_lost = False
        if passing != bool(self.carrier_lock):
            self.lock_count += 1
            if self.lock_count == (4 if passing else 8):
                self.carrier_lock = 1 if passing else 0
                self.lock_count = 0
                carrier_lost = not passing
        else:
            self.lock_count = 0

        # loops
        control = self.register(CONTROL)
        word = None
        chip_word = None
        if control & CARRIER_LOOP:
            aid_active, aid_word = self.aid_inputs(len(self.dumps)) if self.aid_inputs else (False, 0)
            word = self.carrier_update(prompt_q, bool(control & AID_ENABLE and aid_active), aid_word)
        if control & CHIP_LOOP:
            error = (abs(early_i) + abs(early_q)) - (abs(late_i) + abs(late_q))
            gain = self.register(CHIP_GAIN)
            self.chip_integrator = (self.chip_integrator + loop_term(error, (gain >> 8) & 0x1F)) & MASK32
            chip_word = (self.chip_integrator + loop_term(error, gain & 0x1F)) & MASK32
        if word is not None or chip_word is not None:
            self.pending.append((self.processed + self.delivery_lag, word, chip_word))

        # residuals against the prediction of this dump
        measured_range = (self.code_phase << 32) | measured_chip_phase
        range_residual = measured_range - self.predicted_range
        if range_residual >= HALF_CODE_LENGTH << 32:
            range_residual -= CODE_LENGTH << 32
        elif range_residual < -(HALF_CODE_LENGTH << 32):
            range_residual += CODE_LENGTH << 32
        doppler_residual = signed(((measured_cycles << 32) | measured_phase) - self.predicted_doppler, 64)
        doppler_residual = max(-(1 << 55), min(1 << 55, doppler_residual))

        # prediction step
        stepped = self.predicted_range + signed(self.running.range_rate, 64)
        if stepped >= CODE_LENGTH << 32:
            stepped -= CODE_LENGTH << 32
        elif stepped < 0:
            stepped += CODE_LENGTH << 32
        self.predicted_range = stepped
        self.predicted_doppler = (self.predicted_doppler + self.running.doppler_rate) & MASK64
        self.running.range_rate = (self.running.range_rate + signed(self.running.range_accel, 32)) & MASK64
        self.running.doppler_rate = (self.running.doppler_rate + signed(self.running.doppler_accel, 32)) & MASK64

        # record, with the discontinuity bit clear because no break comes while samples flow
        word1 = ((measured_cycles & 0xFFFFF) << 12) | (measured_phase >> 20)
        word2 = (self.code_phase << 12) | ((measured_chip_phase >> 28) << 8) | (self.band << 7)
        word2 |= (self.carrier_lock << 6) | (self.range_lock << 5) | (self.sequence & 0xF)
        self.sequence += 1

        # range lock falls one cycle after carrier lock, so the record above still shows it
        if carrier_lost:
            self.range_lock = 0
            self.acquisition = ARMED

        result = Dump(
            index=len(self.dumps),
            word1=word1,
            word2=word2,
            range_residual=fp32.from_fixed(range_residual, 32),
            doppler_residual=fp32.from_fixed(doppler_residual, 32),
            predicted_doppler_rate=fp32.from_fixed(signed(self.running.doppler_rate, 64), 32),
            carrier_lock=self.carrier_lock,
            range_lock=self.range_lock,
            range_residual_fixed=range_residual,
            doppler_residual_fixed=doppler_residual,
            loop_word=word,
        )
        self.dumps.append(result)
        return result

    def carrier_update(self, error, aid_on, aid_word):
        gain = self.register(CARRIER_GAIN)
        proportional = loop_term(error, gain & 0x1F)
        integral = loop_term(error, (gain >> 8) & 0x1F)
        if aid_on and not self.aided:
            self.integrator = self.integrator + integral - aid_word
            self.applied_aid = aid_word
        elif aid_on:
            self.integrator = self.integrator + integral
            self.applied_aid = aid_word
        elif self.aided:
            self.integrator = self.integrator + integral + self.applied_aid
            self.applied_aid = 0
        else:
            self.integrator = self.integrator + integral
            self.applied_aid = 0
        self.integrator &= MASK32
        self.aided = aid_on
        return (self.register(CARRIER_BASE) + self.integrator + proportional + self.applied_aid) & MASK32
