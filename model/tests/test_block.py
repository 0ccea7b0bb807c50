import os
import tempfile
import unittest

from model import block, casefiles, interp, make_cases, recursion
from model.lanes import SETTLE_WORDS, delta_word, marker_word

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")
FLAT_GAIN = [(0, 4096, 0)] + [(4095, 4096, 0)] * 7


def small_program(extra=(), line_samples=400, m0=40, count=10, lag=2, records=(0,), A=0):
    builder = make_cases.ProgramBuilder()
    builder.write_value(block.LINE_SAMPLES, line_samples, 2)
    builder.coefficients(interp.default_table(4))
    states = [recursion.initial_state(A, 0, m0)] * 256
    for record in records:
        builder.table(block.RECORD_WORDS * record, make_cases.record_words(states))
        builder.record(record, m0, count, lag)
        builder.gain(FLAT_GAIN, record)
    builder.line_go(records[0])
    for entry in extra:
        builder.entries.append(entry)
    builder.end()
    return builder.entries


def write(address, data):
    return (address << 8) | data


class BlockTest(unittest.TestCase):

    def test_depth_gain(self):
        segments = [(100, 4096, 256), (50, 1000, -512)] + [(4095, 7, 0)] * 6
        self.assertEqual(block.depth_gain(segments, 49), 0)
        self.assertEqual(block.depth_gain(segments, 60), 1000 - 20)
        self.assertEqual(block.depth_gain(segments, 600), 0)          # clamped low
        segments[0] = (10, 65000, 30000)
        self.assertEqual(block.depth_gain(segments, 20), 65535)       # clamped high
        self.assertEqual(block.depth_gain([(0, 5, -1)] + [(4095, 0, 0)] * 7, 1), 4)   # floor of -1/256

    def test_output_rounding(self):
        self.assertEqual(block.scale_output(1, 2048), 1)
        self.assertEqual(block.scale_output(-1, 2048), 0)
        self.assertEqual(block.scale_output(-(1 << 22), 65535), -(1 << 23))
        self.assertEqual(block.scale_output((1 << 22) - 1, 65535), (1 << 23) - 1)
        self.assertEqual(block.pack_output([-1, 0, 1, 2]), (2 << 72) | (1 << 48) | 0xFFFFFF)

    def test_table_staging(self):
        program = block.run_program(small_program())
        self.assertEqual(len(program.lines), 1)
        line = program.lines[0]
        self.assertEqual((line.m0, line.count, line.lag, line.start), (40, 10, 2, 0))
        self.assertEqual(line.states[77], recursion.State(1280, 32, 0, -1024))
        self.assertEqual(program.registers.get(block.TABLE_ADDR, 2), 1024)
        self.assertEqual(program.coefficients, interp.default_table(4))

    def test_program_rules(self):
        with self.assertRaises(block.ProgramError):
            block.run_program(small_program(extra=[write(block.COEF_ADDR, 1)]))
        with self.assertRaises(block.ProgramError):
            block.run_program(small_program(extra=[write(block.LINE_SAMPLES + 1, 1)]))
        with self.assertRaises(block.ProgramError):
            block.run_program(small_program(extra=[write(block.RECORD_BASE[0], 1)]))
        block.run_program(small_program(extra=[0xF006, write(block.RECORD_BASE[0], 1)]))
        with self.assertRaises(block.ProgramError):
            block.run_program(small_program()[:-1])

    def test_line_samples_rules(self):
        program = block.run_program(small_program(line_samples=403))
        self.assertEqual(program.line_samples, 400)
        self.assertEqual(program.lines[0].start, 0)
        with self.assertRaises(block.ProgramError):
            block.run_program(small_program(line_samples=60, m0=10, count=5))
        with self.assertRaises(block.ProgramError):
            block.run_program(small_program(line_samples=0))


