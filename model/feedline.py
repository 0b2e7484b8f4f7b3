from .arithmetic import (MASK32, coefficient_fields, complex_gain, interpolate,
                         mix, offset_binary, sat16, signed, IirSection)

ADDRESS_FTW0 = 0x100
ADDRESS_FTW1 = 0x101
ADDRESS_IIR_BASE = 0x110
ADDRESS_IIR_ENABLE = 0x130
ADDRESS_IIR_COMMIT = 0x131
ADDRESS_DAC_FORMAT = 0x132

# From the edge that accepts a write to dac_format on the stream, with the
# configuration queue empty, to the first DAC word in the new format.
FORMAT_CYCLES = 4


class ScheduleError(Exception):
    pass


def beat_fields(data):
    return {
        "envelope": [
            (signed(data, 16), signed(data >> 16, 16)),
            (signed(data >> 32, 16), signed(data >> 48, 16)),
        ],
        "profile": [(data >> 64) & 0x7F, (data >> 71) & 0x7F],
        "enable": [(data >> 78) & 1, (data >> 79) & 1],
    }


class Feedline:
    def __init__(self, sections, latency, config_latency=1):
        self.sections = sections
        self.latency = latency
        self.config_latency = config_latency
        self.coefficients = [None] * 256
        self.ftw = [0, 0]
        self.shadow = [[0] * 5 for _ in range(sections)]
        self.shadow_enable = 0
        self.active = [[0] * 5 for _ in range(sections)]
        self.active_enable = 0
        self.iir = [IirSection() for _ in range(sections)]
        self.commit_edge = None
        self.dac_format = 0
        self.format_changes = []

        self.history = [[], []]
        self.previous_read = [(0, 0), (0, 0)]
        self.profile = [0, 0]
        self.frames = 0
        self.underruns = 0
        self.frame_log = []

        self.envelope = [(0, 0), (0, 0)]
        self.phase = [0, 0]
        self.events = {}

    # REGISTERS

    def write(self, address, data, edge=None):
        """Configuration write; edge None means before the schedule."""
        data &= MASK32
        if address < 0x100:
            self._static(edge, address)
            self.coefficients[address] = data
        elif address in (ADDRESS_FTW0, ADDRESS_FTW1):
            self._static(edge, address)
            self.ftw[address - ADDRESS_FTW0] = data
        elif ADDRESS_IIR_BASE <= address < ADDRESS_IIR_BASE + 8 * self.sections:
            section, k = divmod(address - ADDRESS_IIR_BASE, 8)
            if k < 5:
                self.shadow[section][k] = signed(data, 16)
        elif address == ADDRESS_IIR_ENABLE:
            self.shadow_enable = data & ((1 << self.sections) - 1)
        elif address == ADDRESS_IIR_COMMIT:
            if edge is None:
                self._apply(self.shadow, self.shadow_enable)
            else:
                self.commit_edge = edge + self.config_latency
        elif address == ADDRESS_DAC_FORMAT:
            if edge is None:
                self.dac_format = data & 1
            else:
                self.format_changes.append((edge + FORMAT_CYCLES, data & 1))

    def _static(self, edge, address):
        if edge is not None:
            raise ScheduleError(f"write to 0x{address:03x} during the schedule is not modelled cycle by cycle")

    def _apply(self, coefficients, enable):
        self.active = [list(s) for s in coefficients]
        self.active_enable = enable
        for s, section in enumerate(self.iir):
            section.coefficients = tuple(self.active[s])
            if not (self.active_enable >> s) & 1:
                section.clear()

    # FRAMES

    def start_frame(self, edge, beat=None, sync=False):
        if beat is None:
            envelope = [(0, 0), (0, 0)]
            enable = [0, 0]
            self.underruns += 1
        else:
            fields = beat_fields(beat)
            envelope = fields["envelope"]
            enable = fields["enable"]
            self.profile = fields["profile"]

        current = []
        for tone in range(2):
            address = 2 * self.profile[tone] + tone
            if self.coefficients[address] is None:
                raise ScheduleError(f"coefficient word 0x{address:02x} is read before it is written")
            word = coefficient_fields(self.coefficients[address])
            if enable[tone]:
                stored = complex_gain(*envelope[tone], word["gain"], word["phase"]) + (1,)
            else:
                stored = (0, 0, 0)
            self.history[tone].append(stored)

            index = self.frames - word["delay"]
            read = (0, 0)
            if index >= 0:
                i, q, enabled = self.history[tone][index]
                if enabled:
                    read = (i, q)
            current.append(interpolate(read, self.previous_read[tone], word["fraction"]))
            self.previous_read[tone] = read

        first_word = edge + self.latency
        event = self.events.setdefault(first_word, {})
        event["envelope"] = current
        if sync:
            event["sync"] = True
        if self.commit_edge is not None and edge >= self.commit_edge:
            event["commit"] = ([list(s) for s in self.shadow], self.shadow_enable)
            self.commit_edge = None

        self.frame_log.append((edge, beat is not None, tuple(self.profile), tuple(current)))
        self.frames += 1

    # DAC

    def dac_word(self, edge):
        while self.format_changes and self.format_changes[0][0] <= edge:
            self.dac_format = self.format_changes.pop(0)[1]
        event = self.events.pop(edge, {})
        if "envelope" in event:
            self.envelope = event["envelope"]
        if "sync" in event:
            self.phase = [0, 0]
        if "commit" in event:
            self._apply(*event["commit"])

        lanes = []
        for lane in range(2):
            total = 0
            for tone in range(2):
                total += mix(self.envelope[tone], self.phase[tone] + lane * self.ftw[tone])
            sample = sat16(total)
            for s, section in enumerate(self.iir):
                if (self.active_enable >> s) & 1:
                    sample = section.step(sample)
            lanes.append(sample)

        for tone in range(2):
            self.phase[tone] = (self.phase[tone] + 2 * self.ftw[tone]) & MASK32
        word = ((lanes[1] & 0xFFFF) << 16) | (lanes[0] & 0xFFFF)
        return offset_binary(word) if self.dac_format else word

    def quiet(self):
        """True when no enabled word can still be read and every state is zero."""
        zero = [(0, 0), (0, 0)]
        if self.envelope != zero or self.previous_read != zero:
            return False
        for event in self.events.values():
            if event.get("envelope", zero) != zero or "commit" in event:
                return False
        for tone in range(2):
            if any(word[2] for word in self.history[tone][-64:]):
                return False
        for section in self.iir:
            if section.x1 or any(section.u1_history) or section.u2_1 or any(section.y_history):
                return False
        return True
