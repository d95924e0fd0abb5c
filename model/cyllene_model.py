import math


class GaloisField:
    def __init__(self, bits, polynomial):
        self.bits = bits
        self.size = 1 << bits
        self.order = self.size - 1
        self.polynomial = polynomial
        self.exp = [0] * (2 * self.order)
        self.log = [0] * self.size
        value = 1
        for power in range(self.order):
            self.exp[power] = value
            self.log[value] = power
            value <<= 1
            if value & self.size:
                value ^= polynomial
        if len(set(self.exp[:self.order])) != self.order:
            raise ValueError(f"polynomial {polynomial:#x} is not primitive")
        for power in range(self.order, 2 * self.order):
            self.exp[power] = self.exp[power - self.order]

    def mul(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def inv(self, a):
        if a == 0:
            raise ZeroDivisionError("inverse of zero")
        return self.exp[(self.order - self.log[a]) % self.order]

    def div(self, a, b):
        return self.mul(a, self.inv(b))

    def alpha(self, power):
        return self.exp[power % self.order]

    def pow(self, a, n):
        if a == 0:
            return 0 if n else 1
        return self.exp[(self.log[a] * n) % self.order]

    def evaluate(self, coefficients, x):
        # coefficients highest power first
        result = 0
        for c in coefficients:
            result = self.mul(result, x) ^ c
        return result


GF256 = GaloisField(8, 0x11D)
GF1024 = GaloisField(10, 0x409)


class DecodeResult:
    def __init__(self, data, changed, uncorrectable, syndromes, locator_length, locator_degree, roots):
        self.data = data
        self.changed = changed
        self.uncorrectable = uncorrectable
        self.syndromes = syndromes
        self.locator_length = locator_length
        self.locator_degree = locator_degree
        self.roots = roots

    @property
    def corrected(self):
        return not self.uncorrectable and self.changed > 0


class ReedSolomon:
    def __init__(self, field, n, k):
        self.field = field
        self.n = n
        self.k = k
        self.parity_symbols = n - k
        self.t = self.parity_symbols // 2
        generator = [1]
        for i in range(self.parity_symbols):
            root = field.alpha(i)
            generator = [a ^ field.mul(b, root) for a, b in zip(generator + [0], [0] + generator)]
        self.generator = generator
        self.generator_log = [field.log[g] for g in generator]

    def parity(self, message):
        if len(message) != self.k:
            raise ValueError(f"message of {len(message)} symbols, {self.k} expected")
        exp, log = self.field.exp, self.field.log
        taps = self.generator_log[1:]
        register = [0] * self.parity_symbols
        for symbol in message:
            feedback = symbol ^ register[0]
            register = register[1:] + [0]
            if feedback:
                lf = log[feedback]
                register = [r ^ exp[lf + t] for r, t in zip(register, taps)]
        return register

    def encode(self, message):
        return list(message) + self.parity(message)

    def syndromes(self, codeword):
        exp, log = self.field.exp, self.field.log
        result = []
        for j in range(self.parity_symbols):
            s = 0
            for symbol in codeword:
                s = (exp[log[s] + j] if s else 0) ^ symbol
            result.append(s)
        return result

    def decode(self, codeword):
        field = self.field
        codeword = list(codeword)
        syndromes = self.syndromes(codeword)
        if not any(syndromes):
            return DecodeResult(codeword, 0, False, syndromes, 0, 0, 0)

        # berlekamp-massey, locator lowest power first
        locator = [1]
        previous = [1]
        length = 0
        shift = 1
        previous_discrepancy = 1
        for r in range(self.parity_symbols):
            discrepancy = syndromes[r]
            for i in range(1, length + 1):
                if i < len(locator):
                    discrepancy ^= field.mul(locator[i], syndromes[r - i])
            if discrepancy == 0:
                shift += 1
                continue
            scale = field.div(discrepancy, previous_discrepancy)
            update = [0] * shift + [field.mul(scale, p) for p in previous]
            size = max(len(locator), len(update))
            candidate = [(locator[i] if i < len(locator) else 0) ^ (update[i] if i < len(update) else 0)
                         for i in range(size)]
            if 2 * length <= r:
                previous = locator
                length = r + 1 - length
                previous_discrepancy = discrepancy
                shift = 1
            else:
                shift += 1
            locator = candidate
        while len(locator) > 1 and locator[-1] == 0:
            locator.pop()
        degree = len(locator) - 1

        # chien search over every position, list index i is the coefficient of x^(n-1-i)
        positions = []
        for power in range(self.n):
            x_inverse = field.alpha(-power)
            value = 0
            for coefficient in reversed(locator):
                value = field.mul(value, x_inverse) ^ coefficient
            if value == 0:
                positions.append(power)
        if length > self.t or len(positions) != length:
            return DecodeResult(codeword, 0, True, syndromes, length, degree, len(positions))

        # forney with the first root at alpha^0
        evaluator = [0] * self.parity_symbols
        for i, s in enumerate(syndromes):
            for j, l in enumerate(locator):
                if i + j < self.parity_symbols:
                    evaluator[i + j] ^= field.mul(s, l)
        derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
        changed = 0
        for power in positions:
            x = field.alpha(power)
            x_inverse = field.alpha(-power)
            numerator = field.evaluate(list(reversed(evaluator)), x_inverse)
            denominator = field.evaluate(list(reversed(derivative)), x_inverse)
            if denominator == 0:
                return DecodeResult(list(codeword), 0, True, syndromes, length, degree, len(positions))
            value = field.mul(x, field.div(numerator, denominator))
            if value:
                codeword[self.n - 1 - power] ^= value
                changed += 1
        return DecodeResult(codeword, changed, False, syndromes, length, degree, len(positions))


RS_FRL = ReedSolomon(GF256, 255, 251)
RS_DP = ReedSolomon(GF1024, 198, 194)


# frl lane blocks

MESSAGE_BYTES = 251
BLOCK_CHARACTERS = 128
CHARACTER_BITS = 18
BLOCK_BITS = BLOCK_CHARACTERS * CHARACTER_BITS
LANE_WORD_BITS = 36
LANES = 4
HEADER_CONTROL = 1
HEADER_DATA = 2
MARKER_START = 0x3C
MARKER_CONTINUE = 0x1C
ALIGN_LOCK_COUNT = 64
MAX_SKEW_BITS = 8 * LANE_WORD_BITS

STATUS_PACKET_START = 0x01
STATUS_GAP = 0x02
STATUS_BAD_MARKER = 0x04


def frl_lane_block(marker, message):
    if len(message) != MESSAGE_BYTES:
        raise ValueError("a lane block message is 251 bytes")
    return bytes([marker]) + bytes(RS_FRL.encode(list(message)))


def frl_characters(block):
    characters = []
    for c in range(BLOCK_CHARACTERS):
        header = HEADER_CONTROL if c == 0 else HEADER_DATA
        payload = block[2 * c] | block[2 * c + 1] << 8
        characters.append(header | payload << 2)
    return characters


def frl_block_bits(block):
    value = 0
    for c, character in enumerate(frl_characters(block)):
        value |= character << (CHARACTER_BITS * c)
    return value


def frl_input_words(rows, delays, gaps=(), junk=0):
    """rows[i][n] is the block of lane n at block index i; row 0 only leads in and the last row only trails.

    Lane n carries block i from line bit 2304 (i - 1) + delays[n].  The words end with the line that completes
    the next-to-last row on the latest lane.  A line index in gaps becomes a valid-low line holding junk."""
    if max(delays) - min(delays) > MAX_SKEW_BITS:
        raise ValueError("lanes skewed by more than 8 words")
    if min(delays) < 0 or max(delays) >= BLOCK_BITS:
        raise ValueError("lane delay out of range")
    lane_bits = [[frl_block_bits(row[n]) for row in rows] for n in range(LANES)]
    last_bit = BLOCK_BITS * (len(rows) - 2) + max(delays) - 1
    valid_words = last_bit // LANE_WORD_BITS + 1
    mask = (1 << LANE_WORD_BITS) - 1
    lines = []
    gaps = set(gaps)
    for v in range(valid_words):
        while len(lines) in gaps:
            lines.append(junk & ((1 << 144) - 1))
        data = 0
        for n in range(LANES):
            position = LANE_WORD_BITS * v + BLOCK_BITS - delays[n]
            index, offset = divmod(position, BLOCK_BITS)
            pair = lane_bits[n][index]
            if index + 1 < len(rows):
                pair |= lane_bits[n][index + 1] << BLOCK_BITS
            data |= ((pair >> offset) & mask) << (LANE_WORD_BITS * n)
        lines.append(1 << 144 | data)
    return lines


def frl_first_line_of_row(row, delays, gaps=()):
    bit = BLOCK_BITS * (row - 1) + max(delays)
    valid_word = bit // LANE_WORD_BITS
    line = 0
    seen = -1
    gaps = set(gaps)
    while True:
        if line not in gaps:
            seen += 1
            if seen == valid_word:
                return line
        line += 1


def _lane_bit_strings(lines):
    lanes = [[] for _ in range(LANES)]
    for line in lines:
        if not line >> 144 & 1:
            continue
        for n in range(LANES):
            word = line >> (LANE_WORD_BITS * n) & ((1 << LANE_WORD_BITS) - 1)
            lanes[n].append(format(word, "036b")[::-1])
    return ["".join(words) for words in lanes]


def _header(bits, position):
    return (bits[position] == "1") | (bits[position + 1] == "1") << 1


def frl_align_lane(bits):
    """character lock and block alignment of one lane; returns the bit of the first aligned block start."""
    position = 0
    count = 0
    while count < ALIGN_LOCK_COUNT:
        if position + CHARACTER_BITS > len(bits):
            raise ValueError("lane never locked")
        if _header(bits, position) in (HEADER_CONTROL, HEADER_DATA):
            count += 1
            position += CHARACTER_BITS
        else:
            count = 0
            position += CHARACTER_BITS + 1
    while True:
        if position + CHARACTER_BITS > len(bits):
            raise ValueError("lane locked but never found a control character")
        header = _header(bits, position)
        if header == HEADER_CONTROL:
            return position
        if header != HEADER_DATA:
            raise ValueError("lane lost lock before block alignment")
        position += CHARACTER_BITS


def _read_block(bits, start):
    block = bytearray()
    for c in range(BLOCK_CHARACTERS):
        p = start + CHARACTER_BITS * c
        character = int(bits[p:p + CHARACTER_BITS][::-1], 2)
        expected = HEADER_CONTROL if c == 0 else HEADER_DATA
        if character & 3 != expected:
            raise ValueError(f"character {c} of the block at bit {start} has header {character & 3}")
        block += (character >> 2).to_bytes(2, "little")
    return bytes(block)


def frl_receive(lines):
    """alignment, deskew and block capture of frl input lines; returns the rows of blocks that are written
    and the lane alignment positions."""
    lanes = _lane_bit_strings(lines)
    aligned = [frl_align_lane(bits) for bits in lanes]
    reference = max(aligned)
    starts = []
    for n in range(LANES):
        steps = round((reference - aligned[n]) / BLOCK_BITS)
        start = aligned[n] + BLOCK_BITS * steps
        if abs(start - reference) > MAX_SKEW_BITS + LANE_WORD_BITS:
            raise ValueError("lane skew beyond the deskew range")
        starts.append(start)
    rows = []
    while all(s + BLOCK_BITS <= len(lanes[n]) for n, s in enumerate(starts)):
        rows.append([_read_block(lanes[n], starts[n]) for n in range(LANES)])
        starts = [s + BLOCK_BITS for s in starts]
    return rows, aligned


def frl_status(marker, gap):
    status = 0
    if marker == MARKER_START:
        status |= STATUS_PACKET_START
    elif marker != MARKER_CONTINUE:
        status |= STATUS_BAD_MARKER
    if gap:
        status |= STATUS_GAP
    return status


# transport packets

TYPE_NULL = 0x00
TYPE_OTHER = 0x41
TYPE_CHUNK = 0xC1
INDEX_BYTES = LANES * MESSAGE_BYTES
MAX_MARKER_INTERVAL = 16


def packet_header(kind, length):
    b1, b2 = length >> 8 & 0xFF, length & 0xFF
    return bytes([kind, b1, b2, kind ^ b1 ^ b2])


def header_valid(header):
    kind, b1, b2, check = header
    if check != kind ^ b1 ^ b2:
        return False
    length = b1 << 8 | b2
    if kind in (TYPE_NULL, TYPE_OTHER):
        return length % 4 == 0 and length <= 4092
    if kind == TYPE_CHUNK:
        return length % 16 == 0 and 16 <= length <= 4080
    return False


class Packetizer:
    """builds the transport stream in block indices of 1004 bytes.  A packet that would start after interval
    indices without a marker is moved to the next index boundary behind zero padding."""

    def __init__(self, interval=8):
        self.stream = bytearray()
        self.starts = {0}
        self.last_marker = 0
        self.interval = interval

    def _put_header_at_boundary(self):
        if len(self.stream) % INDEX_BYTES == 0:
            index = len(self.stream) // INDEX_BYTES
            self.starts.add(index)
            self.last_marker = index

    def pad(self, dwords):
        for _ in range(dwords):
            self._put_header_at_boundary()
            self.stream += bytes(4)

    def pad_to_boundary(self):
        while len(self.stream) % INDEX_BYTES:
            self.pad(1)

    def add(self, kind, payload):
        if not header_valid(packet_header(kind, len(payload))):
            raise ValueError(f"packet type {kind:#x} cannot carry {len(payload)} bytes")
        next_boundary = -(-len(self.stream) // INDEX_BYTES)
        if len(self.stream) % INDEX_BYTES and next_boundary >= self.last_marker + self.interval:
            self.pad_to_boundary()
        self._put_header_at_boundary()
        self.stream += packet_header(kind, len(payload)) + bytes(payload)

    def indices(self):
        return len(self.stream) // INDEX_BYTES

    def finish(self):
        self.pad_to_boundary()
        rows = []
        for index in range(self.indices()):
            marker = MARKER_START if index in self.starts else MARKER_CONTINUE
            base = INDEX_BYTES * index
            messages = [bytes(self.stream[base + MESSAGE_BYTES * n: base + MESSAGE_BYTES * (n + 1)])
                        for n in range(LANES)]
            rows.append((marker, messages))
        markers = [i for i, (marker, _) in enumerate(rows) if marker == MARKER_START]
        if any(b - a > MAX_MARKER_INTERVAL for a, b in zip(markers, markers[1:] + [len(rows)])):
            raise ValueError("packet start markers more than 16 indices apart")
        return rows


def transport_blocks(rows):
    return [[frl_lane_block(marker, message) for message in messages] for marker, messages in rows]


# chunk extractor

class ChunkExtractor:
    """extractor state is updated block by block in stream order, lane 0 to 3 of each block index.

    A lane-0 block with PACKET_START that is not uncorrectable resynchronizes even when it carries GAP, and
    the GAP that frl_rx repeats on the later lanes of that block index is then ignored."""

    def __init__(self):
        self.words = []
        self.discarded = 0
        self.chunks = []
        self.events = []
        self.gap_on_lane_zero = False
        self.reset()

    def reset(self):
        self.synchronized = False
        self.header = bytearray()
        self.remaining = 0
        self.kind = None
        self.word = bytearray()

    def _lose(self, reason):
        if self.synchronized and self.kind == TYPE_CHUNK and self.remaining:
            # bytes of an unfinished word are never written and are counted as discarded, so that F stays exact
            self.discarded += len(self.word)
            self.chunks[-1]["complete"] = False
        if self.synchronized:
            self.events.append(("lost", reason))
        self.reset()

    def flush(self):
        self._lose("flush")

    def block(self, lane, status, data, uncorrectable=False):
        self.discarded += 5
        gap = bool(status & STATUS_GAP)
        if lane == 0:
            repeated_gap = False
        else:
            repeated_gap = gap and self.gap_on_lane_zero
        if uncorrectable:
            self._lose("uncorrectable")
        elif status & STATUS_BAD_MARKER:
            self._lose("bad marker")
        elif gap and not repeated_gap:
            self._lose("gap")
        if lane == 0:
            self.gap_on_lane_zero = gap
        candidate = lane == 0 and status & STATUS_PACKET_START and not uncorrectable
        if not self.synchronized and candidate:
            self.synchronized = True
            self.events.append(("synchronized", len(self.words)))
        if uncorrectable:
            self.discarded += MESSAGE_BYTES
            return
        for byte in data[1:1 + MESSAGE_BYTES]:
            if not self.synchronized:
                self.discarded += 1
            elif self.remaining == 0:
                self.discarded += 1
                self.header.append(byte)
                if len(self.header) == 4:
                    self._start_packet()
            elif self.kind == TYPE_CHUNK:
                self.word.append(byte)
                self.remaining -= 1
                if len(self.word) == 8:
                    self.words.append(int.from_bytes(self.word, "little"))
                    self.chunks[-1]["words"] += 1
                    self.word.clear()
                if self.remaining == 0:
                    self.chunks[-1]["complete"] = True
            else:
                self.discarded += 1
                self.remaining -= 1

    def _start_packet(self):
        header = bytes(self.header)
        self.header.clear()
        if not header_valid(header):
            self._lose("header")
            return
        self.kind = header[0]
        self.remaining = header[1] << 8 | header[2]
        if self.kind == TYPE_CHUNK:
            self.chunks.append({"first_word": len(self.words), "words": 0, "bytes": self.remaining,
                                "complete": False})

    def pending(self):
        return len(self.word)


class CoreResult:
    def __init__(self, extractor, corrected, uncorrectable, decoded):
        self.extractor = extractor
        self.words = extractor.words
        self.corrected = corrected
        self.uncorrectable = uncorrectable
        self.decoded = decoded


def core_receive(rows, gap_first=True, extractor=None):
    """decoder and extractor over written block rows (byte 0 of each block is the received marker)."""
    extractor = extractor or ChunkExtractor()
    corrected = 0
    uncorrectable = 0
    decoded = []
    for index, row in enumerate(rows):
        out = []
        for lane, block in enumerate(row):
            status = frl_status(block[0], gap_first and index == 0)
            result = RS_FRL.decode(block[1:])
            corrected += result.corrected
            uncorrectable += result.uncorrectable
            data = bytes([status]) + bytes(result.data)
            extractor.block(lane, status, data, result.uncorrectable)
            out.append((data, result))
        decoded.append(out)
    return CoreResult(extractor, corrected, uncorrectable, decoded)


# chunk fifo

FIFO_WORDS = 1024
FIFO_BANKS = 4


def chunk_fifo_words(data):
    if len(data) % 8:
        raise ValueError("chunk data fills whole words")
    return [int.from_bytes(data[i:i + 8], "little") for i in range(0, len(data), 8)]


def words_to_bytes(words):
    return b"".join(w.to_bytes(8, "little") for w in words)


def chunk_fifo_location(address):
    address %= FIFO_WORDS
    return address % FIFO_BANKS, address // FIFO_BANKS


# fill control

def fill_stuffing(fullness, target, count, held=False):
    if held:
        return count
    if fullness >= target:
        return 0
    return min(count, math.ceil((target - fullness) / 16))


class FillControl:
    def __init__(self):
        self.flush()

    def flush(self):
        self.arrivals = 0
        self.discarded = 0
        self.departures = 0
        self.non_chunk = 0

    def add_arrivals(self, entries):
        self.arrivals = (self.arrivals + entries) % 2048

    def add_discarded(self, count):
        self.discarded = (self.discarded + count) % 65536

    def add_departures(self, entries):
        self.departures = (self.departures + entries) % 2048

    def add_non_chunk(self, count):
        self.non_chunk = (self.non_chunk + count) % 65536

    def fullness(self):
        return (32 * self.arrivals - self.discarded - 32 * self.departures + self.non_chunk) % 65536

    def stuffing(self, target, count, held=False):
        return fill_stuffing(self.fullness(), target, count, held)


# mtp packer

MTP_SLOTS = 64
MTP_ENTRIES = 32
MTP_HEADER = 0x4D
STUFFING_BYTE = 0xF0


def allocated_slots(first, count):
    return [slot for slot in range(first, first + count) if 1 <= slot < MTP_SLOTS]


class Mtp:
    def __init__(self, lanes, chunk_slots, stuffing_slots, words, tagged, non_chunk, underflow, sequence):
        self.lanes = lanes
        self.chunk_slots = chunk_slots
        self.stuffing_slots = stuffing_slots
        self.words = words
        self.tagged = tagged
        self.non_chunk = non_chunk
        self.underflow = underflow
        self.sequence = sequence


def mtp_build(fifo_words, stuffing, first, count, sequence):
    """one MTP from the words in the fifo at its start; fifo_words may be longer than what is taken."""
    slots = allocated_slots(first, count)
    count = len(slots)
    stuffing = min(stuffing, count)
    chunk_slots = min(count - stuffing, len(fifo_words) // 2)
    stuffing_slots = count - chunk_slots
    words = list(fifo_words[:2 * chunk_slots])
    lane_slots = [[0] * MTP_SLOTS for _ in range(LANES)]
    header = bytes([MTP_HEADER, sequence & 0xFF, chunk_slots, stuffing_slots])
    for n in range(LANES):
        lane_slots[n][0] = int.from_bytes(header, "little")
    kinds = ["fill"] * MTP_SLOTS
    kinds[0] = "header"
    for i, slot in enumerate(slots):
        if i < chunk_slots:
            w0, w1 = words[2 * i], words[2 * i + 1]
            lane_slots[0][slot] = w0 & 0xFFFFFFFF
            lane_slots[1][slot] = w0 >> 32
            lane_slots[2][slot] = w1 & 0xFFFFFFFF
            lane_slots[3][slot] = w1 >> 32
            kinds[slot] = "chunk"
        else:
            for n in range(LANES):
                lane_slots[n][slot] = 0xF0F0F0F0
            kinds[slot] = "stuffing"
    lanes = [[lane_slots[n][2 * e] | lane_slots[n][2 * e + 1] << 32 for e in range(MTP_ENTRIES)]
             for n in range(LANES)]
    tagged = [kinds[2 * e] == "chunk" or kinds[2 * e + 1] == "chunk" for e in range(MTP_ENTRIES)]
    non_chunk = sum(16 * sum(kinds[2 * e + k] != "chunk" for k in range(2))
                    for e in range(MTP_ENTRIES) if tagged[e])
    return Mtp(lanes, chunk_slots, stuffing_slots, words, tagged, non_chunk,
               chunk_slots < count - stuffing, sequence & 0xFF)


def mtp_parse(lane_entries, first):
    """MTPs and the chunk word stream from the entry streams of the four lanes (starting at an MTP)."""
    mtps = []
    words = []
    errors = []
    total = min(len(e) for e in lane_entries) // MTP_ENTRIES
    for m in range(total):
        base = MTP_ENTRIES * m
        slots = [[(lane_entries[n][base + s // 2] >> (32 * (s % 2))) & 0xFFFFFFFF for s in range(MTP_SLOTS)]
                 for n in range(LANES)]
        headers = {slots[n][0] for n in range(LANES)}
        if len(headers) != 1:
            errors.append(f"mtp {m}: lanes disagree on the header")
        header = slots[0][0].to_bytes(4, "little")
        if header[0] != MTP_HEADER:
            errors.append(f"mtp {m}: header byte {header[0]:#04x}")
        sequence, chunk_slots, stuffing_slots = header[1], header[2], header[3]
        allocated = allocated_slots(first, chunk_slots + stuffing_slots)
        if len(allocated) != chunk_slots + stuffing_slots:
            errors.append(f"mtp {m}: {chunk_slots} + {stuffing_slots} slots do not fit from slot {first}")
        for slot in range(1, MTP_SLOTS):
            if slot in allocated[:chunk_slots]:
                continue
            expected = 0xF0F0F0F0 if slot in allocated else 0
            if any(slots[n][slot] != expected for n in range(LANES)):
                errors.append(f"mtp {m}: slot {slot} is not {'stuffing' if expected else 'fill'}")
        for slot in allocated[:chunk_slots]:
            words.append(slots[0][slot] | slots[1][slot] << 32)
            words.append(slots[2][slot] | slots[3][slot] << 32)
        mtps.append({"sequence": sequence, "chunk_slots": chunk_slots, "stuffing_slots": stuffing_slots})
    return mtps, words, errors


# dp transmit

PAIR_BITS = 3960
PAIR_BYTES = PAIR_BITS // 8
PAIR_PAYLOAD_BITS = 3760
PAIR_PAYLOAD_BYTES = PAIR_PAYLOAD_BITS // 8
PAIR_CYCLES = 99
DP_WORD_BITS = 40
DP_BLOCK_BITS = 132
DP_BLOCKS = 30
DP_PARITY_START = 3880
DATA_PAIR_ENTRIES = 59
SYNC_DATA_FIRST = 0x3
SYNC_DATA = 0x5
SYNC_IDLE_FIRST = 0xC
SYNC_IDLE = 0xA


def dp_scrambler_bits(count=PAIR_BITS):
    state = (1 << 23) - 1
    bits = []
    for _ in range(count):
        bits.append(state >> 22 & 1)
        feedback = (state >> 22 ^ state >> 20 ^ state >> 15 ^ state >> 7 ^ state >> 4 ^ state >> 1) & 1
        state = (state << 1 | feedback) & ((1 << 23) - 1)
    return bits


def dp_payload_positions():
    positions = []
    for k in range(DP_BLOCKS):
        start = DP_BLOCK_BITS * k + 4
        width = 48 if k == DP_BLOCKS - 1 else 128
        positions.extend(range(start, start + width))
    return positions


def _spread(payload):
    pair = 0
    for k in range(DP_BLOCKS - 1):
        pair |= (payload >> (128 * k) & ((1 << 128) - 1)) << (DP_BLOCK_BITS * k + 4)
    pair |= (payload >> (128 * 29) & ((1 << 48) - 1)) << (DP_BLOCK_BITS * 29 + 4)
    return pair


def _gather(pair):
    payload = 0
    for k in range(DP_BLOCKS - 1):
        payload |= (pair >> (DP_BLOCK_BITS * k + 4) & ((1 << 128) - 1)) << (128 * k)
    payload |= (pair >> (DP_BLOCK_BITS * 29 + 4) & ((1 << 48) - 1)) << (128 * 29)
    return payload


SCRAMBLE_MASK = _spread(_gather(sum(b << i for i, b in enumerate(dp_scrambler_bits()))))


def _sync_headers(first, rest):
    value = first
    for k in range(1, DP_BLOCKS):
        value |= rest << (DP_BLOCK_BITS * k)
    return value


DATA_HEADERS = _sync_headers(SYNC_DATA_FIRST, SYNC_DATA)
IDLE_HEADERS = _sync_headers(SYNC_IDLE_FIRST, SYNC_IDLE)


def dp_symbols(pair):
    return [pair >> (10 * j) & 0x3FF for j in range(2 * RS_DP.n)]


def dp_add_parity(pair):
    symbols = dp_symbols(pair)
    for codeword in range(2):
        message = symbols[codeword:2 * RS_DP.k:2]
        for i, p in enumerate(RS_DP.parity(message)):
            pair |= p << (10 * (2 * RS_DP.k + 2 * i + codeword))
    return pair


def dp_pair(payload=None):
    """a data pair from 3760 payload bits (bit 0 first), or an idle pair when payload is None."""
    headers = IDLE_HEADERS if payload is None else DATA_HEADERS
    framed = headers | _spread(payload or 0)
    return dp_add_parity(framed ^ SCRAMBLE_MASK)


def dp_pair_words(pair):
    return [pair >> (DP_WORD_BITS * c) & ((1 << DP_WORD_BITS) - 1) for c in range(PAIR_CYCLES)]


def dp_output_words(lane_pairs):
    """160-bit dp_tx_data words from lane_pairs[n], the pairs of lane n in order."""
    words = []
    for p in range(len(lane_pairs[0])):
        cycles = [dp_pair_words(lane_pairs[n][p]) for n in range(LANES)]
        for c in range(PAIR_CYCLES):
            words.append(sum(cycles[n][c] << (DP_WORD_BITS * n) for n in range(LANES)))
    return words


class DpTransmitter:
    """four lanes in lockstep.  A data pair needs 59 entries whose reading has not begun; a partly sent entry
    carries over to the next data pair and is not counted as available."""

    def __init__(self):
        self.flush()

    def flush(self):
        self.entries = [[] for _ in range(LANES)]
        self.consumed = 0

    def push(self, lane_entries):
        for n in range(LANES):
            self.entries[n].extend(lane_entries[n])

    def available(self):
        return len(self.entries[0]) - -(-self.consumed // 64)

    def _take(self, lane):
        first = self.consumed // 64
        last = -(-(self.consumed + PAIR_PAYLOAD_BITS) // 64)
        value = 0
        for i, entry in enumerate(self.entries[lane][first:last]):
            value |= entry << (64 * i)
        return value >> (self.consumed % 64) & ((1 << PAIR_PAYLOAD_BITS) - 1)

    def next_pair(self, crossing_open=True):
        if crossing_open and self.available() >= DATA_PAIR_ENTRIES:
            payloads = [self._take(n) for n in range(LANES)]
            self.consumed += PAIR_PAYLOAD_BITS
            return [dp_pair(p) for p in payloads], True
        return [dp_pair(None)] * LANES, False


# dp lane parser

def _header_of(pair, k):
    return pair >> (DP_BLOCK_BITS * k) & 0xF


def _pair_kind(pair):
    first = _header_of(pair, 0)
    if first == SYNC_DATA_FIRST:
        kind, rest = "data", SYNC_DATA
    elif first == SYNC_IDLE_FIRST:
        kind, rest = "idle", SYNC_IDLE
    else:
        return None
    if all(_header_of(pair, k) == rest for k in range(1, DP_BLOCKS)):
        return kind
    return None


def dp_pair_check(pair):
    symbols = dp_symbols(pair)
    return all(not any(RS_DP.syndromes(symbols[c::2])) for c in range(2))


def dp_parse_lane(words):
    """pair alignment on cycle boundaries, then every whole pair: kind, parity check and descrambled payload."""
    data = b"".join(w.to_bytes(5, "little") for w in words)
    start = None
    for cycle in range(len(words) - PAIR_CYCLES + 1):
        pair = int.from_bytes(data[5 * cycle:5 * cycle + PAIR_BYTES], "little")
        if _pair_kind(pair):
            start = cycle
            break
    pairs = []
    errors = []
    if start is None:
        return {"start": None, "pairs": pairs, "errors": ["no pair alignment found"]}
    offset = 5 * start
    while offset + PAIR_BYTES <= len(data):
        pair = int.from_bytes(data[offset:offset + PAIR_BYTES], "little")
        kind = _pair_kind(pair)
        parity_ok = dp_pair_check(pair)
        payload = _gather(pair ^ SCRAMBLE_MASK)
        if kind is None:
            errors.append(f"pair {len(pairs)}: sync headers wrong")
        if not parity_ok:
            errors.append(f"pair {len(pairs)}: RS(198,194) syndromes not zero")
        if kind == "idle" and payload:
            errors.append(f"pair {len(pairs)}: idle pair with a nonzero payload")
        pairs.append({"kind": kind, "parity_ok": parity_ok, "payload": payload})
        offset += PAIR_BYTES
    return {"start": start, "pairs": pairs, "errors": errors}


def dp_parse(words, first):
    """full dp_tx_data parse: per-lane pairs, entry streams, MTPs and the chunk word stream."""
    lanes = [dp_parse_lane([w >> (DP_WORD_BITS * n) & ((1 << DP_WORD_BITS) - 1) for w in words])
             for n in range(LANES)]
    errors = [f"lane {n}: {e}" for n, lane in enumerate(lanes) for e in lane["errors"]]
    if len({lane["start"] for lane in lanes}) != 1:
        errors.append("lanes do not start their pairs in the same cycle")
    kinds = [[p["kind"] for p in lane["pairs"]] for lane in lanes]
    if any(k != kinds[0] for k in kinds):
        errors.append("lanes disagree on data and idle pairs")
    lane_entries = []
    for lane in lanes:
        stream = b"".join(p["payload"].to_bytes(PAIR_PAYLOAD_BYTES, "little")
                          for p in lane["pairs"] if p["kind"] == "data")
        lane_entries.append([int.from_bytes(stream[i:i + 8], "little") for i in range(0, len(stream) - 7, 8)])
    mtps, chunk_words, mtp_errors = mtp_parse(lane_entries, first)
    return {"lanes": lanes, "entries": lane_entries, "mtps": mtps, "words": chunk_words,
            "errors": errors + mtp_errors}
