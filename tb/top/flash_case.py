"""Host steps and checks of the configuration flash in the top-level testbench."""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from wrasse import flash as flash_model                              # noqa: E402
from wrasse import host                                              # noqa: E402

# The part of tb_top (spi_nor defaults) and the port's tick there
CAPACITY_LOG2 = 24
MANUFACTURER = 0xA5
MEMORY_TYPE = 0x40
TICK_LOG2 = 6
SCALE = 2.0 ** (TICK_LOG2 - 16)
FLASH_NS = {"program": 700000.0 * SCALE, "sector": 45e6 * SCALE, "block": 150e6 * SCALE}

# Port timing in clk_eth cycles
CYCLE_NS = 8.0
BYTE_CYCLES = 32
GAP_CYCLES = 8
POLL_CYCLES = 72
PAGE_CYCLES = 8520             # the port's own share of a 256-byte program
SLACK_NS = 1000
ANSWER_CYCLES = 64

OP_SEND, OP_EXPECT, OP_WAIT_NS, OP_WAIT_PHY, OP_HOOK = 1, 2, 5, 8, 10
HOOK_MARK, HOOK_RESET = 7, 8

OPERATIONS = {"identify": host.OP_IDENTIFY, "read": host.OP_FLASH_READ,
              "program": host.OP_PROGRAM, "sector": host.OP_SECTOR_ERASE,
              "block": host.OP_BLOCK_ERASE}
ERASE_BYTES = {"sector": flash_model.SECTOR_BYTES, "block": flash_model.BLOCK_BYTES}


def busy_ns(operation, count=host.PAGE_BYTES):
    """Longest time from the command's answer to the port's end of it."""
    if operation == "identify":
        cycles = GAP_CYCLES + 4 * BYTE_CYCLES
    elif operation == "read":
        cycles = GAP_CYCLES + (4 + count) * BYTE_CYCLES
    elif operation == "program":
        cycles = max(PAGE_CYCLES, 3 * GAP_CYCLES + (5 + count) * BYTE_CYCLES + 2 * POLL_CYCLES)
        return cycles * CYCLE_NS + FLASH_NS["program"] + SLACK_NS
    else:
        cycles = 3 * GAP_CYCLES + 5 * BYTE_CYCLES + 2 * POLL_CYCLES
        return cycles * CYCLE_NS + FLASH_NS[operation] + SLACK_NS
    return cycles * CYCLE_NS + SLACK_NS


