import importlib.util
import os
import sys
import tempfile
import unittest
from pathlib import Path

# OCC_MODEL_PATH points the test at another copy of the model, to see it fail on a broken one.
MODEL_PATH = Path(os.environ.get("OCC_MODEL_PATH", Path(__file__).resolve().parent / "occ_model.py"))
spec = importlib.util.spec_from_file_location("occ_model", MODEL_PATH)
model = importlib.util.module_from_spec(spec)
sys.modules["occ_model"] = model
spec.loader.exec_module(model)

ZERO = (0, 0, 5)


def make_frame(width, height, alpha, thr_agree, thr_sep, previous=ZERO, current=ZERO, following=ZERO):
    config = model.Config(alpha, thr_agree, thr_sep, width, height, width, height)
    frame = model.Frame(0, width, height, config)
    for field_index, fill in enumerate((previous, current, following)):
        frame.rows[field_index] = [[fill] * width for _ in range(height)]
    return frame


def put(frame, field_index, row, col, vector):
    frame.rows[field_index][row][col] = vector


def put_column(frame, field_index, col, vector):
    for row in range(frame.height):
        frame.rows[field_index][row][col] = vector


def put_row(frame, field_index, row, vector):
    frame.rows[field_index][row] = [vector] * frame.width


P, C, N = 0, 1, 2


class Labels(unittest.TestCase):
    # Sub-block (c, r) = (8, 2), q = (0, 0), alpha 128, thr_agree 0, thr_sep 15.
    # Candidates come from columns 6..9 and rows 0..3, so m = 3 is column 9.
    # F = (64, 0): dxp = (2048 - 8192) >>> 13 = -1, dxn = (2048 + 8192) >>> 13 = 1, dy = 0.
    # Zero vectors project onto (8, 2) in both fields.
    F = (64, 0, 5)

    def frame(self, vector):
        frame = make_frame(16, 4, 128, 0, 15)
        put_column(frame, C, 9, vector)
        return frame

    def test_covered(self):
        # P(7,2) = F and P(8,2) = 0, N(8,2) = N(9,2) = F.
        # F (i = 3, 7, 11, 15) agrees in both, fg = i 3. Zeros agree in P only, bg = i 0.
        # sep = 64 > 4*15 = 60, bg agrees in P, so covered. conf = 2*4 + 12 = 20.
        # 1<<46 | 20<<40 | 64<<30 = 0x400000000000 + 0x140000000000 + 0x001000000000
        frame = self.frame(self.F)
        put(frame, P, 2, 7, self.F)
        put(frame, N, 2, 8, self.F)
        put(frame, N, 2, 9, self.F)
        result = model.classify(frame, 16, 4, 12)
        self.assertEqual(result.word, 0x541000000000)
        self.assertEqual(result.label, model.LABEL_COVERED)
        # current rows 0..3 are bits 0..3, projections read row 2 only
        self.assertEqual(result.masks, (0x04, 0x0F, 0x04))

    def test_uncovered(self):
        # P(7,2) = P(8,2) = F, N(9,2) = F and N(8,2) = 0: zeros now agree in N only.
        # 2<<46 | 20<<40 | 64<<30
        frame = self.frame(self.F)
        put(frame, P, 2, 7, self.F)
        put(frame, P, 2, 8, self.F)
        put(frame, N, 2, 9, self.F)
        result = model.classify(frame, 16, 4, 12)
        self.assertEqual(result.word, 0x941000000000)
        self.assertEqual(result.label, model.LABEL_UNCOVERED)

    def test_none_at_separation_threshold(self):
        # F = (60, 0): dxp = (2048 - 7680) >>> 13 = -1, dxn = (2048 + 7680) >>> 13 = 1.
        # sep = 60 is not above 60, so none, but both vectors are still reported.
        # 20<<40 | 60<<30 = 0x140000000000 + 0x000F00000000
        vector = (60, 0, 5)
        frame = self.frame(vector)
        put(frame, P, 2, 7, vector)
        put(frame, N, 2, 8, vector)
        put(frame, N, 2, 9, vector)
        result = model.classify(frame, 16, 4, 12)
        self.assertEqual(result.word, 0x140F00000000)
        self.assertEqual(result.label, model.LABEL_NONE)

    def test_covered_negative_vector(self):
        # F = (-64, -8) in column 7 (m = 1, i = 1, 5, 9, 13).
        # dxp = (2048 + 8192) >>> 13 = 1, dxn = (2048 - 8192) >>> 13 = -1,
        # dyp = (2048 + 1024) >>> 13 = 0, dyn = (2048 - 1024) >>> 13 = 0.
        # P(9,2) = F, N(7,2) = N(8,2) = F: fg = i 1, bg = i 0 (0, 0) in P. sep = 72 > 60.
        # fg_vx = 0x3C0, fg_vy = 0xF8: 0x400000000000 | 0x140000000000 | 0x3C0<<30 | 0xF8<<22
        vector = (-64, -8, 5)
        frame = make_frame(16, 4, 128, 0, 15)
        put_column(frame, C, 7, vector)
        put(frame, P, 2, 9, vector)
        put(frame, N, 2, 7, vector)
        put(frame, N, 2, 8, vector)
        result = model.classify(frame, 16, 4, 12)
        self.assertEqual(result.word, 0x54F03E000000)

    def test_none_everything_agrees(self):
        # Zero vectors everywhere: all sixteen agree in both, fg = i 0, conf 32 = 0x20.
        # (c, r) = (5, 1), q = (0, 1): current rows clamp(0..3) = 0..3 are bits 1..4.
        frame = make_frame(16, 4, 128, 0, 0)
        result = model.classify(frame, 10, 3, 12)
        self.assertEqual(result.word, 0x200000000000)
        self.assertEqual(result.masks, (0x04, 0x1E, 0x04))


