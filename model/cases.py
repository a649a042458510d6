import argparse
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

from model import channel as ch
from model import filter as nav
from model import fp32
from model.block import Block, FILTER_BASE, KA_BASE, RECORDS_BASE, X_BASE
from model.channel import CODE_LENGTH
from model.hexfiles import write_reads, write_records, write_registers, write_samples
from model.stimulus import Tone, synthesize as synthesize_tone

SAMPLE_RATE = 60_000_000
INTERMEDIATE = 15_000_000


def synthesize(tone, count):
    """The lane stream of a tone, led by the samples that the lane drops while it leaves reset."""
    return [0] * ch.LANE_START_SAMPLES + synthesize_tone(tone, count)


def frequency_word(hertz):
    return round(Fraction(hertz) / SAMPLE_RATE * 2 ** 32) & ch.MASK32


def chip_word(chips_per_sample):
    return round(Fraction(chips_per_sample) * 2 ** 32)


def fp32_word(text):
    return fp32.from_fraction(Fraction(text))


def fixed(value):
    """32.32 fixed point of a decimal string, as a 64-bit word."""
    return round(Fraction(value) * 2 ** 32) & ch.MASK64


def split(value):
    return value & ch.MASK32, (value >> 32) & ch.MASK32


@dataclass
class Case:
    name: str
    registers: list = field(default_factory=list)
    ka_samples: list = field(default_factory=list)
    x_samples: list = field(default_factory=list)
    read_addresses: list = field(default_factory=list)
    checks: list = field(default_factory=list)
    updates: list | None = None

    def write_channel(self, base, settings):
        for offset, value in settings:
            self.registers.append((base + offset, value & ch.MASK32))

    def write_bank(self, base, number, range_rate, range_accel, doppler_rate, doppler_accel):
        first = ch.BANK_BASE[number]
        words = (*split(range_rate), range_accel, *split(doppler_rate), doppler_accel)
        self.write_channel(base, [(first + index, word) for index, word in enumerate(words)])

    def load_filter(self, words):
        self.registers.append((FILTER_BASE + nav.STATE_ADDR, 0))
        for word in words:
            self.registers.append((FILTER_BASE + nav.STATE_DATA, word))


def simulate(case, range_correlators=77, delivery_lag=6):
    block = Block(range_correlators=range_correlators, delivery_lag=delivery_lag)
    for address, data in case.registers:
        block.write(address, data)
    ka_records, x_records, schedule = block.run(case.ka_samples, case.x_samples)
    reads = [(address, block.read(address)) for address in case.read_addresses]
    return block, ka_records, x_records, reads, schedule


def filter_words(x, covariance, transition, noise, rows, variances, aid, switch):
    """The state macro image from 0x00 to 0xA1, unused words written as +0."""
    image = [0] * 0xA2
    for i, value in enumerate(x):
        image[nav.X + i] = fp32_word(value)
    for matrix, base in ((covariance, nav.P), (transition, nav.F), (noise, nav.Q)):
        for i in range(6):
            for j in range(6):
                image[base + 6 * i + j] = fp32_word(matrix[i][j])
    for kind, row in enumerate(rows):
        for j, value in enumerate(row):
            image[nav.H[kind] + j] = fp32_word(value)
    for kind, value in enumerate(variances):
        image[nav.R + kind] = fp32_word(value)
    for offset, value in zip((nav.A_KA, nav.C_KA, nav.A_X, nav.C_X), aid):
        image[offset] = fp32_word(value)
    image[nav.G_RATE] = fp32_word(switch[0])
    image[nav.G_ACCEL] = fp32_word(switch[1])
    return image


def diagonal(values):
    return [[values[i] if i == j else "0" for j in range(6)] for i in range(6)]


def identity():
    return diagonal(["1"] * 6)


def channel_reads(base):
    return [base + offset for offset in (ch.CONTROL, ch.CARRIER_WORD, ch.CARRIER_CYCLES, ch.CHIP_PHASE,
                                         ch.CODE_PHASE, ch.RANGE_OFFSET)]


