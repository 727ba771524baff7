import math
import re
from pathlib import Path

import numpy as np

# FIXED SIZES
WORD_PIXELS = 16
WIDTH_MIN = 2
WIDTH_MAX = 240
BASE_MAX = 12
LANE_SPACING = 8
HALF_WINDOW = 4
TAPS = 8
DIVIDER_STEPS = 16
CONFIDENCE_STEPS = 8
FRACTION_BITS = 6    # q[5:0], between two table entries
VALUE_LIMIT = 255
PHASE_SLOPE = 362

# RESULT WORD FIELDS
RESULT_SOF = 1 << 28
RESULT_EOF = 1 << 29
RESULT_EOL = 1 << 30
RESULT_RELIABLE = 1 << 31

# PIXEL WORD FIELDS
PIXEL_SOF = 1 << 16
PIXEL_EOL = 1 << 17
PIXEL_EOF = 1 << 18

RTL_TOP = Path(__file__).resolve().parents[1] / "rtl" / "suhl_sde.sv"


def default_lanes(path=RTL_TOP):
    text = Path(path).read_text()
    match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", text)
    if not match:
        raise ValueError(f"no LANES parameter in {path}")
    return int(match.group(1))


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# TABLES
def _kernels():
    offsets = range(-TAPS, TAPS + 1)
    even = [round_half_away(64 * math.exp(-i * i / 16) * math.cos(math.pi * i / 4)) for i in offsets]
    odd = [round_half_away(-64 * math.exp(-i * i / 16) * math.sin(math.pi * i / 4)) for i in offsets]
    return np.array(even, dtype=np.int64), np.array(odd, dtype=np.int64)


CE, SO = _kernels()    # index i + 8 for tap i


def _reciprocals():
    table = np.zeros((10, 10), dtype=np.int64)
    for rows in range(1, 10):
        for columns in range(5, 10):
            table[rows, columns] = round_half_away(65536 / (rows * columns))
    return table


RECIPROCAL = _reciprocals()    # [nr, nc], 45 entries used

ATAN = np.array([round_half_away(math.atan(i / 1024) * 4096 / math.pi) for i in range(1025)], dtype=np.int64)
MAG = np.array([round_half_away(1024 * math.sqrt(1 + (i / 1024) ** 2)) - 1024 for i in range(1025)], dtype=np.int64)


# REGISTER CLAMPS
def clamp_width(width_words):
    return min(max(int(width_words) & 0xFF, WIDTH_MIN), WIDTH_MAX)


def clamp_base(base_words):
    return min(int(base_words) & 0xF, BASE_MAX)


# LOCAL MEAN REMOVAL
def vertical_sums(eye):
    """Column sums over the rows of each 9-row window that lie in the frame, and the row count."""
    eye = np.asarray(eye, dtype=np.int64)
    height = eye.shape[0]
    padded = np.zeros((height + 2 * HALF_WINDOW + 1,) + eye.shape[1:], dtype=np.int64)
    padded[HALF_WINDOW + 1:HALF_WINDOW + 1 + height] = eye
    running = np.cumsum(padded, axis=0)
    sums = running[2 * HALF_WINDOW + 1:] - running[:height]
    rows = np.arange(height)
    nrows = np.minimum(rows + HALF_WINDOW, height - 1) - np.maximum(rows - HALF_WINDOW, 0) + 1
    return sums, nrows


def window_sums(column_sums):
    """Sum of nine neighbouring column sums along the last axis, masked at the row ends, and the column count."""
    column_sums = np.asarray(column_sums, dtype=np.int64)
    width = column_sums.shape[-1]
    pad = [(0, 0)] * (column_sums.ndim - 1) + [(HALF_WINDOW + 1, HALF_WINDOW)]
    running = np.cumsum(np.pad(column_sums, pad), axis=-1)
    sums = running[..., 2 * HALF_WINDOW + 1:] - running[..., :width]
    columns = np.arange(width)
    ncols = np.minimum(columns + HALF_WINDOW, width - 1) - np.maximum(columns - HALF_WINDOW, 0) + 1
    return sums, ncols