class PictureEdges(unittest.TestCase):
    def test_left_and_right(self):
        # V = (-64, 0): dxp = (4096*qx + 2048 + 8192) >>> 13 = 1, dxn = (4096*qx + 2048 - 8192) >>> 13 = -1.
        # P holds V only in column 15, N only in column 0.
        vector = (-64, 0, 3)
        frame = make_frame(16, 4, 128, 0, 0, current=vector)
        put_column(frame, P, 15, vector)
        put_column(frame, N, 0, vector)

        # c = 15, qx = 1: colp = clamp(16, 3, 15) = 15 agrees, coln = 14 does not.
        # All sixteen agree in P only: conf 16, bg = V, bg_vx = 0x3C0.
        right = model.classify(frame, 31, 2, 12)
        self.assertEqual(right.word, 0x1000003C0000)

        # c = 0, qx = 0: colp = 1 does not agree, coln = clamp(-1, 0, 12) = 0 agrees.
        left = model.classify(frame, 0, 2, 12)
        self.assertEqual(left.word, 0x1000003C0000)

    def test_top_and_bottom(self):
        # V = (0, -64): dyp = (4096*qy + 2048 + 8192) >>> 13 = 1, dyn = -1.
        # P holds V only in row 3, N only in row 0. bg_vy = 0xC0.
        vector = (0, -64, 3)
        frame = make_frame(16, 4, 128, 0, 0, current=vector)
        put_row(frame, P, 3, vector)
        put_row(frame, N, 0, vector)

        # r = 3, qy = 1: rowp = clamp(4, 1, 3) = 3 agrees, rown = 2 does not.
        # current rows clamp(2..5) = 2, 3 are bits 1, 2; P reads row 3 (bit 2), N row 2 (bit 1).
        bottom = model.classify(frame, 10, 7, 12)
        self.assertEqual(bottom.word, 0x100000000C00)
        self.assertEqual(bottom.masks, (0x04, 0x06, 0x02))

        # r = 0, qy = 0: rowp = 1 does not agree, rown = clamp(-1, 0, 2) = 0 agrees.
        # current rows clamp(-2..1) = 0, 1 are bits 2, 3; P reads row 1 (bit 3), N row 0 (bit 2).
        top = model.classify(frame, 10, 0, 12)
        self.assertEqual(top.word, 0x100000000C00)
        self.assertEqual(top.masks, (0x08, 0x0C, 0x04))


class Reach(unittest.TestCase):
    def test_columns(self):
        # alpha 255, V = (-512, 0) at c = 30, qx = 0.
        # dxp = (2048 + 130560) >>> 13 = 132608 >>> 13 = 16, colp = clamp(46, 30-R, 30+R).
        # dxn = (2048 - 512) >>> 13 = 0, coln = 30.
        vector = (-512, 0, 7)
        frame = make_frame(64, 4, 255, 0, 0, current=vector)
        put_column(frame, P, 42, vector)
        put_column(frame, N, 30, vector)

        # REACH 12: colp = 42 agrees, all sixteen in both: conf 32, fg_vx = 0x200.
        self.assertEqual(model.classify(frame, 60, 2, 12).word, 0x208000000000)

        # REACH 8: colp = 38 holds zero, all sixteen in N only: conf 16, bg_vx = 0x200.
        self.assertEqual(model.classify(frame, 60, 2, 8).word, 0x100000200000)

    def test_rows(self):
        # alpha 255, V = (0, 127) at r = 5, qy = 0.
        # dyp = (2048 - 32385) >>> 13 = -30337 >>> 13 = -4, rowp = clamp(1, 3, 7) = 3.
        # dyn = (2048 + 127) >>> 13 = 0, rown = 5.
        # All sixteen agree in both: conf 32, fg_vy = 0x7F.
        vector = (0, 127, 1)
        frame = make_frame(16, 10, 255, 0, 0, current=vector)
        put_row(frame, P, 3, vector)
        put_row(frame, N, 5, vector)
        result = model.classify(frame, 16, 10, 12)
        self.assertEqual(result.word, 0x20001FC00000)
        self.assertEqual(result.masks, (0x01, 0x0F, 0x04))


