import unittest

from model.lanes import (bad_word, decode_lane, delta_word, high_word, low_word, marker_word, wrap_sample)


class LaneDecodeTest(unittest.TestCase):

    def test_codes(self):
        words = [delta_word(5), marker_word(), delta_word(-3), delta_word(255), high_word(-8192),
                 low_word(-8192, 1), delta_word(-1), marker_word(), delta_word(7)]
        trace = decode_lane(words, 0)
        self.assertEqual(trace.samples, [-3, 252, -8192, 8191, 7])
        self.assertEqual(trace.sample_slots, [2, 3, 5, 6, 8])
        self.assertEqual((trace.bad_events, trace.marker_events), ([], []))

    def test_ignored_before_first_marker(self):
        words = [bad_word(), high_word(100), low_word(3), delta_word(9), None, marker_word(), delta_word(1)]
        trace = decode_lane(words, 4)
        self.assertEqual(trace.samples, [1])
        self.assertEqual(trace.bad_events, [])

    def test_bad_words(self):
        words = [marker_word(), delta_word(10), bad_word(3), low_word(5), high_word(640), delta_word(2),
                 high_word(640), None, low_word(1)]
        trace = decode_lane(words, 0)
        self.assertEqual(trace.samples, [10, 10, 10, 12, 641])
        self.assertEqual(trace.bad_events, [2, 3, 5])

    def test_high_then_bad_word_is_one_event(self):
        trace = decode_lane([marker_word(), high_word(64), bad_word()], 0)
        self.assertEqual(trace.samples, [0])
        self.assertEqual(trace.bad_events, [2])

    def test_marker_check(self):
        line = [delta_word(1)] * 3
        # correct, early, missing
        words = [marker_word()] + line + [marker_word()] + [delta_word(1), marker_word()] + [delta_word(1)] * 2 + line
        trace = decode_lane(words, 3)
        self.assertEqual(len(trace.samples), 9)
        self.assertEqual(trace.marker_events, [6, 9])
        self.assertEqual(decode_lane(words, 0).marker_events, [])

    def test_marker_after_high(self):
        trace = decode_lane([marker_word(), delta_word(4), high_word(64), marker_word(), delta_word(4)], 1)
        self.assertEqual(trace.samples, [4, 4])
        self.assertEqual(trace.bad_events, [3])
        self.assertEqual(trace.marker_events, [])

    def test_wrap(self):
        self.assertEqual(wrap_sample(8192), -8192)
        trace = decode_lane([marker_word(), high_word(8191), low_word(8191), delta_word(1), delta_word(-1)], 0)
        self.assertEqual(trace.samples, [8191, -8192, 8191])


if __name__ == "__main__":
    unittest.main()
