"""Host protocol datagrams as Ethernet frames, and a parser of the responses."""

import struct
from typing import NamedTuple

from .link import crc32_bytes

UNIT_PORT = 0x5753
MAGIC = 0x5753
OP_READ = 1
OP_WRITE = 2
MAX_WORDS = 128

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
BROADCAST = b"\xff" * 6

UNIT_MAC = bytes.fromhex("020057525353")     # reset value of 0x000020, 0x000021
UNIT_IP = bytes([192, 168, 1, 50])            # reset value of 0x000022
HOST_MAC = bytes.fromhex("02aabbccdd01")
HOST_IP = bytes([192, 168, 1, 10])
HOST_PORT = 0x5753

# REGISTER MAP
REG_SOFT_RESET = 0x000002
REG_SOFT_RESET_PULSE = 0x000007
REG_CHECKSUM_DROPS = 0x000014
REG_CONTROL = 0x100000
REG_LAMBDA = 0x100001
REG_USER = 0x101000
REG_SEQUENCE = 0x104000
REG_BASIS = 0x108000


class ResponseError(Exception):
    pass


# FRAMES
def ones_sum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack(f"!{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ethernet(destination, source, ethertype, payload):
    """Frame from destination address to FCS, padded to 64 bytes, no preamble."""
    frame = destination + source + struct.pack("!H", ethertype) + payload
    frame += bytes(max(0, 60 - len(frame)))
    return frame + struct.pack("<I", crc32_bytes(frame))


CHECKSUMS = ("good", "zero", "bad")


def ipv4_udp(source_ip, destination_ip, source_port, destination_port, data, checksum="good"):
    """IPv4 packet with one UDP datagram.

    checksum "good" gives the correct UDP checksum (never zero), "zero" the
    field value 0 for none, and "bad" a nonzero value that fails the check."""
    if checksum not in CHECKSUMS:
        raise ValueError(f"checksum must be one of {CHECKSUMS}, not {checksum!r}")
    length = 8 + len(data)
    header = struct.pack("!BBHHHBBH4s4s", 0x45, 0, 20 + length, 0, 0x4000, 64, 17, 0,
                         source_ip, destination_ip)
    header = header[:10] + struct.pack("!H", 0xFFFF ^ ones_sum(header)) + header[12:]
    pseudo = source_ip + destination_ip + struct.pack("!BBH", 0, 17, length)
    udp = struct.pack("!HHHH", source_port, destination_port, length, 0) + data
    good = 0xFFFF ^ ones_sum(pseudo + udp) or 0xFFFF
    if checksum == "zero":
        value = 0
    elif checksum == "bad":
        # Any change of the low byte is nonzero and no alias of the good value.
        value = good ^ 0x00FF or 0x01FF
    else:
        value = good
    return header + udp[:6] + struct.pack("!H", value) + udp[8:]


def arp_request(target_ip=UNIT_IP, host_mac=HOST_MAC, host_ip=HOST_IP):
    payload = struct.pack("!HHBBH6s4s6s4s", 1, ETHERTYPE_IPV4, 6, 4, 1, host_mac, host_ip,
                          bytes(6), target_ip)
    return ethernet(BROADCAST, host_mac, ETHERTYPE_ARP, payload)


def request_data(sequence, opcode, address, count, words=()):
    data = struct.pack("!HHBBHI", MAGIC, sequence & 0xFFFF, opcode, count, 0, address & 0xFFFFFF)
    return data + b"".join(struct.pack("!I", w & 0xFFFFFFFF) for w in words)


def request(sequence, opcode, address, count, words=(), unit_mac=UNIT_MAC, unit_ip=UNIT_IP,
            checksum="good"):
    data = request_data(sequence, opcode, address, count, words)
    packet = ipv4_udp(HOST_IP, unit_ip, HOST_PORT, UNIT_PORT, data, checksum)
    return ethernet(unit_mac, HOST_MAC, ETHERTYPE_IPV4, packet)


def read_request(sequence, address, count, **options):
    return request(sequence, OP_READ, address, count, **options)


def write_request(sequence, address, words, **options):
    return request(sequence, OP_WRITE, address, len(words), words, **options)


def soft_reset_pulse(sequence, domains, **options):
    """Write of 0x000007: each domain bit (0 clk_dp to 4 clk_tx) is held in
    reset for 1,024 clk_eth cycles."""
    return write_request(sequence, REG_SOFT_RESET_PULSE, [domains & 0x1F], **options)


# RESPONSES
def check_ethernet(frame):
    if len(frame) < 64:
        raise ResponseError(f"frame of {len(frame)} bytes")
    if struct.unpack("<I", frame[-4:])[0] != crc32_bytes(frame[:-4]):
        raise ResponseError("bad FCS")
    return frame[:6], frame[6:12], struct.unpack("!H", frame[12:14])[0], frame[14:-4]


def parse_arp_reply(frame):
    destination, source, ethertype, payload = check_ethernet(frame)
    if ethertype != ETHERTYPE_ARP:
        raise ResponseError(f"ethertype {ethertype:#06x}, not ARP")
    fields = struct.unpack("!HHBBH6s4s6s4s", payload[:28])
    if fields[4] != 2:
        raise ResponseError(f"ARP operation {fields[4]}")
    return {"destination": destination, "mac": fields[5], "ip": fields[6],
            "target_mac": fields[7], "target_ip": fields[8]}


def parse_response(frame):
    """Returns sequence, opcode, count, status, address and the read words."""
    destination, source, ethertype, payload = check_ethernet(frame)
    if ethertype != ETHERTYPE_IPV4:
        raise ResponseError(f"ethertype {ethertype:#06x}, not IPv4")
    if payload[0] != 0x45 or payload[9] != 17:
        raise ResponseError("not a UDP datagram with a 20-byte header")
    if ones_sum(payload[:20]) != 0xFFFF:
        raise ResponseError("bad IPv4 header checksum")
    total = struct.unpack("!H", payload[2:4])[0]
    udp = payload[20:total]
    source_port, destination_port, length = struct.unpack("!HHH", udp[:6])
    if source_port != UNIT_PORT:
        raise ResponseError(f"UDP source port {source_port:#06x}")
    data = udp[8:length]
    magic, sequence, opcode, count, status, _, address = struct.unpack("!HHBBBBI", data[:12])
    if magic != MAGIC or not opcode & 0x80:
        raise ResponseError("not a response")
    words = [struct.unpack("!I", data[12 + 4 * n:16 + 4 * n])[0]
             for n in range((len(data) - 12) // 4)]
    return {"destination": destination, "source": source, "sequence": sequence,
            "opcode": opcode & 0x7F, "count": count, "status": status, "address": address,
            "words": words, "port": destination_port}


# SETUP
def user_config(enable, sequence, warmup, reinitialize=False):
    return (int(enable) | (sequence & 0xF) << 4 | (warmup & 0xFF) << 8
            | (int(reinitialize) << 31))


def setup_requests(lam, sequences, users, first_sequence=1):
    """Frames that load lambda, the sequence table and the user configs, then enable.

    sequences maps a table index to (s_re, s_im) arrays; users maps a user
    port to (sequence, warmup)."""
    frames = []
    number = first_sequence

    def add(address, words):
        nonlocal number
        frames.append((number, address, list(words), write_request(number, address, words)))
        number += 1

    add(REG_LAMBDA, [lam])
    for index, (s_re, s_im) in sorted(sequences.items()):
        words = [(int(i) & 0xFFFF) << 16 | (int(q) & 0xFFFF) for i, q in zip(s_re, s_im)]
        for start in range(0, len(words), MAX_WORDS):
            add(REG_SEQUENCE + 1024 * index + start, words[start:start + MAX_WORDS])
    for user, (sequence, warmup) in sorted(users.items()):
        add(REG_USER + 8 * user, [user_config(True, sequence, warmup)])
    add(REG_CONTROL, [1])
    return frames


# RECEIVER REGISTERS AND EYE SCAN
RECEIVERS = {"a": 0x300000, "b": 0x400000}
RX_STATUS = 0x00000
RX_DELAY = 0x00001             # pairs 0 to 3 at 0x00001 to 0x00004
RX_SCAN_CONTROL = 0x00005
RX_SCAN_STATUS = 0x00006
RX_SCAN_RESULT = 0x00020       # pair p at 0x00020 + 8p + w

PAIRS = 4
TAPS = 128
TAPS_AFTER_RESET = 21
RESULT_WORDS = 5
RESULT_STRIDE = 8
GROUPS_DEFAULT = 16
GROUPS_LEAST = 2
GROUPS_MOST = 18
HALF_UI_TAPS = 42
MARGIN_TAPS = 7

ACCEPTED, NO_PASSING_TAP, NO_TRANSITION, NARROW_MARGIN = range(4)
OUTCOMES = ("accepted", "no passing tap", "no transition", "margin under 7 taps")

# Bits that the interface defines in each word. Every other bit must read
# zero, so a word with one of them set shows a layout the decoder does not know.
CONTROL_BITS = 0x00001F01
STATUS_BITS = 0xFFFF00FF
DELAY_BITS = 0x007F017F
PLACEMENT_BITS = 0x137F7F7F


class ScanStatus(NamedTuple):
    running: bool
    done: bool
    disturbed: bool
    abandoned: bool
    failed_pairs: tuple        # pair numbers
    scans_done: int


class Delay(NamedTuple):
    applied: int
    stepping: bool
    target: int


class PairScan(NamedTuple):
    pass_map: int              # bit i for tap i
    first: int
    last: int
    centre: int
    outcome: int
    one_transition: bool

    def passes(self, tap):
        return bool(self.pass_map >> tap & 1)


class Scan(NamedTuple):
    status: ScanStatus
    pairs: tuple               # PairScan of pairs 0 to 3


def receiver_address(link, offset):
    if link not in RECEIVERS:
        raise ValueError(f"link must be one of {tuple(RECEIVERS)}, not {link!r}")
    return RECEIVERS[link] + offset


def result_address(link, pair, word=0):
    if not 0 <= pair < PAIRS or not 0 <= word < RESULT_WORDS:
        raise ValueError(f"no scan result word {word} of pair {pair}")
    return receiver_address(link, RX_SCAN_RESULT + RESULT_STRIDE * pair + word)


def effective_groups(groups):
    """G as the receiver takes it from the 5-bit field."""
    return min(max(groups, GROUPS_LEAST), GROUPS_MOST)


def scan_cycles(groups=GROUPS_DEFAULT, descent=TAPS - 1, steps_to_centre=TAPS - 1):
    """clk_rx cycles of a whole scan, descent, both sweeps, result and the
    steps to the centre."""
    judged = 20 + 4 * effective_groups(groups)
    return 8 * descent + 2 * TAPS * judged + 520 + 8 * steps_to_centre


def scan_control(groups=GROUPS_DEFAULT, start=True):
    if not 0 <= groups < 32:
        raise ValueError(f"G of {groups} does not fit bits 12:8")
    return groups << 8 | int(start)


def scan_request(sequence, link, groups=GROUPS_DEFAULT, start=True, **options):
    """Write of 0x00005 that starts a scan of the link, or only sets G."""
    return write_request(sequence, receiver_address(link, RX_SCAN_CONTROL),
                         [scan_control(groups, start)], **options)


def scan_status_read(sequence, link, **options):
    """Read of the scan control and status, 0x00005 and 0x00006."""
    return read_request(sequence, receiver_address(link, RX_SCAN_CONTROL), 2, **options)


def delay_read(sequence, link, **options):
    """Read of the four delay registers."""
    return read_request(sequence, receiver_address(link, RX_DELAY), PAIRS, **options)


def delay_write(sequence, link, pair, target, **options):
    if not 0 <= target < TAPS:
        raise ValueError(f"tap {target} outside 0 to {TAPS - 1}")
    return write_request(sequence, receiver_address(link, RX_DELAY + pair), [target], **options)


def result_read(sequence, link, pair, **options):
    """Read of the five result words of one pair. Offsets 5 to 7 are not
    decoded, so one burst cannot cover two pairs."""
    return read_request(sequence, result_address(link, pair), RESULT_WORDS, **options)


def _layout(word, defined, name):
    if word & ~defined & 0xFFFFFFFF:
        raise ResponseError(f"{name} {word:#010x} sets bits {word & ~defined:#010x} "
                            "that the interface does not define")


def decode_scan_control(word):
    """Returns G and whether a scan runs."""
    _layout(word, CONTROL_BITS, "scan control")
    return word >> 8 & 0x1F, bool(word & 1)


def decode_scan_status(word):
    _layout(word, STATUS_BITS, "scan status")
    return ScanStatus(running=bool(word & 1), done=bool(word & 2), disturbed=bool(word & 4),
                      abandoned=bool(word & 8),
                      failed_pairs=tuple(p for p in range(PAIRS) if word >> (4 + p) & 1),
                      scans_done=word >> 16)


def decode_delay(word):
    _layout(word, DELAY_BITS, "delay")
    delay = Delay(applied=word & 0x7F, stepping=bool(word & 0x100), target=word >> 16 & 0x7F)
    if delay.stepping != (delay.applied != delay.target):
        raise ResponseError(f"delay {word:#010x}: bit 8 disagrees with the applied and target taps")
    return delay


def decode_pair(words):
    """Result words 0 to 4 of one pair."""
    if len(words) != RESULT_WORDS:
        raise ResponseError(f"{len(words)} scan result words, not {RESULT_WORDS}")
    for word in words:
        if not 0 <= word <= 0xFFFFFFFF:
            raise ResponseError(f"scan result word {word:#x} wider than 32 bits")
    placement = words[4]
    _layout(placement, PLACEMENT_BITS, "scan placement")
    return PairScan(pass_map=sum(w << (32 * i) for i, w in enumerate(words[:4])),
                    first=placement & 0x7F, last=placement >> 8 & 0x7F,
                    centre=placement >> 16 & 0x7F, outcome=placement >> 24 & 0x3,
                    one_transition=bool(placement >> 28 & 1))


def decode_scan(status_word, pair_words):
    """Status word 0x00006 and the five result words of each pair."""
    if len(pair_words) != PAIRS:
        raise ResponseError(f"results of {len(pair_words)} pairs, not {PAIRS}")
    return Scan(decode_scan_status(status_word), tuple(decode_pair(w) for w in pair_words))


# CENTRE RULE
def runs(pass_map):
    """Runs of equal result as (first, last, passing), in tap order."""
    found = []
    first = 0
    for tap in range(1, TAPS + 1):
        if tap == TAPS or (pass_map >> tap & 1) != (pass_map >> first & 1):
            found.append((first, tap - 1, bool(pass_map >> first & 1)))
            first = tap
    return found


def choose_centre(pass_map):
    """Outcome, first and last tap, centre and rule of one pair's combined
    pass map, as the scan chooses them. The taps and the centre are None
    where the outcome leaves them undefined."""
    inside = [(s, e, p) for s, e, p in runs(pass_map) if s > 0 and e < TAPS - 1]
    bounded = [(s, e) for s, e, p in inside if p]
    transitions = [(s, e) for s, e, p in inside if not p]
    if bounded:
        first, last = max(bounded, key=lambda run: (run[1] - run[0], -run[0]))
        centre, one_transition = (first + last) // 2, False
    elif transitions:
        first, last = transitions[0]
        below, above = first, TAPS - 1 - last
        # A middle between two taps is rounded away from the centre.
        if below > above:
            centre = (first + last + 1) // 2 - HALF_UI_TAPS
        else:
            centre = (first + last) // 2 + HALF_UI_TAPS
        one_transition = True
    else:
        outcome = NO_TRANSITION if pass_map else NO_PASSING_TAP
        return PairScan(pass_map, None, None, None, outcome, False)
    margin = range(max(0, centre - MARGIN_TAPS), min(TAPS - 1, centre + MARGIN_TAPS) + 1)
    outcome = ACCEPTED if all(pass_map >> tap & 1 for tap in margin) else NARROW_MARGIN
    return PairScan(pass_map, first, last, centre, outcome, one_transition)


def scan_problems(scan):
    """Differences between a decoded scan and the centre rule applied to its
    own pass maps, and between the outcomes and the failed pairs of the
    status. The fields that an outcome leaves undefined are not compared."""
    problems = []
    for pair, result in enumerate(scan.pairs):
        expected = choose_centre(result.pass_map)
        if result.outcome != expected.outcome:
            problems.append(f"pair {pair}: outcome {OUTCOMES[result.outcome]}, the rule gives "
                            f"{OUTCOMES[expected.outcome]}")
        elif expected.centre is not None:
            for field in ("first", "last", "centre", "one_transition"):
                if getattr(result, field) != getattr(expected, field):
                    problems.append(f"pair {pair}: {field} {getattr(result, field)}, the rule "
                                    f"gives {getattr(expected, field)}")
        failed = pair in scan.status.failed_pairs
        if failed != (result.outcome != ACCEPTED):
            problems.append(f"pair {pair}: status bit {4 + pair} is {int(failed)} with outcome "
                            f"{OUTCOMES[result.outcome]}")
    return problems


# FLASH PORT
FLASH_ADDRESS = 0x000100
FLASH_COMMAND = 0x000101
FLASH_STATUS = 0x000102
FLASH_IDENTIFICATION = 0x000103
FLASH_BUFFER = 0x000180        # word w at 0x000180 + w

PAGE_BYTES = 256
PAGE_WORDS = 64

OP_IDENTIFY, OP_STATUS, OP_FLASH_READ, OP_PROGRAM, OP_SECTOR_ERASE, OP_BLOCK_ERASE = range(1, 7)
FLASH_OPERATIONS = {0: "bad operation 0", 1: "identification", 2: "status", 3: "read",
                    4: "program", 5: "sector erase", 6: "block erase", 7: "bad operation 7"}

(CAUSE_GOOD, CAUSE_BAD_OPERATION, CAUSE_STUCK, CAUSE_NOT_IDENTIFIED, CAUSE_OUTSIDE_PRIMARY,
 CAUSE_CROSSES_PAGE, CAUSE_BEYOND_FLASH, CAUSE_TIMEOUT, CAUSE_IDENTIFICATION_REFUSED) = range(9)
CAUSES = ("good", "bad operation", "stuck", "not identified", "outside the primary region",
          "crosses a page", "beyond the flash", "timeout", "identification refused")

FLASH_STATUS_BITS = 0xFFFF07FF
FLASH_COMMAND_BITS = 0x0000FF07


class Access(NamedTuple):
    """One register request, in the argument order of request() and request_data()."""
    opcode: int
    address: int
    count: int
    words: tuple = ()


class FlashStatus(NamedTuple):
    busy: bool
    done: bool
    stuck: bool
    identified: bool
    cause: int
    ignored_command: bool
    ignored_buffer: bool
    recovering: bool
    commands: int              # ended since the last clk_eth reset, modulo 65,536

    @property
    def cause_name(self):
        return CAUSES[self.cause] if self.cause < len(CAUSES) else f"cause {self.cause}"


class Identification(NamedTuple):
    manufacturer: int
    memory_type: int
    capacity: int              # log2 of the size in bytes on the common parts
    flash_status: int          # last status byte read by a command or poll

    def accepted(self, capacity_log2):
        """The port's identification test for a layout of 2^capacity_log2 bytes."""
        return self.manufacturer not in (0x00, 0xFF) and self.capacity == capacity_log2


def flash_command_word(operation, count=1):
    if not 0 <= operation <= 7:
        raise ValueError(f"operation {operation} does not fit bits 2:0")
    if not 1 <= count <= PAGE_BYTES:
        raise ValueError(f"byte count {count} outside 1 to {PAGE_BYTES}")
    return operation | (count - 1) << 8


def flash_address_write(address):
    if not 0 <= address < 1 << 24:
        raise ValueError(f"flash address {address:#x} wider than 24 bits")
    return Access(OP_WRITE, FLASH_ADDRESS, 1, (address,))


def flash_command_write(operation, count=1):
    """Write of the command register alone, which starts the command at the
    address already in 0x000100."""
    return Access(OP_WRITE, FLASH_COMMAND, 1, (flash_command_word(operation, count),))


def flash_command(operation, address=0, count=1):
    """Address and command in one burst of two words, so the address is
    written before the command that uses it."""
    address_word = flash_address_write(address).words[0]
    return Access(OP_WRITE, FLASH_ADDRESS, 2, (address_word, flash_command_word(operation, count)))


def flash_status_read():
    """Read of the status and the identification word, 0x000102 and 0x000103."""
    return Access(OP_READ, FLASH_STATUS, 2)


def page_words(data):
    """Buffer words of up to 256 bytes, byte 4w in bits 31:24 of word w. A
    short page is filled with 0xFF, which a program leaves unchanged."""
    data = bytes(data)
    if len(data) > PAGE_BYTES:
        raise ValueError(f"{len(data)} bytes do not fit the {PAGE_BYTES}-byte buffer")
    data += b"\xff" * (PAGE_BYTES - len(data))
    return tuple(struct.unpack(f"!{PAGE_WORDS}I", data))


def words_page(words):
    if len(words) != PAGE_WORDS:
        raise ResponseError(f"{len(words)} buffer words, not {PAGE_WORDS}")
    return struct.pack(f"!{PAGE_WORDS}I", *words)


def flash_buffer_write(data):
    """The whole page buffer in one burst of 64 words."""
    return Access(OP_WRITE, FLASH_BUFFER, PAGE_WORDS, page_words(data))


def flash_buffer_read():
    return Access(OP_READ, FLASH_BUFFER, PAGE_WORDS)


def decode_flash_status(word):
    _layout(word, FLASH_STATUS_BITS, "flash status")
    return FlashStatus(busy=bool(word & 1), done=bool(word & 2), stuck=bool(word & 4),
                       identified=bool(word & 8), cause=word >> 4 & 0xF,
                       ignored_command=bool(word & 0x100), ignored_buffer=bool(word & 0x200),
                       recovering=bool(word & 0x400), commands=word >> 16)


def decode_identification(word):
    return Identification(manufacturer=word >> 16 & 0xFF, memory_type=word >> 8 & 0xFF,
                          capacity=word & 0xFF, flash_status=word >> 24)


def decode_flash_command(word):
    """Operation and byte count of the command register."""
    _layout(word, FLASH_COMMAND_BITS, "flash command")
    return word & 7, (word >> 8 & 0xFF) + 1


def parse_response_data(data):
    """Response datagram as a UDP socket receives it, without the frame."""
    if len(data) < 12:
        raise ResponseError(f"response of {len(data)} bytes")
    magic, sequence, opcode, count, status, _, address = struct.unpack("!HHBBBBI", data[:12])
    if magic != MAGIC or not opcode & 0x80:
        raise ResponseError("not a response")
    if (len(data) - 12) % 4:
        raise ResponseError(f"response of {len(data)} bytes is not whole words")
    words = list(struct.unpack(f"!{(len(data) - 12) // 4}I", data[12:]))
    return {"sequence": sequence, "opcode": opcode & 0x7F, "count": count, "status": status,
            "address": address & 0xFFFFFF, "words": words}
