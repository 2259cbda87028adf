"""Reference model of one jabugo_bmd slice: stream packet builders, the dose arithmetic bit for bit,
and the slice itself at transaction level with cycle stamps. Where the outcome depends on timing
that the interface leaves open, the model raises ScenarioError so that a case generator moves
its events apart."""

import copy
from collections import deque
from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
ROW_PIXELS = 4032
OWN_WORDS = 252
PASS_CYCLES = 16
LANES = 16
MAX_RUN_BEATS = 252
SIDES = ('w', 'e')
FRAME_WORDS = {'w': (2, 3), 'e': (252, 253)}
INFINITY = float('inf')

# Packet types
TYPE_NULL = 0
TYPE_RUN_ROW = 1
TYPE_LITERAL_ROW = 2
TYPE_CALIBRATION = 3
TYPE_REGISTER = 4

# Registers
REG_CONTROL = 0
REG_WINDOW_STEP = 5
REG_STATUS = 6
REG_BLANK = 7
RUN = 1
HALO_W_EN = 2
HALO_E_EN = 4
HALO_ENABLE = {'w': HALO_W_EN, 'e': HALO_E_EN}

# Status bits
UNDERRUN = 0
STREAM_ERROR = 1
CAL_REFUSED = 2
STROBE_EARLY = 3
WINDOW_CLAMP = 4
HALO_ERROR = 5
ROWS_READY = 6

# Timing bounds
ROW_SPAN = 270          # header acceptance to the last word of a row
ROW_STREAM = 256        # header acceptance to the parser taking the next header
ROW_MARGIN = 2          # after ROW_SPAN, before a strobe may count the row
STEP_GUARD = 4          # header decision against a read-pair step, either side
REGISTER_GUARD = 4      # write acceptance to the first strobe that surely sees it
FLAG_LAG = 8            # event to flag on the pins
HALO_FAST = 1           # halo write after the last frame word, uncontended
HALO_SLOW = 5           # same, contended
HALO_EVENT = 8          # halo write after the event that lets it into its slot

# Row packet decisions
FILL = 'fill'
LATE = 'late'
STALL_SLOT = 'stall for the slot'
STALL_PASS = 'stall for the running pass'

UNCERTAIN = 'uncertain'


class ScenarioError(Exception):
    """The interface leaves the outcome free, or the scenario breaks a rule the model relies on."""


# PACKET BUILDERS

def _header(kind, fields=0):
    return (kind << 60) | fields


def _close(words):
    return [(word & MASK64, index == len(words) - 1) for index, word in enumerate(words)]


def _check_pixels(pixels):
    if len(pixels) != ROW_PIXELS:
        raise ValueError(f'a row has {ROW_PIXELS} pixels, got {len(pixels)}')
    if any(not 0 <= pixel <= 15 for pixel in pixels):
        raise ValueError('pixels are 4-bit gray values')


def pack_word(pixels):
    return sum((pixel & 15) << (4 * index) for index, pixel in enumerate(pixels))


def unpack_word(word):
    return [(word >> (4 * index)) & 15 for index in range(16)]


def null_packet():
    return [(_header(TYPE_NULL), True)]


def register_packet(address, data):
    return [(_header(TYPE_REGISTER, ((address & 15) << 48) | (data & MASK32)), True)]