class FlashSteps:
    """Host requests of the flash steps, with every answer that they read
    taken from the flash port model driven by the same requests."""

    def __init__(self, script, config):
        self.script = script
        self.config = config
        self.random = random.Random(config.get("seed", 1))
        self.flash = flash_model.NorFlash(manufacturer=MANUFACTURER, memory_type=MEMORY_TYPE,
                                          capacity=CAPACITY_LOG2)
        self.port = flash_model.FlashPort(self.flash, capacity=CAPACITY_LOG2)
        self.preload = {}
        for text in config.get("preload", []):
            page = int(text, 0)
            data = self.page_data()
            self.preload[page] = data
            self.flash.memory[page:page + host.PAGE_BYTES] = data
        self.port.run()
        self.reads = []
        self.marks = []
        self.labels = 0
        self.reset = None

    def page_data(self):
        return bytes(self.random.randrange(256) for _ in range(host.PAGE_BYTES))

    # REQUESTS
    def access(self, access, note, expect=None):
        """One request, applied to the model too. A read records the words
        that the model answers, or the bytes given in expect."""
        number = self.script.next_sequence()
        frame = host.request(number, access.opcode, access.address, access.count, access.words)
        self.script.request(frame, number, note=note)
        if access.opcode == host.OP_WRITE:
            for n, word in enumerate(access.words):
                self.port.write(access.address + n, word)
            return number
        words = [self.port.read(access.address + n)[1] for n in range(access.count)]
        entry = {"sequence": number, "address": access.address, "count": access.count,
                 "name": note, "words": words}
        if expect is not None:
            entry["bytes"] = expect.hex()
        self.reads.append(entry)
        return number

    def mark(self):
        self.labels += 1
        self.script.op(OP_HOOK, HOOK_MARK, self.labels, 0, f"flash model counters {self.labels}")
        return self.labels

    def close(self, **expect):
        """Counters at the end of the last command, with the changes that
        it must have made at the model."""
        self.marks[-1].update(after=self.mark(), **expect)

    def command(self, operation, address=0, count=1, name=None, at_once=False):
        """Command write, a status read at once if asked, the wait for the
        command's end and a read of the status and identification."""
        name = name or f"{operation} at {address:#08x}"
        before = self.mark()
        self.marks.append({"name": name, "before": before})
        self.access(host.flash_command(OPERATIONS[operation], address, count), name)
        if at_once:
            # only the status word, as the identification word carries the
            # status byte of whichever poll came last
            self.access(host.Access(host.OP_READ, host.FLASH_STATUS, 1), f"status during {name}")
        if self.port.busy:
            self.script.op(OP_WAIT_NS, int(busy_ns(operation, count)), note=f"{name} ends")
            self.port.run()
        self.access(host.flash_status_read(), f"status after {name}")

    def program(self, address, data, name=None, taken=True):
        self.access(host.flash_buffer_write(data), f"buffer for {address:#08x}")
        self.command("program", address, len(data), name, at_once=taken)

    def read_back(self, address, count, expect, name):
        self.command("read", address, count, name)
        self.close(write_enables=0, transfers=1)
        words = (count + 3) // 4
        self.access(host.Access(host.OP_READ, host.FLASH_BUFFER, words), f"buffer of {name}",
                    expect=expect[:count])

    # STEPS DURING TRAFFIC
    def update(self):
        """Identification, erases, three pages programmed and verified, and
        the writes of the golden image and the jump page refused."""
        config = self.config
        self.access(host.flash_status_read(), "flash status before the update")
        self.command("identify", name="identification")
        self.close(write_enables=0, transfers=1)
        for text in config["erase"]:
            address = int(text, 0)
            size = ERASE_BYTES["sector"]
            self.command("sector", address, name=f"sector erase at {address:#08x}", at_once=True)
            self.close(write_enables=1, erases=1, erase_first=address & ~(size - 1),
                       erase_size=size)
        self.written = {}
        for text in config["pages"]:
            address = int(text, 0)
            data = self.page_data()
            self.written[address] = data
            self.program(address, data, name=f"program at {address:#08x}")
            self.close(write_enables=1, programs=1, program_first=address,
                       program_bytes=len(data))
        for step in config["refused"]:
            address = int(step["address"], 0)
            name = f"{step['op']} at {address:#08x}, refused"
            if step["op"] == "program":
                self.program(address, bytes(step.get("count", host.PAGE_BYTES)), name=name,
                             taken=False)
            else:
                self.command(step["op"], address, name=name)
            if self.port.cause != step["cause"]:
                raise SystemExit(f"the flash port model gives cause {self.port.cause} for "
                                 f"{name}, the case expects {step['cause']}")
            self.close(write_enables=0, transfers=0, refused=step["cause"])
        for address, data in self.written.items():
            if bytes(self.flash.memory[address:address + len(data)]) != data:
                raise SystemExit(f"the flash model does not hold the page at {address:#08x}")
            self.read_back(address, len(data), data, f"verify of {address:#08x}")
        for text, count in config.get("unchanged", []):
            address = int(text, 0)
            kept = self.preload.get(address, b"\xff" * host.PAGE_BYTES)
            self.read_back(address, count, kept, f"read of {address:#08x}, kept")

    # STEPS AFTER THE TRAFFIC
    def reset_in_program(self):
        """clk_eth reset once the flash has taken some data bytes of a page
        program, an access in the first cycle after it, the recovery, and
        the page read back before and after it is written again."""
        step = self.config["reset"]
        address = int(step["page"], 0)
        data = self.page_data()
        taken = step["bytes"]
        self.access(host.flash_buffer_write(data), f"buffer for {address:#08x}")
        before = self.mark()
        self.access(host.flash_command(host.OP_PROGRAM, address, len(data)),
                    f"program at {address:#08x}, cut by a clk_eth reset")
        self.script.op(OP_HOOK, HOOK_RESET, taken, step.get("hold_ns", 200),
                       note=f"clk_eth reset after {taken} data bytes")
        kept = bytes(self.flash.memory[address:address + len(data)])

        # The model's flash never saw the program, so the bytes taken are
        # applied to it by the specification's rule, and write-in-progress
        # is left set for the recovery to find.
        self.port.reset()
        for n in range(taken):
            self.flash.memory[address + n] &= data[n]
        self.flash.busy_polls = self.flash.program_polls
        self.port.write(host.FLASH_COMMAND, host.flash_command_word(host.OP_PROGRAM, len(data)))
        first_status = self.port.read(host.FLASH_STATUS)[1]
        self.port.run()
        cut = self.mark()

        self.script.op(OP_WAIT_PHY, note="PHY out of reset again")
        self.access(host.flash_status_read(), "flash status after the recovery")
        self.command("program", address, len(data), name=f"program at {address:#08x} before "
                     f"the identification")
        if self.port.cause != host.CAUSE_NOT_IDENTIFIED:
            raise SystemExit("the flash port model takes a program before the identification")
        self.close(write_enables=0, transfers=0, refused=host.CAUSE_NOT_IDENTIFIED)
        outcome = bytes(self.flash.memory[address:address + len(data)])
        self.read_back(address, len(data), outcome, f"read of the cut page {address:#08x}")
        self.reads[-1]["cut"] = True
        self.command("identify", name="identification after the reset")
        self.close(write_enables=0, transfers=1)
        self.marks.append({"name": "from the reset to the identified program", "before": cut,
                           "after": self.labels, "write_enables": 0})
        self.program(address, data, name=f"program at {address:#08x} again")
        self.close(write_enables=1, programs=1, program_first=address, program_bytes=len(data))
        self.read_back(address, len(data), data, f"verify of {address:#08x} after the reset")
        self.reset = {"page": address, "data": data.hex(), "kept": kept.hex(), "bytes": taken,
                      "before": before, "first_status": first_status}

    def bench(self):
        return {"reads": self.reads, "marks": self.marks, "reset": self.reset,
                "written": {f"{a:#08x}": d.hex() for a, d in self.written.items()},
                "times": [TICK_LOG2] + [int(FLASH_NS[k]) for k in ("program", "sector", "block")]}

    def preload_lines(self):
        return "".join(f"{page + n:06x} {byte:02x}\n" for page, data in self.preload.items()
                       for n, byte in enumerate(data))


