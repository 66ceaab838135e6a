"""Host protocol datagrams as Ethernet frames, and a parser of the responses."""

import struct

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
