import struct

import pytest

from wrasse import flash, host


def idle_port(**options):
    port = flash.FlashPort(**options)
    port.run()
    return port


def status(port):
    return host.decode_flash_status(port.read(host.FLASH_STATUS)[1])


def identification(port):
    return host.decode_identification(port.read(host.FLASH_IDENTIFICATION)[1])


def command(port, operation, address=0, count=1, run=True):
    assert port.write(host.FLASH_ADDRESS, address) == flash.GOOD
    assert port.write(host.FLASH_COMMAND, host.flash_command_word(operation, count)) == flash.GOOD
    if run:
        port.run()
    return status(port)


def fill_buffer(port, data):
    for word, value in enumerate(host.page_words(data)):
        assert port.write(host.FLASH_BUFFER + word, value) == flash.GOOD


def read_buffer(port):
    return host.words_page([port.read(host.FLASH_BUFFER + w)[1] for w in range(host.PAGE_WORDS)])


def identified_port(**options):
    port = idle_port(**options)
    assert command(port, host.OP_IDENTIFY).identified
    return port


# NOR PART
def test_program_only_clears_bits():
    part = flash.NorFlash()
    part.write_enable()
    part.page_program(0x000010, b"\x0f\xf0")
    part.tick(10)
    part.write_enable()
    part.page_program(0x000010, b"\x3c\x3c")
    assert part.memory[0x10:0x12] == b"\x0c\x30"
    assert part.errors == []


def test_erase_sets_ones_over_the_aligned_region():
    part = flash.NorFlash()
    part.memory[:] = bytes(part.size)
    part.write_enable()
    part.sector_erase(0x012345)
    assert part.memory[0x012000:0x013000] == b"\xff" * 0x1000
    assert part.memory[0x011FFF] == 0 and part.memory[0x013000] == 0
    part.tick(100)
    part.write_enable()
    part.block_erase(0x05FFFF)
    assert part.memory[0x050000:0x060000] == b"\xff" * 0x10000
    assert part.memory[0x04FFFF] == 0 and part.memory[0x060000] == 0


def test_program_wraps_inside_its_page():
    part = flash.NorFlash()
    part.write_enable()
    part.page_program(0x0001FE, b"\x01\x02\x03\x04")
    assert part.memory[0x1FE:0x200] == b"\x01\x02"
    assert part.memory[0x100:0x102] == b"\x03\x04"
    assert part.memory[0x200] == 0xFF


def test_write_in_progress_lasts_its_polls():
    part = flash.NorFlash(program_polls=3)
    part.write_enable()
    part.page_program(0, b"\x00")
    states = []
    for _ in range(4):
        states.append(part.read_status() & 1)
        part.tick()
    assert states == [1, 1, 1, 0]


def test_protocol_breaches_are_recorded_and_ignored():
    part = flash.NorFlash()
    part.page_program(0, b"\x00")
    assert part.memory[0] == 0xFF and "without write enable" in part.errors[0]
    part.write_enable()
    part.block_erase(0)
    part.write_enable()
    assert "while write-in-progress" in part.errors[1]
    assert part.read(0, 1) == b"\x00"
    assert len(part.errors) == 3


def test_absent_part_reads_stuck_levels():
    part = flash.NorFlash()
    part.miso_stuck = 0
    assert part.read_identification() == b"\x00\x00\x00"
    assert part.read_status() == 0
    part.miso_stuck = 1
    assert part.read_identification() == b"\xff\xff\xff"
    assert part.read_status() == 0xFF
    part.write_enable()
    part.page_program(0, b"\x00")
    assert part.memory[0] == 0xFF


def test_identification_is_settable():
    part = flash.NorFlash(manufacturer=0xC2, memory_type=0x20, capacity=23)
    assert part.read_identification() == b"\xc2\x20\x17" and part.size == 1 << 23


# PORT: IDENTIFICATION AND RECOVERY
def test_port_starts_recovering_and_goes_idle():
    port = flash.FlashPort()
    first = status(port)
    assert first.busy and first.recovering and first.commands == 0
    assert port.run() == 1
    after = status(port)
    assert not after.busy and not after.recovering and not after.done and not after.stuck


def test_identification_accepted():
    port = idle_port()
    result = command(port, host.OP_IDENTIFY)
    assert (result.done, result.cause, result.identified, result.commands) == (True, 0, True, 1)
    assert identification(port)[:3] == (0xEF, 0x40, 0x18)


