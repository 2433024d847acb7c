"""Bit-exact reference model of Sokcho-DM.

The model works beat by beat in stream order. It follows the pixel
arithmetic, frame position, local detail, statistics, tone fit, commit and
register rules of the plan and the interface. It has no notion of the
pipeline's cycles except where the interface makes an outcome depend on
time: the fit's deadline, the commit lock and the register port.
"""

import pq_tables

LANES = 1
LATENCY = 15
FIT_SURE_CYCLES = 4096      # a fit has always ended this long after frame end
FIT_NEVER_CYCLES = 64       # a fit never ends this soon after frame end

ID_VALUE = 0x53444D01

ADDR_ID = 0x000
ADDR_STATUS = 0x001
ADDR_COMMIT = 0x002
ADDR_MISSED = 0x003
ADDR_GEOMETRY = 0x010
ADDR_TARGET = 0x011
ADDR_DETAIL_GAIN = 0x012
ADDR_SAT_GAIN = 0x020
ADDR_STAT_MIN = 0x040
ADDR_STAT_MAX = 0x041
ADDR_STAT_SUM_LO = 0x042
ADDR_STAT_SUM_HI = 0x043
ADDR_CURVE = 0x100

STAT_READY = 1 << 0
FIT_OVERRUN = 1 << 1
EOL_EARLY = 1 << 2
EOL_MISSING = 1 << 3
SOF_EARLY = 1 << 4
OUTSIDE_BEAT = 1 << 5
OUTPUT_STALL = 1 << 6
WRITE_LOCKED = 1 << 7
COMMIT_BUSY = 1 << 8
STATUS_W1C = 0xFF


class UndecidedError(Exception):
    """The interface leaves this outcome to timing that the model can't see."""


# arithmetic helpers

