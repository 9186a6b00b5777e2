"""Command-level model of lopburi_bank.

Commands execute one at a time in acceptance order, which is how the bank must appear from its ports. The model
holds the three kinds of macro contents, applies injected faults where the hardware reads a macro, and keeps the
clk-domain registers so that the APB view can be checked as well.

Timing is left out, with two exceptions that change what a response holds when faults are injected. When the caller
gives each command its issue cycle, a command issued one or two cycles after a write to its set (tag row) or row (data)
takes the written value without read faults, as the pipeline's bypasses do, and a command in the slot three cycles
after a WRITE, FILL or INVAL raises an error. The map's update buffer is not modelled and every decision is written at
once, which is what the bank shows at both lane counts, since no update may be dropped.
"""

from dataclasses import dataclass, field

from . import erasure_map
from . import hsiao
from . import plru
from . import rs

READ = 0
WRITE = 1
FILL = 2
INVAL = 3

SETS = 64
WAYS = 8
ROWS = 256
POSITIONS = 20
CODEWORDS = 4
SECTOR_BYTES = 64

TAG_CLEAN = 0
TAG_CORRECTED = 1
TAG_UNCORRECTABLE = 2

MASK64 = (1 << 64) - 1

# IRQ_STATUS bits
IRQ_CORRECTED = 1 << 0
IRQ_UNCORRECTABLE = 1 << 1
IRQ_MARK_SET = 1 << 2
IRQ_MARKED_ROW_ERROR = 1 << 3
IRQ_TAG_CORRECTED = 1 << 4
IRQ_TAG_UNCORRECTABLE = 1 << 5
IRQ_MAP_ERROR = 1 << 6
IRQ_COUNT_DROPPED = 1 << 7

# APB offsets
ID = 0x000
CTRL = 0x004
IRQ_STATUS = 0x008
IRQ_MASK = 0x00C
CNT_CORRECTED = 0x010
CNT_UNCORRECTABLE = 0x014
CNT_MARKS = 0x018
CNT_DROPPED = 0x01C
CNT_TAG_CORRECTED = 0x020
CNT_TAG_UNCORRECTABLE = 0x024
FIRST_ERR_INFO = 0x030
FIRST_ERR_SYNDROME = 0x034
LAST_ERR_INFO = 0x038
LAST_ERR_SYNDROME = 0x03C
MAP_CMD = 0x040
MAP_DATA = 0x044

COUNTERS = {
    CNT_CORRECTED: "corrected",
    CNT_UNCORRECTABLE: "uncorrectable",
    CNT_MARKS: "marks",
    CNT_DROPPED: "dropped",
    CNT_TAG_CORRECTED: "tag_corrected",
    CNT_TAG_UNCORRECTABLE: "tag_uncorrectable",
}
COUNTER_MAX = (1 << 32) - 1

MAP_OP_READ = 0
MAP_OP_SET = 1
MAP_OP_CLEAR = 2


@dataclass
class Command:
    op: int
    id: int = 0
    set: int = 0
    tag: int = 0
    attr: int = 0
    fill: bytes = bytes(SECTOR_BYTES)

    def word(self):
        """cmd_data[39:0]."""
        return ((self.op & 7) | (self.id & 0x3F) << 3 | (self.set & 0x3F) << 9 | (self.tag & 0xFFFFFF) << 15
                | (self.attr & 1) << 39)

    @classmethod
    def from_word(cls, word, fill=0):
        """From cmd_data and cmd_fill given as integers."""
        return cls(word & 7, (word >> 3) & 0x3F, (word >> 9) & 0x3F, (word >> 15) & 0xFFFFFF, (word >> 39) & 1,
                   fill.to_bytes(SECTOR_BYTES, "little"))


