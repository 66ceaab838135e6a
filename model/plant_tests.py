#!/usr/bin/env python3
"""Plant one fault per model test in a copy of model/ and check that the test catches it."""

import argparse
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

MODEL = Path(__file__).resolve().parent

# test, file, original text, planted text
FAULTS = [
    ("test_link.py::test_crc_check_value", "wrasse/link.py",
     "0xEDB88320", "0xEDB88321"),
    ("test_link.py::test_crc_word_order", "wrasse/link.py",
     "bytes(((word >> 8) & 0xFF, word & 0xFF))", "bytes((word & 0xFF, (word >> 8) & 0xFF))"),
    ("test_link.py::test_symbol_frame_round_trip", "wrasse/link.py",
     "np.stack([samples_re[rows], samples_im[rows]], axis=2)",
     "np.stack([samples_im[rows], samples_re[rows]], axis=2)"),
    ("test_link.py::test_basis_frame_round_trip", "wrasse/link.py",
     "for k in range(fixed.VECTORS):\n        for a in range(LINK_ANTENNAS):",
     "for a in range(LINK_ANTENNAS):\n        for k in range(fixed.VECTORS):"),
    ("test_link.py::test_stream_with_idle_abort_and_bad_crc", "wrasse/link.py",
     "[0] * (end - position) + [ABT] * 4", "[0] * (end - position) + [ABT] * 3"),
    ("test_link.py::test_parser_rejects_garbage", "wrasse/link.py",
     'raise ParseError(f"word {position}: neither training nor SOF ({group[0]:#06x})")',
     "position += 4\n            continue"),
    ("test_fixed.py::test_ls_estimate_extremes", "wrasse/fixed.py",
     "return (value + (1 << (shift - 1))) >> shift",
     "return (value + (1 << (shift - 1)) - 1) >> shift"),
    ("test_fixed.py::test_average_extremes", "wrasse/fixed.py",
     "return round_shift(g_re, 1), round_shift(g_im, 1)", "return g_re >> 1, g_im >> 1"),
    ("test_fixed.py::test_projection_saturates", "wrasse/fixed.py",
     "return saturate(round_shift(p_re, 15), SAMPLE_MAX)", "return round_shift(p_re, 15)"),
    ("test_fixed.py::test_basis_word_extremes", "wrasse/fixed.py",
     "return int(saturate(round_shift(int(value), 1), SAMPLE_MAX))",
     "return int(saturate(round_shift(int(value), 1), SAMPLE_MAX + 1))"),
    ("test_fixed.py::test_partial_sums_full_scale", "wrasse/fixed.py",
     "limit = 1 << 41", "limit = 1 << 40"),
    ("test_fixed.py::test_fold_matches_float", "wrasse/fixed.py",
     "shift_r = new_exponent - exponent + 17", "shift_r = new_exponent - exponent + 16"),
    ("test_fixed.py::test_exponent_rises_and_falls", "wrasse/fixed.py",
     "max(0, bound.bit_length() - 17)", "max(exponent, max_s.bit_length() - 17)"),
    ("test_fixed.py::test_invalid_state_starts_from_zero", "wrasse/fixed.py",
     'if state["valid"]:', 'if state["valid"] or "m_re" in state:'),
    ("test_fixed.py::test_orthonormal_on_channel_covariances", "wrasse/fixed.py",
     "return round_shift(col_re * y, p), round_shift(col_im * y, p)",
     "return round_shift(col_re * y, p + 1), round_shift(col_im * y, p + 1)"),
    ("test_fixed.py::test_orthonormal_full_rank", "wrasse/fixed.py",
     "    for j in range(k):\n        c_re", "    for j in range(k - 1):\n        c_re"),
    ("test_fixed.py::test_zero_covariance_gives_unit_columns", "wrasse/fixed.py",
     "fallbacks += 1", "fallbacks += 0"),
    ("test_fixed.py::test_rank_one_has_no_zero_column", "wrasse/fixed.py",
     "        if norm < DEGENERATE_NORM:\n            fallbacks += 1",
     "        if norm == 0:\n            continue\n        if False:\n            fallbacks += 1"),
    ("test_fixed.py::test_orthonormal_rank_deficient", "wrasse/fixed.py",
     "        for _ in range(passes - 1):", "        for _ in range(0):"),
    ("test_fixed.py::test_rsqrt_accuracy", "wrasse/fixed.py",
     "y1 = round_shift(y0 * v, 16)", "y1 = y0"),
    ("test_fixed.py::test_residual_factor_four", "wrasse/fixed.py",
     "COEFFICIENT_WEIGHT = 4", "COEFFICIENT_WEIGHT = 1"),
    ("test_fixed.py::test_residual_inside_subspace", "wrasse/fixed.py",
     "captured = int((c_re * c_re).sum() + (c_im * c_im).sum())",
     "captured = int(2 * (c_re * c_re).sum())"),
    ("test_fixed.py::test_residual_orthogonal_channel", "wrasse/fixed.py",
     "total = int((h_re * h_re).sum() + (h_im * h_im).sum())",
     "total = int((h_re * h_re).sum() + (h_im * h_re).sum())"),
    ("test_fixed.py::test_residual_saturated_coefficients", "wrasse/fixed.py",
     "return total, max(0, total - COEFFICIENT_WEIGHT * captured)",
     "return total, total - COEFFICIENT_WEIGHT * captured"),
    ("test_fixed.py::test_residual_saturated_coefficients", "wrasse/fixed.py",
     "return total, max(0, total - COEFFICIENT_WEIGHT * captured)",
     "return total, (total - COEFFICIENT_WEIGHT * captured) % (1 << 48)"),
    ("test_fixed.py::test_residual_warmup", "wrasse/fixed.py",
     "return total, total", "return total, 0"),
    ("test_fixed.py::test_residual_full_scale", "wrasse/fixed.py",
     "ENERGY_BITS = 46", "ENERGY_BITS = 45"),
    ("test_fixed.py::test_residual_low_level_exact", "wrasse/fixed.py",
     "c_re = saturate(round_shift(c_re, 17), MANTISSA_MAX)", "c_re = saturate(c_re >> 17, MANTISSA_MAX)"),
    ("test_link.py::test_trailer_words_layout", "wrasse/link.py",
     "[(value >> 32) & 0xFFFF, (value >> 16) & 0xFFFF, value & 0xFFFF, 0]",
     "[(value >> 32) & 0xFFFF, value & 0xFFFF, (value >> 16) & 0xFFFF, 0]"),
    ("test_link.py::test_trailer_frame_round_trip", "wrasse/link.py",
     "return words + TRAILER_WORDS if trailer else words", "return words"),
    ("test_link.py::test_trailer_frame_round_trip", "wrasse/link.py",
     "            body += slot\n", "            pass\n"),
    ("test_link.py::test_trailer_is_covered_by_crc", "wrasse/link.py",
     "    if trailer is not None:\n        body += trailer_words(*trailer)\n    return close(body)",
     "    if trailer is None:\n        return close(body)\n    framed = close(body)\n"
     "    return framed[:-3] + trailer_words(*trailer) + framed[-3:]"),
    ("test_link.py::test_trailer_abort_positions", "wrasse/link.py",
     "            end = blocks_end + TRAILER_WORDS", "            end = end"),
    ("test_link.py::test_trailer_parser_refuses_malformed", "wrasse/link.py",
     "            if last:\n                raise ParseError",
     "            if False:\n                raise ParseError"),
    ("test_link.py::test_trailer_parser_refuses_malformed", "wrasse/link.py",
     "if slot[3] or slot[7] or (slot[0] | slot[4]) >> 14:", "if (slot[0] | slot[4]) >> 14:"),
    ("test_chain.py::test_energy_and_residual_every_symbol", "wrasse/chain.py",
     "            energy, residual = fixed.residual(h_re, h_im)\n",
     "            energy, residual = fixed.energy(h_re, h_im), 0\n"),
    ("test_chain.py::test_energy_and_residual_every_symbol", "wrasse/chain.py",
     "c_re, c_im = fixed.coefficients(h_re, h_im, state.q_re, state.q_im)",
     "c_re, c_im = fixed.coefficients(h_re, h_im, *fixed.INITIAL_BASIS)"),
    ("test_chain.py::test_warmup_sends_ls_then_projects_on_previous_basis", "wrasse/chain.py",
     "bypass = state.accepted < self.warmup[user]", "bypass = state.accepted <= self.warmup[user]"),
    ("test_chain.py::test_dropped_symbol_changes_nothing", "wrasse/chain.py",
     "if not accepted:", "if False:"),
    ("test_chain.py::test_reinitialize_restarts_user", "wrasse/chain.py",
     "self.q_re = np.array(self.initial_basis[0], dtype=np.int64)",
     "self.q_re = getattr(self, 'q_re', np.array(self.initial_basis[0], dtype=np.int64))"),
    ("test_chain.py::test_users_are_independent", "wrasse/chain.py",
     "[UserState(basis) for _ in range(users)]", "[UserState(basis)] * users"),
    ("test_chain.py::test_skip_and_abandon_keep_basis_and_fold[skip]", "wrasse/chain.py",
     "if outcome != UPDATE:\n            return result",
     "if outcome == ABANDON:\n            return result"),
    ("test_chain.py::test_skip_and_abandon_keep_basis_and_fold[abandon]", "wrasse/chain.py",
     "if outcome != UPDATE:\n            return result",
     "if outcome == SKIP:\n            return result"),
    ("test_chain.py::test_skip_and_abandon_keep_basis_and_fold[skip]", "wrasse/chain.py",
     "        state.store = fixed.fold(state.store, s_re_sum, s_im_sum, self.lam)",
     "        if outcome == UPDATE:\n"
     "            state.store = fixed.fold(state.store, s_re_sum, s_im_sum, self.lam)"),
    ("test_chain.py::test_skip_and_abandon_keep_basis_and_fold[abandon]", "wrasse/chain.py",
     "state.accepted += 1", "state.accepted += outcome != ABANDON"),
    ("test_chain.py::test_lost_fold_restarts_user_at_next_symbol", "wrasse/chain.py",
     "state.pending = True", "state.pending = False"),
    ("test_chain.py::test_lost_fold_restarts_user_at_next_symbol", "wrasse/chain.py",
     "state.store = dict(state.store, valid=False)", "pass"),
    ("test_chain.py::test_lost_fold_restarts_on_a_dropped_symbol", "wrasse/chain.py",
     "if state.pending:", "if state.pending and accepted:"),
    ("test_chain.py::test_unknown_outcome_is_refused", "wrasse/chain.py",
     "if outcome not in OUTCOMES:", "if False:"),
    ("test_chain.py::test_fixed_follows_float", "wrasse/floatref.py",
     "return (h @ np.conj(q)) @ q.T", "return (h @ q) @ q.T"),
    ("test_host.py::test_write_request_layout", "wrasse/host.py",
     "struct.pack(\"!H\", 0xFFFF ^ ones_sum(header))", "struct.pack(\"!H\", ones_sum(header))"),
    ("test_host.py::test_udp_checksum", "wrasse/host.py",
     "0xFFFF ^ ones_sum(pseudo + udp)", "0xFFFF ^ ones_sum(udp)"),
    ("test_host.py::test_short_frames_are_padded", "wrasse/host.py",
     "bytes(max(0, 60 - len(frame)))", "bytes(max(0, 56 - len(frame)))"),
    ("test_host.py::test_arp_reply_parsed", "wrasse/host.py",
     "if fields[4] != 2:", "if fields[4] == 0:"),
    ("test_host.py::test_response_round_trip", "wrasse/host.py",
     "data[12 + 4 * n:16 + 4 * n]", "data[8 + 4 * n:12 + 4 * n]"),
    ("test_host.py::test_response_errors_are_caught", "wrasse/host.py",
     "if struct.unpack(\"<I\", frame[-4:])[0] != crc32_bytes(frame[:-4]):", "if False:"),
    ("test_host.py::test_setup_covers_table_and_users", "wrasse/host.py",
     "(warmup & 0xFF) << 8", "(warmup & 0xFF) << 9"),
    ("test_host_scan.py::test_scan_request_layout", "wrasse/host.py",
     "return groups << 8 | int(start)", "return groups << 7 | int(start)"),
    ("test_host_scan.py::test_scan_reads_layout", "wrasse/host.py",
     "RX_SCAN_RESULT + RESULT_STRIDE * pair + word", "RX_SCAN_RESULT + RESULT_WORDS * pair + word"),
    ("test_host_scan.py::test_groups_and_scan_time", "wrasse/host.py",
     "min(max(groups, GROUPS_LEAST), GROUPS_MOST)", "min(groups, GROUPS_MOST)"),
    ("test_host_scan.py::test_status_and_control_decode", "wrasse/host.py",
     "if word >> (4 + p) & 1", "if word >> (3 + p) & 1"),
    ("test_host_scan.py::test_delay_decode", "wrasse/host.py",
     "target=word >> 16 & 0x7F", "target=word >> 15 & 0x7F"),
    ("test_host_scan.py::test_pair_decode_round_trip", "wrasse/host.py",
     "centre=placement >> 16 & 0x7F", "centre=placement >> 15 & 0x7F"),
    ("test_host_scan.py::test_wrong_layout_is_refused", "wrasse/host.py",
     "STATUS_BITS = 0xFFFF00FF", "STATUS_BITS = 0xFFFFFFFF"),
    ("test_host_scan.py::test_wrong_layout_is_refused", "wrasse/host.py",
     "if delay.stepping != (delay.applied != delay.target):", "if False:"),
    ("test_host_scan.py::test_wrong_placement_layout_is_refused", "wrasse/host.py",
     "PLACEMENT_BITS = 0x137F7F7F", "PLACEMENT_BITS = 0x1F7F7F7F"),
    ("test_host_scan.py::test_centre_bounded", "wrasse/host.py",
     "key=lambda run: (run[1] - run[0], -run[0])", "key=lambda run: (run[1] - run[0], run[0])"),
    ("test_host_scan.py::test_centre_margin", "wrasse/host.py",
     "MARGIN_TAPS = 7", "MARGIN_TAPS = 6"),
    ("test_host_scan.py::test_centre_one_transition", "wrasse/host.py",
     "if below > above", "if below < above"),
    ("test_host_scan.py::test_centre_one_transition_rounds_away", "wrasse/host.py",
     "(first + last + 1) // 2 - HALF_UI_TAPS", "(first + last) // 2 - HALF_UI_TAPS"),
    ("test_host_scan.py::test_centre_without_transition", "wrasse/host.py",
     "outcome = NO_TRANSITION if pass_map else NO_PASSING_TAP", "outcome = NO_TRANSITION"),
    ("test_host_scan.py::test_scan_problems", "wrasse/host.py",
     "if failed != (result.outcome != ACCEPTED):", "if False:"),
    ("test_vectors.py::test_vector_writer", "vectors.py",
     "\"defined\": defined if outcome != \"accepted\" else len(frame)", "\"defined\": len(frame)"),
    ("test_vectors.py::test_early_frames", "vectors.py",
     "if early[0][\"spacing\"] < link.RECEIVER_SPACING:", "if True:"),
    ("test_vectors.py::test_update_outcomes", "vectors.py",
     "            if update != UPDATE:\n                options[\"outcome\"] = update",
     "            if update == SKIP:\n                options[\"outcome\"] = update"),
    ("test_vectors.py::test_update_outcomes", "vectors.py",
     "dp_records = after(LOST)", "dp_records = records"),
    ("test_vectors.py::test_update_outcomes", "vectors.py",
     "{\"eq\": sum(r.get(\"update\") == SKIP for r in mine)}", "{\"eq\": 0}"),
    ("test_vectors.py::test_update_outcomes", "vectors.py",
     "started = update in (UPDATE, ABANDON)", "started = update == UPDATE"),
    ("test_vectors.py::test_lost_last_symbol_leaves_user_invalid", "vectors.py",
     "valid = state.store[\"valid\"] and not reinit_pending[user]", "valid = True"),
    ("test_vectors.py::test_update_outcome_refused", "vectors.py",
     "if update != UPDATE and outcome != \"accepted\":", "if False:"),
    ("test_vectors.py::test_update_outcome_refused", "vectors.py",
     "if name in UPDATE_FAULTS and entry[\"user\"] != users", "if False and entry[\"user\"] != users"),
    ("test_vectors.py::test_update_outcome_refused", "vectors.py",
     "if sum(f[\"symbol\"] == k for name in UPDATE_FAULTS for f in faults[name]) > 1:",
     "if False:"),
    ("test_vectors.py::test_reinit_without_later_symbol", "vectors.py",
     "reinit_pending[entry[\"user\"]] = True", "pass"),
    ("test_vectors.py::test_power_step", "vectors.py",
     "tones=tones, **step.get(u, {}))", "tones=tones)"),
    ("test_vectors.py::test_vector_writer", "vectors.py",
     "frame = link.abort(frame, samples_end(tones), trailer=True)",
     "frame = link.abort(frame, samples_end(tones))"),
    ("test_vectors.py::test_residual_registers", "vectors.py",
     "figures[user] = figures[user] + [list(trailer)]", "figures[user] = [list(trailer)]"),
    ("test_vectors.py::test_levels_and_flat", "vectors.py",
     "[\"backoff_db\"] = level", "[\"backoff_db\"] = channel.BACKOFF_DB"),
    ("test_vectors.py::test_vector_writer_rejects_bad_scenario", "vectors.py",
     "if tones % link.BLOCK_TONES or not 0 < tones", "if not 0 < tones"),
]


