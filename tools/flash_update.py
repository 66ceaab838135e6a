#!/usr/bin/env python3
"""Replace the primary image in a unit's configuration flash over the host port."""

import argparse
import os
import random
import socket
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import flash_image                                             # noqa: E402
from wrasse import flash as flash_model                        # noqa: E402
from wrasse import host                                        # noqa: E402

UNIT_IDENTITY = 0x57535253
SECTOR_BYTES = 0x1000
BLOCK_BYTES = 0x10000
# A block erase takes about 150 ms and a sector erase 45 ms, so a block
# with more sectors than this to erase is erased whole.
SECTORS_PER_BLOCK_ERASE = 3
COMMAND_SECONDS = 10.0         # above the port's own 4 s block erase timeout
COMMAND_POLLS = 100000


class UpdateError(Exception):
    pass


# TRANSPORTS
class UdpTransport:
    def __init__(self, unit, port=host.UNIT_PORT, timeout=0.5):
        self.unit = (unit, port)
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.settimeout(timeout)
        self.erase_pause = 0.002

    def send(self, data):
        self.socket.sendto(data, self.unit)

    def receive(self):
        try:
            data, source = self.socket.recvfrom(2048)
        except socket.timeout:
            return None
        return data if source[0] == self.unit[0] else b""

    def close(self):
        self.socket.close()


class ModelTransport:
    """In-process transport onto the flash port model. Requests and
    responses whose numbers, counted from 0, are in lose_requests and
    lose_responses are lost on the way."""

    def __init__(self, unit=None, lose_requests=(), lose_responses=()):
        self.unit = unit if unit is not None else flash_model.Unit()
        self.lose_requests = set(lose_requests)
        self.lose_responses = set(lose_responses)
        self.sent = 0
        self.waiting = []
        self.erase_pause = 0.0

    def send(self, data):
        number = self.sent
        self.sent += 1
        if number in self.lose_requests:
            return
        response = self.unit.serve(data)
        if response is not None and number not in self.lose_responses:
            self.waiting.append(response)

    def receive(self):
        return self.waiting.pop(0) if self.waiting else None

    def close(self):
        pass


# CLIENT
class Client:
    def __init__(self, transport, retries=5):
        self.transport = transport
        self.retries = retries
        # A first number equal to the last one the unit served would be
        # taken as a retry and not executed, so the count starts at random.
        self.sequence = random.randrange(1 << 16)
        self.requests = 0
        self.retried = 0
        self.commands = None

    def access(self, access):
        """Words of one register request, which is sent again with the same
        sequence number until it is answered."""
        self.sequence = (self.sequence + 1) & 0xFFFF
        data = host.request_data(self.sequence, *access)
        for attempt in range(self.retries + 1):
            if attempt:
                self.retried += 1
            self.requests += 1
            self.transport.send(data)
            while True:
                answer = self.transport.receive()
                if answer is None:
                    break
                try:
                    response = host.parse_response_data(answer)
                except host.ResponseError:
                    continue
                if response["sequence"] == self.sequence:
                    return self._checked(access, response)
        raise UpdateError(f"no response to {self.retries + 1} tries of a request at "
                          f"{access.address:#08x}")

    def _checked(self, access, response):
        if response["opcode"] != access.opcode or response["address"] != access.address:
            raise UpdateError(f"response for opcode {response['opcode']} at "
                              f"{response['address']:#08x} to a request at {access.address:#08x}")
        if response["status"] or response["count"] != access.count:
            raise UpdateError(f"request at {access.address:#08x} ended after {response['count']} "
                              f"of {access.count} words with status {response['status']}")
        if access.opcode == host.OP_READ and len(response["words"]) != access.count:
            raise UpdateError(f"{len(response['words'])} words read of {access.count}")
        return response["words"]

    def status(self):
        status_word, identification_word = self.access(host.flash_status_read())
        status = host.decode_flash_status(status_word)
        if not status.busy:
            self.commands = status.commands
        return status, host.decode_identification(identification_word)

    def wait(self, pause=0.0):
        """Status once the port is idle."""
        deadline = time.monotonic() + COMMAND_SECONDS
        for _ in range(COMMAND_POLLS):
            status, identification = self.status()
            if not status.busy:
                return status, identification
            if time.monotonic() > deadline:
                break
            if pause:
                time.sleep(pause)
        raise UpdateError(f"flash port still busy after {COMMAND_SECONDS:.0f} s")

    def command(self, operation, address=0, count=1, check=True):
        """Run one flash command to its end, and return the status and
        identification. A command that the port ignored raises UpdateError,
        and so does one that ended with a cause if check is set."""
        if self.commands is None:
            self.wait()
        before = self.commands
        self.access(host.flash_command(operation, address, count))
        erase = operation in (host.OP_SECTOR_ERASE, host.OP_BLOCK_ERASE)
        status, identification = self.wait(self.transport.erase_pause if erase else 0.0)
        what = f"{host.FLASH_OPERATIONS[operation]} at {address:#08x}"
        if status.ignored_command:
            raise UpdateError(f"{what} ignored, the port was busy")
        if not status.done or status.commands != (before + 1) & 0xFFFF:
            raise UpdateError(f"{what} not seen to end (commands {before} then {status.commands})")
        if check and status.cause:
            raise UpdateError(f"{what} refused or failed: cause {status.cause} "
                              f"({status.cause_name})")
        return status, identification


