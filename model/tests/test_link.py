import zlib

import numpy as np
import pytest

from wrasse import fixed, link


def random_half(rng, tones):
    values = rng.integers(-32767, 32768, size=(2, tones, link.LINK_ANTENNAS))
    return values[0], values[1]


def test_crc_check_value():
    assert link.crc32_bytes(b"123456789") == 0xCBF43926


def test_crc_word_order():
    words = [0x1234, 0xABCD, 0x0000, 0xFFFF, 0x8001]
    data = b"".join(w.to_bytes(2, "big") for w in words)
    assert link.crc32_words(words) == zlib.crc32(data)


@pytest.mark.parametrize("tones", [64, 768])
def test_symbol_frame_round_trip(tones):
    rng = np.random.default_rng(tones)
    s_re, s_im = random_half(rng, tones)
    frame = link.symbol_frame(37, 0xFFFE, s_re, s_im, count=70000, flags=link.FLAG_LS)
    assert len(frame) == link.symbol_frame_words(tones)
    if tones == 768:
        assert len(frame) == 24776

    parsed = link.parse_frames(frame)
    assert len(parsed) == 1
    result = parsed[0]
    assert result["crc_ok"] and not result["aborted"]
    assert (result["type"], result["flags"], result["user"]) == (link.TYPE_SYMBOL, 1, 37)
    assert (result["symbol"], result["count"]) == (0xFFFE, 0xFFFF)
    p_re, p_im = link.frame_samples(result)
    assert np.array_equal(p_re, s_re) and np.array_equal(p_im, s_im)


def test_basis_frame_round_trip():
    rng = np.random.default_rng(3)
    q_re = rng.integers(-fixed.MANTISSA_MAX, fixed.MANTISSA_MAX + 1, size=(16, 4))
    q_im = rng.integers(-fixed.MANTISSA_MAX, fixed.MANTISSA_MAX + 1, size=(16, 4))
    frame = link.basis_frame(63, 12, 5, q_re, q_im)
    assert len(frame) == link.BASIS_FRAME_WORDS == 140

    result = link.parse_frames(frame)[0]
    assert result["crc_ok"] and result["type"] == link.TYPE_BASIS
    assert (result["user"], result["symbol"], result["count"]) == (63, 12, 5)
    b_re, b_im = link.frame_basis(result)
    expect = np.vectorize(fixed.basis_word)
    assert np.array_equal(b_re, expect(q_re)) and np.array_equal(b_im, expect(q_im))
    assert np.abs(b_re).max() <= 32767


def test_stream_with_idle_abort_and_bad_crc():
    rng = np.random.default_rng(4)
    first = link.symbol_frame(1, 10, *random_half(rng, 64))
    second = link.symbol_frame(2, 11, *random_half(rng, 64))
    third = link.symbol_frame(3, 12, *random_half(rng, 64))
    third[700] ^= 0x0010
    stopped = link.abort(second, 600)
    words = link.idle(3) + first + link.idle(2) + stopped + link.idle(1) + third + link.idle(5)

    frames = link.parse_frames(words)
    assert [f["user"] for f in frames] == [1, 2, 3]
    assert [f["aborted"] for f in frames] == [False, True, False]
    assert [f["crc_ok"] for f in frames] == [True, False, False]
    assert stopped[-4:] == [link.ABT] * 4
    assert (len(stopped) - 1 - link.HEADER_WORDS - 4) % link.BLOCK_WORDS == 0


def test_parser_rejects_garbage():
    with pytest.raises(link.ParseError):
        link.parse_frames(link.idle(2) + [0x1234, 0, 0, 0])


# TRAILER
FULL_SCALE_ENERGY = 768 * 32 * 2 * 32767 ** 2


def trailer_frame(rng, tones, figures):
    return link.symbol_frame(9, 300, *random_half(rng, tones), count=12, trailer=figures)


def test_trailer_words_layout():
    words = link.trailer_words(0x3ABC_1234_5678, 0x0001_8000_FFFF)
    assert words == [0x3ABC, 0x1234, 0x5678, 0, 0x0001, 0x8000, 0xFFFF, 0]
    assert link.trailer_figures(words) == (0x3ABC_1234_5678, 0x0001_8000_FFFF)

    # full scale needs 46 bits, so R0 bits 15:14 stay clear
    words = link.trailer_words(FULL_SCALE_ENERGY, FULL_SCALE_ENERGY - 1)
    assert words[0] >> 14 == 0 and link.trailer_figures(words) == (FULL_SCALE_ENERGY,
                                                                  FULL_SCALE_ENERGY - 1)
    for bad in (-1, 1 << 48):
        with pytest.raises(ValueError):
            link.trailer_words(bad, 0)


