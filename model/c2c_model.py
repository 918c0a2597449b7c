from dataclasses import dataclass

# PACKAGE CONSTANTS
TAPS = 6
REACH = 2
L_OUT = 8
EPOCH = 64
K_TRK = 2
LEAD = 16
P_MIN = 16
P_MAX = 2048
P_RESET = 64
PIXEL_MAX = 4095
FRACTION_BITS = 16
PITCH_MASK = (1 << 28) - 1
PHASES = 128
LANES = 4
REGIONS = 256

# Offsets count cycles from the res_trk_valid pulse that the bench aligns to,
# so the epoch boundary of that pulse is offset -2.
FIRST_BOUNDARY = -K_TRK

# The specification leaves open when a Newton step in flight is past the
# point where a region select can cancel it. The model takes the step this
# many cycles after the boundary that ends the measured epoch, and the
# generated scenarios never place a select where the choice shows.
COMMIT = 24

# Target offset from C when a neighbour lag is the largest, in 2^-16 pixel.
NEIGHBOUR_STEP = (1 << (FRACTION_BITS - 1)) + (1 << (FRACTION_BITS - 6))

# TRACKER STATISTICS
# Cycles after the boundary E at which the dump of the epoch ending there is
# judged, the cycles from which each count shows it, and the window in which
# a select cancels its update
ACCEPT_CYCLE = 7
ACCEPT_SHOWN = 9
UPDATE_SHOWN = 21
CANCEL_FIRST = 7
CANCEL_LAST = 17
ACCEPTS = 1
UPDATES = 2

# A ring write to the active saved pitch acts as a select when it reaches the
# pitch memory, which the model only bounds by this many cycles after the
# bench starts it. Counts that depend on it are listed as unsure.
RING_REACH = 600

# RING ADDRESSES
RECIPE_BASE = 0x0000
PITCH_BASE = 0x0100
COEF_BASE = 0x0200
CTRL_ADDRESS = 0x0300


# PITCH FIELDS
def integer_pitch(pitch):
    return pitch >> FRACTION_BITS


def round_bit(pitch):
    return (pitch >> (FRACTION_BITS - 1)) & 1


def centre_lag(pitch):
    return integer_pitch(pitch) + round_bit(pitch)


def phase(pitch):
    return (pitch >> (FRACTION_BITS - 7)) & (PHASES - 1)


def to_pitch(pixels):
    return int(round(pixels * (1 << FRACTION_BITS)))


def from_pitch(pitch):
    return pitch / (1 << FRACTION_BITS)


