import json
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

from wrasse import channel, fixed, link
from wrasse.chain import Chain

VECTORS = Path(__file__).resolve().parents[1] / "vectors.py"


def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


def test_vector_writer(tmp_path):
    command = [sys.executable, str(VECTORS), "--out", str(tmp_path), "--tones", "32",
               "--users", "5,21", "--occasions", "3", "--crc-error", "2:b", "--missing", "3:a",
               "--abort", "4:a:1"]
    subprocess.run(command, check=True, capture_output=True)
    scenario = json.loads((tmp_path / "scenario.json").read_text())
    outcomes = [r["outcome"] for r in scenario["records"]]
    assert outcomes == ["accepted", "accepted", "aborted", "none", "aborted", "accepted"]

    for side, name in enumerate("ab"):
        stream = read_words(tmp_path / f"link_{name}_in.hex")
        assert len(stream) == scenario["stream_words"][side]
        frames = link.parse_frames(stream)
        sofs = [r["sof"][side] for r in scenario["records"] if r["sof"][side] is not None]
        assert [f["start"] for f in frames] == sofs
        assert all(b - a >= link.FRAME_SPACING for a, b in zip(sofs, sofs[1:]))

        symbols = read_words(tmp_path / f"link_{name}_symbols.hex")
        expected = scenario["expected"][name]["symbols"]
        assert [e["index"] for e in expected] == [0, 1, 2, 4, 5]
        parsed = link.parse_frames(symbols, trailer=True)
        assert [f["flags"] for f in parsed] == [1, 1, 0, 0, 0]
        assert [f["count"] for f in parsed] == [0, 0, 1, 1, 1]
        assert [e["aborted"] for e in expected] == [False, False, True, True, False]
        assert expected[3]["defined"] == 1 + 4 + link.BLOCK_WORDS + 4

        # trailers of the good frames, and the CRC failure closed at the CRC
        # position after a zero trailer slot
        records = scenario["records"]
        for frame, want in zip(parsed, expected):
            if not want["aborted"]:
                record = records[want["index"]]
                assert frame["trailer"] == (record["energy"], record["residual"])
        assert records[0]["energy"] == records[0]["residual"] > 0
        assert records[5]["residual"] < records[5]["energy"]
        blocks_end = 1 + 4 + 2 * link.BLOCK_WORDS
        assert expected[2]["abort_at"] == blocks_end + link.TRAILER_WORDS
        assert expected[2]["length"] == blocks_end + link.TRAILER_WORDS + 4
        assert parsed[2]["aborted"] and not any(parsed[2]["trailer_words"])
        assert "abort_at" not in expected[3]

        bases = link.parse_frames(read_words(tmp_path / f"link_{name}_bases.hex"))
        assert [(f["user"], f["count"]) for f in bases] == [(5, 1), (21, 1), (21, 2)]

    # the warm-up symbol carries the LS estimate of what was sent
    first = link.parse_frames(read_words(tmp_path / "link_a_in.hex"))[0]
    x_re, x_im = link.frame_samples(first)
    s_re, s_im = channel.sequence_table(1, 32)
    h_re, h_im = fixed.ls_estimate(x_re, x_im, s_re[5][:, None], s_im[5][:, None])
    out = link.parse_frames(read_words(tmp_path / "link_a_symbols.hex"), trailer=True)[0]
    out_re, out_im = link.frame_samples(out)
    assert np.array_equal(out_re, h_re) and np.array_equal(out_im, h_im)


def test_vector_writer_rejects_bad_scenario(tmp_path):
    command = [sys.executable, str(VECTORS), "--out", str(tmp_path), "--tones", "40"]
    assert subprocess.run(command, capture_output=True).returncode != 0


def test_early_frames(tmp_path):
    command = [sys.executable, str(VECTORS), "--out", str(tmp_path), "--tones", "16",
               "--users", "1,2", "--occasions", "3", "--early", "2:a:29992", "--early", "4:b"]
    subprocess.run(command, check=True, capture_output=True)
    records = json.loads((tmp_path / "scenario.json").read_text())["records"]
    assert [r["outcome"] for r in records] == ["accepted"] * 4 + ["none", "accepted"]
    assert records[2]["sof"][0] - records[1]["sof"][0] == 29992
    spacing = records[4]["sof"][1] - records[3]["sof"][1]
    assert spacing < link.RECEIVER_SPACING and spacing % 4 == 0
    assert records[5]["sof"][1] - records[3]["sof"][1] >= link.FRAME_SPACING