class Phase(unittest.TestCase):
    def test_alpha_0(self):
        # dxp = 2048 >>> 13 = 0. dxn = (2048 + 256*vx) >>> 13 is 1 for vx = 24 and 0 for vx = 23.
        # P holds the vector in column 5 (c), N in column 6 (c + 1).
        for vx, word in ((24, 0x200600000000), (23, 0x100000017000)):
            vector = (vx, 0, 2)
            frame = make_frame(16, 4, 0, 0, 0, current=vector)
            put_column(frame, P, 5, vector)
            put_column(frame, N, 6, vector)
            # 24: both agree, conf 32, fg_vx = 24. 23: coln = 5 is zero, P only, conf 16, bg_vx = 23.
            self.assertEqual(model.classify(frame, 10, 2, 12).word, word, f"vx {vx}")

    def test_alpha_255(self):
        # vx = -32: dxp = (2048 + 8160) >>> 13 = 1, dxn = (2048 - 32) >>> 13 = 0.
        # P holds V in column 6, N in column 5: both agree, conf 32, fg_vx = 0x3E0.
        vector = (-32, 0, 4)
        frame = make_frame(16, 4, 255, 0, 0, current=vector)
        put_column(frame, P, 6, vector)
        put_column(frame, N, 5, vector)
        self.assertEqual(model.classify(frame, 10, 2, 12).word, 0x20F800000000)

        # vx = 33: dxp = (2048 - 8415) >>> 13 = -1, so column 4 of P is read.
        vector = (33, 0, 4)
        frame = make_frame(16, 4, 255, 0, 0, current=vector)
        put_column(frame, P, 4, vector)
        put_column(frame, N, 5, vector)
        self.assertEqual(model.classify(frame, 10, 2, 12).word, (32 << 40) | (33 << 30))


class Ties(unittest.TestCase):
    # (c, r) = (8, 2), alpha 128, thr_agree 1. Candidate i 1 is C(7,0), i 2 is C(8,0).
    # (5, 5) elsewhere projects onto (8, 2), d = 10 against zeros, agrees nowhere.
    # (0, -1) and (0, 1): dy = (2048 -+ 128) >>> 13 = 0, dp = dn = 1, both agree in both fields.
    def frame(self, cost_1, cost_2, following=ZERO):
        frame = make_frame(16, 4, 128, 1, 0, current=(5, 5, 9), following=following)
        put(frame, C, 0, 7, (0, -1, cost_1))
        put(frame, C, 0, 8, (0, 1, cost_2))
        return frame

    def test_foreground_tie_goes_to_lower_index(self):
        # keys (2, 3, 1) and (2, 3, 2): fg = (0, -1), conf 4, fg_vy = 0xFF
        self.assertEqual(model.classify(self.frame(3, 3), 16, 4, 12).word, 0x04003FC00000)

    def test_foreground_cost_before_index(self):
        # keys (2, 3, 1) and (2, 2, 2): fg = (0, 1), fg_vy = 1
        self.assertEqual(model.classify(self.frame(3, 2), 16, 4, 12).word, 0x040000400000)

    def test_background_tie_goes_to_lower_index(self):
        # N all (40, 40): both agree in P only with keys (1, 3, 1) and (1, 3, 2).
        # bg = (0, -1), conf 2, bg_vy = 0xFF
        frame = self.frame(3, 3, following=(40, 40, 0))
        self.assertEqual(model.classify(frame, 16, 4, 12).word, 0x020000000FF0)


def zero_stream(width, height, next_width=None, next_height=None, frames=1):
    config = model.Config(0, 0, 0, width, height, next_width or width, next_height or height)
    words = []
    for _ in range(frames):
        words.append(config.word())
        words.extend(model.row_beats([ZERO] * width) * (3 * height))
    return words