def prediction_reads(base):
    return [base + offset for offset in (ch.PREDICTED_RANGE_LOW, ch.PREDICTED_RANGE_HIGH,
                                         ch.PREDICTED_DOPPLER_LOW, ch.PREDICTED_DOPPLER_HIGH)]


def lock_dump(pass_length, range_correlators):
    """Dump at which range lock rises when carrier lock comes at the fourth dump."""
    passes = 1 if range_correlators == ch.PHASE_COUNT else 2
    return 5 + passes * (pass_length + 8)


def expect_code_phase(case, band, dump, tone, integration):
    """After range lock the record must show the true code phase of the synthetic signal."""
    chips = (dump * integration * tone.chip_rate) >> 32
    case.checks.append((band, dump, (tone.code_start + chips) % CODE_LENGTH))


def model_channels(range_correlators):
    case = Case("model_channels")
    ka_integration = 512
    ka_dumps = lock_dump(4, range_correlators) + 2
    ka_tone = Tone(frequency=frequency_word(INTERMEDIATE + 37_200), phase=0.03, amplitude=1000.0, modulation=0.8,
                   chip_rate=chip_word("0.4995"), code_start=283_117, noise=300, seed=11)
    x_integration = 768
    x_dumps = 16
    x_tone = Tone(frequency=frequency_word(INTERMEDIATE - 12_900), step=25, phase=-0.04, amplitude=900.0,
                  modulation=0.7, chip_rate=chip_word("0.4991"), code_start=702_410, noise=250, seed=12)

    case.write_channel(KA_BASE, [
        (ch.CARRIER_BASE, ka_tone.frequency),
        (ch.CARRIER_STEP, 0),
        (ch.CARRIER_GAIN, 0x00001F1F),
        (ch.INTEGRATION, ka_integration),
        (ch.CARRIER_THRESHOLD, 100 * ka_integration),
        (ch.CHIP_RATE, ka_tone.chip_rate),
        (ch.CHIP_GAIN, 0x00001F1F),
        (ch.RANGE_INTERVAL, 3),
        (ch.RANGE_THRESHOLD, 12_000),
    ])
    case.write_channel(X_BASE, [
        (ch.CARRIER_BASE, x_tone.frequency),
        (ch.CARRIER_STEP, x_tone.step),
        (ch.CARRIER_GAIN, 0x00000A06),
        (ch.INTEGRATION, x_integration),
        (ch.CARRIER_THRESHOLD, 90 * x_integration),
        (ch.CHIP_RATE, x_tone.chip_rate),
        (ch.CHIP_GAIN, 0x00000C08),
        (ch.RANGE_INTERVAL, 0),
        (ch.RANGE_THRESHOLD, 0x7FFFFFFF),
    ])
    case.registers.append((0x03, 0x5CA1AB1E))
    case.write_channel(KA_BASE, [(ch.CONTROL, ch.ENABLE | ch.CARRIER_LOOP | ch.CHIP_LOOP)])
    case.write_channel(X_BASE, [(ch.CONTROL, ch.ENABLE)])

    case.ka_samples = synthesize(ka_tone, ka_dumps * ka_integration)
    case.x_samples = synthesize(x_tone, x_dumps * x_integration)
    case.read_addresses = [0x00, 0x01, 0x03] + channel_reads(KA_BASE) + channel_reads(X_BASE)
    case.read_addresses += [RECORDS_BASE, RECORDS_BASE + 8]
    expect_code_phase(case, 0, ka_dumps, ka_tone, ka_integration)
    return case