@pytest.mark.parametrize("tones", [64, 768])
def test_trailer_frame_round_trip(tones):
    rng = np.random.default_rng(tones + 1)
    figures = (FULL_SCALE_ENERGY, 123_456_789)
    frame = trailer_frame(rng, tones, figures)
    assert len(frame) == link.symbol_frame_words(tones, trailer=True)
    assert len(frame) == {64: 2080, 768: 24784}[tones]
    assert frame[-11:-3] == link.trailer_words(*figures)

    for count in (None, tones):
        result = link.parse_frames(frame, trailer=True, tones=count)[0]
        assert result["crc_ok"] and not result["aborted"]
        assert result["trailer"] == figures
        assert result["trailer_words"] == link.trailer_words(*figures)
        assert len(result["payload"]) == tones * link.LINK_ANTENNAS * 2

    # the incoming format is unchanged and does not take a trailer
    assert len(link.symbol_frame(9, 300, *random_half(rng, tones))) == link.symbol_frame_words(tones)
    with pytest.raises(link.ParseError):
        link.parse_frames(frame)


def test_trailer_is_covered_by_crc():
    rng = np.random.default_rng(5)
    frame = trailer_frame(rng, 64, (5_000_000_000, 70_000))
    data = b"".join(w.to_bytes(2, "big") for w in frame[1:-3])
    assert (frame[-3] << 16) | frame[-2] == zlib.crc32(data)

    for index in (-11, -9, -5):
        broken = list(frame)
        broken[index] ^= 0x0001
        result = link.parse_frames(broken, trailer=True)[0]
        assert not result["crc_ok"] and not result["aborted"]


def test_trailer_abort_positions():
    rng = np.random.default_rng(6)
    tones = 64
    frame = trailer_frame(rng, tones, (FULL_SCALE_ENERGY, 99))
    block_start = 1 + link.HEADER_WORDS
    blocks_end = block_start + 4 * link.BLOCK_WORDS
    crc = blocks_end + link.TRAILER_WORDS
    assert frame[crc + 2] == link.EOF

    # a middle block: ABT in place of the next training group
    position = block_start + link.BLOCK_WORDS + 100
    stopped = link.abort(frame, position, trailer=True)
    assert stopped == frame[:position] + [0] * (link.BLOCK_WORDS - 100) + [link.ABT] * 4
    assert stopped == link.abort(frame, position)

    # the last block, right after it, and inside the trailer slot: ABT at C0
    for position in (blocks_end - 300, blocks_end - 1, blocks_end, blocks_end + 2,
                     blocks_end + 4, blocks_end + 6, crc):
        stopped = link.abort(frame, position, trailer=True)
        assert len(stopped) == crc + 4
        assert stopped[:position] == frame[:position]
        assert stopped[position:crc] == [0] * (crc - position)
        assert stopped[crc:] == [link.ABT] * 4
        result = link.parse_frames(stopped + link.idle(1), trailer=True, tones=tones)[0]
        assert result["aborted"] and not result["crc_ok"]
        kept = max(0, position - blocks_end)
        assert result["trailer_words"][:kept] == frame[blocks_end:blocks_end + kept]
        assert result["trailer_words"][kept:] == [0] * (link.TRAILER_WORDS - kept)

    # the incoming format keeps ABT straight after the last block
    incoming = frame[:blocks_end] + frame[crc:]
    stopped = link.abort(incoming, blocks_end - 1)
    assert stopped == incoming[:blocks_end - 1] + [0] + [link.ABT] * 4
    with pytest.raises(ValueError):
        link.abort(frame, crc + 1, trailer=True)


def test_trailer_parser_refuses_malformed():
    rng = np.random.default_rng(7)
    tones = 64
    frame = trailer_frame(rng, tones, (1 << 40, 1 << 20))
    blocks_end = 1 + link.HEADER_WORDS + 4 * link.BLOCK_WORDS

    # ABT straight after the last block reads as an abort only without the tone count
    early = frame[:blocks_end] + [link.ABT] * 4
    assert link.parse_frames(early, trailer=True)[0]["aborted"]
    with pytest.raises(link.ParseError):
        link.parse_frames(early, trailer=True, tones=tones)

    # ABT inside the trailer slot, followed by a well-formed ending
    for offset in (2, 4):
        inside = frame[:blocks_end + offset] + [link.ABT] * 4 + frame[blocks_end + offset + 4:]
        with pytest.raises(link.ParseError):
            link.parse_frames(inside, trailer=True)

    # a fifth block where the trailer is due
    extra = frame[:blocks_end] + frame[blocks_end - link.BLOCK_WORDS:]
    with pytest.raises(link.ParseError):
        link.parse_frames(extra, trailer=True, tones=tones)