def run_test(root, test):
    command = [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider",
               str(root / "tests" / test)]
    return subprocess.run(command, capture_output=True, text=True, cwd=root).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=None, help="folder for the copies")
    args = parser.parse_args()

    work = Path(args.work or tempfile.mkdtemp(prefix="plant-")).resolve()
    work.mkdir(parents=True, exist_ok=True)
    ignore = shutil.ignore_patterns("__pycache__", ".pytest_cache")
    missed = 0

    # clean copy passes
    clean = work / "clean"
    shutil.rmtree(clean, ignore_errors=True)
    shutil.copytree(MODEL, clean, ignore=ignore)
    if run_test(clean, "") != 0:
        print("FAIL clean copy does not pass")
        return 1

    for number, (test, name, original, planted) in enumerate(FAULTS):
        copy = work / f"fault-{number:02d}"
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(MODEL, copy, ignore=ignore)
        path = copy / name
        text = path.read_text()
        if text.count(original) != 1:
            print(f"FAIL {number:2d} {test}: planting text found {text.count(original)} times")
            missed += 1
            continue
        path.write_text(text.replace(original, planted))
        code = run_test(copy, test)
        verdict = "caught" if code == 1 else "MISSED" if code == 0 else f"ERROR {code}"
        if code != 1:
            missed += 1
        print(f"{verdict:8s} {number:2d} {test}  ({name})")
    print(f"{len(FAULTS) - missed} of {len(FAULTS)} planted faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