class GainRecordTest(unittest.TestCase):

    def test_gain_bound_at_line_go(self):
        record_1_gain = write(block.GAIN_BASE[1] + 2, 0x34)
        program = block.run_program(small_program(
            extra=[0xF006, write(block.GAIN_BASE[1] + 3, 0x30), write(block.LINE_GO, 1), 0xF006,
                   write(block.GAIN_BASE[0] + 3, 0x20), 0xF004, write(block.LINE_GO, 0)], records=(0, 1)))
        gains = [line.gain[0][1] for line in program.lines]
        self.assertEqual(gains, [0x1000, 0x3000, 0x2000])
        self.assertEqual([line.record for line in program.lines], [0, 1, 0])
        with self.assertRaises(block.ProgramError):
            block.run_program(small_program(extra=[0xF006, record_1_gain, write(block.LINE_GO, 1), record_1_gain],
                                            records=(0, 1)))

    def test_gain_write_while_record_pending(self):
        record_0_gain = write(block.GAIN_BASE[0] + 6, 9)
        with self.assertRaises(block.ProgramError):
            block.run_program(small_program(extra=[record_0_gain]))
        with self.assertRaises(block.ProgramError):
            block.run_program(small_program(extra=[0xF006, record_0_gain]))
        with self.assertRaises(block.ProgramError):
            block.run_program(small_program(extra=[0xF006, write(block.LINE_GO, 1), record_0_gain], records=(0, 1)))
        block.run_program(small_program(extra=[0xF006, write(block.LINE_GO, 1), 0xF006, record_0_gain],
                                        records=(0, 1)))
        with self.assertRaises(block.ProgramError):
            block.run_program(small_program(extra=[0xF001, record_0_gain]))
        block.run_program(small_program(extra=[write(block.GAIN_BASE[1], 9)], records=(0, 1)))


class ReadyCountTest(unittest.TestCase):

    def test_minimum_across_the_wrap(self):
        counts = [65530, 65535, 0, 3, 65533, 2] + [5] * 10
        self.assertEqual(block.ready_minimum(counts), 65530)
        self.assertEqual(block.ready_minimum([0, 65535]), 65535)
        self.assertEqual(block.ready_minimum([32767, 0]), 0)

    def test_frame_condition_across_the_wrap(self):
        start = 65500
        counts = [65530, 2, 65535, 40]          # partition minima, 30 to 76 samples into the line
        self.assertTrue(block.frame_ready(counts, start, 29))
        self.assertFalse(block.frame_ready(counts, start, 30))

        # a partition still in the line before reports a count below the start
        self.assertFalse(block.frame_ready([65490] + counts[1:], start, 0))

        # the line that starts at 0 after the wrap
        self.assertTrue(block.frame_ready([3, 5, 4, 6], 0, 2))
        self.assertFalse(block.frame_ready([65535, 5, 4, 6], 0, 2))


class DontCareTest(unittest.TestCase):

    def test_unknown_positions(self):
        # Every state reads at 2m + 1/2, so frame m uses samples 2m - 1 to 2m + 2 of every lane at
        # phase 16. Lane 7 meets an early marker after sample 34 of line 0: 34 and 35 become zero,
        # 36 to 63 are never written, and frames 17 to 19 read them.
        line_samples, m0, count = 64, 10, 10
        lanes = []
        for lane in range(block.LANES):
            words = [marker_word()] + [delta_word(0)] * SETTLE_WORDS + [marker_word()]
            samples = list(range(48))
            if lane == 7:
                samples = samples[:35] + [-1] + samples[35:]
            words += [delta_word(1) if s >= 0 else marker_word() for s in samples[1:]]
            lanes.append([delta_word(0)] + words)
        program = small_program(line_samples=line_samples, m0=m0, count=count, A=-16)
        result = block.run_case(4, lanes, program)
        self.assertEqual(result.arm, SETTLE_WORDS + 1)
        self.assertEqual([m for m, word in zip(range(m0, m0 + count), result.outputs) if word is None], [17, 18, 19])
        self.assertEqual(result.error_counts()["marker"], 1)
        self.assertEqual(result.lanes[7].samples[34], 0)
        self.assertNotIn(36, result.lanes[7].samples)

        # frame 16 reads the zeros of lane 7 and is compared
        clean = block.run_case(4, [lanes[0]] * block.LANES, program)
        self.assertNotEqual(result.outputs[16 - m0], clean.outputs[16 - m0])
        self.assertEqual(result.outputs[:16 - m0], clean.outputs[:16 - m0])

    def test_rewritten_positions(self):
        # A late marker after sample 30 sends lane 7 back to 0. Frames 10 to 13 trigger below 30,
        # so they can run before or after the lane writes those positions again.
        line_samples, m0, count = 64, 10, 10
        lanes = []
        for lane in range(block.LANES):
            words = [marker_word()] + [delta_word(0)] * SETTLE_WORDS + [marker_word()]
            if lane == 7:
                words += [delta_word(2)] * 30 + [marker_word()]
            lanes.append(words + [delta_word(1)] * 48)
        result = block.run_case(4, lanes, small_program(line_samples=line_samples, m0=m0, count=count, A=-16))
        self.assertEqual(result.lanes[7].rewrites, [(0, 30)])
        self.assertEqual([m for m, word in zip(range(m0, m0 + count), result.outputs) if word is None],
                         [10, 11, 12, 13])