def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def sat_u(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def sat_s(value, bits):
    return min(max(value, -(1 << (bits - 1))), (1 << (bits - 1)) - 1)


def clamp(value, low, high):
    return min(max(value, low), high)


# pixel lane

def rgb_to_lms(r, g, b):
    lin = [pq_tables.decode(c) for c in (r, g, b)]
    rows = ((1688, 2146, 262), (683, 2951, 462), (99, 309, 3688))
    return [sat_u(round_shift(sum(k * v for k, v in zip(row, lin)), 12), 24) for row in rows]


def lane_front(pixel):
    """R'G'B' (a 36-bit word) to (I, Ct, Cp): stages 1 to 9."""
    r, g, b = pixel & 0xFFF, (pixel >> 12) & 0xFFF, (pixel >> 24) & 0xFFF
    lp, mp, sp = [pq_tables.encode(v) for v in rgb_to_lms(r, g, b)]
    i = sat_u(round_shift(2048 * lp + 2048 * mp, 12), 12)
    ct = sat_s(round_shift(6610 * lp - 13613 * mp + 7003 * sp, 12), 12)
    cp = sat_s(round_shift(17933 * lp - 17390 * mp - 543 * sp, 12), 12)
    return i, ct, cp


def lane_back(i, ct, cp, ib, curve, detail_gain, sat_gain):
    """Stages 10 to 15: tone, detail, saturation trim and the inverse matrix."""
    base, slope = curve[ib >> 6]
    tone = base + round_shift(slope * (ib & 63), 6)
    detail = round_shift(detail_gain * (i - ib), 6)
    i_out = sat_u(tone + detail, 12)
    gain = sat_gain[i >> 8]
    ct_out = sat_s(round_shift(gain * ct, 10), 12)
    cp_out = sat_s(round_shift(gain * cp, 10), 12)
    lp = sat_u(round_shift(4096 * i_out + 35 * ct_out + 455 * cp_out, 12), 12)
    mp = sat_u(round_shift(4096 * i_out - 35 * ct_out - 455 * cp_out, 12), 12)
    sp = sat_u(round_shift(4096 * i_out + 2294 * ct_out - 1313 * cp_out, 12), 12)
    return lp | (mp << 12) | (sp << 24)


# tone curve and fit

def identity_curve():
    return [(64 * k, 64) for k in range(64)]


def fit_curve(minimum, total, maximum, count, target_min, target_max):
    low = target_min
    high = max(target_max, target_min)
    a, c = minimum, maximum
    b = clamp((total + count // 2) // count, a, c)
    big_a = clamp(a, low, high)
    big_b = clamp(b, low, high)
    big_c = clamp(c, low, high)
    g1 = ((big_b - big_a) << 12) // (b - a) if b > a else 0
    g2 = ((big_c - big_b) << 12) // (c - b) if c > b else 0

    def f(x):
        if x <= a:
            return max(low, min(x, big_a))
        if x <= b:
            return big_a + round_shift(g1 * (x - a), 12)
        if x <= c:
            return big_b + round_shift(g2 * (x - b), 12)
        return min(high, max(x, big_c))

    values = [f(64 * k) for k in range(65)]
    return [(values[k], values[k + 1] - values[k]) for k in range(64)]


# settings

class Settings:
    def __init__(self):
        self.width_words = 240
        self.height_blocks = 540
        self.target_min = 0
        self.target_max = 4095
        self.detail_gain = 64
        self.sat_gain = [1024] * 16

    def copy(self):
        other = Settings()
        other.__dict__.update(self.__dict__)
        other.sat_gain = list(self.sat_gain)
        return other

    def read(self, addr):
        if addr == ADDR_GEOMETRY:
            return self.width_words | (self.height_blocks << 16)
        if addr == ADDR_TARGET:
            return self.target_min | (self.target_max << 16)
        if addr == ADDR_DETAIL_GAIN:
            return self.detail_gain
        if ADDR_SAT_GAIN <= addr < ADDR_SAT_GAIN + 16:
            return self.sat_gain[addr - ADDR_SAT_GAIN]
        return None

    def write(self, addr, data):
        if addr == ADDR_GEOMETRY:
            self.width_words = clamp(data & 0xFF, 4, 240)
            self.height_blocks = clamp((data >> 16) & 0x3FF, 1, 540)
        elif addr == ADDR_TARGET:
            self.target_min = data & 0xFFF
            self.target_max = (data >> 16) & 0xFFF
        elif addr == ADDR_DETAIL_GAIN:
            self.detail_gain = data & 0xFF
        elif ADDR_SAT_GAIN <= addr < ADDR_SAT_GAIN + 16:
            self.sat_gain[addr - ADDR_SAT_GAIN] = data & 0xFFF
        else:
            return False
        return True


# local detail

class Detail:
    """Block sums, means and the blur of one frame."""

    def __init__(self, width_words, height_blocks):
        self.blocks = width_words * 4
        self.sums = [0] * self.blocks
        self.means = []          # completed block rows of this frame
        self.row = -1
        self.s_row = None        # blur sums S[j] for the current block row

    def start_row(self, block_row):
        if block_row != self.row:
            self.row = block_row
            self.s_row = self.blur_sums(block_row)

    def blur_sums(self, block_row):
        if block_row == 0:
            return None
        rows = [self.means[max(block_row - k, 0)] for k in range(1, 5)]
        col = [sum(r[j] for r in rows) for j in range(self.blocks)]
        last = self.blocks - 1
        weights = (1, 2, 2, 2, 1)
        return [sum(w * col[clamp(j + t, 0, last)] for w, t in zip(weights, range(-2, 3)))
                for j in range(self.blocks)]

    def blurred(self, x, intensity):
        if self.s_row is None:
            return intensity
        o, j = x & 7, x >> 3
        if o >= 4:
            j0, wn = j, 2 * o - 7
        else:
            j0, wn = j - 1, 2 * o + 9
        last = self.blocks - 1
        s0 = self.s_row[clamp(j0, 0, last)]
        s1 = self.s_row[clamp(j0 + 1, 0, last)]
        return ((16 - wn) * s0 + wn * s1 + 4096) >> 13

    def add(self, x, y, intensity):
        j = x >> 3
        if y & 7 == 0 and x & 7 == 0:
            self.sums[j] = 0
        self.sums[j] += intensity

    def end_line(self, y):
        if y & 7 == 7:
            self.means.append([(s + 2) >> 2 for s in self.sums])


# the block

class Model:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.reset_pclk()

    def reset_pclk(self):
        self.shadow = Settings()
        self.active = Settings()       # what the pipeline uses
        self.pending = False
        self.busy_until = -(1 << 40)         # cycle until which a taken commit still loads
        self.status = 0
        self.missed = 0
        self.stat = (0, 0, 0)
        self.curve_readback = [(0, 0)] * 64
        self.curve = identity_curve()
        self.fit = None                # (ready curve, cycle of frame end)
        self.frame = None              # (x, y, detail, settings) while in a frame
        self.accum = None
        self.last_cycle = -1

    # register port, as seen in the pixel clock domain

    def commit_busy(self, cycle):
        return self.pending or cycle <= self.busy_until

    def write(self, addr, data, cycle=None):
        cycle = self.last_cycle if cycle is None else cycle
        if addr == ADDR_STATUS:
            self.status &= ~(data & STATUS_W1C)
        elif addr == ADDR_COMMIT:
            if data & 1:
                self.pending = True
            else:
                self.pending = False
        elif addr == ADDR_MISSED:
            self.missed = 0
        elif self.shadow.read(addr) is not None:
            if self.commit_busy(cycle):
                self.status |= WRITE_LOCKED
            else:
                self.shadow.write(addr, data)

    def read(self, addr, cycle=None):
        cycle = self.last_cycle if cycle is None else cycle
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_STATUS:
            return self.status | (COMMIT_BUSY if self.commit_busy(cycle) else 0)
        if addr == ADDR_COMMIT:
            return int(self.pending)
        if addr == ADDR_MISSED:
            return self.missed
        value = self.shadow.read(addr)
        if value is not None:
            return value
        if addr == ADDR_STAT_MIN:
            return self.stat[0]
        if addr == ADDR_STAT_MAX:
            return self.stat[1]
        if addr == ADDR_STAT_SUM_LO:
            return self.stat[2] & 0xFFFFFFFF
        if addr == ADDR_STAT_SUM_HI:
            return self.stat[2] >> 32
        if ADDR_CURVE <= addr < ADDR_CURVE + 64:
            base, slope = self.curve_readback[addr - ADDR_CURVE]
            return base | (slope << 16)
        return 0

    # pixel stream

    def start_frame(self, cycle):
        if self.pending:
            self.pending = False
            self.active = self.shadow.copy()
            self.busy_until = cycle + 9
        if self.fit is not None:
            curve, end_cycle = self.fit
            gap = cycle - end_cycle
            if gap >= FIT_SURE_CYCLES:
                self.curve = curve
            elif gap < FIT_NEVER_CYCLES:
                self.status |= FIT_OVERRUN
            else:
                raise UndecidedError(f"start of frame {gap} cycles after frame end")
            self.fit = None
        if self.frame is not None:
            self.status |= SOF_EARLY
        settings = self.active
        self.frame = [0, 0, Detail(settings.width_words, settings.height_blocks), settings]
        self.accum = [4095, 0, 0]

    def beat(self, pixels, sof, eol, cycle):
        """One accepted input beat; returns the output beat's pixels."""
        assert cycle > self.last_cycle
        self.last_cycle = cycle
        if sof:
            self.start_frame(cycle)
        settings = self.active
        fronts = [lane_front(p) for p in pixels]
        if self.frame is None:
            self.status |= OUTSIDE_BEAT
            blurred = [i for i, _, _ in fronts]
        else:
            x, y, detail, geometry = self.frame
            width = geometry.width_words * 32
            height = geometry.height_blocks * 8
            last_beat = x + self.lanes == width
            if eol and not last_beat:
                self.status |= EOL_EARLY
            if last_beat and not eol:
                self.status |= EOL_MISSING
            detail.start_row(y >> 3)
            blurred = []
            for lane, (i, _, _) in enumerate(fronts):
                blurred.append(detail.blurred(x + lane, i))
                detail.add(x + lane, y, i)
                self.accum[0] = min(self.accum[0], i)
                self.accum[1] = max(self.accum[1], i)
                self.accum[2] += i
            if last_beat:
                detail.end_line(y)
                x, y = 0, y + 1
            else:
                x += self.lanes
            self.frame[0], self.frame[1] = x, y
            if y == height:
                self.end_frame(cycle, width * height, geometry)
        out = []
        for (i, ct, cp), ib in zip(fronts, blurred):
            out.append(lane_back(i, ct, cp, ib, self.curve, settings.detail_gain, settings.sat_gain))
        return out

    def end_frame(self, cycle, count, geometry):
        minimum, maximum, total = self.accum
        if self.status & STAT_READY:
            self.missed = min(self.missed + 1, 0xFFFF)
        else:
            self.stat = (minimum, maximum, total)
            self.curve_readback = list(self.curve)
            self.status |= STAT_READY
        curve = fit_curve(minimum, total, maximum, count, geometry.target_min, geometry.target_max)
        self.fit = (curve, cycle)
        self.frame = None
        self.accum = None

    def output_stall(self):
        self.status |= OUTPUT_STALL


def pack(pixels):
    word = 0
    for lane, p in enumerate(pixels):
        word |= p << (36 * lane)
    return word


def unpack(word, lanes=LANES):
    return [(word >> (36 * lane)) & ((1 << 36) - 1) for lane in range(lanes)]
