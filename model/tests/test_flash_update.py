import socket
import sys
import threading
from pathlib import Path

import pytest

from wrasse import flash, host

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools"))

import flash_image                                             # noqa: E402
import flash_update                                            # noqa: E402

HEADER = b"\xff\x00Part: LFE5U-85F-8CABGA381\x00\xff"


# BITSTREAMS
def compressed_frame(content):
    """Prefix code of one frame with zero, single-bit and literal bytes only."""
    bits = []
    for byte in content:
        if byte == 0:
            bits.append("0")
        elif byte & (byte - 1) == 0:
            bits.append("100" + format(byte.bit_length() - 1, "03b"))
        else:
            bits.append("11" + format(byte, "08b"))
    text = "".join(bits)
    text += "0" * (-len(text) % 8)
    return int(text, 2).to_bytes(len(text) // 8, "big")


def make_bitstream(control0=0x40000000, boot_address=0, idcode=flash_image.IDCODE, seed=1):
    """Compressed LFE5U-85F bitstream as ecppack lays it out. Each frame
    carries two bytes of its own, so that pages differ."""
    out = bytearray(HEADER + flash_image.PREAMBLE + b"\xff" * 4)
    crc = 0

    def emit(data, counted=True):
        nonlocal crc
        out.extend(data)
        if counted:
            crc = flash_image.crc16(data, crc)

    def emit_crc():
        nonlocal crc
        out.extend(crc.to_bytes(2, "big"))
        crc = 0

    emit(bytes([flash_image.RESET_CRC, 0, 0, 0]))
    crc = 0
    emit(bytes([flash_image.VERIFY_ID, 0, 0, 0]) + idcode.to_bytes(4, "big"))
    emit(bytes([flash_image.PROGRAM_CONTROL0, 0, 0, 0]) + control0.to_bytes(4, "big"))
    emit(bytes([flash_image.INIT_ADDRESS, 0, 0, 0]))
    emit(bytes([flash_image.WRITE_DICTIONARY, 0, 0, 0]) + bytes(8))
    emit(bytes([flash_image.FRAMES_COMPRESSED, 0x91]) + flash_image.FRAMES.to_bytes(2, "big"))
    boot_frames = {frame for n, frame in enumerate(flash_image.BOOT_ADDRESS_FRAMES)
                   if boot_address >> n & 1}
    for sent in range(flash_image.FRAMES):
        frame = flash_image.FRAMES - 1 - sent
        content = bytearray(144)
        content[2] = 0x80 if frame in boot_frames else 0
        content[40] = (frame * seed) & 0xFF
        content[90] = ((frame >> 3) ^ seed) & 0xFF
        emit(compressed_frame(content))
        emit_crc()
        emit(b"\xff")
    out.extend(b"\xff" * 12)
    emit(bytes([flash_image.USERCODE, 0x80, 0, 0]) + bytes(4))
    emit_crc()
    emit(bytes([flash_image.PROGRAM_DONE, 0, 0, 0]))
    out.extend(b"\xff" * 4)
    return bytes(out)


@pytest.fixture(scope="module")
def image():
    return make_bitstream()


@pytest.fixture
def image_file(tmp_path, image):
    path = tmp_path / "primary.bit"
    path.write_bytes(image)
    return path


def client_on(part=None, **transport):
    unit = flash.Unit(flash.FlashPort(part if part is not None else flash.NorFlash()))
    return flash_update.Client(flash_update.ModelTransport(unit, **transport)), unit


def writes(part):
    return [entry for entry in part.log
            if entry[0] in (flash.WRITE_ENABLE, flash.PAGE_PROGRAM, flash.SECTOR_ERASE,
                            flash.BLOCK_ERASE)]


# IMAGE CHECKS
def test_synthetic_image_parses(image):
    bitstream = flash_image.parse(image)
    assert bitstream.compressed and not bitstream.multiboot and bitstream.next_boot_address == 0
    assert 300_000 < len(image) < 330_000


def test_image_with_multiboot_refused(tmp_path):
    path = tmp_path / "multiboot.bit"
    path.write_bytes(make_bitstream(control0=0x40100000))
    with pytest.raises(flash_update.UpdateError, match="multi-boot bit set"):
        flash_update.check_image(path)


def test_image_with_next_boot_address_refused(tmp_path):
    path = tmp_path / "bootaddr.bit"
    path.write_bytes(make_bitstream(boot_address=0x40))
    with pytest.raises(flash_update.UpdateError, match="next boot address 0x400000, not 0"):
        flash_update.check_image(path)


def test_image_too_large_for_the_primary_region_refused(tmp_path, image):
    path = tmp_path / "large.bit"
    path.write_bytes(image + b"\xff" * (flash_image.PRIMARY_BYTES - len(image) + 1))
    with pytest.raises(flash_update.UpdateError, match="do not fit the primary region"):
        flash_update.check_image(path)


@pytest.mark.parametrize("change, message", [
    (lambda data: data[:200_000], "file ends|runs past the file"),
    (lambda data: data[:1000] + bytes([data[1000] ^ 0x10]) + data[1001:], "CRC of"),
    (lambda data: data.replace(b"Part", b"Pert", 1)[2:], "no bitstream header"),
])
def test_damaged_image_refused(tmp_path, image, change, message):
    path = tmp_path / "damaged.bit"
    path.write_bytes(change(image))
    with pytest.raises(flash_update.UpdateError, match=message):
        flash_update.check_image(path)


def test_image_for_another_device_refused(tmp_path):
    path = tmp_path / "other.bit"
    path.write_bytes(make_bitstream(idcode=0x01113043))
    with pytest.raises(flash_update.UpdateError, match="not the LFE5U-85F"):
        flash_update.check_image(path)


def test_erase_plan():
    assert flash_update.erase_plan(0x1000) == [(host.OP_SECTOR_ERASE, 0)]
    assert flash_update.erase_plan(0x3001) == [(host.OP_BLOCK_ERASE, 0)]
    assert flash_update.erase_plan(0x10000 + 0x2001) == [
        (host.OP_BLOCK_ERASE, 0), (host.OP_SECTOR_ERASE, 0x10000),
        (host.OP_SECTOR_ERASE, 0x11000), (host.OP_SECTOR_ERASE, 0x12000)]
    assert flash_update.erase_plan(0x400000) == [(host.OP_BLOCK_ERASE, 0x10000 * n)
                                                 for n in range(64)]


# UPDATE AGAINST THE MODEL
def test_full_small_image(image):
    part = flash.NorFlash()
    part.memory[:0x60000] = bytes(0x60000)             # an older image, all bits cleared
    client, unit = client_on(part)
    lines = []
    figures = flash_update.update(client, image, 24, report=lines.append)
    pages = -(-len(image) // 256)
    assert (figures["pages"], figures["verified"]) == (pages, pages)
    assert (figures["blocks"], figures["sectors"]) == (5, 0)
    assert part.memory[:len(image)] == image
    assert part.memory[len(image):0x50000] == b"\xff" * (0x50000 - len(image))
    assert part.memory[0x50000:0x60000] == bytes(0x10000)
    assert part.errors == [] and client.retried == 0
    status = host.decode_flash_status(unit.port.status_word())
    assert status.commands == 1 + 5 + 2 * pages
    assert any("every byte equal" in line for line in lines)


def test_lost_requests_and_responses_are_retried_and_applied_once(image):
    short = image[:0x18000 - 5]
    client, unit = client_on(lose_requests=range(5, 3000, 89), lose_responses=range(3, 3000, 97))
    figures = flash_update.update(client, short, 24, report=lambda line: None)
    assert unit.port.flash.memory[:len(short)] == short
    assert figures["retries"] >= 60 and unit.port.flash.errors == []
    pages = -(-len(short) // 256)
    assert host.decode_flash_status(unit.port.status_word()).commands == 1 + 2 + 2 * pages


def test_refused_golden_write():
    client, unit = client_on()
    flash_update.identify(client, 24)
    unit.port.flash.memory[0x400000] = 0x12
    before = len(writes(unit.port.flash))
    client.access(host.flash_buffer_write(bytes(256)))
    with pytest.raises(flash_update.UpdateError, match="outside the primary region"):
        client.command(host.OP_PROGRAM, 0x400000, 256)
    with pytest.raises(flash_update.UpdateError, match="outside the primary region"):
        client.command(host.OP_BLOCK_ERASE, 0xFF0000)
    assert len(writes(unit.port.flash)) == before
    assert unit.port.flash.memory[0x400000] == 0x12


@pytest.mark.parametrize("part_options, layout, message", [
    ({"capacity": 23}, 24, "identification EF 40 17 refused"),
    ({"capacity": 24}, 23, "identification EF 40 18 refused"),
    ({"manufacturer": 0x00}, 24, "identification 00 40 18 refused"),
])
def test_part_of_another_capacity_refused(image, part_options, layout, message):
    part = flash.NorFlash(**part_options)
    client, _ = client_on(part)
    client.transport.unit.port.capacity = layout
    with pytest.raises(flash_update.UpdateError, match=message):
        flash_update.update(client, image, layout, report=lambda line: None)
    assert writes(part) == [] and part.memory[:16] == b"\xff" * 16


def test_part_of_64_mbit_under_its_layout(image):
    short = image[:0x2345]
    part = flash.NorFlash(capacity=23)
    unit = flash.Unit(flash.FlashPort(part, capacity=23))
    client = flash_update.Client(flash_update.ModelTransport(unit))
    flash_update.update(client, short, 23, report=lambda line: None)
    assert part.memory[:len(short)] == short


@pytest.mark.parametrize("level, message", [(0, "identification 00 00 00 refused"),
                                            (1, "the flash reads stuck")])
def test_miso_stuck(image, level, message):
    part = flash.NorFlash()
    part.miso_stuck = level
    client, _ = client_on(part)
    with pytest.raises(flash_update.UpdateError, match=message):
        flash_update.update(client, image, 24, report=lambda line: None)
    assert writes(part) == []


def test_status_that_never_clears_before_the_update(image):
    part = flash.NorFlash()
    part.never_ready = True
    client, _ = client_on(part)
    with pytest.raises(flash_update.UpdateError, match="nothing written: the flash reads stuck"):
        flash_update.update(client, image, 24, report=lambda line: None)
    assert writes(part) == []


def test_status_that_stops_clearing_during_the_update(image):
    part = flash.NorFlash()
    client, unit = client_on(part)

    def report(line):
        if line.startswith("flash identification"):
            part.never_ready = True

    with pytest.raises(flash_update.UpdateError, match=r"block erase at 0x000000 .*timeout"):
        flash_update.update(client, image, 24, report=report)
    assert host.decode_flash_status(unit.port.status_word()).stuck


def test_failed_verify(image):
    part = flash.NorFlash()
    part.weak_bits[0x012345] = 0x10                    # a bit that stays 1
    client, _ = client_on(part)
    with pytest.raises(flash_update.UpdateError, match=r"verify failed: 1 bytes differ, the "
                                                       r"first at 0x012345"):
        flash_update.update(client, image[:0x13000], 24, report=lambda line: None)


def test_memory_corrupted_after_programming_fails_verify(image):
    part = flash.NorFlash()
    client, unit = client_on(part)
    corrupt = {"done": False}

    short = image[:0x21000 - 9]

    def report(line):
        if line.startswith("programmed") and not corrupt["done"]:
            part.memory[0x020000] ^= 0xFF
            part.memory[len(short) + 3] = 0x00         # in the erased end of the last page
            corrupt["done"] = True

    with pytest.raises(flash_update.UpdateError, match="2 bytes differ, the first at 0x020000"):
        flash_update.update(client, short, 24, report=report)


def test_dry_run_writes_nothing(image):
    client, unit = client_on()
    figures = flash_update.update(client, image, 24, report=lambda line: None, write=False)
    assert figures["pages"] == 0 and writes(unit.port.flash) == []


# COMMAND LINE
def test_command_line_model_run(image_file, tmp_path, capsys):
    dump = tmp_path / "flash.bin"
    assert flash_update.main([str(image_file), "--model", "--dump", str(dump)]) == 0
    assert dump.read_bytes()[:image_file.stat().st_size] == image_file.read_bytes()
    assert "update done" in capsys.readouterr().out


def test_command_line_refuses_multiboot_before_any_contact(tmp_path, capsys):
    path = tmp_path / "multiboot.bit"
    path.write_bytes(make_bitstream(control0=0x40100000, boot_address=0x40))
    assert flash_update.main([str(path), "--unit", "127.0.0.1", "--port", "9"]) == 1
    assert "FAIL" in capsys.readouterr().out


def test_command_line_dry_run_without_unit(image_file, capsys):
    assert flash_update.main([str(image_file), "--dry-run"]) == 0
    assert "dry run" in capsys.readouterr().out
    assert flash_update.main([str(image_file)]) == 1


def test_udp_transport_on_loopback(image):
    """The socket path against the unit model on 127.0.0.1, bounded in time."""
    unit = flash.Unit()
    server = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    server.bind(("127.0.0.1", 0))
    server.settimeout(0.2)
    stop = threading.Event()

    def serve():
        while not stop.is_set():
            try:
                data, source = server.recvfrom(2048)
            except socket.timeout:
                continue
            response = unit.serve(data)
            if response is not None:
                server.sendto(response, source)

    thread = threading.Thread(target=serve, daemon=True)
    thread.start()
    transport = flash_update.UdpTransport("127.0.0.1", server.getsockname()[1], timeout=0.5)
    transport.erase_pause = 0.0
    try:
        short = image[:0x1000 - 17]
        client = flash_update.Client(transport)
        figures = flash_update.update(client, short, 24, report=lambda line: None)
    finally:
        stop.set()
        thread.join(5)
        transport.close()
        server.close()
    assert figures["pages"] == 16 and unit.port.flash.memory[:len(short)] == short
