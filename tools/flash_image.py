#!/usr/bin/env python3
"""Dual-boot flash image from two ecppack bitstreams, and its check."""

import argparse
import os
import re
import resource
import shutil
import subprocess
import sys
import tempfile
from typing import NamedTuple

PRIMARY_ADDRESS = 0x000000
GOLDEN_ADDRESS = 0x400000
PRIMARY_BYTES = GOLDEN_ADDRESS
PAGE_BYTES = 256
BLOCK_BYTES = 0x10000
CAPACITIES = {64: 23, 128: 24}             # Mbit: log2 of the bytes

PREAMBLE = b"\xff\xff\xbd\xb3"
NOT_DUMMY = re.compile(b"[^\xff]")

# BITSTREAM COMMANDS
DUMMY = 0xFF
RESET_CRC = 0x3B
VERIFY_ID = 0xE2
SPI_MODE = 0x79
PROGRAM_CONTROL0 = 0x22
INIT_ADDRESS = 0x46
WRITE_DICTIONARY = 0x02
FRAMES_PLAIN = 0x82
FRAMES_COMPRESSED = 0xB8
USERCODE = 0xC2
EBR_ADDRESS = 0xF6
EBR_WRITE = 0xB2
PROGRAM_DONE = 0x5E
SECURITY = 0xCE
JUMP = 0x7E

# LFE5U-85F
IDCODE = 0x41113043
FRAMES = 13294
FRAME_BYTES = 142                          # 1,136 bits, no pad bits
EBR_FRAME_BYTES = 9

# ecppack --bootaddr sets bit 20 of control register 0 and writes address
# bits 23:16 into the BOOTADDR word of tile EFB1_PICB1. The tile starts at
# frame 468, bit 1134 of the 85F tile grid, and the word's bits sit at tile
# frames 46, 48, 50, 54, 56, 58, 60 and 62, bit 1.
MULTIBOOT = 1 << 20
BOOT_ADDRESS_FRAMES = (514, 516, 518, 522, 524, 526, 528, 530)
BOOT_ADDRESS_BIT = 1135


class BitstreamError(Exception):
    pass


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = (crc << 1 ^ 0x8005 if crc & 0x8000 else crc << 1) & 0xFFFF
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc16(data, crc=0):
    """CRC-16 of the bitstream, polynomial 0x8005 without reflection."""
    table = CRC_TABLE
    for byte in data:
        crc = (crc << 8 & 0xFF00) ^ table[crc >> 8 ^ byte]
    return crc


class Bitstream(NamedTuple):
    size: int
    preamble: int              # offset, the length of the header before it
    idcode: int
    control0: int
    compressed: bool
    spi_mode: int              # None without the SPI mode command
    ebr_frames: int
    usercode: int
    boot_address: int          # BOOTADDR word, next boot address bits 23:16
    jumps: int

    @property
    def multiboot(self):
        return bool(self.control0 & MULTIBOOT)

    @property
    def next_boot_address(self):
        return self.boot_address << 16