@pytest.mark.parametrize("part, word", [
    ({"capacity": 23}, 0xEF4017),
    ({"capacity": 24, "manufacturer": 0x00}, 0x004018),
    ({"capacity": 24, "manufacturer": 0xFF}, 0xFF4018),
])
def test_identification_refused(part, word):
    port = idle_port(flash=flash.NorFlash(**part))
    result = command(port, host.OP_IDENTIFY)
    assert (result.cause, result.identified) == (host.CAUSE_IDENTIFICATION_REFUSED, False)
    assert port.read(host.FLASH_IDENTIFICATION)[1] & 0xFFFFFF == word


def test_refused_identification_clears_identified():
    port = identified_port()
    port.flash.identification[2] = 23
    assert not command(port, host.OP_IDENTIFY).identified
    assert command(port, host.OP_PROGRAM).cause == host.CAUSE_NOT_IDENTIFIED


def test_layout_of_64_mbit():
    port = idle_port(flash=flash.NorFlash(capacity=23), capacity=23)
    assert command(port, host.OP_IDENTIFY).identified
    assert command(port, host.OP_FLASH_READ, 0x7FFF00, 256).cause == 0
    assert command(port, host.OP_FLASH_READ, 0x7FFF01, 256).cause == host.CAUSE_BEYOND_FLASH


def test_miso_stuck_at_0():
    part = flash.NorFlash()
    part.miso_stuck = 0
    port = flash.FlashPort(part)
    assert port.run() == 1 and not status(port).stuck
    assert command(port, host.OP_IDENTIFY).cause == host.CAUSE_IDENTIFICATION_REFUSED
    assert port.read(host.FLASH_IDENTIFICATION)[1] == 0
    assert command(port, host.OP_SECTOR_ERASE).cause == host.CAUSE_NOT_IDENTIFIED


def test_miso_stuck_at_1_recovers_stuck_after_the_block_timeout():
    part = flash.NorFlash()
    part.miso_stuck = 1
    port = flash.FlashPort(part)
    assert port.run() == flash.BLOCK_TICKS
    after = status(port)
    assert after.stuck and not after.busy and not after.recovering and after.commands == 0
    result = command(port, host.OP_IDENTIFY)
    assert result.cause == host.CAUSE_IDENTIFICATION_REFUSED and result.stuck
    assert port.read(host.FLASH_IDENTIFICATION)[1] == 0xFFFFFFFF
    assert command(port, host.OP_STATUS).stuck
    assert command(port, host.OP_PROGRAM).cause == host.CAUSE_STUCK


# PORT: REFUSALS
def test_bad_operation_comes_first():
    part = flash.NorFlash()
    part.miso_stuck = 1
    port = flash.FlashPort(part)
    port.run()
    for word in (0x0000, 0x0007, 0xFF07):
        port.write(host.FLASH_COMMAND, word)
        result = status(port)
        assert (result.busy, result.done, result.cause) == (False, True, host.CAUSE_BAD_OPERATION)
    assert result.commands == 3


def test_stuck_before_not_identified():
    port = idle_port()
    port.flash.never_ready = True
    port.write(host.FLASH_ADDRESS, 0)
    port.reset()
    port.run()
    assert command(port, host.OP_PROGRAM, 0x400000, 256).cause == host.CAUSE_STUCK


def test_not_identified_before_region():
    port = idle_port()
    assert command(port, host.OP_BLOCK_ERASE, 0x400000).cause == host.CAUSE_NOT_IDENTIFIED


def test_region_before_page():
    port = identified_port()
    assert command(port, host.OP_PROGRAM, 0x3FFFF0, 32).cause == host.CAUSE_OUTSIDE_PRIMARY
    assert command(port, host.OP_PROGRAM, 0x3FFF10, 32).cause == 0
    assert command(port, host.OP_PROGRAM, 0x000081, 256).cause == host.CAUSE_CROSSES_PAGE
    assert command(port, host.OP_PROGRAM, 0x0000F0, 16).cause == 0
    assert command(port, host.OP_PROGRAM, 0x0000F0, 17).cause == host.CAUSE_CROSSES_PAGE


@pytest.mark.parametrize("operation, address", [
    (host.OP_PROGRAM, 0x400000), (host.OP_SECTOR_ERASE, 0x400000),
    (host.OP_BLOCK_ERASE, 0x7F0000), (host.OP_PROGRAM, 0xFFFF00),
    (host.OP_SECTOR_ERASE, 0xFFFFFF), (host.OP_BLOCK_ERASE, 0xFF0000)])
