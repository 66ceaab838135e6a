import struct

import pytest

from wrasse import host


def taps(*spans):
    """Pass map with taps first to last passing for each (first, last)."""
    return sum(((1 << (last - first + 1)) - 1) << first for first, last in spans)


def placement(first, last, centre, outcome, one_transition=False):
    return first | last << 8 | centre << 16 | outcome << 24 | int(one_transition) << 28


def result_words(pass_map, first, last, centre, outcome, one_transition=False):
    return [pass_map >> (32 * i) & 0xFFFFFFFF for i in range(4)] + [
        placement(first, last, centre, outcome, one_transition)]


def request_fields(frame):
    data = frame[42:-4]
    magic, sequence, opcode, count, _, address = struct.unpack("!HHBBHI", data[:12])
    words = [struct.unpack("!I", data[12 + 4 * n:16 + 4 * n])[0]
             for n in range(count if opcode == host.OP_WRITE else 0)]
    return sequence, opcode, count, address, words


def test_scan_request_layout():
    assert request_fields(host.scan_request(5, "a")) == (5, host.OP_WRITE, 1, 0x300005, [0x1001])
    assert request_fields(host.scan_request(6, "b", groups=2)) == (6, host.OP_WRITE, 1, 0x400005,
                                                                   [0x0201])
    assert request_fields(host.scan_request(7, "b", groups=18, start=False))[4] == [0x1200]
    with pytest.raises(ValueError):
        host.scan_control(32)
    with pytest.raises(ValueError):
        host.scan_request(8, "c")


def test_scan_reads_layout():
    assert request_fields(host.scan_status_read(1, "a")) == (1, host.OP_READ, 2, 0x300005, [])
    assert request_fields(host.delay_read(2, "b")) == (2, host.OP_READ, 4, 0x400001, [])
    assert request_fields(host.result_read(3, "a", 0))[2:4] == (5, 0x300020)
    assert request_fields(host.result_read(4, "b", 3))[2:4] == (5, 0x400038)
    assert request_fields(host.delay_write(5, "a", 2, 90))[3:] == (0x300003, [90])
    with pytest.raises(ValueError):
        host.result_address("a", 4)
    with pytest.raises(ValueError):
        host.delay_write(6, "a", 0, 128)


def test_groups_and_scan_time():
    assert [host.effective_groups(g) for g in (0, 1, 2, 16, 18, 19, 31)] == [2, 2, 2, 16, 18, 18, 18]
    assert host.scan_cycles(16) == 24056
    assert host.scan_cycles(18) == 26104
    assert host.scan_cycles(16) / 120.0 == pytest.approx(200.5, abs=0.05)
    assert 8 * 127 + 2 * 128 * (20 + 4 * 18) == 24568


def test_status_and_control_decode():
    status = host.decode_scan_status(0x0003_00A2)
    assert status == host.ScanStatus(running=False, done=True, disturbed=False, abandoned=False,
                                     failed_pairs=(1, 3), scans_done=3)
    assert host.decode_scan_status(0x0000_000D).abandoned
    assert host.decode_scan_control(0x1001) == (16, True)


def test_delay_decode():
    assert host.decode_delay(0x0050_0050) == host.Delay(80, False, 80)
    assert host.decode_delay(0x0050_0115) == host.Delay(21, True, 80)


def test_pair_decode_round_trip():
    pass_map = taps((5, 78), (88, 127))
    pair = host.decode_pair(result_words(pass_map, 5, 78, 41, host.ACCEPTED))
    assert pair.pass_map == pass_map and (pair.first, pair.last, pair.centre) == (5, 78, 41)
    assert pair.passes(5) and not pair.passes(4) and pair.passes(127)
    assert pair.outcome == host.ACCEPTED and not pair.one_transition
    pair = host.decode_pair(result_words(taps((0, 55), (65, 127)), 56, 64, 102, host.ACCEPTED,
                                         True))
    assert pair.one_transition and pair.centre == 102


@pytest.mark.parametrize("decoder, word", [
    (host.decode_scan_status, 0x0000_0102),       # a done bit moved to bit 8
    (host.decode_scan_control, 0x0001_1001),      # G shifted by 8 more bits
    (host.decode_delay, 0x0000_0080),             # applied tap in 7:1
    (host.decode_delay, 0x0050_0015),             # target differs without bit 8
])
def test_wrong_layout_is_refused(decoder, word):
    with pytest.raises(host.ResponseError):
        decoder(word)


def test_wrong_placement_layout_is_refused():
    words = result_words(taps((5, 78)), 5, 78, 41, host.ACCEPTED)
    words[4] = 5 | 78 << 8 | 41 << 16 | host.NARROW_MARGIN << 26     # outcome in 27:26
    with pytest.raises(host.ResponseError):
        host.decode_pair(words)
    with pytest.raises(host.ResponseError):
        host.decode_pair(words[:4])


def test_centre_bounded():
    pair = host.choose_centre(taps((5, 78), (88, 127)))
    assert (pair.first, pair.last, pair.centre, pair.outcome) == (5, 78, 41, host.ACCEPTED)
    # the widest bounded run wins, the lowest of equal width
    pair = host.choose_centre(taps((3, 20), (30, 60), (70, 100)))
    assert (pair.first, pair.last, pair.centre) == (30, 60, 45)
    pair = host.choose_centre(taps((0, 2), (10, 30), (40, 60), (127, 127)))
    assert (pair.first, pair.last) == (10, 30)


def test_centre_margin():
    assert host.choose_centre(taps((10, 24))).outcome == host.ACCEPTED
    narrow = host.choose_centre(taps((10, 23)))
    assert narrow.outcome == host.NARROW_MARGIN and narrow.centre == 16


def test_centre_one_transition():
    pair = host.choose_centre(taps((0, 55), (65, 127)))
    assert (pair.first, pair.last, pair.centre) == (56, 64, 102)
    assert pair.one_transition and pair.outcome == host.ACCEPTED
    pair = host.choose_centre(taps((0, 75), (85, 127)))
    assert pair.centre == 80 - 42


def test_centre_one_transition_rounds_away():
    assert host.choose_centre(taps((0, 74), (85, 127))).centre == 80 - 42
    assert host.choose_centre(taps((0, 40), (51, 127))).centre == 45 + 42


def test_centre_without_transition():
    assert host.choose_centre(0).outcome == host.NO_PASSING_TAP
    assert host.choose_centre(taps((0, 127))).outcome == host.NO_TRANSITION
    assert host.choose_centre(taps((0, 60))).outcome == host.NO_TRANSITION
    assert host.choose_centre(taps((70, 127))).outcome == host.NO_TRANSITION


def test_scan_problems():
    maps = [taps((5, 78), (88, 127)), taps((0, 55), (65, 127)), taps((10, 23)), 0]
    words = [result_words(maps[0], 5, 78, 41, host.ACCEPTED),
             result_words(maps[1], 56, 64, 102, host.ACCEPTED, True),
             result_words(maps[2], 10, 23, 16, host.NARROW_MARGIN),
             result_words(0, 0, 0, 0, host.NO_PASSING_TAP)]
    scan = host.decode_scan(0x0001_00C2, words)
    assert scan.status.failed_pairs == (2, 3)
    assert host.scan_problems(scan) == []

    words[0][4] = placement(5, 78, 42, host.ACCEPTED)
    problems = host.scan_problems(host.decode_scan(0x0001_00C2, words))
    assert problems == ["pair 0: centre 42, the rule gives 41"]
    problems = host.scan_problems(host.decode_scan(0x0001_0042, words))
    assert len(problems) == 2 and "status bit 7" in problems[1]
