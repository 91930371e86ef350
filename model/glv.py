"""Reference model of glv_datapath at its ports, cycle-stamped."""

LATENCY = 9
LANES = 16
BEATS = 64
PIXELS = 1024
COLUMNS = 64
HALF_COLUMNS = 32
STRIP_WORDS = 2048
EARLY_CYCLES = 80
READY_CYCLES = 40

CONTROL = 0x000
STATUS = 0x001
BLEND = 0x100
LEFT_RAMP = 0x200
RIGHT_RAMP = 0x220
GAIN = 0x400

ENABLE = 1
LOAD = 2

UNDERRUN = 1
TICK_EARLY = 2
FRAMING = 4

FREE = "FREE"
FILLING = "FILLING"
FULL = "FULL"
SHOWN = "SHOWN"

COUNT_MASK = (1 << 26) - 1
TICK_MASK = (1 << 32) - 1

FNV_OFFSET = 0xCBF29CE484222325
FNV_PRIME = 0x100000001B3
MASK64 = (1 << 64) - 1


class ScenarioError(Exception):
    """The events break a rule of use, such as a tick too soon after a strip ends."""


def pixel_code(weight, gain, ramp):
    product = weight * gain * ramp
    return min(1023, (product + (1 << 14)) >> 15)


def ramp_factor(tables, pixel):
    if pixel < 32:
        return tables.left_ramp[pixel]
    if pixel >= PIXELS - 32:
        return tables.right_ramp[pixel - (PIXELS - 32)]
    return 256


def column_bits(words, column):
    """Bits p[0..1023] of one column from the 2,048 line words of a strip."""
    half = column // HALF_COLUMNS
    bit = column % HALF_COLUMNS
    base = half * PIXELS
    return [(words[base + line] >> bit) & 1 for line in range(PIXELS)]


def patterns(bits):
    padded = [0] + list(bits) + [0]
    return [(padded[i] << 2) | (padded[i + 1] << 1) | padded[i + 2] for i in range(PIXELS)]


def column_codes(bits, tables):
    codes = []
    for pixel, pattern in enumerate(patterns(bits)):
        gain = tables.gain[pixel]
        if gain is None:
            raise ScenarioError(f"gain of pixel {pixel} read before it was written")
        codes.append(pixel_code(tables.blend[pattern], gain, ramp_factor(tables, pixel)))
    return codes


def beats(codes):
    """The 64 values of drv_code, code i of beat g in bits 10i+9 to 10i."""
    result = []
    for group in range(BEATS):
        value = 0
        for lane in range(LANES):
            value |= codes[group * LANES + lane] << (10 * lane)
        result.append(value)
    return result


def digest(codes):
    """FNV-1a over the codes in pixel order, one code a step."""
    value = FNV_OFFSET
    for code in codes:
        value ^= code
        value = (value * FNV_PRIME) & MASK64
    return value


def strip_from_columns(columns):
    """Line words of a strip from 64 columns of 1,024 bits."""
    words = []
    for half in range(2):
        for line in range(PIXELS):
            value = 0
            for bit in range(HALF_COLUMNS):
                value |= columns[half * HALF_COLUMNS + bit][line] << bit
            words.append(value)
    return words