def reciprocal(nrows, ncols):
    return RECIPROCAL[np.asarray(nrows), np.asarray(ncols)]


def local_mean(window_sum, recip):
    return (np.asarray(window_sum, dtype=np.int64) * recip + 32768) >> 16


def remove_mean(eye):
    """D for every pixel of one eye's frame (rows on axis 0, columns on axis 1)."""
    eye = np.asarray(eye, dtype=np.int64)
    column_sums, nrows = vertical_sums(eye)
    sums, ncols = window_sums(column_sums)
    mean = local_mean(sums, reciprocal(nrows[:, None], ncols[None, :]))
    return eye - mean


# GABOR FILTERS
def gabor_sums(d):
    """Raw even and odd filter sums Ce and So along the last axis, D taken as 0 off the row."""
    d = np.asarray(d, dtype=np.int64)
    width = d.shape[-1]
    pad = [(0, 0)] * (d.ndim - 1) + [(TAPS, TAPS)]
    padded = np.pad(d, pad)
    even = np.zeros_like(d)
    odd = np.zeros_like(d)
    for tap in range(2 * TAPS + 1):
        window = padded[..., tap:tap + width]
        even += window * CE[tap]
        odd += window * SO[tap]
    return even, odd


def gabor_output(raw):
    return np.clip((np.asarray(raw, dtype=np.int64) + 128) >> 8, -VALUE_LIMIT, VALUE_LIMIT)


def gabor(d):
    even, odd = gabor_sums(d)
    return gabor_output(even), gabor_output(odd)


# RELIABILITY
def neighbour_difference(values):
    """values(x+1) - values(x-1) along the last axis, 0 off the row."""
    values = np.asarray(values, dtype=np.int64)
    pad = [(0, 0)] * (values.ndim - 1) + [(1, 1)]
    padded = np.pad(values, pad)
    return padded[..., 2:] - padded[..., :-2]


def energy(c, s):
    c = np.asarray(c, dtype=np.int64)
    s = np.asarray(s, dtype=np.int64)
    return c * c + s * s


def phase_error(c, s):
    """Returns (rho2, N, E)."""
    c = np.asarray(c, dtype=np.int64)
    s = np.asarray(s, dtype=np.int64)
    rho2 = energy(c, s)
    n = c * neighbour_difference(s) - s * neighbour_difference(c)
    e = 256 * n - PHASE_SLOPE * rho2
    return rho2, n, e


def reliable_column(e, rho2, tau):
    return np.abs(e) * 256 < int(tau) * PHASE_SLOPE * np.asarray(rho2, dtype=np.int64)


def reliability(c, s, tau):
    rho2, _, e = phase_error(c, s)
    return rho2, reliable_column(e, rho2, tau)


def filter_eye(eye, tau):
    """Every filter stage of one eye. Returns a dict of arrays shaped like the frame."""
    d = remove_mean(eye)
    even, odd = gabor_sums(d)
    c = gabor_output(even)
    s = gabor_output(odd)
    rho2, n, e = phase_error(c, s)
    return {"d": d, "ce": even, "so": odd, "c": c, "s": s, "rho2": rho2, "n": n, "e": e,
            "reliable": reliable_column(e, rho2, tau)}


# LANES
def lane_products(cl, sl, cr, sr):
    """Re and Im of conj(QL) * QR."""
    cl, sl, cr, sr = (np.asarray(v, dtype=np.int64) for v in (cl, sl, cr, sr))
    return cl * cr + sl * sr, cl * sr - sl * cr


def fold(re, im):
    """Returns (num, den, swap) with den forced to 1 when both products are 0."""
    a = np.abs(np.asarray(re, dtype=np.int64))
    c = np.abs(np.asarray(im, dtype=np.int64))
    swap = c > a
    num = np.where(swap, a, c)
    den = np.where(swap, c, a)
    return num, np.maximum(den, 1), swap