def model_range(range_correlators):
    case = Case("model_range")
    ka_integration = 256
    ka_dumps = lock_dump(8, range_correlators) + 5
    ka_tone = Tone(frequency=frequency_word(INTERMEDIATE + 61_750), phase=0.02, amplitude=1100.0, modulation=0.9,
                   chip_rate=chip_word("0.4993"), code_start=517_238, noise=280, seed=21)
    x_integration = 320
    x_dumps = lock_dump(6, range_correlators) + 3
    x_tone = Tone(frequency=frequency_word(INTERMEDIATE + 16_400), phase=0.01, amplitude=1000.0, modulation=0.8,
                  chip_rate=chip_word("0.4988"), code_start=91_004, noise=260, seed=22)

    case.write_channel(KA_BASE, [
        (ch.CARRIER_BASE, ka_tone.frequency),
        (ch.INTEGRATION, ka_integration),
        (ch.CARRIER_THRESHOLD, 100 * ka_integration),
        (ch.CHIP_RATE, ka_tone.chip_rate),
        (ch.RANGE_INTERVAL, 7),
        (ch.RANGE_THRESHOLD, 10_000),
    ])
    case.write_channel(X_BASE, [
        (ch.CARRIER_BASE, x_tone.frequency),
        (ch.INTEGRATION, x_integration),
        (ch.CARRIER_THRESHOLD, 100 * x_integration),
        (ch.CHIP_RATE, x_tone.chip_rate),
        (ch.RANGE_INTERVAL, 5),
        (ch.RANGE_THRESHOLD, 10_000),
    ])
    case.write_channel(KA_BASE, [(ch.CONTROL, ch.ENABLE)])
    case.write_channel(X_BASE, [(ch.CONTROL, ch.ENABLE)])

    case.ka_samples = synthesize(ka_tone, ka_dumps * ka_integration)
    case.x_samples = synthesize(x_tone, x_dumps * x_integration)
    case.read_addresses = [0x01] + channel_reads(KA_BASE) + channel_reads(X_BASE)
    expect_code_phase(case, 0, ka_dumps, ka_tone, ka_integration)
    expect_code_phase(case, 1, x_dumps, x_tone, x_integration)
    return case


def model_r1(range_correlators):
    """The longest run, chosen so that the last two filter updates both apply the range and the Doppler residual."""
    for extra in range(6, 10):
        case = r1_case(range_correlators, extra, history_address=1)
        _, _, _, _, schedule = simulate(case, range_correlators)
        kinds = [kinds for _, kinds in schedule.updates]
        if kinds[-2:] == [[0, 1], [0, 1]]:
            break
    else:
        raise RuntimeError("model_r1: no run length ends on two updates with both Ka residuals")

    # the history window shows the last update but one, the state window the last
    history_update = len(kinds) - 1
    case = r1_case(range_correlators, extra, history_address=8 * (history_update - 1) + 1)
    case.updates = kinds
    return case


