import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "occ_pkg.sv"

# RESULT WORD
LABEL_NONE = 0
LABEL_COVERED = 1
LABEL_UNCOVERED = 2
LABEL_UNRELIABLE = 3
LABEL_NAMES = {LABEL_NONE: "none", LABEL_COVERED: "covered", LABEL_UNCOVERED: "uncovered"}

FLAG_UNDERRUN = 0x1
FLAG_EARLY = 0x2
FRAME_START = 0x8
NO_POSITION_WORD = FLAG_UNDERRUN

# CASE FILE MARKERS
NO_TAG = 0xFFFF
NO_FRAME = 0xFFFF
ERROR_FRAME = 0xFFFE
LOST_FRAME = 0xFFFD              # request in the cycle in which the bench asserts the core reset
CONFIG_FIELD = 3

PREVIOUS, CURRENT, NEXT = 0, 1, 2
EARLY_SPACING = 8


class ModelError(Exception):
    pass


class ScheduleError(ModelError):
    pass


def read_reach(path=PACKAGE):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ModelError(f"{path}: cannot read the package ({error.strerror})")
    match = re.search(r"^\s*localparam\s+int\s+OCC_REACH\s*=\s*(\d+)\s*;", text, re.M)
    if match is None:
        raise ModelError(f"{path}: no 'localparam int OCC_REACH = N;' line")
    return int(match.group(1))


_default_reach = None


def default_reach():
    global _default_reach
    if _default_reach is None:
        _default_reach = read_reach()
    return _default_reach