# UPDATE
def erase_plan(length):
    """(operation, address) of the erases that clear the first length bytes."""
    plan = []
    for block in range(0, length, BLOCK_BYTES):
        sectors = min(BLOCK_BYTES, length - block + SECTOR_BYTES - 1) // SECTOR_BYTES
        if sectors > SECTORS_PER_BLOCK_ERASE:
            plan.append((host.OP_BLOCK_ERASE, block))
        else:
            plan += [(host.OP_SECTOR_ERASE, block + SECTOR_BYTES * n) for n in range(sectors)]
    return plan


def check_image(path):
    """Bytes and report line of an image file, which must be an LFE5U-85F
    bitstream without multi-boot that fits the primary region."""
    try:
        data, bitstream = flash_image.read(path)
    except (OSError, flash_image.BitstreamError) as error:
        raise UpdateError(str(error))
    problems = flash_image.image_problems(bitstream, flash_image.PRIMARY_BYTES, "primary region")
    if problems:
        raise UpdateError(f"{path}: " + "; ".join(problems))
    return data, flash_image.describe("image", path, bitstream, 0)


def identify(client, capacity_log2):
    """Accepted identification. A stuck flag gets one status command, which
    clears it if write-in-progress has cleared since."""
    status, identification = client.wait()
    if status.stuck:
        status, identification = client.command(host.OP_STATUS)
    status, identification = client.command(host.OP_IDENTIFY, check=False)
    read = (f"{identification.manufacturer:02X} {identification.memory_type:02X} "
            f"{identification.capacity:02X}")
    if status.stuck:
        raise UpdateError(f"the flash reads stuck (status byte {identification.flash_status:#04x}, "
                          f"identification {read})")
    if status.cause or not status.identified or not identification.accepted(capacity_log2):
        raise UpdateError(f"identification {read} refused for a layout of 2^{capacity_log2} "
                          f"bytes (cause {status.cause}, {status.cause_name})")
    return identification