class Stream(unittest.TestCase):
    def test_legal_sizes(self):
        self.assertTrue(model.legal_size(16, 4))
        self.assertTrue(model.legal_size(240, 135))
        for width, height in ((14, 4), (17, 4), (242, 4), (250, 8), (16, 3), (16, 136)):
            self.assertFalse(model.legal_size(width, height), (width, height))

    def test_config_word(self):
        # alpha AB, thr 3 and 5, 16x4 then 32x6
        self.assertEqual(model.Config(0xAB, 3, 5, 16, 4, 32, 6).word(), 0xAB3510042006)
        self.assertEqual(model.Config.from_word(0xAB3510042006), model.Config(0xAB, 3, 5, 16, 4, 32, 6))

    def test_tags(self):
        # 16x4: 8 beats a row, rows P0 C0 N0 P1 ... so beat 8 ends P0 and beat 96 ends N3
        words = zero_stream(16, 4, frames=2)
        stream = model.parse_stream(words)
        self.assertEqual(stream.tags[0], 0x300)
        self.assertEqual(stream.tags[8], 0x000)
        self.assertEqual(stream.tags[16], 0x100)
        self.assertEqual(stream.tags[96], 0x203)
        self.assertEqual(stream.tags[97], 0x700)         # frame 1, field 3, good
        self.assertEqual(stream.tags[97 + 96], 0x603)    # frame 1, N row 3
        self.assertEqual(stream.tags.count(0xFFFF), 2 * 96 - 24)

    def test_bad_width(self):
        words = zero_stream(16, 4)
        words.append(model.Config(0, 0, 0, 250, 4, 16, 4).word())
        words.extend(zero_stream(16, 4))
        stream = model.parse_stream(words)
        self.assertEqual((stream.bad_beat, stream.bad_frame), (97, 1))
        self.assertEqual(stream.tags[97], 0x701)         # frame 1, field 3, bad
        self.assertTrue(all(tag == 0xFFFF for tag in stream.tags[98:]))

    def test_bad_next_size(self):
        stream = model.parse_stream([model.Config(0, 0, 0, 16, 4, 16, 3).word()])
        self.assertEqual(stream.bad_frame, 0)

    def test_size_differs_from_next_size(self):
        # word 0 announces 16x6, word 1 says 16x4
        words = zero_stream(16, 4, 16, 6) + zero_stream(16, 4)
        stream = model.parse_stream(words)
        self.assertEqual(stream.bad_frame, 1)
        self.assertEqual((stream.frames[1].width, stream.frames[1].height), (16, 6))

    def test_first_word_size_stands(self):
        # the first word after a reset has nothing to agree with
        stream = model.parse_stream(zero_stream(32, 6, 16, 4))
        self.assertIsNone(stream.bad_frame)
        self.assertEqual([(f.width, f.height) for f in stream.frames], [(32, 6), (16, 4)])