class Reader:
    def __init__(self, data):
        self.data = data
        self.position = 0
        self.crc = 0
        self.bits = None

    def take(self, count):
        if self.position + count > len(self.data):
            raise BitstreamError(f"file ends inside a command at {self.position:#x}")
        chunk = self.data[self.position:self.position + count]
        self.crc = crc16(chunk, self.crc)
        self.position += count
        return chunk

    def number(self, count):
        return int.from_bytes(self.take(count), "big")

    def check_crc(self, what):
        expected = self.crc
        found = self.number(2)
        if found != expected:
            raise BitstreamError(f"CRC of {what} at {self.position - 2:#x} is {found:#06x}, "
                                 f"the data gives {expected:#06x}")
        self.crc = 0

    def compressed_frame(self, dictionary, count):
        """count bytes decoded from the prefix code that starts at the next
        byte. The bits after the last code of the frame are padding."""
        if self.bits is None:
            self.bits = format(int.from_bytes(self.data, "big"), f"0{8 * len(self.data)}b")
        bits = self.bits
        start = index = 8 * self.position
        out = bytearray()
        try:
            while len(out) < count:
                if bits[index] == "0":
                    # A run of zero bits is a run of zero bytes.
                    limit = index + count - len(out)
                    end = bits.find("1", index, limit)
                    end = limit if end < 0 else end
                    out += bytes(end - index)
                    index = end
                elif bits[index + 1] == "1":
                    out.append(int(bits[index + 2:index + 10], 2))
                    index += 10
                elif bits[index + 2] == "1":
                    out.append(dictionary[int(bits[index + 3:index + 6], 2)])
                    index += 6
                else:
                    out.append(1 << int(bits[index + 3:index + 6], 2))
                    index += 6
        except (IndexError, ValueError):
            raise BitstreamError(f"compressed frame at {self.position:#x} runs past the file")
        if index > len(bits):
            raise BitstreamError(f"compressed frame at {self.position:#x} runs past the file")
        self.take((index - start + 7) // 8)
        return out


def parse(data):
    """Commands of an LFE5U-85F bitstream, every CRC checked."""
    data = bytes(data)
    if data[:2] != b"\xff\x00":
        raise BitstreamError("no bitstream header (0xFF 0x00)")
    start = data.find(PREAMBLE, 2)
    if start < 0:
        raise BitstreamError("no preamble 0xFFFFBDB3")
    reader = Reader(data)
    reader.position = start + len(PREAMBLE)
    fields = {"idcode": None, "control0": None, "compressed": None, "spi_mode": None,
              "ebr_frames": 0, "usercode": None, "jumps": 0}
    boot_bits = {}
    dictionary = None
    done = False
    while reader.position < len(data):
        where = reader.position
        command = data[where]
        reader.position += 1
        if command == DUMMY:
            found = NOT_DUMMY.search(data, reader.position)
            reader.position = found.start() if found else len(data)
            continue
        reader.crc = crc16(bytes([command]), reader.crc)
        if done:
            raise BitstreamError(f"command {command:#04x} at {where:#x} after program done")
        if command == RESET_CRC:
            reader.take(3)
            reader.crc = 0
        elif command == VERIFY_ID:
            reader.take(3)
            fields["idcode"] = reader.number(4)
        elif command == SPI_MODE:
            fields["spi_mode"] = reader.number(1)
            reader.take(2)
        elif command == PROGRAM_CONTROL0:
            reader.take(3)
            fields["control0"] = reader.number(4)
        elif command == INIT_ADDRESS:
            reader.take(3)
        elif command == WRITE_DICTIONARY:
            check = reader.number(1) & 0x80
            reader.take(2)
            # Patterns come from 7 down to 0.
            dictionary = list(reader.take(8))[::-1]
            if check:
                reader.check_crc("the dictionary")
        elif command in (FRAMES_PLAIN, FRAMES_COMPRESSED):
            compressed = command == FRAMES_COMPRESSED
            if fields["compressed"] is not None:
                raise BitstreamError(f"second frame command at {where:#x}")
            if fields["idcode"] is None:
                raise BitstreamError(f"frames at {where:#x} before the device ID")
            if compressed and dictionary is None:
                raise BitstreamError(f"compressed frames at {where:#x} without a dictionary")
            flags = reader.number(1)
            frames = reader.number(2)
            if frames != FRAMES:
                raise BitstreamError(f"{frames} frames, the LFE5U-85F has {FRAMES}")
            check, each = bool(flags & 0x80), not flags & 0x40
            dummy_bytes = flags & 0x0F
            # Compression pads every frame to whole 64-bit words at its start.
            frame_bytes = (FRAME_BYTES + 7) // 8 * 8 if compressed else FRAME_BYTES
            byte = frame_bytes - 1 - BOOT_ADDRESS_BIT // 8
            mask = 1 << BOOT_ADDRESS_BIT % 8
            for sent in range(frames):
                frame = FRAMES - 1 - sent
                if compressed:
                    content = reader.compressed_frame(dictionary, frame_bytes)
                else:
                    content = reader.take(frame_bytes)
                if frame in BOOT_ADDRESS_FRAMES:
                    boot_bits[frame] = bool(content[byte] & mask)
                if check and (each or sent == frames - 1):
                    reader.check_crc(f"frame {frame}")
                reader.take(dummy_bytes)
            fields["compressed"] = compressed
        elif command == USERCODE:
            check = reader.number(1) & 0x80
            reader.take(2)
            fields["usercode"] = reader.number(4)
            if check:
                reader.check_crc("the usercode")
        elif command == EBR_ADDRESS:
            reader.take(7)
        elif command == EBR_WRITE:
            reader.take(1)
            frames = reader.number(2)
            reader.take(EBR_FRAME_BYTES * frames)
            reader.check_crc(f"block RAM data at {where:#x}")
            fields["ebr_frames"] += frames
        elif command == PROGRAM_DONE:
            reader.take(3)
            done = True
        elif command == SECURITY:
            reader.take(3)
        elif command == JUMP:
            reader.take(7)
            fields["jumps"] += 1
        else:
            raise BitstreamError(f"unknown command {command:#04x} at {where:#x}")
    for name, what in (("idcode", "device ID"), ("control0", "control register 0"),
                       ("compressed", "configuration frames")):
        if fields[name] is None:
            raise BitstreamError(f"no {what}")
    if not done:
        raise BitstreamError("no program done command")
    if fields["idcode"] != IDCODE:
        raise BitstreamError(f"device ID {fields['idcode']:#010x}, not the LFE5U-85F "
                             f"({IDCODE:#010x})")
    boot_address = sum(int(boot_bits[frame]) << n for n, frame in enumerate(BOOT_ADDRESS_FRAMES))
    return Bitstream(size=len(data), preamble=start, boot_address=boot_address, **fields)


def read(path):
    with open(path, "rb") as handle:
        data = handle.read()
    try:
        return data, parse(data)
    except BitstreamError as error:
        raise BitstreamError(f"{path}: {error}") from None


def image_problems(bitstream, room, region):
    problems = []
    if bitstream.multiboot:
        problems.append("multi-boot bit set (control register 0 "
                        f"{bitstream.control0:#010x}), so PROGRAMN would not load address 0")
    if bitstream.next_boot_address:
        problems.append(f"next boot address {bitstream.next_boot_address:#08x}, not 0")
    if bitstream.jumps:
        problems.append(f"{bitstream.jumps} jump command(s) inside the image")
    if bitstream.size > room:
        problems.append(f"{bitstream.size:,} bytes do not fit the {region} of {room:,} bytes")
    return problems


def describe(name, path, bitstream, address):
    pages = -(-bitstream.size // PAGE_BYTES)
    blocks = -(-bitstream.size // BLOCK_BYTES)
    packing = "compressed" if bitstream.compressed else "uncompressed"
    return (f"{name} {path}: {bitstream.size:,} bytes at {address:#08x}, {pages:,} pages, "
            f"{blocks} blocks, {packing}, {bitstream.ebr_frames // 256} block RAMs, "
            f"control register 0 {bitstream.control0:#010x}, multi-boot "
            f"{'set' if bitstream.multiboot else 'clear'}, next boot address "
            f"{bitstream.next_boot_address:#x}")


# JUMP PAGE
def jump_page(golden_address):
    """Page at C - 256 that the device follows when the primary fails to
    configure: control register 0 cleared, then a jump with SPI read command
    0x03 to the golden address."""
    command = (b"\xff" * 16 + PREAMBLE + b"\xff" * 4
               + bytes([PROGRAM_CONTROL0, 0, 0, 0, 0, 0, 0, 0])
               + bytes([JUMP, 0, 0, 0, 0x03]) + golden_address.to_bytes(3, "big")
               + b"\xff" * 18)
    return command + b"\xff" * (PAGE_BYTES - len(command))


def repacked_bytes(bitstream):
    """Bytes that ecpmulti writes for an image, which it repacks uncompressed
    after 256 bytes of 0xFF: the header, 66 bytes of commands and each frame
    with its CRC and a dummy byte, and each block RAM with its two commands
    and its CRC."""
    return (256 + bitstream.preamble + 66 + FRAMES * (FRAME_BYTES + 3)
            + bitstream.ebr_frames // 256 * (12 + 256 * EBR_FRAME_BYTES + 2))


def ecpmulti_jump_page(ecpmulti, primary, stand_in, stand_in_bitstream, capacity_log2, work):
    """Jump page that ecpmulti writes for the golden address.

    ecpmulti stops without a third image, and its jump page depends on the
    golden address alone, so the stand-in serves as golden and as the third
    image after it, at the next free 64 KB block. A third image that would
    reach the jump page makes ecpmulti pad its file to 4 GB, so it is refused
    here and the file size is limited as well."""
    capacity = 1 << capacity_log2
    size = repacked_bytes(stand_in_bitstream)
    third = -(-(GOLDEN_ADDRESS + size) // BLOCK_BYTES) * BLOCK_BYTES
    if third + size > capacity - PAGE_BYTES:
        raise BitstreamError(f"{stand_in} repacked by ecpmulti twice from {GOLDEN_ADDRESS:#x} "
                             f"passes {capacity - PAGE_BYTES:#x}, so there is no reference "
                             "jump page")
    output = os.path.join(work, "ecpmulti.bin")
    mbit = {value: key for key, value in CAPACITIES.items()}[capacity_log2]
    command = [ecpmulti, "--flashsize", str(mbit), "--input", primary, "--input", stand_in,
               "--address", f"{third:#x}", "--golden", stand_in,
               "--goldenaddr", f"{GOLDEN_ADDRESS:#x}", "--output", output]

    def limit():
        resource.setrlimit(resource.RLIMIT_FSIZE, (capacity, capacity))

    result = subprocess.run(command, capture_output=True, text=True, preexec_fn=limit,
                            timeout=300)
    with open(os.path.join(work, "ecpmulti.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode:
        last = (result.stderr + result.stdout).strip().splitlines() or ["no message"]
        raise BitstreamError(f"ecpmulti exit {result.returncode}: {last[-1]}")
    with open(output, "rb") as handle:
        handle.seek(capacity - PAGE_BYTES)
        page = handle.read()
    os.remove(output)
    if not page.startswith(b"\xff" * 16 + PREAMBLE):
        raise BitstreamError(f"ecpmulti wrote no jump page at {capacity - PAGE_BYTES:#x}")
    return page + b"\xff" * (PAGE_BYTES - len(page)), command


# IMAGE
def build(primary_path, golden_path, capacity_log2, ecpmulti="ecpmulti", work=None):
    """Flash image, the length of its primary, report lines and problems.
    The image is None when an input cannot be read."""
    capacity = 1 << capacity_log2
    lines, problems = [], []
    images = {}
    for name, path, address, room, region in (
            ("primary", primary_path, PRIMARY_ADDRESS, PRIMARY_BYTES, "primary region"),
            ("golden", golden_path, GOLDEN_ADDRESS, capacity - PAGE_BYTES - GOLDEN_ADDRESS,
             "golden region")):
        try:
            data, bitstream = read(path)
        except (OSError, BitstreamError) as error:
            problems.append(f"{name}: {error}")
            continue
        images[name] = (data, bitstream)
        lines.append(describe(name, path, bitstream, address))
        problems += [f"{name}: {problem}" for problem in image_problems(bitstream, room, region)]
    if len(images) < 2:
        return None, 0, lines, problems

    image = bytearray(b"\xff" * capacity)
    primary, golden = images["primary"][0], images["golden"][0]
    image[:min(len(primary), PRIMARY_BYTES)] = primary[:PRIMARY_BYTES]
    golden_room = capacity - PAGE_BYTES - GOLDEN_ADDRESS
    image[GOLDEN_ADDRESS:GOLDEN_ADDRESS + min(len(golden), golden_room)] = golden[:golden_room]
    page = jump_page(GOLDEN_ADDRESS)
    image[capacity - PAGE_BYTES:] = page

    own_work = work is None
    work = work or tempfile.mkdtemp(prefix="flash_image.")
    try:
        # The image that ecpmulti repacks smaller stands in for the golden.
        stand_in = min(("golden", golden_path), ("primary", primary_path),
                       key=lambda entry: repacked_bytes(images[entry[0]][1]))
        reference, command = ecpmulti_jump_page(ecpmulti, primary_path, stand_in[1],
                                                images[stand_in[0]][1], capacity_log2, work)
        lines.append("ecpmulti reference: " + " ".join(command))
        if reference == page:
            lines.append(f"jump page at {capacity - PAGE_BYTES:#08x} equals ecpmulti's for golden "
                         f"address {GOLDEN_ADDRESS:#08x}")
        else:
            differ = [n for n in range(PAGE_BYTES) if reference[n] != page[n]]
            problems.append(f"jump page differs from ecpmulti's in {len(differ)} bytes, the first "
                            f"at offset {differ[0]} ({page[differ[0]]:#04x} against "
                            f"{reference[differ[0]]:#04x})")
    except (OSError, subprocess.SubprocessError, BitstreamError) as error:
        problems.append(f"jump page not checked: {error}")
    finally:
        if own_work:
            shutil.rmtree(work, ignore_errors=True)
    return bytes(image), len(primary), lines, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--primary", required=True, help="ecppack bitstream for address 0")
    parser.add_argument("--golden", required=True, help="ecppack bitstream for 0x400000")
    parser.add_argument("--capacity-mbit", type=int, choices=sorted(CAPACITIES), default=128)
    parser.add_argument("--out", required=True, help="folder for flash.bin and primary.bin")
    parser.add_argument("--ecpmulti", default="ecpmulti")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in ("flash.bin", "primary.bin"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    capacity_log2 = CAPACITIES[args.capacity_mbit]
    image, primary_bytes, lines, problems = build(args.primary, args.golden, capacity_log2,
                                                  args.ecpmulti, work=args.out)
    # A failed check leaves no image behind that could be written by mistake.
    if not problems:
        with open(os.path.join(args.out, "flash.bin"), "wb") as handle:
            handle.write(image)
        with open(os.path.join(args.out, "primary.bin"), "wb") as handle:
            handle.write(image[:primary_bytes])
        lines.append(f"flash image {os.path.join(args.out, 'flash.bin')}: {len(image):,} bytes "
                     f"for a {args.capacity_mbit} Mbit layout, primary bytes in "
                     f"{os.path.join(args.out, 'primary.bin')}")
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append("flash image check fails" if problems else "flash image check passes")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