def clamp(value, low, high):
    return min(max(value, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def legal_size(width, height):
    return width % 2 == 0 and 16 <= width <= 240 and 4 <= height <= 135


# VECTORS AND BEATS
def pack_vector(vx, vy, cost):
    if not (-512 <= vx <= 511 and -128 <= vy <= 127 and 0 <= cost <= 63):
        raise ModelError(f"vector ({vx}, {vy}, {cost}) out of range")
    return ((vx & 0x3FF) << 14) | ((vy & 0xFF) << 6) | cost


def unpack_vector(word):
    return signed(word >> 14, 10), signed(word >> 6, 8), word & 0x3F


def pack_beat(even, odd):
    return (pack_vector(*odd) << 24) | pack_vector(*even)


def row_beats(vectors):
    return [pack_beat(vectors[2 * j], vectors[2 * j + 1]) for j in range(len(vectors) // 2)]


def row_tag(frame, field_index, row):
    return ((frame & 0x3F) << 10) | (field_index << 8) | row


@dataclass(frozen=True)
class Config:
    alpha: int
    thr_agree: int
    thr_sep: int
    width: int
    height: int
    next_width: int
    next_height: int

    def word(self):
        return ((self.alpha << 40) | (self.thr_agree << 36) | (self.thr_sep << 32) | (self.width << 24)
                | (self.height << 16) | (self.next_width << 8) | self.next_height)

    @classmethod
    def from_word(cls, word):
        return cls(word >> 40 & 0xFF, word >> 36 & 0xF, word >> 32 & 0xF, word >> 24 & 0xFF,
                   word >> 16 & 0xFF, word >> 8 & 0xFF, word & 0xFF)


@dataclass
class Frame:
    number: int
    width: int
    height: int
    config: Config | None = None     # only a good word
    bad: bool = False
    rows: list = field(default_factory=list)    # rows[field][row], None until every beat is in

    def __post_init__(self):
        if not self.rows:
            self.rows = [[None] * self.height for _ in range(3)]

    @property
    def subblocks(self):
        return 4 * self.width * self.height


@dataclass
class Classification:
    word: int | None                 # None when a row that it reads is not in the stream
    masks: tuple
    label: int | None = None


# CLASSIFICATION
def row_mask(rows, block_row):
    mask = 0
    for row in rows:
        mask |= 1 << (row - block_row + 2)
    return mask


def result_word(label, confidence, foreground, background, frame_start):
    fg_vx, fg_vy = foreground
    bg_vx, bg_vy = background
    return ((label << 46) | (confidence << 40) | ((fg_vx & 0x3FF) << 30) | ((fg_vy & 0xFF) << 22)
            | ((bg_vx & 0x3FF) << 12) | ((bg_vy & 0xFF) << 4) | (FRAME_START if frame_start else 0))


def flagged_word(flag, frame_start):
    return (LABEL_UNRELIABLE << 46) | (FRAME_START if frame_start else 0) | flag


def classify(frame, sx, sy, reach=None):
    reach = default_reach() if reach is None else reach
    width, height, config = frame.width, frame.height, frame.config
    alpha = config.alpha
    c, qx = sx >> 1, sx & 1
    r, qy = sy >> 1, sy & 1
    previous, current, following = frame.rows
    col_low, col_high = max(0, c - reach), min(width - 1, c + reach)
    row_low, row_high = max(0, r - 2), min(height - 1, r + 2)
    rows_read = ([], [], [])
    missing = False
    both = []
    one = []

    for j in range(4):
        row = clamp(r - 2 + qy + j, 0, height - 1)
        rows_read[CURRENT].append(row)
        for m in range(4):
            index = 4 * j + m
            if current[row] is None:
                missing = True
                continue
            vx, vy, cost = current[row][clamp(c - 2 + qx + m, 0, width - 1)]

            # projection
            dxp = (4096 * qx + 2048 - alpha * vx) >> 13
            dyp = (4096 * qy + 2048 - alpha * vy) >> 13
            dxn = (4096 * qx + 2048 + (256 - alpha) * vx) >> 13
            dyn = (4096 * qy + 2048 + (256 - alpha) * vy) >> 13
            colp = clamp(c + dxp, col_low, col_high)
            rowp = clamp(r + dyp, row_low, row_high)
            coln = clamp(c + dxn, col_low, col_high)
            rown = clamp(r + dyn, row_low, row_high)
            rows_read[PREVIOUS].append(rowp)
            rows_read[NEXT].append(rown)
            if previous[rowp] is None or following[rown] is None:
                missing = True
                continue

            # tests
            up = previous[rowp][colp]
            un = following[rown][coln]
            dp = abs(vx - up[0]) + abs(vy - up[1])
            dn = abs(vx - un[0]) + abs(vy - un[1])
            agree_previous = dp <= config.thr_agree
            agree_next = dn <= config.thr_agree
            if agree_previous and agree_next:
                both.append((dp + dn, cost, index, (vx, vy)))
            elif agree_previous:
                one.append((dp, cost, index, (vx, vy), True))
            elif agree_next:
                one.append((dn, cost, index, (vx, vy), False))

    masks = tuple(row_mask(rows, r) for rows in rows_read)
    if missing:
        return Classification(None, masks)

    # decision, ties go to the lower index through the tuple order
    foreground = min(both) if both else None
    background = min(one) if one else None
    label = LABEL_NONE
    if foreground and background:
        fg_vector, bg_vector = foreground[3], background[3]
        separation = abs(fg_vector[0] - bg_vector[0]) + abs(fg_vector[1] - bg_vector[1])
        if separation > 4 * config.thr_sep:
            label = LABEL_COVERED if background[4] else LABEL_UNCOVERED
    confidence = 2 * len(both) + len(one)
    word = result_word(label, confidence, foreground[3] if foreground else (0, 0),
                       background[3] if background else (0, 0), sx == 0 and sy == 0)
    return Classification(word, masks, label)


# INGEST STREAM
@dataclass
class Stream:
    frames: list                     # every frame whose size is known
    tags: list                       # one per beat
    config_beats: dict               # frame number -> beat index of its word
    bad_beat: int | None = None
    bad_frame: int | None = None


def parse_stream(words):
    frames = []
    tags = []
    config_beats = {}
    bad_beat = bad_frame = None
    index = 0
    while index < len(words):
        if bad_beat is not None:
            tags.append(NO_TAG)
            index += 1
            continue

        # configuration word
        number = len(config_beats)
        config = Config.from_word(words[index])
        own = (config.width, config.height)
        known = (frames[number].width, frames[number].height) if number < len(frames) else None
        bad = (not legal_size(*own) or not legal_size(config.next_width, config.next_height)
               or (known is not None and own != known))
        config_beats[number] = index
        if bad:
            bad_beat, bad_frame = index, number
            if known is not None:
                frames[number].bad = True
            tags.append(row_tag(number, CONFIG_FIELD, 1))
            index += 1
            continue
        if known is None:
            frames.append(Frame(number, *own))
        frame = frames[number]
        frame.config = config
        frames.append(Frame(number + 1, config.next_width, config.next_height))
        tags.append(row_tag(number, CONFIG_FIELD, 0))
        index += 1

        # vector rows, interleaved by field
        length = frame.width // 2
        for row in range(frame.height):
            for field_index in range(3):
                chunk = words[index:index + length]
                if len(chunk) < length:
                    tags.extend([NO_TAG] * len(chunk))
                    index += len(chunk)
                    continue
                vectors = []
                for word in chunk:
                    vectors.append(unpack_vector(word & 0xFFFFFF))
                    vectors.append(unpack_vector(word >> 24))
                frame.rows[field_index][row] = vectors
                tags.extend([NO_TAG] * (length - 1))
                tags.append(row_tag(number, field_index, row))
                index += length
    return Stream(frames, tags, config_beats, bad_beat, bad_frame)


# REQUESTS
@dataclass
class Expectation:
    time: int
    frame: int
    position: int = 0
    block_row: int = 0
    masks: tuple = (0, 0, 0)
    word: int = NO_POSITION_WORD
    kind: str = "no_position"       # no_position, early, processed, missing
    label: int | None = None

    def line(self):
        # A 1080p frame has more positions than 16 bits hold, so bits 19:16 go to bits 51:48.
        if not 0 <= self.position < 1 << 20:
            raise ModelError(f"position {self.position} does not fit in 20 bits")
        previous, current, following = self.masks
        return ((self.frame << 112) | ((self.position & 0xFFFF) << 96) | (self.block_row << 88)
                | (following << 74) | (current << 69) | (previous << 64) | ((self.position >> 16) << 48)
                | self.word)


class Segment:
    def __init__(self, beats, requests, reach=None):
        self.reach = default_reach() if reach is None else reach
        self.gaps = [gap for gap, _ in beats]
        self.words = [word for _, word in beats]
        self.requests = list(requests)
        if any(later <= earlier for earlier, later in zip(self.requests, self.requests[1:])):
            raise ScheduleError("request cycles must be strictly increasing")
        if any(not 0 <= gap <= 0xFFFF for gap in self.gaps):
            raise ScheduleError("a beat gap does not fit in 16 bits")
        self.stream = parse_stream(self.words)

        # Take times are exact only while nothing holds the stream back, so they are lower bounds.
        self.earliest = []
        cycle = -1
        for gap in self.gaps:
            cycle += 1 + gap
            self.earliest.append(cycle)

        self.expectations = self._expect()

    def _locate(self, position):
        for frame in self.stream.frames:
            if position < frame.subblocks:
                return frame, position
            position -= frame.subblocks
        return None, position

    def _expect(self):
        stream = self.stream
        first_config = self.earliest[0] if self.words else None
        bad_time = self.earliest[stream.bad_beat] if stream.bad_beat is not None else None
        bad_first = stream.bad_beat == 0
        expectations = []
        position = 0
        last_processed = None
        last_unplaced = None

        for time in self.requests:
            if first_config is None or time <= first_config:
                expectations.append(Expectation(time, NO_FRAME))
                last_unplaced = time
                continue
            after_error = bad_time is not None and time >= bad_time

            # A bad first word starts no raster, so nothing after it would take a position either.
            if bad_first:
                expectations.append(Expectation(time, ERROR_FRAME))
                continue

            # A request with no position may or may not restart the spacing count, so keep clear of it.
            if position == 0 and last_unplaced is not None and time - last_unplaced < EARLY_SPACING:
                raise ScheduleError(f"request at {time} is closer than {EARLY_SPACING} cycles to a request "
                                    "that took no position")

            frame, n = self._locate(position)
            position += 1
            if frame is None:
                if not after_error:
                    raise ScheduleError(f"request at {time} reaches a frame of unknown size")
                expectations.append(Expectation(time, ERROR_FRAME, word=flagged_word(FLAG_UNDERRUN, False),
                                                kind="missing"))
                continue
            sx, sy = n % (2 * frame.width), n // (2 * frame.width)
            frame_start = n == 0
            early = last_processed is not None and time - last_processed < EARLY_SPACING
            expectation = Expectation(time, ERROR_FRAME if after_error else frame.number, n, sy >> 1)
            if early:
                expectation.word = flagged_word(FLAG_EARLY, frame_start)
                expectation.kind = "early"
            else:
                last_processed = time
                if frame.config is None:
                    result = Classification(None, self._geometry_masks(frame, sy))
                else:
                    result = classify(frame, sx, sy, self.reach)
                expectation.masks = result.masks
                if result.word is None:
                    expectation.word = flagged_word(FLAG_UNDERRUN, frame_start)
                    expectation.kind = "missing"
                else:
                    expectation.word = result.word
                    expectation.kind = "processed"
                    expectation.label = result.label

            if not after_error and n == frame.subblocks - 1:
                self._check_frame_end(frame, time)
            expectations.append(expectation)
        return expectations

    @staticmethod
    def _geometry_masks(frame, sy):
        r, qy = sy >> 1, sy & 1
        return (0, row_mask([clamp(r - 2 + qy + j, 0, frame.height - 1) for j in range(4)], r), 0)

    def _check_frame_end(self, frame, time):
        # The error state that a raster sets at the end of a frame without its word is not in the case format.
        beat = self.stream.config_beats.get(frame.number)
        if beat is None or self.earliest[beat] >= time:
            raise ScheduleError(f"the raster reaches the end of frame {frame.number} at {time} before its "
                                "configuration word can be taken")

    def counts(self):
        counts = {"requests": len(self.expectations), "no_position": 0, "error_frame": 0, "early": 0,
                  "processed": 0, "missing": 0, "lost": 0, "covered": 0, "uncovered": 0, "none": 0,
                  "frame_start": 0}
        for expectation in self.expectations:
            if expectation.frame == ERROR_FRAME:
                counts["error_frame"] += 1
                continue
            if expectation.frame == LOST_FRAME:
                counts["lost"] += 1
                continue
            counts[expectation.kind] += 1
            if expectation.label is not None:
                counts[LABEL_NAMES[expectation.label]] += 1
            if expectation.kind != "no_position" and expectation.position == 0:
                counts["frame_start"] += 1
        return counts


def main():
    parser = argparse.ArgumentParser(description="Print the REACH that the model takes from the package.")
    parser.add_argument("--package", default=str(PACKAGE))
    arguments = parser.parse_args()
    try:
        print(f"REACH {read_reach(arguments.package)}")
    except ModelError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
