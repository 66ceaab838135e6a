"""Flash port at register level, with a JEDEC serial NOR part behind it."""

import struct

from . import host

PRIMARY_BYTES = 0x400000
SECTOR_BYTES = 0x1000
BLOCK_BYTES = 0x10000

READ_ID, READ_STATUS, WRITE_ENABLE, READ, PAGE_PROGRAM, SECTOR_ERASE, BLOCK_ERASE = (
    0x9F, 0x05, 0x06, 0x03, 0x02, 0x20, 0xD8)

# Timeouts in ticks of 2^T clk_eth cycles, about twice the assumed part's maximum times
PROGRAM_TICKS = 12
SECTOR_TICKS = 1526
BLOCK_TICKS = 7630

IDENTITY = 0x57535253
VERSION = 0x00010000

# Bus status of one register access
GOOD, BAD_REQUEST, NO_REGISTER, TIMEOUT = range(4)


class NorFlash:
    """Serial NOR part as the port sees it through its commands.

    Time counts in port polls (72 clk_eth cycles), and tick() moves it on.
    A program or an erase keeps write-in-progress set for the given number
    of polls. Every breach of the protocol that a real part would silently
    ignore is appended to errors instead."""

    def __init__(self, manufacturer=0xEF, memory_type=0x40, capacity=24, program_polls=3,
                 sector_polls=8, block_polls=20):
        self.identification = [manufacturer, memory_type, capacity]
        self.size = 1 << capacity
        self.memory = bytearray(b"\xff" * self.size)
        self.program_polls = program_polls
        self.sector_polls = sector_polls
        self.block_polls = block_polls
        self.miso_stuck = None             # 0 or 1 for an absent part
        self.never_ready = False           # write-in-progress reads set for good
        self.weak_bits = {}                # address: bits that no program clears
        self.busy_polls = 0
        self.write_enabled = False
        self.log = []                      # (opcode, address) of every transfer
        self.errors = []

    # STATE
    def tick(self, polls=1):
        self.busy_polls = max(0, self.busy_polls - polls)

    @property
    def in_progress(self):
        return self.never_ready or self.busy_polls > 0

    def _received(self, data):
        if self.miso_stuck is not None:
            return bytes([0xFF if self.miso_stuck else 0x00] * len(data))
        return bytes(data)

    def _start(self, opcode, address=None):
        self.log.append((opcode, address))
        if self.miso_stuck is not None:
            return False
        # The port sends 0x9F to a stuck part too, which is not a breach.
        if self.in_progress and opcode not in (READ_STATUS, READ_ID):
            self.errors.append(f"command {opcode:#04x} while write-in-progress is set")
            return False
        return True

    def _write_allowed(self, opcode, address):
        if not self._start(opcode, address):
            return False
        if not self.write_enabled:
            self.errors.append(f"command {opcode:#04x} at {address:#08x} without write enable")
            return False
        self.write_enabled = False
        return True

    # COMMANDS
    def read_identification(self):
        self._start(READ_ID)
        return self._received(self.identification)

    def read_status(self):
        self._start(READ_STATUS)
        return self._received([int(self.in_progress) | int(self.write_enabled) << 1])[0]

    def write_enable(self):
        if self._start(WRITE_ENABLE):
            self.write_enabled = True

    def read(self, address, count):
        if not self._start(READ, address):
            return self._received(bytes(count))
        return bytes(self.memory[(address + n) % self.size] for n in range(count))

    def page_program(self, address, data):
        if not self._write_allowed(PAGE_PROGRAM, address):
            return
        if not 1 <= len(data) <= host.PAGE_BYTES:
            self.errors.append(f"page program of {len(data)} bytes")
        # Bytes past the end of the page wrap to its start.
        page = address % self.size & ~0xFF
        for n, byte in enumerate(data):
            where = page | (address + n) & 0xFF
            self.memory[where] &= byte | self.weak_bits.get(where, 0)
        self.busy_polls = self.program_polls

    def _erase(self, opcode, address, size, polls):
        if not self._write_allowed(opcode, address):
            return
        first = address % self.size & ~(size - 1)
        self.memory[first:first + size] = b"\xff" * size
        self.busy_polls = polls

    def sector_erase(self, address):
        self._erase(SECTOR_ERASE, address, SECTOR_BYTES, self.sector_polls)

    def block_erase(self, address):
        self._erase(BLOCK_ERASE, address, BLOCK_BYTES, self.block_polls)


