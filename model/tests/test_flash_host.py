import struct

import pytest

from wrasse import host


def request_fields(frame):
    data = frame[42:-4]
    magic, sequence, opcode, count, _, address = struct.unpack("!HHBBHI", data[:12])
    words = [struct.unpack("!I", data[12 + 4 * n:16 + 4 * n])[0]
             for n in range(count if opcode == host.OP_WRITE else 0)]
    return sequence, opcode, count, address, words


def test_command_burst_writes_address_then_command():
    access = host.flash_command(host.OP_PROGRAM, 0x012300, 256)
    assert access == host.Access(host.OP_WRITE, 0x000100, 2, (0x012300, 0xFF04))
    assert request_fields(host.request(9, *access)) == (9, host.OP_WRITE, 2, 0x000100,
                                                        [0x012300, 0xFF04])
    assert host.flash_command(host.OP_IDENTIFY).words == (0, 0x0001)
    assert host.flash_command(host.OP_FLASH_READ, 0xFFFF00, 1).words == (0xFFFF00, 0x0003)
    assert host.flash_command(host.OP_BLOCK_ERASE, 0x3F0000).words[1] == 0x0006


def test_single_register_writes():
    assert host.flash_address_write(0xABCDEF) == host.Access(host.OP_WRITE, 0x000100, 1,
                                                            (0xABCDEF,))
    assert host.flash_command_write(host.OP_FLASH_READ, 17) == host.Access(
        host.OP_WRITE, 0x000101, 1, (0x1003,))
    with pytest.raises(ValueError):
        host.flash_address_write(1 << 24)
    with pytest.raises(ValueError):
        host.flash_command_word(8)
    with pytest.raises(ValueError):
        host.flash_command_word(host.OP_PROGRAM, 257)
    with pytest.raises(ValueError):
        host.flash_command_word(host.OP_PROGRAM, 0)


def test_status_read_covers_status_and_identification():
    access = host.flash_status_read()
    assert access == host.Access(host.OP_READ, 0x000102, 2)
    assert request_fields(host.request(3, *access)) == (3, host.OP_READ, 2, 0x000102, [])


def test_page_buffer_byte_order():
    data = bytes(range(256))
    access = host.flash_buffer_write(data)
    assert (access.opcode, access.address, access.count) == (host.OP_WRITE, 0x000180, 64)
    assert access.words[0] == 0x00010203 and access.words[63] == 0xFCFDFEFF
    assert host.words_page(access.words) == data
    assert host.flash_buffer_read() == host.Access(host.OP_READ, 0x000180, 64)


def test_short_page_is_filled_with_ones():
    words = host.page_words(b"\x12\x34\x56\x78\x9a")
    assert words[0] == 0x12345678 and words[1] == 0x9AFFFFFF
    assert set(words[2:]) == {0xFFFFFFFF}
    with pytest.raises(ValueError):
        host.page_words(bytes(257))
    with pytest.raises(host.ResponseError):
        host.words_page([0] * 63)


def test_status_fields():
    assert host.decode_flash_status(0x0000_0000) == host.FlashStatus(
        False, False, False, False, 0, False, False, False, 0)
    assert host.decode_flash_status(0x0000_0401).recovering
    assert host.decode_flash_status(0x0000_0401).busy
    status = host.decode_flash_status(0x1234_007E)
    assert (status.done, status.stuck, status.identified, status.cause, status.commands) == (
        True, True, True, 7, 0x1234)
    assert status.cause_name == "timeout"
    assert host.decode_flash_status(0x0000_0100).ignored_command
    assert host.decode_flash_status(0x0000_0200).ignored_buffer
    assert host.decode_flash_status(0xFFFF_0000).commands == 65535
    assert host.decode_flash_status(0x0000_0082).cause_name == "identification refused"
    assert host.decode_flash_status(0x0000_00F2).cause_name == "cause 15"


@pytest.mark.parametrize("word", [0x0000_0800, 0x0000_8000, 0x0000_F800])
def test_status_with_undefined_bits_is_refused(word):
    with pytest.raises(host.ResponseError):
        host.decode_flash_status(word)


def test_identification_fields_and_gate():
    identification = host.decode_identification(0x03EF_4018)
    assert identification == host.Identification(0xEF, 0x40, 0x18, 0x03)
    assert identification.accepted(24)
    assert not identification.accepted(23)
    assert not host.decode_identification(0x0000_0000).accepted(24)
    assert not host.decode_identification(0xFFFF_FFFF).accepted(24)
    assert not host.decode_identification(0x0000_0018).accepted(24)
    assert not host.decode_identification(0x00FF_4018).accepted(24)


def test_command_register_decode():
    assert host.decode_flash_command(0xFF04) == (host.OP_PROGRAM, 256)
    assert host.decode_flash_command(0x0001) == (host.OP_IDENTIFY, 1)
    with pytest.raises(host.ResponseError):
        host.decode_flash_command(0x10004)


def test_response_datagram_parse():
    data = struct.pack("!HHBBBBI", host.MAGIC, 0x1234, 0x81, 2, 0, 0, 0x000102) \
        + struct.pack("!II", 0x0001_0002, 0x03EF_4018)
    response = host.parse_response_data(data)
    assert response == {"sequence": 0x1234, "opcode": 1, "count": 2, "status": 0,
                        "address": 0x000102, "words": [0x0001_0002, 0x03EF_4018]}
    with pytest.raises(host.ResponseError):
        host.parse_response_data(data[:11])
    with pytest.raises(host.ResponseError):
        host.parse_response_data(data[:-1])
    with pytest.raises(host.ResponseError):
        host.parse_response_data(b"\x57\x54" + data[2:])
    with pytest.raises(host.ResponseError):
        host.parse_response_data(data[:4] + b"\x01" + data[5:])