class CaseFileTest(unittest.TestCase):

    def test_dont_care_words(self):
        with tempfile.TemporaryDirectory() as directory:
            params = dict.fromkeys(casefiles.PARAM_NAMES, 0)
            params.update(lanes=1, slots=1)
            casefiles.write_case(directory, params, [[None]], [0xFFFF], [], [5, None, 1 << 95], dict.fromkeys(
                casefiles.COUNTER_NAMES, 0), [0])
            with open(os.path.join(directory, "expected.hex")) as handle:
                words = handle.read().split("\n")[1:4]
            self.assertEqual(words, ["0" * 24 + "5", "1" + "0" * 24, "08" + "0" * 23])
            self.assertEqual(casefiles.read_case(directory)[4], [5, None, 1 << 95])
            with open(os.path.join(directory, "expected.hex"), "a") as handle:
                handle.write("1%024x\n" % 3)
            with self.assertRaises(ValueError):
                casefiles.read_case(directory)

    def test_cases_replay(self):
        names = sorted(n for n in os.listdir(CASES) if os.path.exists(os.path.join(CASES, n, "params.hex")))
        self.assertEqual(set(names), set(make_cases.CASES))
        for name in make_cases.CASES:
            params, lanes, program, lines, expected, errors, starts = casefiles.read_case(os.path.join(CASES, name))
            self.assertEqual(params["format"], make_cases.FORMAT_VERSION)
            self.assertEqual(params["line_samples"] % 4, 0)
            self.assertGreaterEqual(params["line_samples"], block.LINE_SAMPLES_MIN)
            result = block.run_case(params["taps"], lanes, program)
            self.assertEqual(result.outputs, expected, name)
            self.assertEqual([trace.start_slot for trace in result.lanes], starts, name)
            self.assertEqual(params["outputs"], len(expected))
            self.assertEqual(params["program_entries"], len(program))
            self.assertEqual(program[-1], block.PROGRAM_END)
            counts = result.error_counts()
            unchecked = ("marker",) if name == "long_lines" else ()
            for counter in ("bad_word", "marker", "range"):
                checked = 0 if counter in unchecked else 0x100
                self.assertEqual(errors[counter], checked | counts[counter], name)
            self.assertEqual([l["first_output"] for l in lines], result.line_first_output)
            if name == "full_scale":
                sums = [s for frame in result.partial_sums for p in frame for s in p]
                self.assertEqual(min(sums), -(1 << 20))
                values = [v for frame in result.beam_values for v in frame]
                self.assertEqual((min(values), max(values)), (-(1 << 23), (1 << 23) - 1))
                self.assertIn(0, values)
            if name == "errors":
                self.assertEqual(errors["marker"] & 0xFF, 23, name)
                self.assertEqual(result.program.lines[-1].count, 1)
                self.assertIn((3, 0, 0), [(e.line, e.partition, e.state) for e in result.range_events])
                states = result.program.lines[0].states
                for p in range(block.PARTITIONS):
                    for unit in range(2):
                        first = {recursion.update(states[block.STATES * p + q]).correction
                                 for q in range(block.STATES) if q & 8 == 8 * unit}
                        self.assertTrue({-2, 2} <= first, (p, unit))
            if name == "realign":
                self.assertEqual(errors["marker"] & 0xFF, 3, name)
            if name == "wraps":
                self.assertIn(4095, [line.gain[6][0] for line in result.program.lines])
            if name == "long_lines":
                self.assertEqual([l["start"] for l in lines], [0, 4096])
                self.assertEqual(result.lanes[12].rewrites, [(4096, 4104)])

    def test_cases_current(self):
        with tempfile.TemporaryDirectory() as directory:
            for name, build in make_cases.CASES.items():
                case, (params, lanes, program, lines, expected, errors, starts, result) = build(4)
                casefiles.write_case(os.path.join(directory, name), params, lanes, program, lines, expected, errors,
                                     starts)
                for filename in sorted(os.listdir(os.path.join(directory, name))):
                    with open(os.path.join(directory, name, filename)) as fresh, \
                            open(os.path.join(CASES, name, filename)) as committed:
                        self.assertEqual(fresh.read(), committed.read(), "%s/%s is stale" % (name, filename))


if __name__ == "__main__":
    unittest.main()