def r1_case(range_correlators, extra, history_address):
    case = Case("model_r1")
    integration = 640
    locked = lock_dump(3, range_correlators)
    dumps = locked + extra
    chip_rate = chip_word("0.4991")
    chips_per_interval = integration * chip_rate

    # code phase passes 1,009,469 three intervals after range lock
    code_start = (CODE_LENGTH - 1 - ((locked + 3) * chips_per_interval >> 32) + 37) % CODE_LENGTH
    tone = Tone(frequency=frequency_word(INTERMEDIATE + 44_125), phase=0.02, amplitude=1100.0, modulation=0.9,
                chip_rate=chip_rate, code_start=code_start, noise=250, seed=31)

    # prediction for the first dump, off by a few chips and far from the Doppler count
    true_range = ((code_start << 32) + chips_per_interval) % (CODE_LENGTH << 32)
    load_range = (true_range - fixed("2.718281828")) % (CODE_LENGTH << 32)
    range_rate = chips_per_interval + fixed("0.00123")
    range_accel = 3
    cycles_per_interval = integration * tone.frequency
    load_doppler = (cycles_per_interval - fixed("5123456.789")) & ch.MASK64
    doppler_rate = cycles_per_interval + fixed("0.0123")
    doppler_accel = (-7) & ch.MASK32

    case.write_channel(KA_BASE, [
        (ch.CARRIER_BASE, tone.frequency),
        (ch.INTEGRATION, integration),
        (ch.CARRIER_THRESHOLD, 100 * integration),
        (ch.CHIP_RATE, chip_rate),
        (ch.RANGE_INTERVAL, 2),
        (ch.RANGE_THRESHOLD, 10_000),
    ])
    case.write_bank(KA_BASE, 1, range_rate, range_accel, doppler_rate, doppler_accel)
    case.write_channel(KA_BASE, [
        (ch.LOAD_RANGE_LOW, load_range & ch.MASK32),
        (ch.LOAD_RANGE_HIGH, load_range >> 32),
        (ch.LOAD_DOPPLER_LOW, load_doppler & ch.MASK32),
        (ch.LOAD_DOPPLER_HIGH, load_doppler >> 32),
        (ch.COMMAND, ch.LOAD_PREDICTION),
    ])

    # the filter copies each residual into its own state, so that x[0] and x[1] show the residuals
    image = filter_words(
        x=["0"] * 6,
        covariance=identity(),
        transition=diagonal(["0"] * 6),
        noise=identity(),
        rows=[["1", "0", "0", "0", "0", "0"], ["0", "1", "0", "0", "0", "0"], ["0"] * 6, ["0"] * 6],
        variances=["0"] * 4,
        aid=["1", "-1", "0.5", "2"],
        switch=["1", "1"],
    )
    case.load_filter(image)
    case.registers.append((FILTER_BASE + nav.HISTORY_ADDR, history_address))
    case.registers.append((FILTER_BASE + nav.PRED_SELECT, 1))
    case.registers.append((FILTER_BASE + nav.CONTROL, nav.START | nav.KA_AID_ENABLE))
    case.registers.append((FILTER_BASE + nav.STATE_ADDR, 0))
    case.write_channel(KA_BASE, [(ch.CONTROL, ch.ENABLE)])

    case.ka_samples = synthesize(tone, dumps * integration)
    case.read_addresses = [FILTER_BASE + nav.STATE_DATA] * 6
    case.read_addresses += [FILTER_BASE + nav.HISTORY_DATA] * 7
    case.read_addresses += [FILTER_BASE + offset for offset in (nav.UPDATE_COUNT, nav.SKIPPED_DUMPS, nav.PRED_SELECT,
                                                                nav.KA_AID_WORD, nav.X_AID_WORD, nav.HISTORY_ADDR)]
    case.read_addresses += prediction_reads(KA_BASE)
    case.read_addresses += [KA_BASE + ch.RANGE_OFFSET, KA_BASE + ch.CODE_PHASE, KA_BASE + ch.CARRIER_CYCLES]
    expect_code_phase(case, 0, dumps, tone, integration)
    return case


def model_filter(range_correlators):
    case = Case("model_filter")
    integration = 2500
    dumps = 6
    tone = Tone(frequency=frequency_word(INTERMEDIATE + 28_600), phase=0.015, amplitude=1000.0, modulation=0.8,
                chip_rate=chip_word("0.25"), code_start=4_242, noise=300, seed=41)
    cycles_per_interval = integration * tone.frequency
    load_doppler = (cycles_per_interval - fixed("1.5")) & ch.MASK64
    doppler_rate = cycles_per_interval + fixed("0.37")

    case.write_channel(KA_BASE, [
        (ch.CARRIER_BASE, tone.frequency),
        (ch.CARRIER_GAIN, 0x00001F1F),
        (ch.INTEGRATION, integration),
        (ch.CARRIER_THRESHOLD, 100 * integration),
        (ch.CHIP_RATE, tone.chip_rate),
        (ch.RANGE_INTERVAL, 15),
        (ch.RANGE_THRESHOLD, 0x7FFFFFFF),
    ])
    case.write_bank(KA_BASE, 1, 0, 0, doppler_rate, (-3) & ch.MASK32)
    case.write_channel(KA_BASE, [
        (ch.LOAD_DOPPLER_LOW, load_doppler & ch.MASK32),
        (ch.LOAD_DOPPLER_HIGH, load_doppler >> 32),
        (ch.COMMAND, ch.LOAD_PREDICTION),
    ])

    transition = identity()
    transition[0][1] = "1"
    transition[0][2] = "0.5"
    transition[1][2] = "1"
    transition[3][4] = "1"
    transition[5][5] = "0.999"
    covariance = diagonal(["4", "0.25", "0.01", "1", "0.04", "0.5"])
    covariance[0][1] = covariance[1][0] = "0.1"
    image = filter_words(
        x=["0.5", "0.01", "0", "0.25", "-0.002", "1.75"],
        covariance=covariance,
        transition=transition,
        noise=diagonal(["0.0001", "0.00001", "0.000001", "0.001", "0.00001", "0.000001"]),
        rows=[["1", "0", "0", "0", "0", "1"], ["0", "1", "0", "0", "0.5", "0"],
              ["1", "0", "0", "0", "0", "0.3"], ["0", "0.25", "0", "0", "0.5", "0"]],
        variances=["0.01", "0.05", "0.01", "0.05"],
        aid=["0", "1717.987", "-1000000000000", "0"],
        switch=["1", "1000000"],
    )
    case.load_filter(image)
    case.registers.append((FILTER_BASE + nav.HISTORY_ADDR, 8 * 4 + 1))
    case.registers.append((FILTER_BASE + nav.PRED_SELECT, 1))
    case.registers.append((FILTER_BASE + nav.CONTROL, nav.START | nav.KA_AID_ENABLE | nav.X_AID_ENABLE))
    case.registers.append((FILTER_BASE + nav.STATE_ADDR, 0))
    case.write_channel(KA_BASE, [(ch.CONTROL, ch.ENABLE | ch.AID_ENABLE | ch.CARRIER_LOOP)])

    case.ka_samples = synthesize(tone, dumps * integration)
    case.read_addresses = [FILTER_BASE + nav.STATE_DATA] * 0x2C
    case.read_addresses += [FILTER_BASE + nav.HISTORY_DATA] * 7
    case.read_addresses += [FILTER_BASE + offset for offset in (nav.CONTROL, nav.UPDATE_COUNT, nav.SKIPPED_DUMPS,
                                                                nav.PRED_SELECT, nav.STATE_ADDR, nav.KA_AID_WORD,
                                                                nav.X_AID_WORD)]
    case.read_addresses += prediction_reads(KA_BASE)
    case.read_addresses += [KA_BASE + ch.CONTROL, KA_BASE + ch.CARRIER_WORD]
    case.updates = [[], [], [], [1], [1], []]
    return case