def samples_of(frames, index):
    """Samples of symbol frame index from the frames of both links, (tones, 32)."""
    halves = [link.frame_samples(frames[side][index]) for side in range(2)]
    return (np.concatenate([h[0] for h in halves], axis=1),
            np.concatenate([h[1] for h in halves], axis=1))


def test_update_outcomes(tmp_path):
    command = [sys.executable, str(VECTORS), "--out", str(tmp_path), "--tones", "32",
               "--users", "5,21", "--occasions", "4", "--lost", "2:5", "--abandon", "3:21",
               "--skip", "4:5"]
    subprocess.run(command, check=True, capture_output=True)
    scenario = json.loads((tmp_path / "scenario.json").read_text())
    records = scenario["records"]
    assert [r.get("update") for r in records] == [
        "update", "update", "lost", "abandon", "skip", "update", "update", "update"]
    assert all(h["kind"] != "reinit" for h in scenario["host"])

    # no basis frame for the kept updates, commit count since the restart in H2
    inputs = [link.parse_frames(read_words(tmp_path / f"link_{n}_in.hex")) for n in "ab"]
    outputs = [link.parse_frames(read_words(tmp_path / f"link_{n}_symbols.hex"), trailer=True)
               for n in "ab"]
    for name in "ab":
        bases = link.parse_frames(read_words(tmp_path / f"link_{name}_bases.hex"))
        assert [e["index"] for e in scenario["expected"][name]["bases"]] == [0, 1, 5, 6, 7]
        assert [(f["user"], f["count"]) for f in bases] == [(5, 1), (21, 1), (21, 2), (5, 1),
                                                            (21, 3)]
    assert [f["count"] for f in outputs[0]] == [0, 0, 1, 1, 0, 2, 1, 3]
    assert [f["flags"] for f in outputs[0]] == [1, 1, 0, 0, 1, 0, 0, 0]

    # user 21 projects symbol 5 on the basis of symbol 1, not of symbol 3
    s_re, s_im = channel.sequence_table(1, 32)
    chain = Chain()
    for index in (1, 5):
        x_re, x_im = samples_of(inputs, index)
        result = chain.symbol(21, x_re, x_im, s_re[5], s_im[5])
    out_re, out_im = samples_of(outputs, 5)
    assert np.array_equal(out_re, result.out_re) and np.array_equal(out_im, result.out_im)

    # counters: the lost fold's clk_dp reset and the abandon's clk_upd reset clear their own
    expected = {"0x100010": 5, "0x100014": 4, "0x100015": 1, "0x100016": 3, "0x100017": 3,
                "0x200010": 3, "0x101029": 2, "0x10102b": 2, "0x10102c": 1,
                "0x1010a9": 4, "0x1010ab": 3, "0x1010ac": 0}
    counters = scenario["counters"]
    assert {a: counters[a][1]["eq"] for a in expected} == expected
    valid = counters["0x10102e"][1]
    assert valid["mask"] == 0x8000003F and valid["eq"] >> 31 == 1
    assert records[3]["counts"] == {"0x100010": 1, "0x100014": 1}
    assert records[4]["counts"] == {"0x100010": 1, "0x100015": 1}


def test_lost_last_symbol_leaves_user_invalid(tmp_path):
    command = [sys.executable, str(VECTORS), "--out", str(tmp_path), "--tones", "16",
               "--users", "3", "--occasions", "2", "--lost", "1:3"]
    subprocess.run(command, check=True, capture_output=True)
    counters = json.loads((tmp_path / "scenario.json").read_text())["counters"]
    assert counters["0x101019"][1] == {"eq": 2}
    assert counters["0x10101e"][1] == {"mask": 1 << 31, "eq": 0}
    assert counters["0x10101f"][1] is None
    assert counters["0x200010"][1] is None