def test_golden_and_jump_page_refused_without_write_enable(operation, address):
    port = identified_port()
    port.flash.memory[address] = 0x5A
    sent = len(port.flash.log)
    result = command(port, operation, address, 256 if operation == host.OP_PROGRAM else 1)
    assert result.cause == host.CAUSE_OUTSIDE_PRIMARY and result.done
    assert len(port.flash.log) == sent and port.flash.memory[address] == 0x5A


def test_read_beyond_flash_refused_and_golden_read_served():
    port = idle_port()
    assert command(port, host.OP_FLASH_READ, 0xFFFF01, 256).cause == host.CAUSE_BEYOND_FLASH
    port.flash.memory[0xFFFF00:0xFFFF04] = b"\x01\x02\x03\x04"
    assert command(port, host.OP_FLASH_READ, 0xFFFF00, 256).cause == 0
    assert read_buffer(port)[:4] == b"\x01\x02\x03\x04"


# PORT: COMMANDS
def test_program_erase_read_round_trip():
    port = identified_port()
    data = bytes((7 * n + 1) & 0xFF for n in range(256))
    fill_buffer(port, data)
    assert command(port, host.OP_PROGRAM, 0x001200, 256).cause == 0
    assert port.flash.memory[0x1200:0x1300] == data
    assert [entry[0] for entry in port.flash.log[-5:-3]] == [flash.WRITE_ENABLE,
                                                             flash.PAGE_PROGRAM]
    fill_buffer(port, b"\x00" * 256)
    assert command(port, host.OP_FLASH_READ, 0x001210, 16).cause == 0
    assert read_buffer(port) == data[0x10:0x20] + b"\x00" * 240
    assert command(port, host.OP_SECTOR_ERASE, 0x001234).cause == 0
    assert (flash.SECTOR_ERASE, 0x001000) in port.flash.log
    assert port.flash.memory[0x1200:0x1300] == b"\xff" * 256
    assert command(port, host.OP_BLOCK_ERASE, 0x03ABCD).cause == 0
    assert (flash.BLOCK_ERASE, 0x030000) in port.flash.log
    assert status(port).commands == 5 and port.flash.errors == []


def test_program_sends_the_count_of_bytes():
    port = identified_port()
    fill_buffer(port, bytes(256))
    assert command(port, host.OP_PROGRAM, 0x000010, 3).cause == 0
    assert port.flash.memory[0x0F:0x14] == b"\xff\x00\x00\x00\xff"


def test_program_polls_until_write_in_progress_clears():
    port = identified_port(flash=flash.NorFlash(program_polls=5))
    command(port, host.OP_PROGRAM, 0, 1, run=False)
    assert status(port).busy
    assert port.run() == 6                 # transfer, then five polls
    polls = [entry for entry in port.flash.log if entry[0] == flash.READ_STATUS]
    assert len(polls) == 5 + 1             # and the one of the recovery


@pytest.mark.parametrize("operation, ticks", [
    (host.OP_PROGRAM, flash.PROGRAM_TICKS), (host.OP_SECTOR_ERASE, flash.SECTOR_TICKS),
    (host.OP_BLOCK_ERASE, flash.BLOCK_TICKS)])
def test_status_that_never_clears_times_out(operation, ticks):
    port = identified_port(polls_per_tick=2)
    port.flash.never_ready = True
    command(port, operation, 0, 1, run=False)
    assert port.run() == 1 + 2 * ticks
    result = status(port)
    assert (result.cause, result.stuck, result.done) == (host.CAUSE_TIMEOUT, True, True)
    assert identification(port).flash_status & 1
    assert command(port, host.OP_PROGRAM).cause == host.CAUSE_STUCK
    assert command(port, host.OP_STATUS).stuck
    port.flash.never_ready = False
    assert not command(port, host.OP_STATUS).stuck
    assert command(port, host.OP_PROGRAM).cause == 0


def test_status_command_keeps_the_status_byte():
    port = idle_port()
    port.flash.busy_polls = 100
    result = command(port, host.OP_STATUS)
    assert result.cause == 0 and identification(port).flash_status == 0x01