CASES = {
    "model_channels": model_channels,
    "model_range": model_range,
    "model_r1": model_r1,
    "model_filter": model_filter,
}


def build(name, range_correlators=77):
    case = CASES[name](range_correlators)
    block, ka_records, x_records, reads, schedule = simulate(case, range_correlators)

    # the records must not depend on where the loop words land between samples
    _, ka_later, x_later, reads_later, _ = simulate(case, range_correlators, delivery_lag=7)
    if (ka_later, x_later, reads_later) != (ka_records, x_records, reads):
        raise RuntimeError("%s depends on the loop delivery point" % name)

    for band, dump, code_phase in case.checks:
        records = ka_records if band == 0 else x_records
        if records[dump - 1][0] >> 12 != code_phase or not records[dump - 1][0] & 0x20:
            raise RuntimeError("%s: band %d did not acquire the code at dump %d" % (name, band, dump))
    if case.updates is not None and [kinds for _, kinds in schedule.updates] != case.updates:
        raise RuntimeError("%s: filter updates applied %s" % (name, schedule.updates))
    return case, ka_records, x_records, reads, schedule


def write_case(folder, case, ka_records, x_records, reads):
    folder.mkdir(parents=True, exist_ok=True)
    write_registers(folder / "registers.hex", case.registers)
    write_samples(folder / "ka_samples.hex", case.ka_samples)
    write_samples(folder / "x_samples.hex", case.x_samples)
    write_records(folder / "ka_records.hex", ka_records)
    write_records(folder / "x_records.hex", x_records)
    write_reads(folder / "reads.hex", reads)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the reference model.")
    parser.add_argument("--output", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--range-correlators", type=int, default=42)
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    for name in arguments.names:
        case, ka_records, x_records, reads, schedule = build(name, arguments.range_correlators)
        write_case(Path(arguments.output) / name, case, ka_records, x_records, reads)
        updates = "" if schedule is None else ", %d filter updates" % len(schedule.updates)
        print("%s: %d Ka and %d X samples, %d and %d records, %d reads%s" % (
            name, len(case.ka_samples), len(case.x_samples), len(ka_records), len(x_records), len(reads), updates))


if __name__ == "__main__":
    main()
