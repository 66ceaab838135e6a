import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

from concurrent.futures import ThreadPoolExecutor

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))

import flash_image                                             # noqa: E402
import flash_update                                            # noqa: E402

DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]

# Two small designs, the second with an initialized block RAM so that the
# bitstream carries EBR commands.
DESIGNS = {
    "counter": """
module counter (input clk, output [3:0] led);
    reg [23:0] count = 0;
    always @(posedge clk) count <= count + 1;
    assign led = count[23:20];
endmodule
""",
    "table": """
module table (input clk, output reg [7:0] q);
    reg [8:0] address = 0;
    reg [7:0] entries [0:511];
    integer n;
    initial for (n = 0; n < 512; n = n + 1) entries[n] = n * 37 + 11;
    always @(posedge clk) begin
        address <= address + 1;
        q <= entries[address];
    end
endmodule
""",
}


def run(command, cwd):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, f"{' '.join(command)}:\n{result.stdout}{result.stderr}"
    return result


# Packings of each design, by name. The tests use at most three cores.
PACKINGS = {
    "counter_compress": ("counter", "--compress"),
    "counter_bootaddr": ("counter", "--compress", "--bootaddr", "0x400000"),
    "table_plain": ("table",),
    "table_compress": ("table", "--compress"),
    "table_bootaddr_0": ("table", "--bootaddr", "0"),
    "table_bootaddr_a5": ("table", "--compress", "--bootaddr", "0xA50000"),
    "table_bootaddr_5a": ("table", "--compress", "--spimode", "qspi", "--freq", "38.8",
                          "--bootaddr", "0x5A0000"),
}


@pytest.fixture(scope="module")
def bits(tmp_path_factory):
    """Path of every packing, both designs placed and routed once."""
    folder = tmp_path_factory.mktemp("flash_designs")

    def place(name):
        (folder / f"{name}.v").write_text(DESIGNS[name])
        run(["yosys", "-q", "-p", f"read_verilog {name}.v; synth_ecp5 -top {name} "
             f"-json {name}.json"], folder)
        run(["nextpnr-ecp5", *DEVICE, "--json", f"{name}.json", "--textcfg", f"{name}.config",
             "--seed", "1", "--quiet", "--log", f"{name}-pnr.log"], folder)

    def pack(name):
        design, *options = PACKINGS[name]
        run(["ecppack", *options, f"{design}.config", f"{name}.bit"], folder)

    with ThreadPoolExecutor(max_workers=3) as pool:
        list(pool.map(place, DESIGNS))
        list(pool.map(pack, PACKINGS))
    return {name: folder / f"{name}.bit" for name in PACKINGS}


def make_image(out, primary, golden, *options):
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "flash_image.py"),
                             "--primary", str(primary), "--golden", str(golden),
                             "--out", str(out), *options],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


# PARSER AGAINST ECPPACK
@pytest.mark.parametrize("name, multiboot, address", [
    ("counter_compress", False, 0),
    ("table_plain", False, 0),
    ("counter_bootaddr", True, 0x400000),
    ("table_bootaddr_0", True, 0),
    ("table_bootaddr_a5", True, 0xA50000),
    ("table_bootaddr_5a", True, 0x5A0000),
])
def test_parser_reads_what_ecppack_wrote(bits, name, multiboot, address):
    _, bitstream = flash_image.read(bits[name])
    assert (bitstream.multiboot, bitstream.next_boot_address) == (multiboot, address)
    options = PACKINGS[name][1:]
    assert bitstream.compressed == ("--compress" in options)
    assert bitstream.ebr_frames == (256 if name.startswith("table") else 0)
    assert bitstream.spi_mode == (0x59 if "--spimode" in options else None)
    assert bitstream.idcode == flash_image.IDCODE and bitstream.control0 & ~(1 << 20) == (
        0x40000038 if "--freq" in options else 0x40000000)


def test_boot_address_bits_match_the_trellis_database():
    ecppack = shutil.which("ecppack")
    assert ecppack, "ecppack not on PATH"
    database = Path(ecppack).resolve().parents[1] / "share" / "trellis" / "database" / "ECP5"
    grid = json.loads((database / "LFE5U-85F" / "tilegrid.json").read_text())
    tile = next(value for key, value in grid.items() if key.endswith(":EFB1_PICB1"))
    text = (database / "tiledata" / "EFB1_PICB1" / "bits.db").read_text()
    word = re.search(r"^\.config BOOTADDR 0+\n((?:F\d+B\d+\n)+)", text, re.M).group(1).split()
    places = [(tile["start_frame"] + int(frame), tile["start_bit"] + int(bit))
              for frame, bit in (re.match(r"F(\d+)B(\d+)", entry).groups() for entry in word)]
    assert places == [(frame, flash_image.BOOT_ADDRESS_BIT)
                      for frame in flash_image.BOOT_ADDRESS_FRAMES]


