import unittest

from model.lanes import (SETTLE_WORDS, arm_slot, bad_word, decode_lane, delta_word, high_word, low_word,
                         marker_word, settle_flags, wrap_sample)

LINE = 8
ONES = [delta_word(1)]


def decode(words, line_samples=LINE):
    return decode_lane(words, line_samples, -1)


def values(trace):
    return [trace.samples[p] for p in sorted(trace.samples)]


class LaneDecodeTest(unittest.TestCase):

    def test_codes(self):
        words = [delta_word(5), marker_word(), delta_word(-3), delta_word(255), high_word(-8192),
                 low_word(-8192, 1), delta_word(-1), delta_word(7)]
        trace = decode(words, 64)
        self.assertEqual(trace.start_slot, 1)
        self.assertEqual(trace.samples, {0: -3, 1: 252, 2: -8192, 3: 8191, 4: 8198 - 16384})
        self.assertEqual([trace.sample_slots[p] for p in range(5)], [2, 3, 5, 6, 7])
        self.assertEqual((trace.bad_events, trace.marker_events), ([], []))

    def test_ignored_before_start(self):
        words = [bad_word(), high_word(100), low_word(3), delta_word(9), None, marker_word(), delta_word(1)]
        trace = decode(words)
        self.assertEqual(trace.samples, {0: 1})
        self.assertEqual(trace.bad_events, [])

    def test_bad_words(self):
        words = [marker_word(), delta_word(10), bad_word(3), low_word(5), high_word(640), delta_word(2),
                 high_word(640), None, low_word(1)]
        trace = decode(words, 64)
        self.assertEqual(values(trace), [10, 10, 10, 12, 641])
        self.assertEqual(trace.bad_events, [2, 3, 5])

    def test_high_then_bad_word_is_one_event(self):
        trace = decode([marker_word(), high_word(64), bad_word()])
        self.assertEqual(values(trace), [0])
        self.assertEqual(trace.bad_events, [2])

    def test_marker_after_high(self):
        words = [marker_word()] + ONES * 7 + [delta_word(4), high_word(64), marker_word(), delta_word(4)]
        trace = decode(words)
        self.assertEqual(values(trace)[6:], [7, 11, 4])
        self.assertEqual(trace.bad_events, [10])
        self.assertEqual(trace.marker_events, [])

    def test_wrap(self):
        self.assertEqual(wrap_sample(8192), -8192)
        trace = decode([marker_word(), high_word(8191), low_word(8191), delta_word(1), delta_word(-1)])
        self.assertEqual(values(trace), [8191, -8192, 8191])


class LaneStartTest(unittest.TestCase):

    def test_settle(self):
        words = [marker_word()] + ONES * (SETTLE_WORDS - 1) + [high_word(0), low_word(0), marker_word()] + ONES * 2
        flags = settle_flags(words)
        self.assertEqual(flags.index(True), SETTLE_WORDS + 1)
        self.assertEqual(flags[-3:], [False, False, False])
        self.assertFalse(any(settle_flags(ONES * 40)))

    def test_arm_waits_for_every_lane(self):
        lead = [marker_word()] + ONES * 40
        trail = [None] * 5 + [marker_word()] + ONES * 35
        self.assertEqual(arm_slot([lead, trail], 64), 5 + SETTLE_WORDS)
        self.assertEqual(arm_slot([lead, lead], 64), SETTLE_WORDS)
        self.assertIsNone(arm_slot([lead, lead], 0))
        self.assertIsNone(arm_slot([lead, ONES * 41], 64))

    def test_start_after_arm(self):
        words = [marker_word()] + ONES * 3 + [marker_word()] + ONES * 2
        trace = decode_lane(words, LINE, 0)
        self.assertEqual(trace.start_slot, 4)
        self.assertEqual(trace.samples, {0: 1, 1: 2})
        self.assertIsNone(decode_lane(words, LINE, 4).start_slot)
        self.assertEqual(decode_lane(words, 0, -1).samples, {})
        self.assertEqual(decode_lane(words, LINE, None).samples, {})

    def test_skewed_lanes_start_on_one_marker(self):
        # the leading lane has passed a marker when the stream begins, the trailing lane meets it at slot 2
        line = 64
        body = ([marker_word()] + ONES * line) * 3
        leading = body[1:] + [None] * 3
        trailing = [delta_word(0), delta_word(0)] + body
        lanes = [leading, trailing]
        arm = arm_slot(lanes, line)
        self.assertEqual(arm, 2 + line + 1 + SETTLE_WORDS)
        starts = [decode_lane(entries, line, arm).start_slot for entries in lanes]
        self.assertEqual(starts, [2 * line + 1, 2 * line + 4])


    def test_missing_start_marker(self):
        # settled on the first marker, armed, and the next marker is lost: the sample N after the
        # first marker takes line 0's start and reports the marker missing
        line = 64
        words = [marker_word()] + ONES * line + [delta_word(5), delta_word(1)]
        trace = decode_lane(words, line, SETTLE_WORDS)
        self.assertEqual(trace.start_slot, line + 1)
        self.assertEqual(trace.marker_events, [line + 1])
        self.assertEqual(trace.samples, {0: line + 5, 1: line + 6})
        self.assertEqual(trace.end_position, 2)

    def test_start_marker_not_checked(self):
        # a start marker that comes before N samples since the latest marker starts the lane silently
        words = [marker_word()] + ONES * 40 + [marker_word(), delta_word(3)]
        trace = decode_lane(words, 64, SETTLE_WORDS)
        self.assertEqual(trace.start_slot, 41)
        self.assertEqual((trace.marker_events, trace.samples), ([], {0: 3}))

    def test_missing_marker_before_the_arm(self):
        # a marker lost before the arm opens the line silently at N samples, and the lane settles
        # again from there
        line = 64
        words = [marker_word()] + ONES * line + [bad_word()] + ONES * (SETTLE_WORDS + 2) + [marker_word()]
        flags = settle_flags(words, line)
        self.assertEqual(flags.index(True), SETTLE_WORDS)
        self.assertFalse(flags[line + 1])
        self.assertEqual(flags.index(True, line + 1), line + 1 + SETTLE_WORDS)
        self.assertEqual(settle_flags(words)[line + 1], True)
        trace = decode_lane(words, line, line + 1 + SETTLE_WORDS)
        self.assertEqual(trace.start_slot, len(words) - 1)
        self.assertEqual((trace.marker_events, trace.bad_events), ([], []))

    def test_decoding_before_the_start(self):
        # a missing start sample continues from the values decoded before the start, and an
        # absolute high before it is kept
        line = 64
        words = [marker_word()] + [delta_word(2)] * line + [high_word(640), low_word(640)]
        trace = decode_lane(words, line, SETTLE_WORDS)
        self.assertEqual(trace.samples, {0: 640})
        self.assertEqual((trace.start_slot, trace.marker_events, trace.bad_events), (line + 2, [line + 2], []))
        trace = decode_lane(words[:-2] + [delta_word(1), delta_word(-1)], line, SETTLE_WORDS)
        self.assertEqual(trace.samples, {0: 2 * line + 1, 1: 2 * line})
        trace = decode_lane(words[:-1] + [delta_word(1)], line, SETTLE_WORDS)
        self.assertEqual((trace.samples, trace.bad_events), ({0: 2 * line + 1}, [line + 2]))