class FlashPort:
    """Flash port registers at 0x000100 to 0x0001BF.

    Register accesses take no time. advance() moves time on in polls, and a
    command taken by a write runs its flash transfers at the next poll,
    then polls the flash after a program or an erase. The port starts as
    after a clk_eth reset."""

    def __init__(self, flash=None, capacity=24, polls_per_tick=1):
        self.flash = flash if flash is not None else NorFlash(capacity=capacity)
        self.capacity = capacity
        self.timeouts = {host.OP_PROGRAM: PROGRAM_TICKS * polls_per_tick,
                         host.OP_SECTOR_ERASE: SECTOR_TICKS * polls_per_tick,
                         host.OP_BLOCK_ERASE: BLOCK_TICKS * polls_per_tick}
        self.buffer = bytearray(b"\xff" * host.PAGE_BYTES)
        self.reset()

    def reset(self):
        """clk_eth reset. A transfer not yet sent is lost, and a program or
        erase that the flash took goes on inside the flash."""
        self.address = 0
        self.command = 0
        self.identification = 0
        self.status_byte = 0
        self.identified = False
        self.stuck = False
        self.done = False
        self.cause = 0
        self.ignored_command = False
        self.ignored_buffer = False
        self.commands = 0
        self.phase = "recover"
        self.polls = 0
        self.operation = None

    @property
    def busy(self):
        return self.phase != "idle"

    def status_word(self):
        return (int(self.busy) | int(self.done) << 1 | int(self.stuck) << 2
                | int(self.identified) << 3 | self.cause << 4 | int(self.ignored_command) << 8
                | int(self.ignored_buffer) << 9 | int(self.phase == "recover") << 10
                | self.commands << 16)

    # REGISTERS
    def read(self, address):
        """Bus status and word of one register read."""
        if address == host.FLASH_ADDRESS:
            return GOOD, self.address
        if address == host.FLASH_COMMAND:
            return GOOD, self.command
        if address == host.FLASH_STATUS:
            return GOOD, self.status_word()
        if address == host.FLASH_IDENTIFICATION:
            return GOOD, self.status_byte << 24 | self.identification
        if host.FLASH_BUFFER <= address < host.FLASH_BUFFER + host.PAGE_WORDS:
            offset = 4 * (address - host.FLASH_BUFFER)
            return GOOD, struct.unpack("!I", self.buffer[offset:offset + 4])[0]
        return NO_REGISTER, 0

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address in (host.FLASH_ADDRESS, host.FLASH_COMMAND):
            if self.busy:
                self.ignored_command = True
            elif address == host.FLASH_ADDRESS:
                self.address = value & 0xFFFFFF
            else:
                self._take(value)
            return GOOD
        if address in (host.FLASH_STATUS, host.FLASH_IDENTIFICATION):
            return GOOD
        if host.FLASH_BUFFER <= address < host.FLASH_BUFFER + host.PAGE_WORDS:
            if self.busy:
                self.ignored_buffer = True
            else:
                offset = 4 * (address - host.FLASH_BUFFER)
                self.buffer[offset:offset + 4] = struct.pack("!I", value)
            return GOOD
        return NO_REGISTER

    # COMMANDS
    def _take(self, word):
        self.command = word & host.FLASH_COMMAND_BITS
        self.done = False
        self.cause = 0
        self.ignored_command = False
        self.ignored_buffer = False
        operation = word & 7
        count = (word >> 8 & 0xFF) + 1
        cause = self._refusal(operation, count)
        if cause:
            self._end(cause)
            return
        self.operation = (operation, self.address, count)
        self.phase = "transfer"

    def _refusal(self, operation, count):
        """First cause that refuses the command before any transfer, or 0."""
        if operation in (0, 7):
            return host.CAUSE_BAD_OPERATION
        address = self.address
        if operation in (host.OP_PROGRAM, host.OP_SECTOR_ERASE, host.OP_BLOCK_ERASE):
            if self.stuck:
                return host.CAUSE_STUCK
            if not self.identified:
                return host.CAUSE_NOT_IDENTIFIED
            last = address + (count - 1 if operation == host.OP_PROGRAM else 0)
            if last >= PRIMARY_BYTES:
                return host.CAUSE_OUTSIDE_PRIMARY
            if operation == host.OP_PROGRAM and (address & 0xFF) + count > host.PAGE_BYTES:
                return host.CAUSE_CROSSES_PAGE
        if operation == host.OP_FLASH_READ and address + count > 1 << self.capacity:
            return host.CAUSE_BEYOND_FLASH
        return 0

    def _end(self, cause):
        self.cause = cause
        self.done = True
        self.commands = (self.commands + 1) & 0xFFFF
        self.phase = "idle"
        self.operation = None

    def _transfer(self):
        operation, address, count = self.operation
        flash = self.flash
        if operation == host.OP_IDENTIFY:
            manufacturer, memory_type, capacity = flash.read_identification()
            self.identification = manufacturer << 16 | memory_type << 8 | capacity
            self.identified = manufacturer not in (0x00, 0xFF) and capacity == self.capacity
            self._end(0 if self.identified else host.CAUSE_IDENTIFICATION_REFUSED)
        elif operation == host.OP_STATUS:
            self._poll_flash()
            if not self.status_byte & 1:
                self.stuck = False
            self._end(0)
        elif operation == host.OP_FLASH_READ:
            self.buffer[:count] = flash.read(address, count)
            self._end(0)
        else:
            flash.write_enable()
            if operation == host.OP_PROGRAM:
                flash.page_program(address, bytes(self.buffer[:count]))
            elif operation == host.OP_SECTOR_ERASE:
                flash.sector_erase(address & ~(SECTOR_BYTES - 1))
            else:
                flash.block_erase(address & ~(BLOCK_BYTES - 1))
            self.phase = "poll"
            self.polls = 0

    def _poll_flash(self):
        self.status_byte = self.flash.read_status()
        return not self.status_byte & 1

    def advance(self, polls=1):
        """Move time on by whole polls of 72 clk_eth cycles."""
        for _ in range(polls):
            self.flash.tick()
            if self.phase == "transfer":
                self._transfer()
            elif self.phase == "poll":
                self.polls += 1
                if self._poll_flash():
                    self._end(0)
                elif self.polls >= self.timeouts[self.operation[0]]:
                    self.stuck = True
                    self._end(host.CAUSE_TIMEOUT)
            elif self.phase == "recover":
                self.polls += 1
                if self._poll_flash():
                    self.phase = "idle"
                elif self.polls >= self.timeouts[host.OP_BLOCK_ERASE]:
                    self.stuck = True
                    self.phase = "idle"

    def run(self, polls_limit=1 << 20):
        """Advance until the port is idle, and return the polls it took."""
        for polls in range(polls_limit):
            if not self.busy:
                return polls
            self.advance()
        raise RuntimeError(f"flash port still busy after {polls_limit} polls")