def unit_row(taps=TAPS):
    return tuple(64 if i == taps // 2 - 1 else 0 for i in range(taps))


def delay_beats(delay, taps=TAPS, reach=REACH):
    return -(-(delay + reach + taps // 2) // 2)


def epoch_of(offset):
    return (offset - FIRST_BOUNDARY) // EPOCH


def boundary(epoch):
    return FIRST_BOUNDARY + EPOCH * epoch


def is_boundary(offset):
    return (offset - FIRST_BOUNDARY) % EPOCH == 0


# REFERENCES
def saturate(value):
    return min(max(value, 0), PIXEL_MAX)


def round_and_clamp(total):
    return saturate((total + 32) >> 6)


def next_reference(pixels, m, pitch_int, row):
    taps = len(row)
    base = m + pitch_int - taps // 2 + 1
    total = 0
    for i in range(taps):
        total += row[i] * pixels[base + i]
    return round_and_clamp(total)


def prev_reference(pixels, m, pitch_int, row):
    taps = len(row)
    base = m - pitch_int - taps // 2
    total = 0
    for i in range(taps):
        total += row[taps - 1 - i] * pixels[base + i]
    return round_and_clamp(total)


def pixel_parity(value):
    return bin(value).count("1") & 1


# RECIPE
@dataclass(frozen=True)
class Recipe:
    low: int
    high: int
    gain: int
    curvature: int
    threshold: int

    def encode(self):
        word = self.low & 0xFFF
        word |= (self.high & 0xFFF) << 12
        word |= (self.gain & 0x7) << 24
        word |= (self.curvature & 0x1F) << 27
        word |= (self.threshold & 0x3FF) << 32
        return word

    @classmethod
    def decode(cls, word):
        return cls(word & 0xFFF, (word >> 12) & 0xFFF, (word >> 24) & 0x7,
                   (word >> 27) & 0x1F, (word >> 32) & 0x3FF)

    def pitch_range(self):
        low = max(self.low, P_MIN)
        high = min(self.high, P_MAX)
        return low << FRACTION_BITS, high << FRACTION_BITS

    def clamp(self, pitch):
        low, high = self.pitch_range()
        return min(max(pitch, low), high)


# NEWTON STEP
def leading_zeros(value, width=36):
    return width - value.bit_length()


def radix4_quotient(numerator, denominator):
    divisor = 2 * denominator
    remainder = numerator
    quotient = 0
    for _ in range(5):
        remainder *= 4
        digit = 0
        for candidate in (3, 2, 1):
            if remainder >= candidate * divisor:
                digit = candidate
                break
        remainder -= digit * divisor
        quotient = quotient * 4 + digit
    return quotient


def normalize(numerator, denominator):
    shift = leading_zeros(denominator)
    numerator_top = (abs(numerator) << shift) >> 24
    denominator_top = (denominator << shift) >> 24
    return numerator_top, denominator_top


def newton_target(minus, centre, plus, count, active, recipe):
    if count < recipe.threshold:
        return None
    floor = centre >> recipe.curvature
    lag = centre_lag(active)
    numerator = plus - minus

    # centre largest
    if centre >= minus and centre >= plus:
        denominator = 2 * centre - minus - plus
        if denominator <= 0 or denominator < floor:
            return None
        numerator_top, denominator_top = normalize(numerator, denominator)
        magnitude = min(511, radix4_quotient(numerator_top, denominator_top))
        quotient = magnitude if numerator >= 0 else -magnitude
        return (lag << FRACTION_BITS) + quotient * 64

    # neighbour largest
    if abs(numerator) < floor:
        return None
    if minus > centre and minus >= plus:
        return (lag << FRACTION_BITS) - NEIGHBOUR_STEP
    return (lag << FRACTION_BITS) + NEIGHBOUR_STEP


def newton_step(minus, centre, plus, count, active, recipe):
    target = newton_target(minus, centre, plus, count, active, recipe)
    if target is None:
        return None
    return recipe.clamp(active + ((target - active) >> recipe.gain))


# ACTIVE VALUES
@dataclass(frozen=True)
class Active:
    pitch: int
    row: tuple
    generation: int
    region: int


@dataclass
class Result:
    offset: int
    sol: int
    eol: int
    perr: int
    prev_ok: int
    next_ok: int
    pixels: tuple
    prev: tuple
    next: tuple

    def word(self):
        flags = (self.sol << 6) | (self.eol << 5) | (self.perr << 4)
        flags |= (self.prev_ok << 2) | self.next_ok
        data = self.pixels[0] | (self.pixels[1] << 12)
        data |= (self.prev[0] << 24) | (self.prev[1] << 36)
        data |= (self.next[0] << 48) | (self.next[1] << 60)
        return (flags << 72) | data


# LANE
class Row:
    def __init__(self, delay, taps):
        self.delay = delay
        self.wait = delay_beats(delay, taps)
        self.pixels = []
        self.bad = []
        self.beats = 0
        self.next_pair = 0
        self.open = True
        self.drain_from = None
        self.drain_values = None
        self.last_values = None

    def close(self, drain_from, values):
        self.open = False
        self.drain_from = drain_from
        self.drain_values = values

    def remaining(self):
        return self.beats - self.next_pair


class Lane:
    def __init__(self, index, taps=TAPS):
        self.index = index
        self.taps = taps
        self.row = None
        self.rows = []
        self.results = []
        self.dropped_beats = 0
        self.truncated_pairs = 0
        self.offset = None
        self.perr = 0
        self.restart()

    # A region load restarts the sums but not the parity flag.
    def restart(self):
        self.sums = [0, 0, 0]
        self.count = 0

    def take_perr(self):
        perr = self.perr
        self.perr = 0
        return perr

    def dump(self):
        sums = (self.sums[0], self.sums[1], self.sums[2], self.count)
        self.restart()
        return sums

    def busy(self):
        return any(row.open or row.remaining() for row in self.rows)

    def drain_end(self):
        # last cycle in which an already closed row still issues a pair
        end = None
        for row in self.rows:
            if not row.open and row.remaining():
                first = row.drain_from
                if self.offset is not None:
                    first = max(first, self.offset + 1)
                last = first + row.remaining() - 1
                end = last if end is None else max(end, last)
        return end

    def step(self, offset, beat, active, par_flip):
        self.offset = offset
        valid, sol, eol, data = beat
        issue = None

        # input beat
        if valid:
            if sol:
                if self.row is not None and self.row.open:
                    self.row.close(offset, self.row.last_values)
                self.row = Row(integer_pitch(active.pitch), self.taps)
                self.rows.append(self.row)
            row = self.row
            if row is not None and row.open:
                for pixel in (data & 0xFFF, (data >> 12) & 0xFFF):
                    row.bad.append(1 if par_flip and len(row.pixels) % 4 == 0 else 0)
                    row.pixels.append(pixel)
                row.last_values = active
                pair = row.beats - row.wait
                row.beats += 1
                if pair >= 0:
                    issue = (row, pair, True, active)
                if eol:
                    row.close(offset + 1, active)
            else:
                self.dropped_beats += 1

        # drain, newest row first
        if issue is None:
            for row in reversed(self.rows):
                if not row.open and row.drain_from <= offset and row.remaining():
                    issue = (row, row.next_pair, False, row.drain_values)
                    break

        if issue is not None:
            owner = issue[0]
            for row in self.rows:
                if row is owner:
                    break
                if row.remaining():
                    self.truncated_pairs += row.remaining()
                    row.next_pair = row.beats
            self.issue(offset, *issue)

        self.rows = [row for row in self.rows if row.open or row.remaining()]

    def issue(self, offset, row, pair, triggered, values):
        assert pair == row.next_pair
        row.next_pair += 1
        taps = self.taps
        pitch_int = integer_pitch(values.pitch)
        lag = centre_lag(values.pitch)
        in_reach = row.delay - REACH <= pitch_int <= row.delay + REACH
        pixels = row.pixels
        first = 2 * pair
        next_ok = 3 if triggered and in_reach else 0
        prev_ok = 0
        prev = [0, 0]
        nxt = [0, 0]
        perr = row.bad[first] | row.bad[first + 1]
        for bit in range(2):
            m = first + bit
            if in_reach and m >= pitch_int + taps // 2:
                prev_ok |= 1 << bit
                prev[bit] = prev_reference(pixels, m, pitch_int, values.row)
                base = m - pitch_int - taps // 2
                perr |= max(row.bad[base:base + taps])
            if next_ok:
                assert m + pitch_int + taps // 2 < len(pixels)
                nxt[bit] = next_reference(pixels, m, pitch_int, values.row)
        self.perr |= perr

        # correlator
        if triggered and in_reach:
            for m in (first, first + 1):
                assert m + lag + 1 < len(pixels)
                self.sums[0] += pixels[m] * pixels[m + lag - 1]
                self.sums[1] += pixels[m] * pixels[m + lag]
                self.sums[2] += pixels[m] * pixels[m + lag + 1]
            self.count += 2

        self.results.append(Result(
            offset + L_OUT,
            1 if pair == 0 else 0,
            1 if not row.open and pair == row.beats - 1 else 0,
            perr, prev_ok, next_ok,
            (pixels[first], pixels[first + 1]), tuple(prev), tuple(nxt)))


# TOP
@dataclass
class Waiting:
    region: int
    pitch: int
    row: tuple
    recipe: Recipe
    offset: int
    newer: bool = False   # the ring wrote the region's saved pitch after this read


@dataclass
class Pulse:
    offset: int
    region: int
    pitch: int


class C2CModel:
    def __init__(self, taps=TAPS):
        self.taps = taps
        self.lanes = [Lane(index, taps) for index in range(LANES)]
        self.recipes = {}
        self.pitches = {}
        self.table = {}
        self.track_enable = 0
        self.par_flip = 0
        self.perr_use = 0
        self.ctrl_next = None
        self.active = Active(P_RESET << FRACTION_BITS, unit_row(taps), 0, 0)
        self.tracked = self.active.pitch
        self.saved_newer = False   # the ring wrote the active saved pitch after its read
        self.recipe = None
        self.waiting = None
        self.waiting_since = None
        self.blocked = []
        self.pending = {}
        self.dumps = {}
        self.dump_perr = {}
        self.barred = {}
        self.pulses = []
        self.switches = []
        self.steps = []
        self.offset = None
        self.selected = []
        self.ring_loads = []
        self.accepted = {}
        self.stats = []

    # ring and region selects
    def ring_write(self, offset, address, data):
        if RECIPE_BASE <= address < RECIPE_BASE + REGIONS:
            self.recipes[address - RECIPE_BASE] = Recipe.decode(data)
        elif PITCH_BASE <= address < PITCH_BASE + REGIONS:
            region = address - PITCH_BASE
            self.pitches[region] = data & PITCH_MASK
            if region == self.active.region:
                self.saved_newer = True
            if self.waiting is not None and self.waiting.region == region:
                self.waiting.newer = True
            if region == self.active.region and self.waiting is None:
                self.ring_loads.append(offset)
                self.load_region(offset, region)
        elif COEF_BASE <= address < COEF_BASE + PHASES:
            taps = self.taps
            self.table[address - COEF_BASE] = tuple(
                ((data >> (8 * i)) & 0xFF) - (256 if (data >> (8 * i)) & 0x80 else 0)
                for i in range(taps))
        elif address == CTRL_ADDRESS:
            self.ctrl_next = (offset + 1, data)

            # Writes before the stream apply at once.
            if self.offset is None:
                self.apply_ctrl(offset + 1)
        else:
            raise ValueError("address %04x not modelled" % address)

    # A CTRL write is modelled at its core access and takes effect in the next cycle.
    def apply_ctrl(self, offset):
        if self.ctrl_next is not None and self.ctrl_next[0] <= offset:
            data = self.ctrl_next[1]
            self.track_enable = data & 1
            self.par_flip = (data >> 1) & 1
            self.perr_use = (data >> 2) & 1
            self.ctrl_next = None

    # No write back over a saved pitch that the ring wrote after the tracker read it.
    def select(self, offset, region):
        self.selected.append(offset)
        if not self.saved_newer:
            self.pitches[self.active.region] = self.tracked & PITCH_MASK
        self.load_region(offset, region)

    def load_region(self, offset, region):
        recipe = self.recipes[region]
        pitch = recipe.clamp(self.pitches[region])
        if self.waiting is None:
            self.waiting_since = offset
        self.waiting = Waiting(region, pitch, self.table[phase(pitch)], recipe, offset)

    def stepping_blocked(self, start, end):
        for since, until in self.blocked:
            if since <= end and until >= start:
                return True
        return self.waiting is not None and self.waiting_since <= end

    # one core cycle
    def step(self, offset, beats, select=None, ring=None):
        assert self.offset is None or offset == self.offset + 1
        self.offset = offset
        self.apply_ctrl(offset)
        if ring is not None:
            self.ring_write(offset, *ring)
        if select is not None:
            self.select(offset, select)

        # epoch boundary
        epoch_start = is_boundary(offset)
        if epoch_start:
            ended = epoch_of(offset) - 1
            totals = [0, 0, 0, 0]
            for lane in self.lanes:
                for index, value in enumerate(lane.dump()):
                    totals[index] += value
            self.dumps[ended] = (tuple(totals), self.active.pitch)
            self.dump_perr[ended] = tuple(lane.take_perr() for lane in self.lanes)
            if offset in self.pending:
                self.active = self.pending.pop(offset)

        # region load at the row start
        switch = False
        valid, sol = beats[1][0], beats[1][1]
        if valid and sol and self.waiting is not None and self.waiting.offset <= offset - LEAD:
            waiting = self.waiting
            self.active = Active(waiting.pitch, waiting.row,
                                 (self.active.generation + 1) % 4, waiting.region)
            self.tracked = waiting.pitch
            self.saved_newer = waiting.newer
            self.recipe = waiting.recipe
            self.blocked.append((self.waiting_since, offset))
            self.waiting = None
            self.waiting_since = None
            self.pending.clear()
            for lane in self.lanes:
                lane.restart()
            self.switches.append(offset)
            switch = True

        for lane, beat in zip(self.lanes, beats):
            lane.step(offset, beat, self.active, self.par_flip)

        if epoch_start or switch:
            self.pulses.append(Pulse(offset + K_TRK, self.active.region, self.active.pitch))

        # Newton step of the epoch that ended COMMIT cycles ago
        start = offset - COMMIT
        if self.track_enable and is_boundary(start) and epoch_of(start) - 1 in self.dumps:
            measured = epoch_of(start) - 1
            (minus, centre, plus, count), pitch = self.dumps[measured]
            blocked = self.stepping_blocked(start, offset) or self.barred.get(start, False)
            if not blocked and self.recipe is not None:
                new = newton_step(minus, centre, plus, count, pitch, self.recipe)
                self.steps.append((measured, pitch, new, (minus, centre, plus, count)))
                if new is not None:
                    self.tracked = new
                    self.pending[start + EPOCH] = Active(
                        new, self.table[phase(new)], self.active.generation, self.active.region)

        self.count_stats(offset)

    # TSTAT events
    def ring_near(self, first, last):
        return any(ring <= last and ring + RING_REACH > first for ring in self.ring_loads)

    def count_stats(self, offset):
        start = offset - ACCEPT_CYCLE
        if is_boundary(start) and epoch_of(start) - 1 in self.dumps:
            # A dump that any lane flagged is held off the tracker unless PERR_USE is set in E + 7.
            self.barred[start] = any(self.dump_perr[epoch_of(start) - 1]) and not self.perr_use
            self.accept(start)
        start = offset - CANCEL_LAST - 1
        if start in self.accepted:
            self.update(start)

    def accept(self, start):
        # A load at a row start up to E + 5 leaves the dump an old generation,
        # and a select whose row start comes later still waits in E + 7.
        judged = start + ACCEPT_CYCLE
        switched = any(start <= switch <= judged for switch in self.switches)
        waiting = self.waiting is not None and self.waiting_since < judged
        accepted = bool(self.track_enable) and not switched and not waiting and not self.barred[start]
        unsure = self.ring_near(judged, judged)
        if accepted or unsure:
            self.stats.append((start + ACCEPT_SHOWN, ACCEPTS, unsure))
            self.accepted[start] = (unsure, self.recipe)

    def update(self, start):
        unsure, recipe = self.accepted.pop(start)
        (minus, centre, plus, count), pitch = self.dumps[epoch_of(start) - 1]
        if recipe is not None:
            taken = newton_step(minus, centre, plus, count, pitch, recipe) is not None
        else:
            # No recipe was loaded yet, which only matters when there are products.
            taken = count > 0
            unsure = unsure or count > 0
        first = start + CANCEL_FIRST
        last = start + CANCEL_LAST
        cancelled = any(first <= select <= last for select in self.selected)
        unsure = unsure or self.ring_near(first, last)
        if taken and (unsure or not cancelled):
            self.stats.append((start + UPDATE_SHOWN, UPDATES, unsure))

    # queries for the stimulus builder
    def busy(self):
        return any(lane.busy() for lane in self.lanes)

    def drain_end(self):
        ends = [lane.drain_end() for lane in self.lanes]
        ends = [end for end in ends if end is not None]
        return max(ends) if ends else None

    def delay_at(self, offset):
        # integer pitch that a row start at this offset latches
        if self.waiting is not None and self.waiting.offset <= offset - LEAD:
            return integer_pitch(self.waiting.pitch)
        pitch = self.active.pitch
        for start in sorted(self.pending):
            if start <= offset:
                pitch = self.pending[start].pitch
        return integer_pitch(pitch)