class LaneRealignTest(unittest.TestCase):

    def test_correct_marker(self):
        trace = decode([marker_word()] + ONES * LINE + [marker_word()] + ONES)
        self.assertEqual(trace.marker_events, [])
        self.assertEqual(trace.samples[LINE], 1)

    def test_early_marker_completes_word(self):
        words = [marker_word()] + ONES * 5 + [marker_word(), delta_word(3)]
        trace = decode(words)
        self.assertEqual(trace.marker_events, [6])
        self.assertEqual(trace.samples, {0: 1, 1: 2, 2: 3, 3: 4, 4: 5, 5: 0, 6: 0, 7: 0, 8: 3})
        self.assertEqual(trace.end_position, 9)

    def test_early_marker_leaves_unknown_words(self):
        line = 16
        words = [marker_word()] + ONES * 8 + [marker_word()] + ONES * 2
        trace = decode(words, line)
        self.assertEqual(trace.marker_events, [9])
        self.assertEqual(sorted(trace.samples), list(range(8)) + [16, 17])
        self.assertIsNone(trace.window(6, 4))
        self.assertEqual(trace.window(4, 4), [5, 6, 7, 8])

    def test_lost_word(self):
        # one sample lost in line 0, so its marker comes one sample early and the last sample is 0
        words = [marker_word()] + ONES * (LINE - 1) + [marker_word(), delta_word(9)]
        trace = decode(words)
        self.assertEqual(trace.marker_events, [LINE])
        self.assertEqual(trace.samples[LINE - 1], 0)
        self.assertEqual(trace.samples[LINE], 9)

    def test_extra_word(self):
        # one sample too many: the marker is missing at the ninth sample and late after it
        words = [marker_word()] + ONES * (LINE + 1) + [marker_word(), delta_word(5), delta_word(5)]
        trace = decode(words)
        self.assertEqual(trace.marker_events, [LINE + 1, LINE + 2])
        self.assertEqual(trace.rewrites, [(LINE, LINE + 1)])
        self.assertEqual(trace.samples[LINE], 5)
        self.assertEqual(trace.samples[LINE + 1], 10)
        self.assertEqual(trace.end_position, LINE + 2)

    def test_late_marker_moves_back(self):
        words = [marker_word()] + ONES * (LINE + 3) + [marker_word(), delta_word(2)]
        trace = decode(words)
        self.assertEqual(trace.marker_events, [LINE + 1, LINE + 4])
        self.assertEqual(trace.rewrites, [(LINE, LINE + 3)])
        self.assertEqual((trace.samples[LINE], trace.samples[LINE + 2]), (2, 11))

    def test_missing_marker(self):
        trace = decode([marker_word()] + ONES * (2 * LINE + 1))
        self.assertEqual(trace.marker_events, [LINE + 1, 2 * LINE + 1])
        self.assertEqual(values(trace), list(range(1, 2 * LINE + 2)))

    def test_marker_at_half_line(self):
        # a marker exactly half a line early counts as early, one sample later as late
        early = decode([marker_word()] + ONES * (LINE // 2) + [marker_word()])
        self.assertEqual(early.end_position, LINE)
        late = decode([marker_word()] + ONES * (LINE // 2 - 1) + [marker_word()])
        self.assertEqual(late.end_position, 0)
        self.assertEqual(late.rewrites, [(0, LINE // 2 - 1)])

    def test_second_marker_at_start(self):
        trace = decode([marker_word(), marker_word()] + ONES * LINE + [marker_word()])
        self.assertEqual(trace.marker_events, [1])
        self.assertEqual(trace.end_position, LINE)


if __name__ == "__main__":
    unittest.main()