class Unit:
    """Host protocol datagrams served from the flash port and the identity
    registers. Every other register reads as not decoded."""

    def __init__(self, port=None, polls_per_request=1):
        self.port = port if port is not None else FlashPort()
        self.polls_per_request = polls_per_request
        self.last_sequence = None
        self.last_response = None
        self.requests = 0

    def _read(self, address):
        if address == 0x000000:
            return GOOD, IDENTITY
        if address == 0x000001:
            return GOOD, VERSION
        return self.port.read(address)

    def _write(self, address, value):
        if address in (0x000000, 0x000001):
            return GOOD
        return self.port.write(address, value)

    def serve(self, data):
        """Response datagram to one request datagram, or None for one that
        gets no response."""
        if len(data) < 12:
            return None
        self.requests += 1
        self.port.advance(self.polls_per_request)
        magic, sequence, opcode, count = struct.unpack("!HHBB", data[:6])
        address = struct.unpack("!I", data[8:12])[0] & 0xFFFFFF
        if magic == host.MAGIC and sequence == self.last_sequence:
            return self.last_response
        words = []
        done = 0
        status = GOOD
        length = 12 + 4 * count if opcode == host.OP_WRITE else 12
        if magic != host.MAGIC or opcode not in (host.OP_READ, host.OP_WRITE) \
                or not 1 <= count <= host.MAX_WORDS or len(data) != length:
            status = BAD_REQUEST
        else:
            for n in range(count):
                where = (address + n) & 0xFFFFFF
                if opcode == host.OP_READ:
                    status, word = self._read(where)
                else:
                    status = self._write(where, struct.unpack("!I", data[12 + 4 * n:16 + 4 * n])[0])
                if status:
                    break
                if opcode == host.OP_READ:
                    words.append(word)
                done += 1
        response = struct.pack("!HHBBBBI", host.MAGIC, sequence, opcode | 0x80, done, status, 0,
                               address) + b"".join(struct.pack("!I", w) for w in words)
        if magic == host.MAGIC:
            self.last_sequence = sequence
            self.last_response = response
        return response