# CHECKS
def program_outcome(bits):
    """Bytes that a page program cut by chip select programs: those taken,
    if chip select rose on a byte boundary after the first data byte."""
    if bits % 8 or bits < 40:
        return 0
    return (bits - 32) // 8


def describe_status(word):
    try:
        status = host.decode_flash_status(word)
    except host.ResponseError as error:
        return f"{word:#010x} ({error})"
    flags = [name for name, on in (("busy", status.busy), ("done", status.done),
                                   ("stuck", status.stuck), ("identified", status.identified),
                                   ("ignored command", status.ignored_command),
                                   ("ignored buffer", status.ignored_buffer),
                                   ("recovering", status.recovering)) if on]
    return (f"{word:#010x} ({', '.join(flags) or 'idle'}, cause {status.cause_name}, "
            f"{status.commands} commands)")


def check(bench, responses, fields, result, plant):
    """Every flash read against the model or the bytes written, the model's
    counters around each command, the cut program and the first access."""
    summary = {}
    flash = {}
    for line in fields.get("flash", []):
        flash.setdefault(line[0], []).append(line[1:])
    for errors, notes, cuts, transfers, enables, programs, erases in flash.get("end", []):
        summary["model"] = {"errors": int(errors), "notes": int(notes), "cuts": int(cuts),
                            "transfers": int(transfers), "write_enables": int(enables),
                            "programs": int(programs), "erases": int(erases)}
        if int(errors):
            result.fail(f"flash model: {errors} protocol errors")
    config = bench.get("flash")
    if not config:
        return summary
    if "end" not in flash:
        result.fail("flash model counters not reported")
    times = [int(v) for v in flash.get("times", [[]])[0]]
    if times != config["times"]:
        result.fail(f"flash tick and times {times} in the bench, {config['times']} in the case")

    # READS
    reads = [dict(entry) for entry in config["reads"]]
    if plant == "flash-verify":
        target = [e for e in reads if "bytes" in e and "verify" in e["name"]][1]
        data = bytearray.fromhex(target["bytes"])
        data[100] ^= 0x01
        target["bytes"] = data.hex()
    if plant == "flash-golden":
        target = next(e for e in reads if e["name"].startswith("status after sector at 0x400000"))
        target["words"] = [target["words"][0] & ~0xF0] + target["words"][1:]
    cut = None
    if "cut" in flash:
        bits, programs, first, size, cuts, _ = (int(v) for v in flash["cut"][-1])
        cut = {"bits": bits, "programs": programs, "first": first, "bytes": size, "cuts": cuts}
    compared = 0
    for entry in reads:
        response = responses.get(entry["sequence"])
        if response is None or response["status"] != 0 or len(response["words"]) != entry["count"]:
            result.fail(f"flash {entry['name']}: no good response of {entry['count']} words")
            continue
        words = response["words"]
        if entry.get("cut"):
            reset = config["reset"]
            taken = program_outcome(cut["bits"]) if cut else 0
            data, kept = bytes.fromhex(reset["data"]), bytearray.fromhex(reset["kept"])
            for n in range(taken):
                kept[n] &= data[n]
            entry["bytes"] = kept.hex()
        if "bytes" in entry:
            want = bytes.fromhex(entry["bytes"])
            got = b"".join(w.to_bytes(4, "big") for w in words)[:len(want)]
            wrong = [n for n in range(len(want)) if got[n] != want[n]]
            compared += len(want)
            if wrong:
                result.fail(f"flash {entry['name']}: {len(wrong)} of {len(want)} bytes differ, "
                            f"the first byte {wrong[0]} is {got[wrong[0]]:#04x}, written "
                            f"{want[wrong[0]]:#04x}")
            continue
        for n, (got, want) in enumerate(zip(words, entry["words"])):
            address = entry["address"] + n
            if got == want:
                continue
            if address == host.FLASH_STATUS:
                result.fail(f"flash {entry['name']}: status {describe_status(got)}, the model "
                            f"has {describe_status(want)}")
            else:
                result.fail(f"flash {entry['name']}: {address:#08x} is {got:#010x}, the model "
                            f"has {want:#010x}")
    summary["bytes_compared"] = compared
    result.note(f"flash: {len(reads)} reads, {compared} buffer bytes compared")

    # MODEL COUNTERS AROUND EACH COMMAND
    labels = {}
    for line in flash.get("mark", []):
        values = [int(v) for v in line]
        labels[values[0]] = dict(zip(("transfers", "write_enables", "programs", "erases",
                                      "erase_first", "erase_size", "program_first",
                                      "program_bytes", "time"), values[1:]))
    deltas = ("transfers", "write_enables", "programs", "erases")
    marks = [dict(m) for m in config["marks"]]
    if plant == "flash-golden":
        target = next(m for m in marks if m["name"].startswith("sector at 0x400000"))
        target.update(write_enables=1, transfers=None)
    for mark in marks:
        if "after" not in mark:
            continue
        before, after = labels.get(mark["before"]), labels.get(mark["after"])
        if before is None or after is None:
            result.fail(f"flash {mark['name']}: model counters not reported")
            continue
        for key in deltas:
            change = after[key] - before[key]
            if mark.get(key) is not None and change != mark[key]:
                result.fail(f"flash {mark['name']}: {change} {key.replace('_', ' ')} at the "
                            f"model, expected {mark[key]}")
        for key in ("erase_first", "erase_size", "program_first", "program_bytes"):
            if key in mark and after[key] != mark[key]:
                result.fail(f"flash {mark['name']}: model {key.replace('_', ' ')} {after[key]:#x}, "
                            f"expected {mark[key]:#x}")
    refusals = [m for m in marks if "refused" in m]
    result.note(f"flash: {len(marks)} commands followed at the model, {len(refusals)} refused "
                f"with no transfer")

    # CUT PROGRAM AND FIRST ACCESS
    reset = config.get("reset")
    if reset:
        if cut is None or "first" not in flash:
            result.fail("flash: the clk_eth reset in the program was not reported")
            return summary
        taken = program_outcome(cut["bits"])
        aimed = 32 + 8 * reset["bytes"]
        before = labels.get(reset["before"], {})
        summary["cut"] = dict(cut, programmed=taken)
        result.note(f"flash: chip select rose after {cut['bits']} bits of the program at "
                    f"{reset['page']:#08x}, so {taken} bytes are programmed")
        if cut["bits"] != aimed:
            result.fail(f"flash: the reset cut the program after {cut['bits']} bits, the case "
                        f"aims at the byte boundary after {reset['bytes']} data bytes ({aimed})")
        if before and cut["programs"] - before["programs"] != int(taken > 0):
            result.fail(f"flash: the model ran {cut['programs'] - before['programs']} programs "
                        f"for the cut one, the rule gives {int(taken > 0)}")
        if taken and (cut["first"], cut["bytes"]) != (reset["page"], taken):
            result.fail(f"flash: the cut program wrote {cut['bytes']} bytes at "
                        f"{cut['first']:#08x}, expected {taken} at {reset['page']:#08x}")
        edge, answer, status, waited, _ = (int(v) for v in flash["first"][-1])
        summary["first_access"] = {"edge": edge, "answer": answer, "status": status}
        result.note(f"flash: command write at edge {edge} after the clk_eth release, answer "
                    f"{answer}, then status {describe_status(status)}")
        if edge != 1 or answer != 0 or waited >= 2 * ANSWER_CYCLES:
            result.fail(f"flash: first access at edge {edge} after the release with answer "
                        f"{answer} and {waited} cycles of waiting, expected edge 1, answer 0")
        if status != reset["first_status"]:
            result.fail(f"flash: status {describe_status(status)} after the first access, the "
                        f"model has {describe_status(reset['first_status'])}")
    return summary


def stray_start(fields):
    """Time in ps from which a clk_eth reset of the case lets the outgoing
    links carry words outside frames, or None."""
    times = [int(line[1]) for line in fields.get("flash", []) if line[0] == "reset"]
    return min(times) if times else None