class Requests(unittest.TestCase):
    def segment(self, requests, words=None, first_gap=10):
        words = zero_stream(16, 4) if words is None else words
        beats = [(first_gap if index == 0 else 0, word) for index, word in enumerate(words)]
        return model.Segment(beats, requests, 12)

    def test_raster_starts_after_first_config(self):
        # The word is taken at cycle 10. Requests at 5 and 10 are not after it: no position, 0x1.
        # The one at 20 takes (0, 0) of frame 0: all zeros agree, conf 32, frame_start.
        expectations = self.segment([5, 10, 20, 28]).expectations
        self.assertEqual([e.frame for e in expectations], [0xFFFF, 0xFFFF, 0, 0])
        self.assertEqual([e.word for e in expectations], [0x1, 0x1, 0x200000000008, 0x200000000000])
        self.assertEqual([e.position for e in expectations[2:]], [0, 1])

    def test_early_rule(self):
        # 20 first, 28 (+8 processed), 29 and 30 (+1, +2 early), 36 (+8 from 28 processed),
        # 43 (+7 early), 44 (+8 processed). Early words are {11, 0, 0, 010}.
        times = [20, 28, 29, 30, 36, 43, 44]
        expectations = self.segment(times).expectations
        kinds = [e.kind for e in expectations]
        self.assertEqual(kinds, ["processed", "processed", "early", "early", "processed", "early", "processed"])
        self.assertEqual(expectations[2].word, 0xC00000000002)
        self.assertEqual(expectations[2].masks, (0, 0, 0))
        self.assertEqual([e.position for e in expectations], list(range(7)))

    def test_early_at_frame_start(self):
        # 16x4 has 256 positions. Request 256 takes (0, 0) of frame 1 one cycle after request 255.
        # Frame 1 has no word in the stream: the processed request 257 is underrun {11, 0, 0, 001}.
        times = [20 + 8 * k for k in range(256)] + [20 + 8 * 255 + 1, 20 + 8 * 257]
        expectations = self.segment(times).expectations
        self.assertEqual(expectations[256].frame, 1)
        self.assertEqual(expectations[256].word, 0xC0000000000A)
        self.assertEqual(expectations[257].word, 0xC00000000001)
        self.assertEqual(expectations[257].kind, "missing")

    def test_rows_across_row_end(self):
        # positions 31 and 32 of a 16x4 frame are (31, 0) and (0, 1); 64 is (0, 2) in block row 1
        times = [20 + 8 * k for k in range(65)]
        expectations = self.segment(times).expectations
        self.assertEqual([expectations[k].block_row for k in (31, 32, 63, 64)], [0, 0, 0, 1])
        self.assertEqual(expectations[32].masks[1], 0x1C)    # rows clamp(-1..2) = 0, 1, 2

    def test_bad_word_marks_later_requests(self):
        # The bad word is beat 97, earliest at cycle 10 + 97 = 107. Requests from 107 on are marked.
        words = zero_stream(16, 4) + [model.Config(0, 0, 0, 250, 4, 16, 4).word()]
        expectations = self.segment([20, 100, 106, 107, 300], words).expectations
        self.assertEqual([e.frame for e in expectations], [0, 0, 0, 0xFFFE, 0xFFFE])

    def test_bad_first_word(self):
        # Word 0 is 16x3 (height below 4), taken at cycle 10, and a good 16x4 frame follows it. No frame
        # becomes known and every beat after the word is discarded. Requests at 5 and 10 are not after
        # the word: no position, 0x1. Those at 11, 13 and 14 come after it, so they are marked 0xFFFE,
        # keep 0x1 because no raster starts, and may come closer than 8 cycles to the others.
        words = [model.Config(0, 0, 0, 16, 3, 16, 4).word()] + zero_stream(16, 4)
        segment = self.segment([5, 10, 11, 13, 14], words)
        self.assertEqual(segment.stream.frames, [])
        self.assertEqual(segment.stream.tags[0], 0x301)      # frame 0, field 3, bad
        self.assertEqual(segment.stream.tags[1:], [0xFFFF] * 97)
        expectations = segment.expectations
        self.assertEqual([e.frame for e in expectations], [0xFFFF, 0xFFFF, 0xFFFE, 0xFFFE, 0xFFFE])
        self.assertEqual([e.word for e in expectations], [0x1] * 5)
        self.assertEqual([e.position for e in expectations], [0] * 5)
        counts = segment.counts()
        self.assertEqual((counts["no_position"], counts["error_frame"], counts["frame_start"]), (2, 3, 0))

    def test_bad_next_size_first(self):
        # word 0 is 16x4 but announces 16x136, so it is bad and frame 0 stays unknown
        words = [model.Config(0, 0, 0, 16, 4, 16, 136).word()] + zero_stream(16, 4)
        segment = self.segment([10, 30], words)
        self.assertEqual(segment.stream.bad_frame, 0)
        self.assertEqual(segment.stream.frames, [])
        self.assertEqual([(e.frame, e.word) for e in segment.expectations], [(0xFFFF, 0x1), (0xFFFE, 0x1)])

    def test_unknown_frame_is_refused(self):
        # a 16x4 frame with no next word: the raster cannot end frame 1 without its word
        times = [20 + 8 * k for k in range(512)]
        with self.assertRaises(model.ScheduleError):
            self.segment(times)

    def test_line_format(self):
        expectation = model.Expectation(0, 2, 0x123, 4, (0x04, 0x1E, 0x08), 0x541000000000)
        self.assertEqual(f"{expectation.line():032x}", "0002" "0123" "0400" "23c4" "0000" "5410" "0000" "0000")

    def test_line_format_wide_position(self):
        # position 129,599 = 0x1FA3F: bits 15:0 at 111:96, bits 19:16 at 51:48
        expectation = model.Expectation(0, 4, 129599, 134, (0, 0, 0), 0)
        self.assertEqual(f"{expectation.line():032x}", "0004" "fa3f" "8600" "0000" "0001" "0000" "0000" "0000")


class Package(unittest.TestCase):
    def test_reach_line(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "pkg.sv"
            path.write_text("package p;\n  localparam int OCC_REACH   = 9;     // reach\nendpackage\n")
            self.assertEqual(model.read_reach(path), 9)
            path.write_text("package p;\n  localparam int OCC_LEAD = 9;\nendpackage\n")
            with self.assertRaises(model.ModelError):
                model.read_reach(path)


if __name__ == "__main__":
    unittest.main()