@pytest.mark.parametrize("faults", [["--skip", "1:5"], ["--abandon", "2:5", "--crc-error", "2:a"],
                                    ["--skip", "2:5", "--lost", "2:5"]])
def test_update_outcome_refused(tmp_path, faults):
    command = [sys.executable, str(VECTORS), "--out", str(tmp_path), "--tones", "16",
               "--users", "5,21", "--occasions", "2"] + faults
    assert subprocess.run(command, capture_output=True).returncode != 0


def test_power_step(tmp_path):
    command = [sys.executable, str(VECTORS), "--out", str(tmp_path), "--tones", "16",
               "--users", "7", "--occasions", "3", "--power-step", "7:2:-30"]
    subprocess.run(command, check=True, capture_output=True)
    frames = [link.parse_frames(read_words(tmp_path / f"link_{n}_in.hex")) for n in "ab"]
    power = [float((samples_of(frames, k)[0].astype(float) ** 2).mean()) for k in range(3)]
    assert 10 * np.log10(power[2] / power[1]) < -25


def test_reinit_without_later_symbol(tmp_path):
    command = [sys.executable, str(VECTORS), "--out", str(tmp_path), "--tones", "16",
               "--users", "3,4", "--occasions", "1", "--reinit", "1:3"]
    subprocess.run(command, check=True, capture_output=True)
    counters = json.loads((tmp_path / "scenario.json").read_text())["counters"]
    assert counters["0x101019"][1] is None and counters["0x10101b"][1] == {"eq": 1}
    assert counters["0x10101e"][1] == {"mask": 1 << 31, "eq": 0}
    assert counters["0x101021"][1] == {"eq": 1}


def test_residual_registers(tmp_path):
    command = [sys.executable, str(VECTORS), "--out", str(tmp_path), "--tones", "16",
               "--users", "5,21", "--occasions", "2", "--lost", "2:5", "--crc-error", "3:a"]
    subprocess.run(command, check=True, capture_output=True)
    scenario = json.loads((tmp_path / "scenario.json").read_text())
    records, counters = scenario["records"], scenario["counters"]

    def words(record):
        energy, residual = record["energy"], record["residual"]
        return [energy >> 16, residual >> 16, (energy & 0xFFFF) << 16 | residual & 0xFFFF, 0]

    # user 21 keeps symbol 1, as its symbol 3 failed its CRC, and user 5 shows
    # symbol 0 or symbol 2, whose fold a clk_dp reset cut
    for j in range(4):
        assert counters[f"{0x102054 + j:#08x}"][1] == {"eq": words(records[1])[j]}
        values = sorted({words(records[0])[j], words(records[2])[j]})
        rule = {"eq": values[0]} if len(values) == 1 else {"any": values}
        assert counters[f"{0x102014 + j:#08x}"][1] == rule
    assert counters["0x102016"][1]["any"]
    assert records[0]["figures_after"] == [[records[0]["energy"], records[0]["residual"]]]


def test_levels_and_flat(tmp_path):
    command = [sys.executable, str(VECTORS), "--out", str(tmp_path), "--tones", "16",
               "--users", "5,21", "--occasions", "2", "--flat", "5:400", "--level", "21:75"]
    subprocess.run(command, check=True, capture_output=True)
    scenario = json.loads((tmp_path / "scenario.json").read_text())
    records = scenario["records"]

    # 400 times the sequence signs gives h = 566 on every antenna, inside the
    # first initial basis vector, where rounding of c clamps the difference
    assert [r["energy"] for r in records if r["user"] == 5] == [16 * 32 * 566 ** 2] * 2
    assert records[2]["residual"] == 0 and records[2]["clamped"]
    assert scenario["clamped"] == 1
    assert max(r["energy"] for r in records if r["user"] == 21) < 1 << 18
    stream = link.parse_frames(read_words(tmp_path / "link_b_in.hex"))
    x_re, x_im = link.frame_samples(stream[0])
    assert np.all(np.abs(x_re) == 400) and np.all(np.abs(x_im) == 400)
