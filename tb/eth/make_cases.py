#!/usr/bin/env python3
"""Write the Ethernet port stimulus and the exact response frames it must produce."""

import argparse
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
from wrasse import host  # noqa: E402

HOST_PORT = 0x5753
MAGIC = 0x5753
TIMEOUT = 4096
PHY_RESET_CYCLES = 20000

HOST_MAC = bytes.fromhex("02aabbccdd01")
OTHER_MAC = bytes.fromhex("02aabbccdd02")
HOST_IP = bytes([192, 168, 1, 10])
BROADCAST = b"\xff" * 6

# Stimulus word types, 4-bit type above a 16-bit argument
T_END, T_BYTE, T_IDLE, T_ERROR_BYTE, T_WAIT, T_EVENT = range(6)

# Events
E_HOLD, E_RELEASE, E_STOP_CLOCK, E_START_CLOCK, E_RELEASE_ON_ACCESS = 1, 2, 3, 4, 5
E_RESET_RX, E_RESET_ETH, E_EXPECT_SLOW, E_EXPECT_FAST = 6, 7, 8, 9
E_EXPECT_PULSE, E_EXPECT_FIRST = 10, 11
PULSE_CYCLES = 1024

DOMAIN_NAMES = {1: "clk_dp", 2: "clk_upd", 3: "clk_rx_a", 4: "clk_rx_b", 5: "clk_tx"}
LOCK_BITS = 0b1011    # PLL A, PLL B, link A low, link B, as driven by the testbench


def model_register(domain, offset):
    return ((0xA0 + domain) << 24) | ((offset & 0xFFF) << 12) | ((offset * 7 + domain) & 0xFFF)