def restoring_divide(num, den, steps):
    """Quotient bits of a restoring division, MSB first. num <= den gives all ones for num = den."""
    remainder = np.asarray(num, dtype=np.int64).copy()
    den = np.asarray(den, dtype=np.int64)
    quotient = np.zeros(np.broadcast(remainder, den).shape, dtype=np.int64)
    for _ in range(steps):
        remainder = remainder << 1
        bit = remainder >= den
        remainder = np.where(bit, remainder - den, remainder)
        quotient = (quotient << 1) | bit
    return quotient


def divide(num, den):
    return restoring_divide(num, den, DIVIDER_STEPS)


def interpolate(table, q):
    """Table value at q / 65536 with six fraction bits, on the line from entry q >> 6 to the next."""
    q = np.asarray(q, dtype=np.int64)
    index = q >> FRACTION_BITS
    fraction = q & ((1 << FRACTION_BITS) - 1)
    return (table[index] << FRACTION_BITS) + fraction * (table[index + 1] - table[index])


def arctangent(q):
    """First-octant angle in units of pi/262144."""
    return interpolate(ATAN, q)


def quadrant(angle, swap, re, im):
    angle = np.asarray(angle, dtype=np.int64)
    angle = np.where(swap, 131072 - angle, angle)
    angle = np.where(np.asarray(re) < 0, 262144 - angle, angle)
    return np.where(np.asarray(im) < 0, -angle, angle)


def scale(angle, offset_pixels):
    """Disparity in 1/16 pixel for a lane whose right column is offset_pixels to the left."""
    return 16 * np.asarray(offset_pixels, dtype=np.int64) + ((np.asarray(angle, dtype=np.int64) + 2048) >> 12)


def magnitude(den, q, re, im):
    den = np.asarray(den, dtype=np.int64)
    m = den + ((den * interpolate(MAG, q)) >> 16)
    empty = (np.asarray(re) == 0) & (np.asarray(im) == 0)
    return np.where(empty, 0, m)


def match_score(rho2l, rho2r, m):
    total = np.asarray(rho2l, dtype=np.int64) + np.asarray(rho2r, dtype=np.int64)
    return np.maximum(0, total - 2 * np.asarray(m, dtype=np.int64))


def lane(cl, sl, rho2l, rell, cr, sr, rho2r, relr, valid, offset_pixels):
    """One lane on matched left and right columns. Returns a dict of every stage's arrays."""
    re, im = lane_products(cl, sl, cr, sr)
    num, den, swap = fold(re, im)
    q = divide(num, den)
    octant = arctangent(q)
    angle = quadrant(octant, swap, re, im)
    m = magnitude(den, q, re, im)
    total = np.asarray(rho2l, dtype=np.int64) + np.asarray(rho2r, dtype=np.int64)
    return {"re": re, "im": im, "num": num, "den": den, "swap": swap, "q": q, "atan": octant, "angle": angle,
            "disp": scale(angle, offset_pixels), "m": m, "score": match_score(rho2l, rho2r, m), "total": total,
            "reliable": np.asarray(valid) & np.asarray(rell) & np.asarray(relr)}


def right_column(values, offset_pixels):
    """values(x - offset) along the last axis, 0 where that column is left of the row."""
    values = np.asarray(values)
    shifted = np.zeros_like(values)
    width = values.shape[-1]
    if offset_pixels < width:
        shifted[..., offset_pixels:] = values[..., :width - offset_pixels]
    return shifted


def lane_offset(base_words, index):
    return WORD_PIXELS * clamp_base(base_words) + LANE_SPACING * index


def run_lanes(left, right, base_words, lanes):
    """Every lane for whole rows of filter outputs (dicts from filter_eye). Returns a list of lane dicts."""
    width = left["c"].shape[-1]
    columns = np.arange(width)
    results = []
    for index in range(lanes):
        offset = lane_offset(base_words, index)
        results.append(lane(left["c"], left["s"], left["rho2"], left["reliable"],
                            right_column(right["c"], offset), right_column(right["s"], offset),
                            right_column(right["rho2"], offset), right_column(right["reliable"], offset),
                            columns - offset >= 0, offset))
    return results