# PORT: MODES
def test_writes_while_busy_are_ignored_and_shown():
    port = identified_port(flash=flash.NorFlash(block_polls=50))
    fill_buffer(port, b"\x11" * 256)
    command(port, host.OP_BLOCK_ERASE, 0x010000, run=False)
    port.advance(3)
    port.write(host.FLASH_ADDRESS, 0x000100)
    port.write(host.FLASH_COMMAND, host.flash_command_word(host.OP_PROGRAM, 256))
    port.write(host.FLASH_BUFFER, 0)
    during = status(port)
    assert during.busy and during.ignored_command and during.ignored_buffer
    assert port.read(host.FLASH_BUFFER) == (flash.GOOD, 0x11111111)
    assert port.read(host.FLASH_ADDRESS)[1] == 0x010000
    port.run()
    after = status(port)
    assert after.cause == 0 and after.ignored_command and after.commands == 2
    command(port, host.OP_STATUS)
    assert not status(port).ignored_command and not status(port).ignored_buffer


def test_reset_during_program_recovers_without_a_command():
    port = identified_port(flash=flash.NorFlash(program_polls=40))
    fill_buffer(port, bytes(256))
    command(port, host.OP_PROGRAM, 0x000200, 256, run=False)
    port.advance(5)
    port.reset()
    first = status(port)
    assert first.busy and first.recovering and first.commands == 0 and not first.identified
    assert port.read(host.FLASH_ADDRESS)[1] == 0
    assert port.read(host.FLASH_IDENTIFICATION)[1] == 0
    port.write(host.FLASH_COMMAND, host.flash_command_word(host.OP_IDENTIFY))
    assert status(port).ignored_command
    assert port.run() == 36                # 40 polls less the transfer and four polls
    after = status(port)
    assert not after.busy and not after.stuck and after.commands == 0 and not after.done
    assert port.flash.memory[0x200:0x300] == bytes(256) and port.flash.errors == []


def test_reset_before_the_transfer_sends_nothing():
    port = identified_port()
    command(port, host.OP_SECTOR_ERASE, 0x001000, run=False)
    port.flash.memory[0x1000] = 0
    sent = len(port.flash.log)
    port.reset()
    port.run()
    assert port.flash.memory[0x1000] == 0
    assert [entry[0] for entry in port.flash.log[sent:]] == [flash.READ_STATUS]


def test_undecoded_addresses():
    port = idle_port()
    for address in (0x000104, 0x00017F, 0x0001C0, 0x0001FF):
        assert port.read(address) == (flash.NO_REGISTER, 0)
        assert port.write(address, 1) == flash.NO_REGISTER
    assert port.write(host.FLASH_STATUS, 0xFFFFFFFF) == flash.GOOD
    assert status(port).commands == 0


# UNIT
def datagram(sequence, access):
    return host.request_data(sequence, *access)


def test_unit_serves_bursts_and_stops_at_an_undecoded_word():
    unit = flash.Unit()
    response = host.parse_response_data(unit.serve(datagram(1, host.Access(host.OP_READ, 0, 2))))
    assert response["words"] == [flash.IDENTITY, flash.VERSION] and response["status"] == 0
    response = host.parse_response_data(unit.serve(datagram(
        2, host.Access(host.OP_READ, 0x0001BE, 3))))
    assert (response["count"], response["status"], len(response["words"])) == (2, 2, 2)
    response = host.parse_response_data(unit.serve(datagram(3, host.Access(host.OP_READ, 0, 0))))
    assert (response["count"], response["status"]) == (0, 1)
    assert unit.serve(b"\x57\x53") is None


def test_unit_applies_a_retried_command_once():
    unit = flash.Unit()
    unit.port.run()
    request = datagram(7, host.flash_command(host.OP_IDENTIFY))
    first = unit.serve(request)
    unit.port.run()
    assert unit.serve(request) == first
    unit.port.run()
    status_word = host.parse_response_data(unit.serve(datagram(
        8, host.flash_status_read())))["words"][0]
    assert host.decode_flash_status(status_word).commands == 1


def test_unit_does_not_store_a_wrong_magic():
    unit = flash.Unit()
    request = datagram(9, host.Access(host.OP_READ, 0, 1))
    assert host.parse_response_data(unit.serve(request))["words"] == [flash.IDENTITY]
    response = unit.serve(b"\x00\x00" + request[2:])
    assert struct.unpack("!B", response[6:7])[0] == flash.BAD_REQUEST
    assert unit.last_sequence == 9