def ones_sum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack("!%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ip_header(source, destination, payload_length, checksum=None, flags=0x4000, protocol=17):
    header = struct.pack("!BBHHHBBH4s4s", 0x45, 0, 20 + payload_length, 0, flags, 64,
                         protocol, 0, source, destination)
    if checksum is None:
        checksum = 0xFFFF ^ ones_sum(header)
    return header[:10] + struct.pack("!H", checksum) + header[12:]


def ethernet(destination, source, ethertype, payload, pad=True):
    frame = destination + source + struct.pack("!H", ethertype) + payload
    if pad and len(frame) < 60:
        frame += bytes(60 - len(frame))
    return frame


def with_fcs(frame):
    return frame + struct.pack("<I", zlib.crc32(frame))


def on_wire(frame):
    return b"\x55" * 7 + b"\xd5" + frame


class Port:
    """Register and protocol state of the port as the host sees it."""

    def __init__(self):
        self.memories = {d: [model_register(d, k) for k in range(256)] for d in range(1, 6)}
        self.phy_registers = [0x1000 + r for r in range(32)]
        self.held = set()
        self.stopped = set()
        self.stale = set()
        self.mdio_result = 0
        self.mdio_pending = 0
        self.mdio_busy = False
        self.reset_eth()

    def reset_eth(self):
        self.mac = bytes.fromhex("020057525353")
        self.ip = bytes([192, 168, 1, 50])
        self.soft_reset = 0
        self.pulse = 0
        self.phy_reset = 1
        self.good = self.dropped = self.served = self.failed = self.checksum_drops = 0
        self.last = None
        self.mdio_command = 0

    def in_reset(self, domain):
        return domain in self.held or bool((self.soft_reset | self.pulse) >> (domain - 1) & 1)

    def status_register(self):
        levels = 0
        for domain in range(1, 6):
            if self.in_reset(domain):
                levels |= 1 << (domain - 1)
        return LOCK_BITS | levels << 4

    def access(self, write, address, value=0):
        domain, offset = address >> 20, address & 0xFFFFF
        if domain == 0:
            return self.global_access(write, offset, value)
        if domain > 5:
            return 2, 0
        if domain in self.stale or self.in_reset(domain) or domain in self.stopped:
            if domain in self.stopped and domain not in self.stale:
                self.stale.add(domain)
            return 3, 0
        if offset >= 256:
            return 2, 0
        if write:
            self.memories[domain][offset] = value
            return 0, 0
        return 0, self.memories[domain][offset]

    def global_access(self, write, offset, value):
        readable = {
            0x00: 0x57535253, 0x01: 0x00010000, 0x02: self.soft_reset,
            0x03: self.status_register(), 0x04: self.mdio_command,
            0x05: (int(self.mdio_busy) << 31) | self.mdio_result, 0x06: self.phy_reset,
            0x07: self.pulse,
            0x10: self.good, 0x11: self.dropped, 0x12: self.served, 0x13: self.failed,
            0x14: self.checksum_drops,
            0x20: int.from_bytes(self.mac[:2], "big"), 0x21: int.from_bytes(self.mac[2:], "big"),
            0x22: int.from_bytes(self.ip, "big"),
        }
        if offset not in readable:
            return 2, 0
        if not write:
            return 0, readable[offset]
        if offset == 0x02:
            self.soft_reset = value & 0x1F
        elif offset == 0x04 and not self.mdio_busy:
            self.mdio_command = value & 0x0FFFFFFF
            phy_register = value >> 16 & 0x1F
            if value >> 26 & 1:
                self.mdio_busy = True
                self.mdio_pending = self.phy_registers[phy_register]
            elif value >> 27 & 1:
                self.mdio_busy = True
                self.mdio_pending = self.mdio_result
                self.phy_registers[phy_register] = value & 0xFFFF
        elif offset == 0x06:
            self.phy_reset = value & 1
        elif offset == 0x07:
            self.pulse |= value & 0x1F
        elif offset == 0x10:
            self.good = 0
        elif offset == 0x11:
            self.dropped = 0
        elif offset == 0x12:
            self.served = 0
        elif offset == 0x13:
            self.failed = 0
        elif offset == 0x14:
            self.checksum_drops = 0
        elif offset == 0x20:
            self.mac = (value & 0xFFFF).to_bytes(2, "big") + self.mac[2:]
        elif offset == 0x21:
            self.mac = self.mac[:2] + value.to_bytes(4, "big")
        elif offset == 0x22:
            self.ip = value.to_bytes(4, "big")
        return 0, 0

    def mdio_complete(self):
        self.mdio_busy = False
        self.mdio_result = self.mdio_pending


class Cases:
    def __init__(self):
        self.port = Port()
        self.stimulus = []
        self.expected = []
        self.notes = []
        self.responses = 0
        self.idle(200)

    # STIMULUS
    def idle(self, cycles):
        while cycles > 0:
            step = min(cycles, 0xFFFF)
            self.stimulus.append((T_IDLE, step))
            cycles -= step

    def event(self, code, argument=0):
        self.stimulus.append((T_EVENT, code << 8 | argument))

    def hold(self, domain):
        self.event(E_HOLD, domain)
        self.port.held.add(domain)
        self.idle(100)

    def release(self, domain, on_access=False):
        self.event(E_RELEASE_ON_ACCESS if on_access else E_RELEASE, domain)
        self.port.held.discard(domain)

    def send_bytes(self, data, error_at=None):
        for index, value in enumerate(data):
            kind = T_ERROR_BYTE if index == error_at else T_BYTE
            self.stimulus.append((kind, value))

    def send(self, frame, fcs=True, error_at=None, gap=12):
        wire = on_wire(with_fcs(frame) if fcs else frame)
        self.send_bytes(wire, error_at)
        self.idle(gap)
        return wire

    def count_frame(self, good):
        if good:
            self.port.good += 1
        else:
            self.port.dropped += 1

    def expect(self, frame, note):
        self.expected.append(on_wire(with_fcs(frame)))
        self.notes.append(note)
        self.responses += 1

    def wait(self):
        self.stimulus.append((T_WAIT, self.responses))

    # FRAMES
    def udp_frame(self, payload, source_port=0x4000, destination_port=HOST_PORT,
                  destination_ip=None, destination_mac=None, ip_checksum=None,
                  flags=0x4000, protocol=17, checksum="good", junk=True):
        destination_ip = destination_ip or self.port.ip
        destination_mac = destination_mac or self.port.mac
        packet = host.ipv4_udp(HOST_IP, destination_ip, source_port, destination_port, payload,
                               checksum)
        udp = packet[20:]
        assert (struct.unpack("!H", udp[6:8])[0] != 0) == (checksum != "zero")
        header = ip_header(HOST_IP, destination_ip, len(udp), ip_checksum, flags, protocol)
        frame = ethernet(destination_mac, HOST_MAC, 0x0800, header + udp, pad=False)
        # Padding beyond the IPv4 length is junk the checksum must skip.
        padding = max(0, 60 - len(frame))
        return frame + (bytes(range(0xA0, 0xA0 + padding)) if junk else bytes(padding))

    @staticmethod
    def response_frame(mac, ip, source_port, seq, opcode, count, status, address, words):
        payload = struct.pack("!HHBBBBI", MAGIC, seq, opcode | 0x80, count, status, 0, address)
        payload += b"".join(struct.pack("!I", w) for w in words)
        udp = struct.pack("!HHHH", HOST_PORT, source_port, 8 + len(payload), 0) + payload
        header = ip_header(ip, HOST_IP, len(udp))
        return ethernet(HOST_MAC, mac, 0x0800, header + udp)

    # HOST REQUESTS
    def request(self, note, seq, opcode, count, address, data=(), magic=MAGIC,
                source_port=0x4000, payload=None, wait=True, checksum="good"):
        if payload is None:
            payload = struct.pack("!HHBBHI", magic, seq, opcode, count, 0, address)
            payload += b"".join(struct.pack("!I", w) for w in data)
        # The response leaves from the address the request was sent to.
        mac, ip = self.port.mac, self.port.ip
        # The response to a datagram under 12 bytes echoes the padding as
        # its opcode and address, so that padding is zero here.
        self.send(self.udp_frame(payload, source_port, checksum=checksum, junk=len(payload) >= 12))
        self.count_frame(True)
        response = self.serve(payload, address)
        self.expect(self.response_frame(mac, ip, source_port, *response), note)
        if wait:
            self.wait()
        return response

    def serve(self, payload, address):
        port = self.port
        address &= 0xFFFFFF
        if len(payload) < 12 or payload[:2] != struct.pack("!H", MAGIC):
            seq = int.from_bytes(payload[2:4].ljust(2, b"\0"), "big")
            opcode = payload[4] if len(payload) > 4 else 0
            response = (seq, opcode, 0, 1, address, [])
            self.finish(response)
            return response
        seq, opcode, count = struct.unpack("!HBB", payload[2:6])
        if port.last is not None and port.last[0] == seq:
            response = port.last
            self.finish(response)
            return response
        valid = 1 <= count <= 128 and (
            (opcode == 1 and len(payload) == 12) or (opcode == 2 and len(payload) == 12 + 4 * count))
        if not valid:
            response = (seq, opcode, 0, 1, address, [])
        else:
            words, status, done = [], 0, 0
            for index in range(count):
                word_address = (address + index) & 0xFFFFFF
                if opcode == 2:
                    value = struct.unpack("!I", payload[12 + 4 * index:16 + 4 * index])[0]
                    status, _ = port.access(True, word_address, value)
                else:
                    status, value = port.access(False, word_address)
                    if status == 0:
                        words.append(value)
                if status:
                    break
                done += 1
            response = (seq, opcode, done, status, address, words)
        port.last = response
        self.finish(response)
        return response

    def finish(self, response):
        self.port.served += 1
        if response[3]:
            self.port.failed += 1

    def read(self, note, seq, address, count=1, **options):
        return self.request(note, seq, 1, count, address, **options)

    def write(self, note, seq, address, data, **options):
        return self.request(note, seq, 2, len(data), address, data, **options)

    def arp(self, note, target_ip, answered=True):
        payload = struct.pack("!HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 1, HOST_MAC, HOST_IP,
                              bytes(6), target_ip)
        self.send(ethernet(BROADCAST, HOST_MAC, 0x0806, payload))
        self.count_frame(True)
        if answered:
            reply = struct.pack("!HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 2, self.port.mac,
                                self.port.ip, HOST_MAC, HOST_IP)
            self.expect(ethernet(HOST_MAC, self.port.mac, 0x0806, reply), note)
            self.wait()

    def silent(self, frame, good=True, **options):
        """A frame that must get no response."""
        self.send(frame, **options)
        self.count_frame(good)

    def dropped_request(self, seq, opcode, count, address, data=()):
        """A request with a corrupted UDP checksum, dropped and counted."""
        payload = struct.pack("!HHBBHI", MAGIC, seq, opcode, count, 0, address)
        payload += b"".join(struct.pack("!I", w) for w in data)
        self.silent(self.udp_frame(payload, checksum="bad"))
        self.port.checksum_drops += 1


def read_payload(seq, address, count=1, opcode=1):
    return struct.pack("!HHBBHI", MAGIC, seq, opcode, count, 0, address)


def build():
    c = Cases()
    port = c.port

    # BASIC ACCESS
    c.arp("ARP request for the local address", port.ip)
    c.arp("ARP request for another address", bytes([192, 168, 1, 51]), answered=False)
    c.read("identity and version", 1, 0x000000, 2)
    c.read("MAC and IP registers", 2, 0x000020, 3)
    c.write("single write, clk_dp", 3, 0x100010, [0x12345678])
    c.read("read back, clk_dp", 4, 0x100010)
    burst = [(0xC0DE0000 + 0x1111 * k) & 0xFFFFFFFF for k in range(128)]
    c.write("burst write of 128, clk_dp", 5, 0x100000, burst)
    c.read("burst read of 128, clk_dp", 6, 0x100000, 128)
    for domain in range(2, 6):
        c.read("burst read of 8, %s" % DOMAIN_NAMES[domain], 10 + domain, domain << 20 | 0x40, 8)

    # FRAMES THAT GET NO RESPONSE
    good_read = c.udp_frame(read_payload(20, 0x000000))
    bad_fcs = on_wire(with_fcs(good_read))
    bad_fcs = bad_fcs[:-1] + bytes([bad_fcs[-1] ^ 0x01])
    c.send_bytes(bad_fcs)
    c.idle(12)
    c.count_frame(False)
    c.silent(c.udp_frame(read_payload(21, 0x000000), ip_checksum=0x1234))
    c.silent(c.udp_frame(read_payload(22, 0x000000), destination_port=HOST_PORT + 1))
    c.silent(c.udp_frame(read_payload(23, 0x000000), destination_ip=bytes([192, 168, 1, 51])))
    c.silent(c.udp_frame(read_payload(24, 0x000000), destination_mac=OTHER_MAC))
    c.silent(c.udp_frame(read_payload(25, 0x000000), flags=0x2000))
    c.silent(c.udp_frame(read_payload(26, 0x000000), protocol=6))
    c.silent(ethernet(port.mac, HOST_MAC, 0x86DD, bytes(60)))
    c.silent(c.udp_frame(read_payload(27, 0x000000)), good=False, error_at=40)
    c.silent(ethernet(port.mac, HOST_MAC, 0x0800, bytes(30), pad=False), good=False)
    c.silent(ethernet(port.mac, HOST_MAC, 0x88B5, bytes(1600)), good=False)
    c.read("read after rejected frames", 28, 0x000001)

    # REPLAY
    c.write("write before retry, clk_upd", 40, 0x200005, [0x0BADF00D])
    c.arp("ARP between request and retry", port.ip)
    c.write("retry with other data, answered from the store", 40, 0x200005, [0xDEADBEEF])
    c.read("retried write applied once", 41, 0x200005)
    c.read("replay of a read", 41, 0x200005)

    # UDP CHECKSUM
    # Every request above carries a correct nonzero checksum, and short
    # frames carry nonzero padding that the sum must leave out.
    c.read("good nonzero checksum answered", 42, 0x000001)
    c.read("zero checksum answered", 43, 0x000001, checksum="zero")
    c.request("odd length, good checksum", 44, 1, 1, 0x000000, payload=read_payload(44, 0) + b"\x5a")
    c.dropped_request(45, 2, 1, 0x100020, [0xBAD0BAD0])
    c.read("write with a bad checksum not applied", 46, 0x100020)
    c.dropped_request(47, 2, 1, 0x100021, [0xBAD1BAD1])
    c.write("retry of the dropped write executed", 47, 0x100021, [0x600D0001])
    c.write("second retry answered from the store", 47, 0x100021, [0x600D0002])
    c.read("retried write applied once", 48, 0x100021)
    c.dropped_request(49, 1, 1, 0x000000)
    c.read("replay still of the last served request", 48, 0x100021)
    c.read("requests dropped for a bad checksum", 49, 0x000014)

    # STATUS CODES
    c.read("unmapped global address", 50, 0x000008)
    c.read("burst into unmapped space, clk_dp", 51, 0x1000FE, 4)
    c.read("domain without registers", 52, 0x700000)
    c.write("write to unmapped clk_tx offset", 53, 0x500200, [1, 2])
    c.request("reserved opcode", 54, 3, 1, 0x000000)
    c.request("count of zero", 55, 1, 0, 0x000000)
    c.request("count of 129", 56, 1, 129, 0x000000)
    c.request("write length mismatch", 57, 2, 2, 0x100000, [7])
    c.request("read with trailing data", 58, 1, 1, 0x000000, [7])
    c.request("bad magic", 70, 1, 1, 0x000000, magic=0x1234)
    c.read("sequence number of the bad-magic request runs", 70, 0x000000)
    c.request("short datagram", 0, 0, 0, 0, payload=struct.pack("!HH", MAGIC, 71))
    c.read("other source port", 72, 0x000000, source_port=0x9000)

    # DOMAIN IN RESET
    c.hold(2)
    c.event(E_EXPECT_SLOW)
    c.read("clk_upd held in reset", 80, 0x200000)
    c.release(2)
    c.idle(100)
    c.read("clk_upd after release", 81, 0x200000)

    c.write("soft reset of clk_rx_a", 82, 0x000002, [0b00100])
    c.idle(50)
    c.read("status with clk_rx_a in reset", 83, 0x000002, 2)
    c.event(E_EXPECT_SLOW)
    c.read("clk_rx_a in soft reset", 84, 0x300001)
    c.write("soft reset released", 85, 0x000002, [0])
    c.read("clk_rx_a straight after release", 86, 0x300001)
    c.read("status after release", 87, 0x000003)

    # ACCESS IN THE FIRST CYCLE AFTER A DOMAIN RESET
    for domain in range(1, 6):
        c.hold(domain)
        c.release(domain, on_access=True)
        c.read("first access after %s reset" % DOMAIN_NAMES[domain], 90 + domain,
               domain << 20 | 0x20)
        c.hold(domain)
        c.release(domain, on_access=True)
        c.write("first write after %s reset" % DOMAIN_NAMES[domain], 100 + domain,
                domain << 20 | 0x21, [0x5000 + domain])
        c.read("read back after %s reset" % DOMAIN_NAMES[domain], 110 + domain,
               domain << 20 | 0x21)

    # TIMED SOFT RESET
    # Requests are queued back to back so that all of them fall inside the
    # 1,024-cycle pulse.
    c.event(E_EXPECT_PULSE, 2)
    c.write("soft reset pulse of clk_upd", 180, 0x000007, [0b00010], wait=False)
    c.read("pulse running", 181, 0x000007, wait=False)
    c.write("writing 0 has no effect", 182, 0x000007, [0], wait=False)
    c.read("pulse still running, domain in reset", 183, 0x000002, 2, wait=False)
    c.wait()
    c.idle(PULSE_CYCLES + 200)
    port.pulse = 0
    c.read("pulse ended", 184, 0x000007)
    c.read("domain out of reset", 185, 0x000002, 2)

    for domain in range(1, 6):
        for step, write in enumerate((False, True)):
            seq = 190 + 3 * domain + step
            c.event(E_EXPECT_PULSE, domain)
            c.write("pulse before a %s of %s" % ("write" if write else "read", DOMAIN_NAMES[domain]),
                    seq, 0x000007, [1 << (domain - 1)])
            port.pulse = 0
            c.event(E_EXPECT_FIRST, domain)
            if write:
                c.write("write waits out the %s pulse" % DOMAIN_NAMES[domain], seq + 100,
                        domain << 20 | 0x31, [0x7000 + domain])
            else:
                c.read("read waits out the %s pulse" % DOMAIN_NAMES[domain], seq + 100,
                       domain << 20 | 0x30)
        c.read("read back after the %s pulse" % DOMAIN_NAMES[domain], 190 + 3 * domain + 2,
               domain << 20 | 0x31)

    # DOMAIN WITHOUT ITS CLOCK
    c.event(E_STOP_CLOCK, 5)
    port.stopped.add(5)
    c.idle(100)
    c.event(E_EXPECT_SLOW)
    c.read("clk_tx stopped, timeout", 120, 0x500003)
    c.event(E_EXPECT_FAST)
    c.read("clk_tx stopped, crossing still busy", 121, 0x500003)
    c.event(E_START_CLOCK, 5)
    port.stopped.discard(5)
    port.stale.discard(5)
    c.idle(500)
    c.read("clk_tx clock back", 122, 0x500003)

    # MDIO
    c.write("MDIO read of PHY 1 register 2", 130, 0x000004, [1 << 26 | 1 << 21 | 2 << 16])
    c.read("MDIO busy", 131, 0x000005)
    c.idle(4000)
    port.mdio_complete()
    c.read("MDIO read result", 132, 0x000004, 2)
    c.write("MDIO write of PHY 1 register 4", 133, 0x000004, [1 << 27 | 1 << 21 | 4 << 16 | 0xBEEF])
    c.idle(4000)
    port.mdio_complete()
    c.write("MDIO read of PHY 1 register 4", 134, 0x000004, [1 << 26 | 1 << 21 | 4 << 16])
    c.idle(4000)
    port.mdio_complete()
    c.read("MDIO read after write", 135, 0x000005)

    # QUEUE AND OVERFLOW
    # clk_upd answers after 63 of its cycles, so this burst keeps the engine
    # busy for about 12,000 cycles while the FIFO fills behind it.
    c.write("long burst to clk_upd", 140, 0x200000, list(range(128)), wait=False)
    c.read("queued read one", 141, 0x000001, wait=False)
    c.read("queued read two", 142, 0x100001, wait=False)
    filler = c.udp_frame(bytes(1400), destination_port=HOST_PORT + 2)
    c.silent(filler)
    c.silent(filler)
    c.silent(filler, good=False)
    # Once the data margin is used up, each frame leaves only its end word,
    # and the last ones find no room even for that. All of them are dropped.
    for seq in range(143, 151):
        c.silent(c.udp_frame(read_payload(seq, 0x000000)), good=False)
    c.wait()
    c.read("counters", 151, 0x000010, 4)

    # PHY RESET
    c.write("PHY reset", 150, 0x000006, [1])
    c.read("PHY reset held", 151, 0x000006)
    c.idle(PHY_RESET_CYCLES + 1000)
    port.phy_reset = 0
    c.read("PHY reset cleared by itself", 152, 0x000006)

    # ADDRESS CHANGE
    c.write("counters cleared", 160, 0x000010, [0, 0, 0, 0])
    c.read("counters after clear", 161, 0x000010, 4)
    new_ip = bytes([10, 1, 2, 3])
    c.write("new IP address, answered from the old one", 162, 0x000022,
            [int.from_bytes(new_ip, "big")])
    c.arp("ARP for the new address", new_ip)
    c.read("read at the new address", 163, 0x000022)

    # RESETS OF THE PORT ITSELF
    wire = on_wire(with_fcs(c.udp_frame(read_payload(170, 0x000000))))
    c.send_bytes(wire[:40])
    c.event(E_RESET_RX)
    c.send_bytes(wire[40:])
    c.idle(200)
    c.read("after a receive reset in mid-frame", 171, 0x000000)

    c.silent(c.udp_frame(read_payload(172, 0x100000, 128)))
    c.idle(400)
    c.event(E_RESET_ETH)
    port.reset_eth()
    c.idle(2000)
    c.arp("ARP after an Ethernet reset", port.ip)
    c.read("last sequence number before the reset is served anew", 171, 0x100000, 2)
    c.read("counters after an Ethernet reset", 173, 0x000010, 4)
    c.read("soft resets after an Ethernet reset", 174, 0x000002, 2)
    return c


def write_hex(path, words, header):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for kind, argument in words:
            handle.write("%X%04X\n" % (kind, argument))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "..", "tests", "cases", "eth"))
    args = parser.parse_args()
    cases = build()
    os.makedirs(args.out, exist_ok=True)
    header = "Generated by tb/eth/make_cases.py. Do not edit."
    write_hex(os.path.join(args.out, "stimulus.hex"), cases.stimulus + [(T_END, 0)], header)
    expected = []
    for frame in cases.expected:
        expected += [(T_BYTE, value) for value in frame] + [(T_IDLE, 0)]
    write_hex(os.path.join(args.out, "expected.hex"), expected + [(T_END, 0)], header)
    with open(os.path.join(args.out, "responses.txt"), "w") as handle:
        handle.write("# %s\n" % header)
        for index, note in enumerate(cases.notes):
            handle.write("%d %s\n" % (index, note))
    print("%d stimulus words, %d response frames" % (len(cases.stimulus), len(cases.expected)))


if __name__ == "__main__":
    main()