@dataclass
class Response:
    id: int
    op: int
    hit: int = 0
    way: int = 0
    valid: int = 0
    dirty: int = 0
    data_valid: int = 0
    results: list = field(default_factory=lambda: [0] * CODEWORDS)
    tag_ecc: int = TAG_CLEAN
    victim_tag: int = 0
    data: bytes = bytes(SECTOR_BYTES)
    events: list = field(default_factory=list)     # IRQ_STATUS bits raised by this command

    def status(self):
        """rsp_status[49:0]."""
        word = (self.id & 0x3F) | (self.op & 7) << 6 | self.hit << 9 | (self.way & 7) << 10
        word |= self.valid << 13 | self.dirty << 14 | self.data_valid << 15
        for codeword, result in enumerate(self.results):
            word |= (result & 3) << (16 + 2 * codeword)
        word |= (self.tag_ecc & 3) << 24 | (self.victim_tag & 0xFFFFFF) << 26
        return word

    def data_word(self):
        """rsp_data[511:0]."""
        return int.from_bytes(self.data, "little")


@dataclass
class TagEntry:
    tag: int = 0
    valid: int = 0
    dirty: int = 0
    status: int = hsiao.CLEAN
    raw: int = 0

    @property
    def usable(self):
        return self.status != hsiao.UNCORRECTABLE

    def word(self):
        return hsiao.TAG_CODE.encode(self.tag | self.valid << 24 | self.dirty << 25)


def tag_entry_from_word(word):
    decoded = hsiao.TAG_CODE.decode(word)
    return TagEntry(decoded.data & 0xFFFFFF, (decoded.data >> 24) & 1, (decoded.data >> 25) & 1, decoded.status, word)


def data_row(set_index, way):
    return (set_index << 2) | (way >> 1)


@dataclass
class _Write:
    cycle: int
    value: object