class Tables:
    def __init__(self):
        self.blend = [0] * 8
        self.left_ramp = [0] * 32
        self.right_ramp = [0] * 32
        self.gain = [None] * PIXELS

    def clear(self):
        self.blend = [0] * 8
        self.left_ramp = [0] * 32
        self.right_ramp = [0] * 32

    def copy(self):
        other = Tables()
        other.blend = list(self.blend)
        other.left_ramp = list(self.left_ramp)
        other.right_ramp = list(self.right_ramp)
        other.gain = list(self.gain)
        return other

    def write(self, address, data):
        if BLEND <= address < BLEND + 8:
            self.blend[address - BLEND] = data & 0x3FF
        elif LEFT_RAMP <= address < LEFT_RAMP + 32:
            self.left_ramp[address - LEFT_RAMP] = data & 0x1FF
        elif RIGHT_RAMP <= address < RIGHT_RAMP + 32:
            self.right_ramp[address - RIGHT_RAMP] = data & 0x1FF
        elif GAIN <= address < GAIN + 256:
            word = address - GAIN
            for byte in range(4):
                self.gain[4 * word + byte] = (data >> (8 * byte)) & 0xFF
        else:
            return False
        return True

    def read(self, address):
        if BLEND <= address < BLEND + 8:
            return self.blend[address - BLEND]
        if LEFT_RAMP <= address < LEFT_RAMP + 32:
            return self.left_ramp[address - LEFT_RAMP]
        if RIGHT_RAMP <= address < RIGHT_RAMP + 32:
            return self.right_ramp[address - RIGHT_RAMP]
        if GAIN <= address < GAIN + 256:
            word = address - GAIN
            value = 0
            for byte in range(4):
                gain = self.gain[4 * word + byte]
                if gain is None:
                    raise ScenarioError(f"GAIN word {word} read before it was written")
                value |= gain << (8 * byte)
            return value
        return None

    @staticmethod
    def is_table(address):
        return (BLEND <= address < BLEND + 8
                or LEFT_RAMP <= address < RIGHT_RAMP + 32
                or GAIN <= address < GAIN + 256)


class Half:
    def __init__(self, name):
        self.name = name
        self.free()

    def free(self):
        self.state = FREE
        self.strip = None
        self.good = None
        self.words = []
        self.ended = None

    def __repr__(self):
        return f"{self.name}:{self.state}:{self.strip}"


class Frame:
    def __init__(self, cycle, tick, period, column, strip=None, codes=None):
        self.cycle = cycle
        self.tick = tick
        self.period = period
        self.column = column
        self.strip = strip
        self.codes = codes if codes is not None else [0] * PIXELS

    @property
    def dark(self):
        return self.strip is None

    @property
    def start_cycle(self):
        return self.cycle + LATENCY

    def beats(self):
        return beats(self.codes)

    def digest(self):
        return digest(self.codes)

    def __repr__(self):
        what = "dark" if self.dark else f"strip {self.strip}"
        return f"Frame(cycle {self.cycle}, T {self.tick}, column {self.column}, {what})"


