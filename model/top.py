from .feedline import Feedline, ScheduleError
from .package import iir_sections, latency

FEEDLINES = 4
TARGET_TOP = 4
ADDRESS_UNDERRUN0 = 0x01
FRAME_CYCLES = 4
UNDERRUN_AFTER_BEAT = 8
UNDERRUN_AFTER_UNDERRUN = 4
UNDERRUN_WAIT = 4
CONFIG_SPACING = 4


def config_packet(target, address, data, opcode=1, tag=0):
    return (opcode & 3) | (target << 4) | (address << 8) | ((data & 0xFFFFFFFF) << 24) | (tag << 56)


def schedule_entry(valid, user, data):
    return (valid << 84) | (user << 80) | data


class Top:
    """Frame scheduling of the top and the four feedlines, one call per clock edge."""

    def __init__(self, sections=None, config_latency=1):
        self.sections = iir_sections() if sections is None else sections
        self.latency = latency(self.sections)
        self.feedlines = [Feedline(self.sections, self.latency, config_latency) for _ in range(FEEDLINES)]
        # The warm-up round started feedline f's last frame at t0 - 4 + f.
        self.last_start = [f - FRAME_CYCLES for f in range(FEEDLINES)]
        self.last_was_beat = [True] * FEEDLINES
        self.last_config = None
        self.edge = 0

    def configure(self, packet, edge=None):
        opcode = packet & 3
        target = (packet >> 4) & 0xF
        address = (packet >> 8) & 0xFFFF
        data = (packet >> 24) & 0xFFFFFFFF
        if opcode != 1:
            return
        if target < FEEDLINES and address < 0x400:
            self.feedlines[target].write(address, data, edge)
        elif target == TARGET_TOP and ADDRESS_UNDERRUN0 <= address < ADDRESS_UNDERRUN0 + FEEDLINES:
            if edge is not None:
                raise ScheduleError("underrun counter clear during the schedule is not modelled")
            self.feedlines[address - ADDRESS_UNDERRUN0].underruns = 0

    def can_accept(self, feedline, edge):
        return edge - self.last_start[feedline] >= FRAME_CYCLES

    def step(self, entry=0):
        """Advance one edge with schedule entry (85 bits, 0 = idle); return the DAC word."""
        edge = self.edge
        beats = [None] * FEEDLINES
        shown = None
        if (entry >> 84) & 1:
            user = (entry >> 80) & 0xF
            data = entry & ((1 << 80) - 1)
            if user & 1:
                if self.last_config is not None and edge - self.last_config < CONFIG_SPACING:
                    raise ScheduleError(f"configuration packets closer than {CONFIG_SPACING} cycles at edge {edge}")
                self.last_config = edge
                self.configure(data, edge)
            else:
                feedline = (user >> 1) & 3
                shown = feedline
                if not self.can_accept(feedline, edge):
                    raise ScheduleError(f"beat for feedline {feedline} would stall at edge {edge}")
                beats[feedline] = (data, bool(user & 8))

        for f, line in enumerate(self.feedlines):
            waited = edge - self.last_start[f]
            limit = UNDERRUN_AFTER_BEAT if self.last_was_beat[f] else UNDERRUN_AFTER_UNDERRUN
            if beats[f] is not None:
                line.start_frame(edge, beats[f][0], beats[f][1])
                self.last_start[f] = edge
                self.last_was_beat[f] = True
            elif waited >= limit and (waited >= limit + UNDERRUN_WAIT or shown is None):
                # A due underrun frame waits up to 4 cycles while another
                # feedline's beat is on the stream.
                line.start_frame(edge)
                self.last_start[f] = edge
                self.last_was_beat[f] = False

        word = 0
        for f, line in enumerate(self.feedlines):
            word |= line.dac_word(edge) << (32 * f)
        self.edge += 1
        return word

    def quiet(self):
        return all(line.quiet() for line in self.feedlines)