def calibration_packet(first_address, entries):
    words = [_header(TYPE_CALIBRATION, first_address & 63)]
    for entry in entries:
        if len(entry) != LANES:
            raise ValueError('a calibration entry has 16 lane fields')
        for pair in range(LANES // 2):
            words.append((entry[2 * pair] & MASK32) | ((entry[2 * pair + 1] & MASK32) << 32))
    return _close(words)


def literal_row_packet(row, pixels):
    _check_pixels(pixels)
    words = [_header(TYPE_LITERAL_ROW, row & 0xFFFF)]
    words += [pack_word(pixels[16 * index:16 * index + 16]) for index in range(OWN_WORDS)]
    return _close(words)


def run_codes(pixels):
    codes = []
    position = 0
    while position < len(pixels):
        gray = pixels[position]
        run = 1
        while run < 16 and position + run < len(pixels) and pixels[position + run] == gray:
            run += 1
        codes.append((gray << 4) | (run - 1))
        position += run
    return codes


def run_row_packet(row, pixels):
    _check_pixels(pixels)
    codes = run_codes(pixels)
    beat_count = -(-len(codes) // 8)
    if beat_count > MAX_RUN_BEATS:
        return None
    words = [_header(TYPE_RUN_ROW, row & 0xFFFF)]
    for beat in range(beat_count):
        group = codes[8 * beat:8 * beat + 8]
        words.append(sum(code << (8 * index) for index, code in enumerate(group)))
    return _close(words)


def run_row_cost(packet):
    """Stream cycles of a run-coded row's payload: each beat counts max(1, pixels / 16), in sixteenths."""
    cost = 0
    filled = 0
    for data, _ in packet[1:]:
        pixels = 0
        for index in range(8):
            if filled < ROW_PIXELS:
                run = ((data >> (8 * index)) & 15) + 1
                pixels += run
                filled += run
        cost += max(16, pixels)
    return cost


def row_packet(row, pixels):
    packet = run_row_packet(row, pixels)
    if packet is not None and run_row_cost(packet) <= 16 * MAX_RUN_BEATS:
        return packet
    return literal_row_packet(row, pixels)


def lane_field(gain, frac_y, x_offset):
    if not 0 <= gain <= 255 or not 0 <= frac_y <= 15 or not -128 <= x_offset <= 127:
        raise ValueError('gain 0..255, y fraction 0..15, x offset -128..127')
    return gain | (frac_y << 8) | ((x_offset & 0xFF) << 12)


# DOSE ARITHMETIC

def lane_dose(lower, upper, field, lane):
    gain = field & 0xFF
    frac_y = (field >> 8) & 15
    x_offset = (field >> 12) & 0xFF
    if x_offset >= 128:
        x_offset -= 256

    position = 16 * (8 + lane) + x_offset
    index = position >> 4
    frac_x = position & 15
    a, b = lower[index], lower[index + 1]
    c, d = upper[index], upper[index + 1]

    vertical = (16 - frac_y) * ((16 - frac_x) * a + frac_x * b) + frac_y * ((16 - frac_x) * c + frac_x * d)
    product = vertical * gain
    return min(15, (product + 16384) >> 15)


def row_words(own_pixels, west_halo, east_halo):
    _check_pixels(own_pixels)
    words = [0] * 256
    if west_halo is not None:
        words[0], words[1] = west_halo
    for index in range(OWN_WORDS):
        words[2 + index] = pack_word(own_pixels[16 * index:16 * index + 16])
    if east_halo is not None:
        words[254], words[255] = east_halo
    return words


def window_words(base, step):
    """Window word of each pass cycle, and whether any was clamped."""
    words = [base + cycle * step for cycle in range(PASS_CYCLES)]
    return [min(word, 254) for word in words], any(word > 254 for word in words)


def pass_doses(lower_words, upper_words, entries, base, step):
    doses = []
    for cycle, word in enumerate(window_words(base, step)[0]):
        lower = unpack_word(lower_words[word]) + unpack_word(lower_words[word + 1])
        upper = unpack_word(upper_words[word]) + unpack_word(upper_words[word + 1])
        doses.append(sum(lane_dose(lower, upper, entries[cycle][lane], lane) << (4 * lane)
                         for lane in range(LANES)))
    return doses


# ROW PAYLOAD DECODING

def decode_row(kind, payload):
    """Own words written by a row payload (index 2..253), whether the row is whole, and the error."""
    if kind == TYPE_LITERAL_ROW:
        words = {2 + index: data for index, data in enumerate(payload[:OWN_WORDS])}
        return words, len(payload) >= OWN_WORDS, len(payload) != OWN_WORDS

    pixels = []
    error = False
    completing_beat = None
    for beat, data in enumerate(payload):
        if completing_beat is not None:
            error = True
            break
        for index in range(8):
            code = (data >> (8 * index)) & 0xFF
            run = (code & 15) + 1
            room = ROW_PIXELS - len(pixels)
            if run > room:
                error = True
                run = room
            pixels.extend([code >> 4] * run)
            if len(pixels) == ROW_PIXELS:
                completing_beat = beat
                break
    whole = completing_beat is not None
    if not whole:
        error = True
    words = {2 + index: pack_word(pixels[16 * index:16 * index + 16]) for index in range(len(pixels) // 16)}
    return words, whole, error


def _above(upper, lower):
    return 1 <= (upper - lower) % 65536 <= 32767


def _upper(pair):
    return (pair + 1) & 0xFFFF


def _late(number, pair):
    return pair is not None and not _above(number, _upper(pair))


def _pair_of(pair):
    if pair is None:
        return set()
    return {pair % 4, (pair + 1) % 4}


def _decide(number, held, pair, pass_reads):
    if _late(number, pair):
        return LATE
    if number % 4 in _pair_of(pair) or held is not None:
        return STALL_SLOT
    if pass_reads:
        return STALL_PASS
    return FILL


def _near(first_lo, first_hi, second_lo, second_hi, margin):
    return first_lo <= second_hi + margin and second_lo <= first_hi + margin


# STATE RECORDS

@dataclass(eq=False)
class _Head:
    beats: list
    marks: list             # (beat index, offered) of each chunk
    start_lo: int
    start_hi: int
    timing_lo: int
    timing_hi: int


@dataclass(eq=False)
class _Row:
    serial: int
    number: int
    words: dict
    whole: bool
    decision: str
    held_before: int | None
    start_lo: int
    start_hi: int
    done_hi: int
    cut: bool = False


@dataclass(eq=False)
class _Frame:
    side: str
    first: int
    last: int
    words: list
    row: int = 0
    halo: tuple = (0, 0)
    ambiguous: bool = False
    dropped: bool = False
    write_lo: int | None = None
    write_hi: int | None = None


@dataclass(eq=False)
class _Slot:
    row: _Row | None = None
    frames: dict = field(default_factory=lambda: {'w': [], 'e': []})
    frozen: tuple | None = None     # (own words complete, halo words per side) from entering the read pair


class Slice:
    """One instance, at transaction level with cycle stamps. After a ScenarioError the instance is
    left part way through the call and is not used again."""

    def __init__(self):
        self._beats = deque()       # (data, last, offered, first of its chunk)
        self._calibration = [None] * 64
        self._frames = {'w': [], 'e': []}
        self._reported = {'w': {}, 'e': {}}
        self._serial = 0
        self._clock = None
        self._last_strobe = None
        self._clear(-1)

    def _clear(self, cycle):
        self._control = 0
        self._blank = 0
        self._bases = [0] * 4
        self._step = 0
        self._flag_events = [[] for _ in range(6)]
        self._flag_clears = [[] for _ in range(6)]
        self._slots = [_Slot() for _ in range(4)]
        self._pair = None
        self._pass_start = None
        self._pass_slots = set()
        self._doubt = None          # last cycle of a pass that may or may not have started
        self._buffer = {'w': None, 'e': None}
        self._pending_frames = []
        self._dropping = True
        self._free = (cycle + 1, cycle + 1)
        self._release = None
        self._blocked = False
        self._recent_strobes = []
        self._recent_rows = []
        self._recent_writes = []
        self._in_flight = []
        self._processed = cycle

    # PUBLIC CALLS

    def reset(self, cycle):
        """rst_n low at `cycle`, released at once. Beats offered at or before `cycle` and not yet
        accepted are withdrawn by the testbench, so the caller offers anything after the reset again."""
        self._enter_time(cycle)
        self._advance(cycle - 1, cycle)
        for frame in self._pending_frames:
            if frame.first <= cycle:
                raise ScenarioError(f'halo frame from cycle {frame.first} runs into the reset at {cycle}')

        # A calibration packet whose last beat may still be on the port at the reset is cut, and
        # every entry it names is open. One accepted whole is written through the reset.
        cut = set()
        for serial, done_hi, addresses in self._in_flight:
            if done_hi >= cycle:
                cut.add(serial)
            if addresses and done_hi - 1 >= cycle:
                for address in addresses:
                    self._calibration[address] = UNCERTAIN
        for side in SIDES:
            self._frames[side] = [frame for frame in self._frames[side] if frame[0] not in cut]

        self._beats = deque(beat for beat in self._beats if beat[2] > cycle)
        self._serial = max([self._serial] + [serial for side in SIDES for serial in self._reported[side]])
        self._clear(cycle)

    def packet(self, beats, offered):
        if not beats:
            raise ValueError('a packet has at least one beat')
        for index, (data, last) in enumerate(beats):
            self._beats.append((data & MASK64, bool(last), offered, index == 0))

    def strobe(self, cycle, pass_index, pair_row, either=False):
        """The pass's dose words, or None when it starts no pass. With `either`, a strobe that meets
        a register write gives a tuple of the results it may have, oldest registers first, instead
        of raising ScenarioError. Its flags must then agree on every side of the write."""
        self._enter_time(cycle)
        if self._last_strobe is not None and cycle <= self._last_strobe:
            raise ScenarioError('one strobe per cycle, in time order')
        self._last_strobe = cycle
        self._advance(cycle, cycle)
        self._processed = max(self._processed, cycle)
        self._check_doubt(cycle, 'strobe')
        pass_index &= 3
        choices = self._sample(cycle, pass_index, either)

        # read pair step
        old_pair = self._pair
        old = _pair_of(old_pair)
        pair = pair_row & 0xFFFF
        new = _pair_of(pair)
        freed = self._stale_slots(cycle, old, pair)
        self._check_recent_rows(cycle, pair, freed)
        self._pair = pair
        self._recall_frames(cycle, set(freed) | new)
        for index in freed:
            self._slots[index] = _Slot()
        for index in sorted(new - old):
            self._enter(index, cycle)
        self._recent_strobes.append((cycle, old_pair, freed))
        self._wake_frames(cycle)
        if self._blocked:
            self._blocked = False
            self._release = cycle

        # pass
        if self._pass_start is not None and cycle <= self._pass_start + PASS_CYCLES - 1:
            self._flag(STROBE_EARLY, cycle, cycle)
            return (None,) if either else None
        if not either:
            return self._start_pass(cycle, pass_index, pair, new, choices[0])

        # Each choice runs on its own copy. Where only some of them start a pass, the copy that
        # does is kept, and whatever the pass decides until its end raises ScenarioError.
        trials = []
        results = []
        for registers in choices:
            trial = copy.deepcopy(self)
            result = trial._start_pass(cycle, pass_index, pair, new, registers)
            trials.append(trial)
            if result not in results:
                results.append(result)
        if any(trial._flag_events != trials[0]._flag_events for trial in trials):
            raise ScenarioError(f'strobe {cycle}: its flags depend on the side of a register write it samples')
        started = [trial for trial in trials if trial._pass_start == cycle]
        kept = started[0] if started else trials[0]
        self.__dict__.update(kept.__dict__)
        if started and len(started) < len(trials):
            self._doubt = cycle + PASS_CYCLES - 1
        return tuple(results)

    def _start_pass(self, cycle, pass_index, pair, new, registers):
        control, base, step, blank = registers
        if not control & RUN:
            return None
        self._pass_start = cycle
        self._pass_slots = new
        if window_words(base, step)[1]:
            self._flag(WINDOW_CLAMP, cycle, cycle + PASS_CYCLES + 1)

        lower = self._slots[pair % 4]
        upper = self._slots[(pair + 1) % 4]
        readiness = [self._ready(lower, control, pair), self._ready(upper, control, _upper(pair))]
        if False in readiness:
            self._flag(UNDERRUN, cycle, cycle)
            return [0] * PASS_CYCLES
        if None in readiness:
            raise ScenarioError(f'strobe {cycle}: a halo frame of the read pair was longer than three words')

        # A blanked pass reads its entries like any other, but no word depends on them
        if blank:
            return [0] * PASS_CYCLES

        entries = [self._calibration[16 * pass_index + index] for index in range(PASS_CYCLES)]
        if any(entry is None or entry is UNCERTAIN for entry in entries):
            raise ScenarioError(f'strobe {cycle}: calibration of pass {pass_index} unwritten '
                                f'or cut by a reset')
        lower_words = self._slot_words(lower, control)
        upper_words = self._slot_words(upper, control)
        return pass_doses(lower_words, upper_words, entries, base, step)

    def halo_in(self, side, first_cycle, words):
        if side not in SIDES:
            raise ValueError("side is 'w' or 'e'")
        if not words:
            raise ValueError('a halo transfer has at least one word')
        self._enter_time(first_cycle)
        frame = _Frame(side, first_cycle, first_cycle + len(words) - 1, [word & MASK64 for word in words])
        self._pending_frames.append(frame)
        self._pending_frames.sort(key=lambda pending: pending.last)

    def frames_out(self, side):
        if side not in SIDES:
            raise ValueError("side is 'w' or 'e'")
        view = copy.deepcopy(self)
        view._advance(INFINITY, INFINITY)
        reported = self._reported[side]
        result = []
        for serial, tag, first, second in view._frames[side]:
            if serial in reported:
                if reported[serial] != (tag, first, second):
                    raise ScenarioError(f'frame of row {tag} changed after it was reported')
                continue
            reported[serial] = (tag, first, second)
            result.append((tag, first, second))
        return result

    def status(self):
        view = copy.deepcopy(self)
        view._advance(INFINITY, INFINITY)
        word = 0
        for bit in range(6):
            last_clear = max((hi for lo, hi in view._flag_clears[bit]), default=None)
            if any(last_clear is None or lo > last_clear for lo, hi in view._flag_events[bit]):
                word |= 1 << bit
        if view._rows_ready():
            word |= 1 << ROWS_READY
        return word

    # TIME ORDER

    def _enter_time(self, cycle):
        if self._clock is not None and cycle < self._clock:
            raise ScenarioError(f'call at cycle {cycle} after one at {self._clock}')
        self._clock = cycle

    def _advance(self, packet_limit, frame_limit):
        # Packets at or before packet_limit and frames ending before frame_limit, merged by time.
        while True:
            head = self._next_head()
            frame_time = self._pending_frames[0].last if self._pending_frames else INFINITY
            if head is not None and head.start_lo <= packet_limit and head.start_lo <= frame_time:
                self._process_packet(head)
            elif frame_time < frame_limit:
                self._process_frame(self._pending_frames.pop(0))
            else:
                return

    def _next_head(self):
        if self._blocked:
            return None
        beats = []
        marks = []
        for data, last, offered, first in self._beats:
            if first or not beats:
                marks.append((len(beats), offered))
            beats.append((data, last))
            if last:
                break
        else:
            return None

        offered = marks[0][1]
        start_lo = max(offered, self._free[0])
        start_hi = max(offered, self._free[1])
        if self._release is not None:
            start_lo = max(start_lo, self._release)
            start_hi = max(start_hi, self._release + STEP_GUARD)
        # A chunk offered later holds back the rest of the packet.
        shift = max((chunk_offered - index for index, chunk_offered in marks[1:]), default=start_lo)
        return _Head(beats, marks, start_lo, start_hi, max(start_lo, shift), max(start_hi, shift))

    def _consume(self, head):
        for _ in head.beats:
            self._beats.popleft()
        self._release = None

    def _finish(self, head, span):
        count = len(head.beats)
        self._free = (head.timing_lo + count, head.timing_hi + span)
        return self._free

    # STREAM

    def _process_packet(self, head):
        if head.start_lo < self._processed:
            raise ScenarioError(f'packet accepted at {head.start_lo} reaches the model after events at '
                                f'{self._processed}; call packet() earlier or offer it later')
        header, header_last = head.beats[0]
        count = len(head.beats)
        kind = header >> 60

        if self._dropping:
            self._consume(head)
            self._dropping = False
            done = self._finish(head, count)
            if count > 1:
                self._flag(STREAM_ERROR, head.start_lo, done[1])
            return

        if kind in (TYPE_RUN_ROW, TYPE_LITERAL_ROW):
            self._row_packet(head, kind)
            return

        self._consume(head)
        if kind == TYPE_CALIBRATION:
            self._calibration_packet(head)
        elif kind == TYPE_REGISTER:
            self._register_packet(head, header, header_last)
        else:
            done = self._finish(head, count)
            if kind != TYPE_NULL:
                self._flag(STREAM_ERROR, head.start_lo, done[1])

    def _row_packet(self, head, kind):
        self._check_doubt(head.start_lo, 'row header')
        number = head.beats[0][0] & 0xFFFF
        index = number % 4
        slot = self._slots[index]
        held = slot.row.number if slot.row is not None else None
        pass_reads = (self._pass_start is not None and index in self._pass_slots
                      and head.start_lo <= self._pass_start + PASS_CYCLES - 1)
        decision = _decide(number, held, self._pair, pass_reads)
        if decision == STALL_PASS:
            self._release = self._pass_start + PASS_CYCLES
            return
        if decision == STALL_SLOT:
            self._blocked = True
            return

        self._check_recent_strobes(head.start_lo, number, index, held, decision)
        self._consume(head)
        payload = [data for data, last in head.beats[1:]]
        words, whole, error = decode_row(kind, payload)
        extra = max(0, len(head.beats) - (OWN_WORDS + 1))
        done_hi = head.timing_hi + ROW_SPAN + extra
        # Literal and late rows take one beat a cycle. A run-coded row keeps to the encoder's bound.
        if kind == TYPE_LITERAL_ROW or decision == LATE:
            self._finish(head, len(head.beats))
        else:
            self._finish(head, ROW_STREAM + extra)
        if error:
            self._flag(STREAM_ERROR, head.start_lo, done_hi)

        self._serial += 1
        row = _Row(self._serial, number, words, whole, decision, held, head.start_lo, head.start_hi, done_hi)
        if decision == LATE:
            self._flag(UNDERRUN, head.start_lo, head.start_hi)
            row.words = {}
        else:
            self._take_slot(slot, row)
            for side in SIDES:
                waiting = self._buffer[side]
                if waiting is None or waiting.dropped:
                    continue
                if waiting.write_lo is None and waiting.row == number:
                    self._schedule(waiting, row)
        for side in SIDES:
            first, second = FRAME_WORDS[side]
            self._frames[side].append((row.serial, number, row.words.get(first, 0), row.words.get(second, 0)))
        self._recent_rows.append(row)
        self._track(row.serial, done_hi, ())

    def _calibration_packet(self, head):
        payload = [data for data, last in head.beats[1:]]
        count = len(head.beats)
        if self._control & RUN:
            done = self._finish(head, count)
            self._flag(CAL_REFUSED, head.start_lo, head.start_hi)
            if len(payload) % 8:
                self._flag(STREAM_ERROR, head.start_lo, done[1])
            return

        # A write waits for the pass in progress, at most 16 cycles.
        self._check_doubt(head.start_lo, 'calibration write')
        span = count
        if self._pass_start is not None and self._pass_start + PASS_CYCLES > head.start_lo:
            span += self._pass_start + PASS_CYCLES - head.timing_lo
        done = self._finish(head, span)
        first_address = head.beats[0][0] & 63
        addresses = []
        for entry in range(len(payload) // 8):
            address = (first_address + entry) % 64
            lanes = []
            for data in payload[8 * entry:8 * entry + 8]:
                lanes += [data & MASK32, data >> 32]
            self._calibration[address] = lanes
            addresses.append(address)
        if len(payload) % 8:
            self._flag(STREAM_ERROR, head.start_lo, done[1])
        self._serial += 1
        self._track(self._serial, done[1], tuple(addresses))

    def _track(self, serial, done_hi, addresses):
        self._in_flight = [record for record in self._in_flight if record[1] >= self._processed]
        self._in_flight.append((serial, done_hi, addresses))

    def _register_packet(self, head, header, header_last):
        done = self._finish(head, len(head.beats))
        if not header_last:
            self._flag(STREAM_ERROR, head.start_lo, done[1])
            return
        address = (header >> 48) & 15
        data = header & MASK32
        before = self._registers()
        if address == REG_CONTROL:
            self._control = data & 7
        elif 1 <= address <= 4:
            self._bases[address - 1] = data & 0xFF
        elif address == REG_WINDOW_STEP:
            self._step = data & 0xFF
        elif address == REG_STATUS:
            self._clear_flags(data & 0x3F, head.start_lo, head.start_hi)
        elif address == REG_BLANK:
            self._blank = data & 1
        else:
            self._flag(STREAM_ERROR, head.start_lo, head.start_hi)
        self._recent_writes.append((head.start_lo, head.start_hi, before, self._registers()))

    def _registers(self):
        return self._control, tuple(self._bases), self._step, self._blank

    # READ PAIR

    def _pair_slots(self):
        return _pair_of(self._pair)

    def _stale_slots(self, cycle, old, pair):
        """Slots that a step to `pair` frees, with the row that each held."""
        new = _pair_of(pair)
        freed = {}
        for index, slot in enumerate(self._slots):
            if index in new:
                continue
            number = slot.row.number if slot.row is not None else self._slot_tag(slot)
            stale = number is not None and not _above(number, _upper(pair))
            if index not in old and not stale:
                continue
            row = slot.row
            if index not in old and row is not None and not row.cut and cycle < row.done_hi + ROW_MARGIN:
                # The rest of the packet is dropped, but which frame words were written by then is open.
                if any(word in row.words for side in SIDES for word in FRAME_WORDS[side]):
                    raise ScenarioError(f'row {row.number} is freed by the step at {cycle} while it may '
                                        f'still be written (header {row.start_lo}..{row.start_hi})')
                row.cut = True
            freed[index] = row.number if row is not None else None
        return freed

    def _check_recent_strobes(self, start_lo, number, index, held, decision):
        # A header within STEP_GUARD of a step may be decided on either side of it.
        self._recent_strobes = [record for record in self._recent_strobes
                                if record[0] >= start_lo - STEP_GUARD]
        for cycle, old_pair, freed in self._recent_strobes:
            before = _decide(number, freed.get(index, held), old_pair, False)
            if before in (FILL, LATE) and before != decision:
                raise ScenarioError(f'row {number} header near the step at {cycle}: {before} or {decision}')

    def _check_recent_rows(self, cycle, pair, freed):
        self._recent_rows = [row for row in self._recent_rows if row.start_hi + STEP_GUARD >= cycle]
        for row in self._recent_rows:
            index = row.number % 4
            held = None if index in freed else row.held_before
            after = _decide(row.number, held, pair, False)
            if after != row.decision:
                raise ScenarioError(f'row {row.number} header near the step at {cycle}: '
                                    f'{row.decision} or {after}')

    def _enter(self, index, cycle):
        slot = self._slots[index]
        row = slot.row
        own = False
        if row is not None and not row.cut:
            if cycle >= row.done_hi + ROW_MARGIN:
                own = row.whole
            else:
                # The rest of the packet is dropped, but which frame words were written by then is open.
                provided = [word for side in SIDES for word in FRAME_WORDS[side] if word in row.words]
                if provided:
                    raise ScenarioError(f'row {row.number} enters the read pair at {cycle} while it may '
                                        f'still be written (header {row.start_lo}..{row.start_hi})')
                row.cut = True

        # Frames not yet written went back to their buffers in _recall_frames.
        halo = {}
        for side in SIDES:
            words = None
            for frame in slot.frames[side]:
                if not frame.dropped:
                    words = UNCERTAIN if frame.ambiguous else frame.halo
            halo[side] = words
        slot.frozen = (own, halo)

    def _ready(self, slot, control, number):
        if slot.frozen is None or slot.row is None or slot.row.number != number:
            return False
        own, halo = slot.frozen
        if not own:
            return False
        result = True
        for side in SIDES:
            if control & HALO_ENABLE[side]:
                if halo[side] is None:
                    return False
                if halo[side] is UNCERTAIN:
                    result = None
        return result

    def _rows_ready(self):
        if self._pair is None:
            return all(self._complete(self._slots[index], self._control) for index in (0, 1))
        pair = self._pair
        readiness = [self._ready(self._slots[pair % 4], self._control, pair),
                     self._ready(self._slots[(pair + 1) % 4], self._control, _upper(pair))]
        if None in readiness and False not in readiness:
            raise ScenarioError('ROWS_READY depends on a halo frame longer than three words')
        return all(readiness)

    def _slot_words(self, slot, control):
        words = [0] * 256
        for index, data in slot.row.words.items():
            words[index] = data
        halo = slot.frozen[1]
        if control & HALO_W_EN:
            words[0], words[1] = halo['w']
        if control & HALO_E_EN:
            words[254], words[255] = halo['e']
        return words

    # REGISTER SAMPLING

    def _sample(self, cycle, pass_index, either=False):
        """The registers of the pass as (control, base, step, blank). With `either`, one set for
        each side of every write that the strobe may meet, oldest first."""
        def used(registers):
            control, bases, step, blank = registers
            if not control & RUN:
                return 0, 0, 0, 0
            return control, bases[pass_index], step, blank

        self._recent_writes = [write for write in self._recent_writes
                               if write[1] + REGISTER_GUARD >= self._processed - FLAG_LAG]
        choices = [used(self._registers())]
        near = [write for write in self._recent_writes if write[0] <= cycle <= write[1] + REGISTER_GUARD]
        if near:
            choices = [used(near[0][2])]
        for lo, hi, before, after in near:
            if used(after) == choices[-1]:
                continue
            if not either:
                raise ScenarioError(f'strobe {cycle} within {REGISTER_GUARD} cycles of a register write '
                                    f'at {lo}..{hi}')
            choices.append(used(after))
        return choices

    def _check_doubt(self, cycle, event):
        if self._doubt is not None and cycle <= self._doubt:
            raise ScenarioError(f'{event} at {cycle} meets a pass that may or may not have started')

    # HALO FRAMES IN

    def _process_frame(self, frame):
        self._processed = max(self._processed, frame.last)
        self._check_doubt(frame.first, 'halo frame')
        side = frame.side
        bit = HALO_ENABLE[side]
        for lo, hi, before, after in self._recent_writes:
            if (before[0] ^ after[0]) & bit and _near(lo, hi, frame.first, frame.last, REGISTER_GUARD):
                raise ScenarioError(f'halo frame at {frame.first} against a write of its enable '
                                    f'at {lo}..{hi}')
        if not self._control & bit:
            return
        if len(frame.words) != 3:
            self._flag(HALO_ERROR, frame.first, frame.last)
            return
        frame.row = frame.words[0] & 0xFFFF
        frame.halo = (frame.words[1], frame.words[2])

        waiting = self._buffer[side]
        still_waits = (waiting is not None and not waiting.dropped
                       and (waiting.write_hi is None or waiting.write_hi >= frame.first))
        if still_waits:
            if waiting.write_lo is not None and waiting.write_lo < frame.last:
                raise ScenarioError(f'halo frame at {frame.first} may meet the one ending at '
                                    f'{waiting.last} in the buffer')
            if waiting.ambiguous:
                raise ScenarioError(f'halo frame at {frame.first} behind a frame longer than three words')
            waiting.dropped = True
            self._flag(HALO_ERROR, frame.first, frame.last)
        self._buffer[side] = frame

        if _late(frame.row, self._pair):
            frame.dropped = True
            self._flag(HALO_ERROR, frame.first, frame.last)
            return
        self._place(frame, frame.last)

    def _place(self, frame, cycle):
        """Schedule the write of a buffered frame if its slot lets it in after `cycle`."""
        index = frame.row % 4
        slot = self._slots[index]
        if index in self._pair_slots() or (slot.row is not None and slot.row.number != frame.row):
            return
        last = frame.last
        if (self._pass_start is not None and index in self._pass_slots
                and cycle <= self._pass_start + PASS_CYCLES - 1):
            event = self._pass_start + PASS_CYCLES
            lo, hi = max(last + 1, event), max(last, event) + HALO_EVENT
        elif cycle > last:
            lo, hi = cycle + 1, cycle + HALO_EVENT
        elif slot.row is not None:
            self._schedule(frame, slot.row)
            return
        else:
            lo, hi = last + 1, last + HALO_SLOW
        if slot.row is None:
            # Halo words kept for another row are replaced.
            for side in SIDES:
                for other in list(slot.frames[side]):
                    if other.dropped or other.row == frame.row:
                        continue
                    if other.write_hi >= lo:
                        raise ScenarioError(f'halo frames of rows {other.row} and {frame.row} meet in '
                                            f'free slot {index}')
                    slot.frames[side].remove(other)
        frame.write_lo, frame.write_hi = lo, hi
        slot.frames[frame.side].append(frame)

    def _recall_frames(self, cycle, slots):
        """At a step: a buffered frame not yet written is dropped as late, or waits again if its slot changed."""
        for side in SIDES:
            frame = self._buffer[side]
            if frame is None or frame.dropped or (frame.write_hi is not None and cycle > frame.write_hi):
                continue
            index = frame.row % 4
            late = _late(frame.row, self._pair)
            if not late and index not in slots:
                continue
            if frame.write_lo is not None:
                if frame.write_lo < cycle:
                    raise ScenarioError(f'halo frame ending at {frame.last} against the step at {cycle}')
                self._slots[index].frames[side].remove(frame)
                frame.write_lo = frame.write_hi = None
            if late:
                frame.dropped = True
                self._flag(HALO_ERROR, cycle, cycle)

    def _wake_frames(self, cycle):
        for side in SIDES:
            frame = self._buffer[side]
            if frame is not None and not frame.dropped and frame.write_lo is None:
                self._place(frame, cycle)

    def _take_slot(self, slot, row):
        """A row packet takes a free slot: halo words for its row stay, others are discarded."""
        for side in SIDES:
            kept = []
            for frame in slot.frames[side]:
                if frame.dropped:
                    continue
                if frame.row == row.number:
                    kept.append(frame)
                elif frame.write_hi < row.start_lo:
                    frame.dropped = True
                    self._flag(HALO_ERROR, row.start_lo, row.start_hi)
                elif frame.write_lo > row.start_hi:
                    frame.write_lo = frame.write_hi = None
                else:
                    raise ScenarioError(f'halo frame of row {frame.row} against the header of row {row.number}')
            slot.frames[side] = kept
        slot.row = row

    def _slot_tag(self, slot):
        for side in SIDES:
            for frame in slot.frames[side]:
                if not frame.dropped:
                    return frame.row
        return None

    def _complete(self, slot, control):
        row = slot.row
        if row is None or not row.whole or row.cut:
            return False
        return all(not control & HALO_ENABLE[side] or any(not frame.dropped for frame in slot.frames[side])
                   for side in SIDES)

    def _schedule(self, frame, row):
        last = frame.last
        index = row.number % 4
        if row.start_hi <= last:
            writing = row.start_lo + 1 <= last + 3 and row.done_hi >= last + 1
            other_side = 'e' if frame.side == 'w' else 'w'
            other = self._buffer[other_side]
            other_waits = (other is not None and not other.dropped and other.row % 4 == index
                           and (other.write_hi is None or other.write_hi >= last + 1))
            # A frame on the other side that is buffered by last + 3 waits as well.
            other_waits = other_waits or any(
                pending.side == other_side and len(pending.words) >= 3 and pending.last <= last + 3
                and (pending.words[0] & 0xFFFF) % 4 == index for pending in self._pending_frames)
            if writing or other_waits:
                frame.write_lo, frame.write_hi = last + 1, last + HALO_SLOW
            else:
                frame.write_lo = frame.write_hi = last + HALO_FAST
        else:
            frame.write_lo = max(last, row.start_lo) + 1
            frame.write_hi = max(last, row.start_hi) + HALO_SLOW
        self._slots[index].frames[frame.side].append(frame)

    # STATUS FLAGS

    def _flag(self, bit, lo, hi):
        for clear_lo, clear_hi in self._flag_clears[bit]:
            if _near(lo, hi, clear_lo, clear_hi, FLAG_LAG):
                raise ScenarioError(f'status bit {bit} set at {lo}..{hi} near its clear '
                                    f'at {clear_lo}..{clear_hi}')
        self._flag_events[bit].append((lo, hi))

    def _clear_flags(self, mask, lo, hi):
        for bit in range(6):
            if not mask >> bit & 1:
                continue
            for event_lo, event_hi in self._flag_events[bit]:
                if _near(lo, hi, event_lo, event_hi, FLAG_LAG):
                    raise ScenarioError(f'status bit {bit} cleared at {lo}..{hi} near its event '
                                        f'at {event_lo}..{event_hi}')
            self._flag_clears[bit].append((lo, hi))
