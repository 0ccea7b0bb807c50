import os
import tempfile
import unittest

from model import block, casefiles, interp, make_cases, recursion

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")


def small_program(extra=()):
    builder = make_cases.ProgramBuilder()
    builder.write_value(block.LINE_SAMPLES, 400, 2)
    builder.coefficients(interp.default_table(4))
    states = [recursion.initial_state(0, 0, 40)] * 256
    builder.table(0, make_cases.record_words(states))
    builder.record(0, 40, 10, 2)
    builder.line_go(0)
    for entry in extra:
        builder.entries.append(entry)
    builder.end()
    return builder.entries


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
            block.run_program(small_program(extra=[(block.GAIN_BASE << 8) | 1]))
        with self.assertRaises(block.ProgramError):
            block.run_program(small_program(extra=[(block.RECORD_BASE[0] << 8) | 1]))
        block.run_program(small_program(extra=[0xF006, (block.RECORD_BASE[0] << 8) | 1]))
        with self.assertRaises(block.ProgramError):
            block.run_program(small_program()[:-1])


class CaseFileTest(unittest.TestCase):

    def test_cases_replay(self):
        names = sorted(os.listdir(CASES))
        self.assertEqual(set(n for n in names if not n.endswith(".rst")), set(make_cases.CASES))
        for name in make_cases.CASES:
            params, lanes, program, lines, expected, errors = casefiles.read_case(os.path.join(CASES, name))
            result = block.run_case(params["taps"], lanes, program)
            self.assertEqual(result.outputs, expected, name)
            self.assertEqual(params["outputs"], len(expected))
            self.assertEqual(params["program_entries"], len(program))
            self.assertEqual(program[-1], block.PROGRAM_END)
            counts = result.error_counts()
            for counter in ("bad_word", "marker", "range"):
                self.assertEqual(errors[counter], 0x100 | counts[counter], name)
            self.assertEqual([l["first_output"] for l in lines], result.line_first_output)
            if name == "full_scale":
                sums = [s for frame in result.partial_sums for p in frame for s in p]
                self.assertEqual(min(sums), -(1 << 20))
                values = [v for frame in result.beam_values for v in frame]
                self.assertEqual((min(values), max(values)), (-(1 << 23), (1 << 23) - 1))
                self.assertIn(0, values)

    def test_cases_current(self):
        with tempfile.TemporaryDirectory() as directory:
            for name, build in make_cases.CASES.items():
                case, (params, lanes, program, lines, expected, errors, result) = build(4)
                casefiles.write_case(os.path.join(directory, name), params, lanes, program, lines, expected, errors)
                for filename in sorted(os.listdir(os.path.join(directory, name))):
                    with open(os.path.join(directory, name, filename)) as fresh, \
                            open(os.path.join(CASES, name, filename)) as committed:
                        self.assertEqual(fresh.read(), committed.read(), "%s/%s is stale" % (name, filename))


if __name__ == "__main__":
    unittest.main()