def test_repacked_size_matches_ecpmulti(bits, tmp_path):
    first, second = bits["counter_compress"], bits["table_compress"]
    output = tmp_path / "two.bin"
    run(["ecpmulti", "--flashsize", "128", "--input", str(first), "--input", str(second),
         "--address", "0x400000", "--output", str(output)], tmp_path)
    data = output.read_bytes()
    first_end = data.rfind(b"\x5e\x00\x00\x00\xff\xff\xff\xff", 0, 0x400000) + 8
    assert first_end == flash_image.repacked_bytes(flash_image.read(first)[1])
    assert len(data) - 0x400000 == flash_image.repacked_bytes(flash_image.read(second)[1])


# FLASH IMAGE
def test_good_image_and_the_host_writes_its_primary(bits, tmp_path):
    primary, golden = bits["counter_compress"], bits["table_plain"]
    out = tmp_path / "image"
    code, text = make_image(out, primary, golden)
    assert code == 0 and "flash image check passes" in text, text
    assert "jump page at 0xffff00 equals ecpmulti's for golden address 0x400000" in text
    image = (out / "flash.bin").read_bytes()
    primary_bytes, golden_bytes = primary.read_bytes(), golden.read_bytes()
    capacity = 1 << 24
    assert len(image) == capacity
    assert image[:len(primary_bytes)] == primary_bytes
    assert image[len(primary_bytes):0x400000] == b"\xff" * (0x400000 - len(primary_bytes))
    assert image[0x400000:0x400000 + len(golden_bytes)] == golden_bytes
    assert set(image[0x400000 + len(golden_bytes):capacity - 256]) == {0xFF}
    assert image[capacity - 256:] == flash_image.jump_page(0x400000)
    assert (out / "primary.bin").read_bytes() == primary_bytes

    dump = tmp_path / "model.bin"
    assert flash_update.main([str(out / "primary.bin"), "--model", "--dump", str(dump)]) == 0
    assert dump.read_bytes()[:0x400000] == image[:0x400000]


def test_image_of_64_mbit(bits, tmp_path):
    primary = bits["table_compress"]
    code, text = make_image(tmp_path, primary, primary, "--capacity-mbit", "64")
    assert code == 0 and "jump page at 0x7fff00 equals ecpmulti's" in text, text
    image = (tmp_path / "flash.bin").read_bytes()
    assert len(image) == 1 << 23 and image[-256:] == flash_image.jump_page(0x400000)


def test_images_packed_with_bootaddr_fail(bits, tmp_path):
    code, text = make_image(tmp_path, bits["counter_bootaddr"], bits["table_bootaddr_0"])
    assert code == 1 and "flash image check fails" in text, text
    for message in ("primary: multi-boot bit set (control register 0 0x40100000)",
                    "primary: next boot address 0x400000, not 0",
                    "golden: multi-boot bit set"):
        assert f"FAIL {message}" in text, text
    assert "golden: next boot address" not in text
    assert not (tmp_path / "flash.bin").exists() and not (tmp_path / "primary.bin").exists()


def test_images_that_do_not_fit_and_no_ecpmulti_fail(bits, tmp_path):
    data = bits["counter_compress"].read_bytes()
    large = tmp_path / "large.bit"
    large.write_bytes(data + b"\xff" * (0x400001 - len(data)))
    code, text = make_image(tmp_path / "out", large, large, "--capacity-mbit", "64",
                            "--ecpmulti", str(tmp_path / "no-ecpmulti"))
    assert code == 1, text
    for message in ("primary: 4,194,305 bytes do not fit the primary region of 4,194,304",
                    "golden: 4,194,305 bytes do not fit the golden region of 4,194,048",
                    "jump page not checked"):
        assert f"FAIL {message}" in text, text


def test_jump_page_unlike_ecpmulti_fails(bits, tmp_path, monkeypatch):
    good = bits["counter_compress"]
    right = flash_image.jump_page
    monkeypatch.setattr(flash_image, "jump_page", lambda address: right(address + 0x10000))
    _, _, _, problems = flash_image.build(str(good), str(good), 24, work=str(tmp_path))
    assert problems == ["jump page differs from ecpmulti's in 1 bytes, the first at offset 37 "
                        "(0x41 against 0x40)"]