# SELECTOR AND CONFIDENCE
def select(lane_results):
    """The kept lane per column, lowest index on equal scores. Returns a dict with index, disp, score, total
    (rhoL2 + rhoR2 of the kept lane) and reliable."""
    shape = np.shape(lane_results[0]["score"])
    kept = np.zeros(shape, dtype=bool)
    chosen = {name: np.zeros(shape, dtype=np.int64) for name in ("index", "disp", "score", "total")}
    for number, result in enumerate(lane_results):
        better = np.asarray(result["reliable"]) & (~kept | (result["score"] < chosen["score"]))
        chosen["index"] = np.where(better, number, chosen["index"])
        for name in ("disp", "score", "total"):
            chosen[name] = np.where(better, result[name], chosen[name])
        kept |= better
    chosen["reliable"] = kept
    return chosen


def confidence(score, total):
    total = np.asarray(total, dtype=np.int64)
    clamped = np.minimum(np.asarray(score, dtype=np.int64), total)
    return VALUE_LIMIT - restoring_divide(clamped, np.maximum(total, 1), CONFIDENCE_STEPS)


def result_word(disp, conf, index, reliable, sof, eof, eol):
    reliable = np.asarray(reliable, dtype=bool)
    word = (np.where(reliable, np.asarray(disp, dtype=np.int64) & 0xFFFF, 0)
            | np.where(reliable, np.asarray(conf, dtype=np.int64) << 16, 0)
            | np.where(reliable, np.asarray(index, dtype=np.int64) << 24, 0))
    word |= np.where(np.asarray(sof, dtype=bool), RESULT_SOF, 0)
    word |= np.where(np.asarray(eof, dtype=bool), RESULT_EOF, 0)
    word |= np.where(np.asarray(eol, dtype=bool), RESULT_EOL, 0)
    word |= np.where(reliable, RESULT_RELIABLE, 0)
    return word.astype(np.uint32)


def decode_result(word):
    word = int(word)
    disp = word & 0xFFFF
    return {"disp": disp - 0x10000 if disp & 0x8000 else disp, "conf": (word >> 16) & 0xFF,
            "lane": (word >> 24) & 0x7, "zero": (word >> 27) & 1, "sof": (word >> 28) & 1,
            "eof": (word >> 29) & 1, "eol": (word >> 30) & 1, "reliable": (word >> 31) & 1}


# WHOLE FRAME
def frame_stages(left, right, width_words, base_words, tau, lanes=None):
    """Every stage of one frame. left and right are H x W arrays of 8-bit pixels."""
    lanes = default_lanes() if lanes is None else int(lanes)
    left = np.asarray(left, dtype=np.int64)
    right = np.asarray(right, dtype=np.int64)
    width = WORD_PIXELS * clamp_width(width_words)
    if left.ndim != 2 or left.shape != right.shape or left.shape[1] != width or left.shape[0] < 1:
        raise ValueError(f"frame must be H x {width} pixels for each eye, got {left.shape} and {right.shape}")
    if not 1 <= lanes <= 8:
        raise ValueError(f"LANES {lanes} does not fit the 3-bit lane index")

    tau = int(tau) & 0xFF
    left_stages = filter_eye(left, tau)
    right_stages = filter_eye(right, tau)
    lane_results = run_lanes(left_stages, right_stages, base_words, lanes)
    chosen = select(lane_results)
    conf = confidence(chosen["score"], chosen["total"])

    height = left.shape[0]
    rows, columns = np.indices(left.shape)
    eol = columns == width - 1
    sof = (rows == 0) & (columns == 0)
    eof = (rows == height - 1) & eol
    words = result_word(chosen["disp"], conf, chosen["index"], chosen["reliable"], sof, eof, eol)
    return {"left": left_stages, "right": right_stages, "lanes": lane_results, "index": chosen["index"],
            "disp": chosen["disp"], "score": chosen["score"], "total": chosen["total"],
            "reliable": chosen["reliable"], "conf": conf, "words": words}


