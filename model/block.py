import copy
from dataclasses import dataclass, field

from model import channel as ch
from model import filter as nav
from model.channel import Channel, lane_capture, pin_halves
from model.filter import NavFilter, Measurements

KA_BASE = 0x10
X_BASE = 0x40
RECORDS_BASE = 0x70
FILTER_BASE = 0x80

ID = 0x00
CONFIG = 0x01
SCRATCH = 0x03
IDENTIFIER = 0x434E4156

# core cycles per lane sample with the lanes at 60 MHz and the core at 75 MHz
CYCLES_PER_SAMPLE = 1.25
DUMP_DELAY = 4
RESIDUAL_DELAY = 9
LOCK_DELAY = 2
STARVED_CYCLES = 64
MARGIN = 16


class TimingError(Exception):
    pass


@dataclass
class Schedule:
    updates: list = field(default_factory=list)
    skipped: int = 0
    aid_changes: list = field(default_factory=list)


class Block:
    """The register map and the dataflow between the two channels and the filter."""

    def __init__(self, range_correlators=77, delivery_lag=6):
        self.range_correlators = range_correlators
        self.ka = Channel(band=0, range_correlators=range_correlators, delivery_lag=delivery_lag)
        self.x = Channel(band=1, range_correlators=range_correlators, delivery_lag=delivery_lag)
        self.filter = NavFilter()
        self.scratch = 0
        self.records_written = [0, 0]

    def channel_at(self, address):
        if KA_BASE <= address < KA_BASE + 0x30:
            return self.ka, address - KA_BASE
        if X_BASE <= address < X_BASE + 0x30:
            return self.x, address - X_BASE
        return None, None

    def write(self, address, data):
        channel, offset = self.channel_at(address)
        if channel is not None:
            channel.write(offset, data)
        elif address == SCRATCH:
            self.scratch = data
        elif FILTER_BASE <= address < FILTER_BASE + 0x20:
            offset = address - FILTER_BASE
            self.filter.write(offset, data)
            if offset == nav.PRED_SELECT:
                bank = data & 1
                ka_steps = self.ka.switch_prediction(bank)
                self.x.switch_prediction(bank)
                self.filter.switch(*ka_steps)

    def read(self, address):
        channel, offset = self.channel_at(address)
        if channel is not None:
            return channel.read(offset)
        if address == ID:
            return IDENTIFIER
        if address == CONFIG:
            return (512 << 16) | (16 << 8) | self.range_correlators
        if address == SCRATCH:
            return self.scratch
        if address in (RECORDS_BASE, RECORDS_BASE + 8):
            band = 0 if address == RECORDS_BASE else 1
            return self.records_written[band] % 512
        if FILTER_BASE <= address < FILTER_BASE + 0x20:
            return self.filter.read(address - FILTER_BASE)
        raise ValueError("address %02X is not modelled for reads" % address)

    def run(self, ka_samples, x_samples):
        ka_samples = lane_capture([pin_halves(sample) for sample in ka_samples])
        x_samples = lane_capture([pin_halves(sample) for sample in x_samples])

        # the Ka loop takes the aid of the filter, which takes the residuals of the Ka channel, so the run is
        # repeated with the aid timeline of the previous run until the timeline no longer changes
        start = copy.deepcopy((self.ka, self.x, self.filter))
        aid_changes = []
        for _ in range(4):
            self.ka, self.x, self.filter = copy.deepcopy(start)
            self.ka.aid_inputs = self.aid_view(aid_changes, 0)
            self.x.aid_inputs = self.aid_view(aid_changes, 1)
            ka_records = [(d.word2, d.word1) for d in map(self.ka.process, ka_samples) if d is not None]
            x_records = [(d.word2, d.word1) for d in map(self.x.process, x_samples) if d is not None]
            self.records_written = [len(ka_records), len(x_records)]
            if not self.filter.control & nav.START:
                return ka_records, x_records, None
            schedule = self.run_filter(len(ka_samples), len(x_samples))
            if schedule.aid_changes == aid_changes:
                return ka_records, x_records, schedule
            aid_changes = schedule.aid_changes
        raise TimingError("the aid timeline does not settle")

    def aid_view(self, aid_changes, band):
        """aid_active and aid_word of one band as its carrier loop sees them at each of its dumps."""
        enable = nav.KA_AID_ENABLE if band == 0 else nav.X_AID_ENABLE
        channel = self.ka if band == 0 else self.x

        def inputs(index):
            dump_time = self.dump_time(channel, index)
            active = False
            word = 0
            for change_time, words in aid_changes:
                if abs(change_time - dump_time) < MARGIN:
                    raise TimingError("aid change within %d cycles of a dump" % MARGIN)
                if change_time < dump_time:
                    active = bool(self.filter.control & enable)
                    word = words[band]
            return active, word

        return inputs

    @staticmethod
    def dump_time(channel, index):
        return CYCLES_PER_SAMPLE * ((index + 1) * channel.integration_length() - 1) + DUMP_DELAY

    def run_filter(self, ka_count, x_count):
        """Replay the filter updates on the Ka dumps at nominal clock rates."""
        if x_count and self.x.register(ch.CONTROL) & ch.ENABLE:
            raise TimingError("the filter schedule is modelled with the X channel idle")
        dumps = self.ka.dumps
        dump_times = [self.dump_time(self.ka, index) for index in range(len(dumps))]
        break_time = CYCLES_PER_SAMPLE * (ka_count - 1) + STARVED_CYCLES

        def require_margin(a, b, what):
            if abs(a - b) < MARGIN:
                raise TimingError("%s within %d cycles (%.1f, %.1f)" % (what, MARGIN, a, b))

        schedule = Schedule()
        busy_until = None
        previous_selection = None
        for index, dump_time in enumerate(dump_times):
            if busy_until is not None:
                require_margin(dump_time, busy_until, "dump and end of update")
                if dump_time < busy_until:
                    schedule.skipped += 1
                    continue

            selection = dump_time + nav.SELECTION_CYCLE
            inputs = Measurements()
            delivered = False
            for other, other_time in enumerate(dump_times):
                require_margin(other_time + RESIDUAL_DELAY, selection, "residual and selection")
                require_margin(other_time + LOCK_DELAY, selection, "lock flags and selection")
                if other_time + RESIDUAL_DELAY < selection:
                    latest = dumps[other]
                    if previous_selection is None or other_time + RESIDUAL_DELAY > previous_selection:
                        delivered = True
            require_margin(break_time, selection, "break and selection")
            inputs.ka_delivered = delivered
            inputs.ka_range_residual = latest.range_residual
            inputs.ka_doppler_residual = latest.doppler_residual
            inputs.ka_predicted_doppler_rate = latest.predicted_doppler_rate
            if selection < break_time:
                inputs.ka_carrier_lock = latest.carrier_lock
                inputs.ka_range_lock = latest.range_lock

            kinds = self.filter.update(inputs)
            schedule.updates.append((index, kinds))
            busy_until = dump_time + nav.first_free_cycle(len(kinds))
            previous_selection = selection
            schedule.aid_changes.append((busy_until, (self.filter.ka_aid_word, self.filter.x_aid_word)))

        self.filter.skipped_dumps = schedule.skipped
        return schedule