class Datapath:
    """Core-domain state, fed with events in cycle order.

    Within one cycle, register accesses are applied first, then the raster word,
    then the tick.
    """

    def __init__(self):
        self.tables = Tables()
        self.cycle = 0
        self.core_reset(0)

    def core_reset(self, cycle):
        self._advance(cycle)
        self.enable = False
        self.load = False
        self.status = 0
        self.tick_count = 0
        self.strip_count = 0
        self.last_accepted = None
        self.halves = [Half("A"), Half("B")]
        self.filling = None
        self.strip_words = 0
        self.tables.clear()

    def _advance(self, cycle):
        if cycle < self.cycle:
            raise ScenarioError(f"event at cycle {cycle} after cycle {self.cycle}")
        self.cycle = cycle

    # register side

    def write(self, cycle, address, data):
        self._advance(cycle)
        if address == CONTROL:
            self._write_control(data)
        elif address == STATUS:
            self.status &= ~(data & 7)
        else:
            self.tables.write(address, data)

    def read(self, cycle, address):
        self._advance(cycle)
        if address == CONTROL:
            return (LOAD if self.load else 0) | (ENABLE if self.enable else 0)
        if address == STATUS:
            return self.status
        value = self.tables.read(address)
        return 0 if value is None else value

    def _write_control(self, data):
        enable = bool(data & ENABLE)
        load = bool(data & LOAD)
        self._settle(self.cycle, strict=False)
        if self.enable and not enable:
            self.enable = False
            self._load_falls()
            for half in self.halves:
                if half.state in (FULL, SHOWN):
                    half.free()
            return
        if self.load and not load:
            self._load_falls()
        elif load and not self.load and not (self.enable and enable):
            # a rising LOAD returns strips of an earlier load; under a running
            # exposure it is refused
            self.load = True
            self.strip_count = 0
            for half in self.halves:
                if half.state == FULL:
                    half.free()
        if enable and not self.enable:
            self.enable = True
            self.tick_count = 0

    def _load_falls(self):
        self.load = False
        self.strip_count = 0
        if self.filling is not None:
            self.filling.free()
            self.filling = None
        self.strip_words = 0

    # raster stream

    def word(self, cycle, data, last):
        """A word accepted in this cycle (rs_valid and rs_ready high)."""
        self._advance(cycle)
        if not self.load:
            return
        if self.filling is None:
            free = [half for half in self.halves if half.state == FREE]
            if not free:
                raise ScenarioError(f"word accepted in cycle {cycle} with no FREE half")
            half = free[0]
            half.state = FILLING
            half.strip = self.strip_count
            half.words = []
            self.strip_count = (self.strip_count + 1) & COUNT_MASK
            self.filling = half
            self.strip_words = 0
        half = self.filling
        half.words.append(data & 0xFFFFFFFF)
        self.strip_words += 1
        if last or self.strip_words == STRIP_WORDS:
            good = bool(last) and self.strip_words == STRIP_WORDS
            if not good:
                self.status |= FRAMING
            half.good = good
            half.ended = cycle
            self.filling = None
            self.strip_words = 0

    def _settle(self, cycle, strict=True):
        for half in self.halves:
            if half.state == FILLING and half.ended is not None:
                waited = cycle - half.ended
                if waited >= READY_CYCLES or not strict:
                    half.state = FULL
                elif waited > 0:
                    raise ScenarioError(
                        f"tick in cycle {cycle} only {waited} cycles after strip "
                        f"{half.strip} ended")

    # drum tick

    def tick(self, cycle):
        """Returns the frame of an accepted tick, 'early', or None (ignored)."""
        self._advance(cycle)
        if not self.enable:
            return None
        tick = self.tick_count
        self.tick_count = (self.tick_count + 1) & TICK_MASK
        # the last accepted tick counts across ENABLE changes, up to a core reset
        if self.last_accepted is not None and cycle - self.last_accepted < EARLY_CYCLES:
            self.status |= TICK_EARLY
            return "early"
        self.last_accepted = cycle
        self._settle(cycle)
        period = (tick >> 6) & COUNT_MASK
        column = tick & 63

        for half in self.halves:
            if half.state in (FULL, SHOWN) and half.strip < period:
                half.free()

        for half in self.halves:
            if half.state == SHOWN and half.strip == period:
                return self._frame(cycle, tick, period, column, half)
        for half in self.halves:
            if half.state == FULL and half.strip == period:
                if half.good:
                    half.state = SHOWN
                    return self._frame(cycle, tick, period, column, half)
                half.free()
                return Frame(cycle, tick, period, column)
        held = any(half.state != FREE and half.strip == period for half in self.halves)
        if not held and self.strip_count > period:
            return Frame(cycle, tick, period, column)
        self.status |= UNDERRUN
        return Frame(cycle, tick, period, column)

    def _frame(self, cycle, tick, period, column, half):
        codes = column_codes(column_bits(half.words, column), self.tables)
        return Frame(cycle, tick, period, column, half.strip, codes)


ORDER = {"reset": 0, "write": 1, "read": 1, "word": 2, "tick": 3}


def play(model, events):
    """Applies (cycle, kind, *values) events in cycle order.

    Returns the results of reads and ticks as (event, result) pairs.
    """
    results = []
    for event in sorted(events, key=lambda event: (event[0], ORDER[event[1]])):
        cycle, kind, *values = event
        if kind == "reset":
            model.core_reset(cycle)
        elif kind == "write":
            model.write(cycle, *values)
        elif kind == "read":
            results.append((event, model.read(cycle, *values)))
        elif kind == "word":
            model.word(cycle, *values)
        elif kind == "tick":
            results.append((event, model.tick(cycle)))
        else:
            raise ScenarioError(f"unknown event {kind}")
    return results


def strip_events(cycle, words, last_at=None):
    """One word a cycle from this cycle, rs_last on word last_at (default the last)."""
    if last_at is None:
        last_at = len(words) - 1
    return [(cycle + index, "word", data, index == last_at) for index, data in enumerate(words)]


def tick_events(cycle, count, spacing):
    return [(cycle + index * spacing, "tick") for index in range(count)]