def run_frame(left, right, width_words, base_words, tau, lanes=None):
    """Result words of one frame in raster order."""
    return frame_stages(left, right, width_words, base_words, tau, lanes)["words"].ravel().tolist()


# PIXEL STREAM
def frame_pixels(left, right):
    """Stream words of one well-formed frame: 16 data bits with sof, eol and eof."""
    left = np.asarray(left, dtype=np.int64)
    right = np.asarray(right, dtype=np.int64)
    height, width = left.shape
    rows, columns = np.indices(left.shape)
    words = (left & 0xFF) | ((right & 0xFF) << 8)
    words |= np.where((rows == 0) & (columns == 0), PIXEL_SOF, 0)
    words |= np.where(columns == width - 1, PIXEL_EOL, 0)
    words |= np.where((rows == height - 1) & (columns == width - 1), PIXEL_EOF, 0)
    return words.ravel()


class Frame:
    """One frame as the block sees it: where it opened, its shadow registers and its rows."""

    def __init__(self, start, width_words, base_words, tau):
        self.start = start
        self.width_words = clamp_width(width_words)
        self.base_words = clamp_base(base_words)
        self.tau = int(tau) & 0xFF
        self.width = WORD_PIXELS * self.width_words
        self.data = []
        self.rows = 0
        self.complete = False
        self.first_result = 0
        self.results = 0

    def __repr__(self):
        return (f"Frame(start={self.start}, width_words={self.width_words}, base_words={self.base_words}, "
                f"tau={self.tau}, rows={self.rows}, complete={self.complete}, results={self.results})")


class StreamResult:
    def __init__(self):
        self.results = []
        self.events = []    # (pixel index, "ERR_SOF" or "ERR_EOL")
        self.frames = []

    def error_count(self, name):
        return sum(1 for _, event in self.events if event == name)


def _close_frame(frame, lanes, stream):
    data = np.array(frame.data[:frame.rows * frame.width], dtype=np.int64).reshape(frame.rows, frame.width)
    words = run_frame(data & 0xFF, data >> 8, frame.width_words, frame.base_words, frame.tau, lanes)

    # An unfinished frame keeps only the rows whose whole window was received.
    if not frame.complete:
        words = words[:max(frame.rows - HALF_WINDOW, 0) * frame.width]
    frame.first_result = len(stream.results)
    frame.results = len(words)
    stream.results.extend(words)


def run_stream(pixels, frame_configs, lanes=None):
    """Applies the frame protocol to a stream of pixel words.

    frame_configs holds (width_words, base_words, tau) for every pixel that carries pix_sof, in stream order,
    whether or not that pixel opens a frame. A frame still open when the stream ends gives only the results of
    the rows that need no later input.
    """
    lanes = default_lanes() if lanes is None else int(lanes)
    stream = StreamResult()
    configs = iter(frame_configs)
    frame = None
    column = 0

    for index, word in enumerate(int(value) for value in pixels):
        sof = bool(word & PIXEL_SOF)
        eol = bool(word & PIXEL_EOL)
        eof = bool(word & PIXEL_EOF)
        config = next(configs) if sof else None

        # no frame open
        if frame is None:
            if not sof:
                stream.events.append((index, "ERR_SOF"))
                continue
            frame = Frame(index, *config)
            stream.frames.append(frame)
            column = 0
        elif sof:
            stream.events.append((index, "ERR_SOF"))

        # inside a frame
        frame.data.append(word & 0xFFFF)
        last = column == frame.width - 1
        if eol != last or (eof and not last):
            stream.events.append((index, "ERR_EOL"))
        column += 1
        if last:
            column = 0
            frame.rows += 1
            if eof:
                frame.complete = True
                _close_frame(frame, lanes, stream)
                frame = None

    if frame is not None:
        _close_frame(frame, lanes, stream)
    return stream