def update(client, data, capacity_log2, report=print, write=True):
    """Identify, erase, program and verify, and return the figures."""
    start = time.monotonic()
    identity = client.access(host.Access(host.OP_READ, 0x000000, 2))
    if identity[0] != UNIT_IDENTITY:
        raise UpdateError(f"identity {identity[0]:#010x}, not {UNIT_IDENTITY:#010x}")
    report(f"unit identity {identity[0]:#010x}, version {identity[1]:#010x}")

    try:
        identification = identify(client, capacity_log2)
    except UpdateError as error:
        raise UpdateError(f"nothing written: {error}")
    report(f"flash identification {identification.manufacturer:02X} "
           f"{identification.memory_type:02X} {identification.capacity:02X} accepted for a "
           f"{(1 << capacity_log2) >> 17} Mbit layout")
    figures = {"bytes": len(data), "pages": 0, "blocks": 0, "sectors": 0, "verified": 0}
    if not write:
        return figures

    # ERASE
    step = time.monotonic()
    for operation, address in erase_plan(len(data)):
        client.command(operation, address)
        figures["blocks" if operation == host.OP_BLOCK_ERASE else "sectors"] += 1
    figures["erase_seconds"] = time.monotonic() - step
    report(f"erased {figures['blocks']} blocks and {figures['sectors']} sectors in "
           f"{figures['erase_seconds']:.1f} s")

    # PROGRAM
    step = time.monotonic()
    for address in range(0, len(data), host.PAGE_BYTES):
        page = data[address:address + host.PAGE_BYTES]
        client.access(host.flash_buffer_write(page))
        client.command(host.OP_PROGRAM, address, len(page))
        figures["pages"] += 1
    figures["program_seconds"] = time.monotonic() - step
    report(f"programmed {figures['pages']:,} pages in {figures['program_seconds']:.1f} s")

    # VERIFY
    # Each page is read whole, so the erased end of the last one is checked too.
    step = time.monotonic()
    wrong = []
    for address in range(0, len(data), host.PAGE_BYTES):
        expected = data[address:address + host.PAGE_BYTES].ljust(host.PAGE_BYTES, b"\xff")
        client.command(host.OP_FLASH_READ, address, host.PAGE_BYTES)
        found = host.words_page(client.access(host.flash_buffer_read()))
        wrong += [address + n for n in range(host.PAGE_BYTES) if found[n] != expected[n]]
        figures["verified"] += 1
    figures["verify_seconds"] = time.monotonic() - step
    if wrong:
        raise UpdateError(f"verify failed: {len(wrong)} bytes differ, the first at "
                          f"{wrong[0]:#08x}. The unit must not be reloaded with this image")
    report(f"verified {figures['verified']:,} pages, every byte equal, in "
           f"{figures['verify_seconds']:.1f} s")
    figures["seconds"] = time.monotonic() - start
    figures["requests"], figures["retries"] = client.requests, client.retried
    report(f"update done in {figures['seconds']:.1f} s: {client.requests:,} requests, "
           f"{client.retried} retries")
    return figures


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("image", help="primary bitstream (ecppack .bit or flash_image.py's "
                                      "primary.bin)")
    parser.add_argument("--unit", help="IPv4 address of the unit")
    parser.add_argument("--port", type=lambda text: int(text, 0), default=host.UNIT_PORT)
    parser.add_argument("--capacity-mbit", type=int, choices=sorted(flash_image.CAPACITIES),
                        default=128)
    parser.add_argument("--dry-run", action="store_true",
                        help="check the image, and the identification if a unit is given, "
                             "and write nothing")
    parser.add_argument("--model", action="store_true",
                        help="update the in-process flash port model instead of a unit")
    parser.add_argument("--dump", help="with --model, file for the model's flash afterwards")
    parser.add_argument("--timeout", type=float, default=0.5, help="seconds per try")
    parser.add_argument("--retries", type=int, default=5)
    args = parser.parse_args(argv)
    if args.dump and not args.model:
        parser.error("--dump needs --model")

    try:
        data, line = check_image(args.image)
        print(line)
        if args.model:
            transport = ModelTransport()
        elif args.unit:
            transport = UdpTransport(args.unit, args.port, args.timeout)
        elif args.dry_run:
            print("dry run: image checked, no unit given")
            return 0
        else:
            raise UpdateError("give the unit's address with --unit, or --dry-run")
        try:
            client = Client(transport, args.retries)
            update(client, data, flash_image.CAPACITIES[args.capacity_mbit],
                   write=not args.dry_run)
        finally:
            transport.close()
        if args.dry_run:
            print("dry run: nothing written")
        if args.model and args.dump:
            with open(args.dump, "wb") as handle:
                handle.write(transport.unit.port.flash.memory)
    except UpdateError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