class Bank:
    def __init__(self, lanes=4):
        if lanes not in (2, 4):
            raise ValueError("LANES is 2 or 4")
        self.lanes = lanes
        self.data = [[0] * ROWS for _ in range(POSITIONS)]
        self.tag = [0] * SETS
        self.map = [0] * ROWS
        self.clear_faults()
        self.irq_mask = 0
        self.reset()

    # resets

    def reset(self):
        """Core reset and the init sweep that follows. Data macros keep their contents."""
        self.tag = [self._encode_row([TagEntry() for _ in range(WAYS)]) for _ in range(SETS)]
        self.map = [erasure_map.CLEAR.word() for _ in range(ROWS)]
        self.plru = [0] * SETS
        self.threshold = 16
        self.irq_status = 0
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.first_info = 0
        self.first_syndrome = 0
        self.last_info = 0
        self.last_syndrome = 0
        self.map_data = 0
        self.last_cycle = None
        self.empty_slots = set()
        self.tag_writes = {}
        self.data_writes = {}

    def apb_reset(self):
        self.irq_mask = 0

    # faults

    def clear_faults(self):
        self.macro_mask = [0] * POSITIONS
        self.data_row_mask = {}
        self.tag_row_mask = {}
        self.map_row_mask = {}
        self.stuck = []

    def set_macro_mask(self, position, mask):
        """XOR mask on every read of data macro `position` (a failed macro)."""
        self.macro_mask[position] = mask & MASK64

    def set_data_row_mask(self, position, row, mask):
        self.data_row_mask[(position, row)] = mask & MASK64

    def set_tag_row_mask(self, set_index, mask):
        self.tag_row_mask[set_index] = mask

    def set_map_row_mask(self, row, mask):
        self.map_row_mask[row] = mask & 0xFFFFFFFF

    def add_stuck_bit(self, target, row, bit, value):
        """A cell that always reads `value`. target: data position 0..19, 'tag' or 'map'; row None for every row."""
        self.stuck.append((target, row, bit, value))

    def upset(self, target, row, mask):
        """Flip stored bits once; they stay until the row is written again."""
        if target == "tag":
            self.tag[row] ^= mask
        elif target == "map":
            self.map[row] ^= mask
        else:
            self.data[target][row] ^= mask

    def _apply_stuck(self, target, row, word):
        for stuck_target, stuck_row, bit, value in self.stuck:
            if stuck_target == target and stuck_row in (None, row):
                word = (word & ~(1 << bit)) | (value << bit)
        return word

    def _read_data(self, position, row):
        word = self.data[position][row] ^ self.macro_mask[position] ^ self.data_row_mask.get((position, row), 0)
        return self._apply_stuck(position, row, word)

    def _read_tag(self, set_index):
        return self._apply_stuck("tag", set_index, self.tag[set_index] ^ self.tag_row_mask.get(set_index, 0))

    def _read_map(self, row):
        return self._apply_stuck("map", row, self.map[row] ^ self.map_row_mask.get(row, 0))

    # tag rows

    @staticmethod
    def _encode_row(entries):
        row = 0
        for way, entry in enumerate(entries):
            row |= entry.word() << (32 * way)
        return row

    def _decode_row(self, row):
        return [tag_entry_from_word((row >> (32 * way)) & 0xFFFFFFFF) for way in range(WAYS)]

    def _new_row(self, entries, way, entry):
        """Row written back by a lookup: the changed entry, every other entry corrected, and an uncorrectable entry
        exactly as read so that it stays uncorrectable."""
        row = 0
        for index, old in enumerate(entries):
            if index == way:
                word = entry.word()
            elif old.usable:
                word = old.word()
            else:
                word = old.raw
            row |= word << (32 * index)
        return row

    # map

    def map_entry(self, row):
        entry, _ = erasure_map.read_word(self.map[row])
        return entry

    def set_map_entry(self, row, entry):
        self.map[row] = entry.word()

    def _map_lookup(self, row, events):
        entry, status = erasure_map.read_word(self._read_map(row))
        if status == hsiao.UNCORRECTABLE:
            events.add(IRQ_MAP_ERROR)
            self.map[row] = erasure_map.CLEAR.word()
        return entry

    # sector layout

    @staticmethod
    def _symbols_from_bytes(sector):
        """Four lists of 16 data symbols."""
        return [[sector[16 * k + j] for j in range(16)] for k in range(CODEWORDS)]

    def _read_codewords(self, way, words):
        half = way & 1
        codewords = []
        for k in range(CODEWORDS):
            codewords.append([(words[p] >> (32 * half + 8 * k)) & 0xFF for p in range(POSITIONS)])
        return codewords

    def _row_words(self, row, cycle):
        bypass = self._bypass(self.data_writes.get(row), cycle)
        if bypass is not None:
            return list(bypass)
        return [self._read_data(p, row) for p in range(POSITIONS)]

    def _write_sector(self, row, way, sector, words, cycle):
        half = way & 1
        codewords = [rs.encode(symbols) for symbols in self._symbols_from_bytes(sector)]
        new_words = []
        for p in range(POSITIONS):
            half_word = 0
            for k in range(CODEWORDS):
                half_word |= codewords[k][p] << (8 * k)
            keep = words[p] & (0xFFFFFFFF << (32 * (1 - half)))
            new_words.append(keep | half_word << (32 * half))
        for p in range(POSITIONS):
            self.data[p][row] = new_words[p]
        if cycle is not None:
            self.data_writes[row] = _Write(cycle, new_words)

    @staticmethod
    def _bypass(write, cycle):
        if write is None or cycle is None:
            return None
        if 1 <= cycle - write.cycle <= 2:
            return write.value
        return None

    # checked read

    def _checked_read(self, row, way, words, events, response):
        entry = self._map_lookup(row, events)
        mark = entry.mark
        results = []
        positions = []
        decoded_all = []
        sector = bytearray(SECTOR_BYTES)
        for k, received in enumerate(self._read_codewords(way, words)):
            decoded = rs.decode(received, mark)
            decoded_all.append(decoded)
            results.append(decoded.result)
            positions.append(decoded.log_hint)
            symbols = decoded.data if decoded.result != rs.UNCORRECTABLE else received[rs.CHECK_SYMBOLS:]
            for j in range(16):
                sector[16 * k + j] = symbols[j]
        response.results = results
        response.data = bytes(sector)
        response.data_valid = 1

        decision = erasure_map.decide(entry, results, positions, self.threshold)
        if decision.changed:
            self.map[row] = decision.entry.word()
        if decision.mark_set:
            events.add(IRQ_MARK_SET)
            self._count("marks")
        if decision.marked_row_error:
            events.add(IRQ_MARKED_ROW_ERROR)

        uncorrectable = any(r == rs.UNCORRECTABLE for r in results)
        corrected = any(r in (rs.CORRECTED, rs.ERASURE_CORRECTED) for r in results)
        if uncorrectable:
            events.add(IRQ_UNCORRECTABLE)
            self._count("uncorrectable")
        elif corrected:
            events.add(IRQ_CORRECTED)
            self._count("corrected")
        if uncorrectable or corrected:
            k = next(index for index, r in enumerate(results) if r != rs.CLEAN)
            decoded = decoded_all[k]
            info = (row | way << 8 | decoded.log_position << 11 | k << 16
                    | int(decoded.result == rs.UNCORRECTABLE) << 18 | 1 << 31)
            syndrome = 0
            for i, value in enumerate(decoded.syndromes):
                syndrome |= value << (8 * i)
            if not self.first_info >> 31:
                self.first_info = info
                self.first_syndrome = syndrome
            self.last_info = info
            self.last_syndrome = syndrome

    def _count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    # commands

    def execute(self, command, cycle=None):
        """Run one command and return its Response. cycle: optional issue cycle for the bypass windows."""
        if cycle is not None:
            self._check_slot(command, cycle)
        response = Response(command.id, command.op)
        events = set()
        if command.op > INVAL:
            return response

        entries = self._decode_row(self._tag_row(command.set, cycle))
        if any(not e.usable for e in entries):
            response.tag_ecc = TAG_UNCORRECTABLE
            events.add(IRQ_TAG_UNCORRECTABLE)
            self._count("tag_uncorrectable")
        if any(e.status == hsiao.CORRECTED for e in entries):
            if response.tag_ecc == TAG_CLEAN:
                response.tag_ecc = TAG_CORRECTED
            events.add(IRQ_TAG_CORRECTED)
            self._count("tag_corrected")

        hits = [way for way, e in enumerate(entries) if e.usable and e.valid and e.tag == command.tag]
        hit_way = hits[0] if hits else None

        if command.op == READ:
            self._do_read(command, entries, hit_way, response, events, cycle)
        elif command.op == WRITE:
            self._do_write(command, entries, hit_way, response, cycle)
        elif command.op == FILL:
            self._do_fill(command, entries, hit_way, response, events, cycle)
        else:
            self._do_inval(command, entries, hit_way, response, events, cycle)

        for event in events:
            self.irq_status |= event
        response.events = sorted(events)
        return response

    def _tag_row(self, set_index, cycle):
        row = self._bypass(self.tag_writes.get(set_index), cycle)
        if row is not None:
            return row
        return self._read_tag(set_index)

    def _write_tag_row(self, set_index, row, cycle):
        self.tag[set_index] = row
        if cycle is not None:
            self.tag_writes[set_index] = _Write(cycle, row)

    def _check_slot(self, command, cycle):
        if self.last_cycle is not None and cycle <= self.last_cycle:
            raise ValueError("issue cycles must increase")
        if cycle in self.empty_slots:
            raise ValueError("the slot three cycles after a WRITE, FILL or INVAL stays empty")
        self.last_cycle = cycle
        self.empty_slots = {slot for slot in self.empty_slots if slot > cycle}
        if command.op in (WRITE, FILL, INVAL):
            self.empty_slots.add(cycle + 3)

    def _do_read(self, command, entries, way, response, events, cycle):
        if way is None:
            return
        entry = entries[way]
        response.hit = 1
        response.way = way
        response.valid = 1
        response.dirty = entry.dirty
        row = data_row(command.set, way)
        self._checked_read(row, way, self._row_words(row, cycle), events, response)
        if not command.attr:
            self.plru[command.set] = plru.touch(self.plru[command.set], way)

    def _do_write(self, command, entries, way, response, cycle):
        if way is None:
            return
        response.hit = 1
        response.way = way
        response.valid = 1
        response.dirty = 1
        row = data_row(command.set, way)
        words = self._row_words(row, cycle)
        new_entry = TagEntry(entries[way].tag, 1, 1)
        self._write_tag_row(command.set, self._new_row(entries, way, new_entry), cycle)
        self._write_sector(row, way, command.fill, words, cycle)
        self.plru[command.set] = plru.touch(self.plru[command.set], way)

    def _do_fill(self, command, entries, hit_way, response, events, cycle):
        if hit_way is not None:
            way = hit_way
            response.hit = 1
        else:
            invalid = [w for w, e in enumerate(entries) if not e.usable or not e.valid]
            way = invalid[0] if invalid else plru.victim(self.plru[command.set])
        old = entries[way]
        old_valid = old.valid if old.usable else 0
        old_dirty = old.dirty if old.usable else 0
        response.way = way
        response.valid = old_valid
        response.dirty = old_dirty
        response.victim_tag = old.tag if old.usable else 0
        row = data_row(command.set, way)
        words = self._row_words(row, cycle)
        if old_valid and old_dirty:
            self._checked_read(row, way, words, events, response)
        new_entry = TagEntry(command.tag, 1, command.attr)
        self._write_tag_row(command.set, self._new_row(entries, way, new_entry), cycle)
        self._write_sector(row, way, command.fill, words, cycle)
        self.plru[command.set] = plru.touch(self.plru[command.set], way)

    def _do_inval(self, command, entries, way, response, events, cycle):
        if way is None:
            return
        entry = entries[way]
        response.hit = 1
        response.way = way
        response.valid = 1
        response.dirty = entry.dirty
        if entry.dirty:
            row = data_row(command.set, way)
            self._checked_read(row, way, self._row_words(row, cycle), events, response)
        self._write_tag_row(command.set, self._new_row(entries, way, TagEntry(entry.tag, 0, 0)), cycle)

    # firmware map commands

    def map_command(self, op, row, position=0):
        """MAP_CMD. Returns False when the command is refused (PSLVERR)."""
        if op == MAP_OP_SET and position > 19:
            return False
        if op not in (MAP_OP_READ, MAP_OP_SET, MAP_OP_CLEAR):
            return False
        events = set()
        if op == MAP_OP_CLEAR:
            entry = erasure_map.CLEAR
            self.map[row] = entry.word()
        else:
            entry = self._map_lookup(row, events)
            if op == MAP_OP_SET:
                entry = erasure_map.firmware_set(entry, position)
                self.map[row] = entry.word()
        self.map_data = entry.pack()
        for event in events:
            self.irq_status |= event
        return True

    # APB

    def irq(self):
        return int(bool(self.irq_status & self.irq_mask))

    def apb_read(self, address, core_ready=True):
        """Returns (prdata, pslverr)."""
        if address == ID:
            return (0x4C42 << 16) | (0x01 << 8) | self.lanes, False
        if address == IRQ_MASK:
            return self.irq_mask, False
        if address not in (CTRL, IRQ_STATUS, FIRST_ERR_INFO, FIRST_ERR_SYNDROME, LAST_ERR_INFO, LAST_ERR_SYNDROME,
                           MAP_CMD, MAP_DATA) and address not in COUNTERS:
            return 0, True
        if not core_ready:
            return 0, True
        if address == CTRL:
            return self.threshold, False
        if address == IRQ_STATUS:
            return self.irq_status, False
        if address in COUNTERS:
            return self.counters[COUNTERS[address]], False
        values = {FIRST_ERR_INFO: self.first_info, FIRST_ERR_SYNDROME: self.first_syndrome,
                  LAST_ERR_INFO: self.last_info, LAST_ERR_SYNDROME: self.last_syndrome,
                  MAP_CMD: 0, MAP_DATA: self.map_data}
        return values[address], False

    def apb_write(self, address, value, strobe=0xF, core_ready=True):
        """Returns pslverr."""
        if strobe != 0xF:
            return True
        if address == IRQ_MASK:
            self.irq_mask = value & 0xFF
            return False
        if address not in (CTRL, IRQ_STATUS, FIRST_ERR_INFO, LAST_ERR_INFO, MAP_CMD) and address not in COUNTERS:
            return True
        if not core_ready:
            return True
        if address == CTRL:
            self.threshold = value & 0xFF
        elif address == IRQ_STATUS:
            self.irq_status &= ~value & 0xFF
        elif address in COUNTERS:
            self.counters[COUNTERS[address]] = 0
        elif address == FIRST_ERR_INFO:
            self.first_info &= 0x7FFFFFFF
        elif address == LAST_ERR_INFO:
            self.last_info &= 0x7FFFFFFF
        else:
            return not self.map_command((value >> 16) & 3, value & 0xFF, (value >> 8) & 0x1F)
        return False
