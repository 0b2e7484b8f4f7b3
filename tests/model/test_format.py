import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.arithmetic import coefficient_word, offset_binary  # noqa: E402
from model.feedline import ADDRESS_DAC_FORMAT, FORMAT_CYCLES  # noqa: E402
from model.top import Top, config_packet, schedule_entry  # noqa: E402

QUIET = 0x80008000


def beat(feedline, i=0, q=0, enable=0, sync=False):
    data = (i & 0xFFFF) | ((q & 0xFFFF) << 16) | (enable << 78)
    return schedule_entry(1, (8 if sync else 0) | (feedline << 1), data)


def write_entry(feedline, value):
    return schedule_entry(1, 1, config_packet(feedline, ADDRESS_DAC_FORMAT, value))


def new_top(formats=(0, 0, 0, 0)):
    top = Top(1)
    for f in range(4):
        top.configure(config_packet(f, 0, coefficient_word(2048, 0, 0, 0)))
        top.configure(config_packet(f, 1, coefficient_word(2048, 0, 0, 0)))
        top.configure(config_packet(f, 0x100, 0x0C000000 + 0x01000000 * f))
        top.configure(config_packet(f, ADDRESS_DAC_FORMAT, formats[f]))
    return top


def lines(word):
    return [(word >> (32 * f)) & 0xFFFFFFFF for f in range(4)]


def tones(top, frames=20):
    words = []
    for k in range(4 * frames):
        f = k % 4
        words.append(top.step(beat(f, 12000 - 500 * k, 3000, 1, sync=k < 4)))
    words += [top.step() for _ in range(40)]
    return words


def test_offset_binary_samples():
    for sample in (-32768, -12345, -1, 0, 1, 12345, 32767):
        word = offset_binary((sample & 0xFFFF) | ((sample & 0xFFFF) << 16))
        assert word & 0xFFFF == sample + 32768
        assert word >> 16 == sample + 32768
    assert offset_binary(0) == QUIET
    assert offset_binary(offset_binary(0x12345678)) == 0x12345678


def test_quiet_words_of_each_format():
    assert lines(new_top().step()) == [0, 0, 0, 0]
    top = new_top((1, 0, 0xFFFFFFFF, 0xFFFFFFFE))
    assert lines(top.step()) == [QUIET, 0, QUIET, 0]


def test_tones_in_both_formats():
    plain = tones(new_top())
    mixed = tones(new_top((0, 1, 0, 1)))
    assert any(lines(word)[1] for word in plain)
    for word, other in zip(plain, mixed):
        expected = [w ^ (QUIET if f % 2 else 0) for f, w in enumerate(lines(word))]
        assert lines(other) == expected


def test_write_during_the_schedule():
    top = new_top()
    words = [top.step() for _ in range(6)]
    written = top.edge
    words.append(top.step(write_entry(2, 1)))
    words += [top.step() for _ in range(9)]
    back = top.edge
    words.append(top.step(write_entry(2, 0)))
    words += [top.step() for _ in range(9)]
    for edge, word in enumerate(words):
        offset_binary = written + FORMAT_CYCLES <= edge < back + FORMAT_CYCLES
        assert lines(word) == [0, 0, QUIET if offset_binary else 0, 0], edge
