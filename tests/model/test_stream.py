import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.arithmetic import coefficient_word  # noqa: E402
from model.feedline import ScheduleError  # noqa: E402
from model.package import latency  # noqa: E402
from model.top import Top, config_packet, schedule_entry  # noqa: E402


def beat(feedline, i=0, q=0, enable=0, profile=0, sync=False):
    data = (i & 0xFFFF) | ((q & 0xFFFF) << 16) | (profile << 64) | (enable << 78)
    return schedule_entry(1, (8 if sync else 0) | (feedline << 1), data)


def new_top(delay=0, fraction=0, sections=2):
    top = Top(sections)
    for f in range(4):
        top.configure(config_packet(f, 0, coefficient_word(2048, 0, delay, fraction)))
        top.configure(config_packet(f, 1, coefficient_word(2048, 0, 0, 0)))
    return top


def lane0(word, feedline=0):
    value = (word >> (32 * feedline)) & 0xFFFF
    return value - 0x10000 if value >> 15 else value


def test_latency_and_phase_sync():
    for sections in (1, 2, 3):
        top = new_top(sections=sections)
        words = [top.step(beat(0, 20000, 0, 1, sync=True))]
        words += [top.step() for _ in range(40)]
        first = next(k for k, word in enumerate(words) if word)
        assert first == latency(sections)
        # FTW 0 and phase 0: cosine is 2047.
        expected = (((20000 * 2047) >> 11) * 2047) >> 11
        assert lane0(words[first]) == expected


def test_delay_in_frames():
    top = new_top(delay=3)
    words = [top.step(beat(0, 20000, 0, 1, sync=True))]
    for _ in range(60):
        words.append(top.step(beat(0) if top.can_accept(0, top.edge) else 0))
    first = next(k for k, word in enumerate(words) if word)
    assert first == latency(2) + 3 * 4


def test_stall_is_refused():
    top = new_top()
    top.step(beat(0))
    try:
        top.step(beat(0))
    except ScheduleError:
        return
    raise AssertionError("a beat 1 cycle after the last frame was accepted")


def test_underrun_frames():
    top = new_top()
    top.step(beat(0, 1000, 0, 1))
    for _ in range(30):
        top.step()
    starts = [edge for edge, is_beat, *_ in top.feedlines[0].frame_log if not is_beat]
    assert starts == [8, 12, 16, 20, 24, 28]
    # A beat presented where an underrun frame would start wins that edge.
    top.step()
    top.step(beat(0))
    assert top.feedlines[0].underruns == 6
    assert top.feedlines[0].frame_log[-1][:2] == (32, True)


def test_underrun_keeps_profile():
    top = new_top()
    top.configure(config_packet(0, 10, coefficient_word(2048, 0, 2, 0)))
    top.step(beat(0, 5000, 0, 1, profile=5, sync=True))
    for _ in range(40):
        top.step()
    log = top.feedlines[0].frame_log
    assert all(profile == (5, 0) for _, _, profile, _ in log)
    # The beat's sample is read by the second underrun frame (D = 2).
    envelopes = [envelope[0] for *_, envelope in log]
    assert envelopes[:4] == [(0, 0), (0, 0), ((5000 * 2047) >> 11, 0), (0, 0)]
