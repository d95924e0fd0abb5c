import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cyllene_model as m  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def carryless_mul(a, b, bits, polynomial):
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if a >> bits:
            a ^= polynomial
    return result


def slow_evaluate(coefficients, x, bits, polynomial):
    result = 0
    for c in coefficients:
        result = carryless_mul(result, x, bits, polynomial) ^ c
    return result


def slow_parity(message, generator, bits, polynomial):
    # long division of m(x) x^4 by the monic generator
    remainder = list(message) + [0] * (len(generator) - 1)
    for i in range(len(message)):
        factor = remainder[i]
        if factor:
            for j, g in enumerate(generator):
                remainder[i + j] ^= carryless_mul(factor, g, bits, polynomial)
    return remainder[len(message):]


def slow_alpha(power, bits, polynomial):
    value = 1
    for _ in range(power):
        value = carryless_mul(value, 2, bits, polynomial)
    return value


def slow_generator(bits, polynomial):
    generator = [1]
    for i in range(4):
        root = slow_alpha(i, bits, polynomial)
        generator = [a ^ carryless_mul(b, root, bits, polynomial) for a, b in zip(generator + [0], [0] + generator)]
    return generator


FIELDS = [(m.GF256, 8, 0x11D), (m.GF1024, 10, 0x409)]


# galois fields

def test_field_tables_match_carryless_multiply():
    rng = random.Random(1)
    for field, bits, polynomial in FIELDS:
        for _ in range(3000):
            a, b = rng.randrange(field.size), rng.randrange(field.size)
            assert field.mul(a, b) == carryless_mul(a, b, bits, polynomial)


def test_field_axioms():
    rng = random.Random(2)
    for field, bits, _ in FIELDS:
        for _ in range(2000):
            a, b, c = (rng.randrange(field.size) for _ in range(3))
            assert field.mul(a, b) == field.mul(b, a)
            assert field.mul(field.mul(a, b), c) == field.mul(a, field.mul(b, c))
            assert field.mul(a, b ^ c) == field.mul(a, b) ^ field.mul(a, c)
            assert field.mul(a, 1) == a and field.mul(a, 0) == 0
            if a:
                assert field.mul(a, field.inv(a)) == 1
                assert field.div(field.mul(a, b), a) == b
        order = field.order
        assert field.alpha(order) == 1
        factors = [p for p in range(2, order + 1) if order % p == 0 and all(p % q for q in range(2, p))]
        assert all(field.alpha(order // p) != 1 for p in factors)


# rs(255,251)

def random_errors(rng, codeword, count):
    received = list(codeword)
    for position in rng.sample(range(len(codeword)), count):
        received[position] ^= rng.randint(1, 255)
    return received


def test_frl_generator_and_parity_two_ways():
    generator = slow_generator(8, 0x11D)
    assert m.RS_FRL.generator == generator
    rng = random.Random(3)
    for _ in range(20):
        message = [rng.randrange(256) for _ in range(251)]
        parity = m.RS_FRL.parity(message)
        assert parity == slow_parity(message, generator, 8, 0x11D)
        codeword = message + parity
        for j in range(4):
            assert slow_evaluate(codeword, slow_alpha(j, 8, 0x11D), 8, 0x11D) == 0


def test_frl_round_trip_up_to_two_errors():
    rng = random.Random(4)
    for count in (0, 1, 2):
        for _ in range(300):
            codeword = m.RS_FRL.encode([rng.randrange(256) for _ in range(251)])
            result = m.RS_FRL.decode(random_errors(rng, codeword, count))
            assert not result.uncorrectable
            assert result.data == codeword
            assert result.changed == count
            assert result.corrected == (count > 0)


def test_frl_beyond_two_errors():
    # a decoder of radius 2 over 255 symbols lands inside another codeword's sphere for about 49% of words
    # far from their own, so the detected rate is compared with that sphere-volume figure
    sphere = 1 + 255 * 255 + math.comb(255, 2) * 255 ** 2
    expected = 1 - sphere / 256 ** 4
    rng = random.Random(5)
    rates = {}
    for count in (3, 4, 6):
        trials = 1000
        detected = 0
        for _ in range(trials):
            codeword = m.RS_FRL.encode([rng.randrange(256) for _ in range(251)])
            received = random_errors(rng, codeword, count)
            result = m.RS_FRL.decode(received)
            if result.uncorrectable:
                detected += 1
                assert result.data == received
                continue
            assert not any(m.RS_FRL.syndromes(result.data))
            assert result.data != codeword
            assert sum(a != b for a, b in zip(result.data, received)) <= 2
        rates[count] = detected / trials
        assert abs(rates[count] - expected) < 0.05, (count, rates[count], expected)
    print(f"uncorrectable detected: {rates}, sphere estimate {expected:.3f}")


# rs(198,194)

def test_dp_parity_two_ways():
    generator = slow_generator(10, 0x409)
    assert m.RS_DP.generator == generator
    rng = random.Random(6)
    pair = m.dp_pair(rng.getrandbits(m.PAIR_PAYLOAD_BITS))
    symbols = m.dp_symbols(pair)
    for c in range(2):
        codeword = symbols[c::2]
        assert len(codeword) == 198
        assert codeword[194:] == slow_parity(codeword[:194], generator, 10, 0x409)
        assert symbols[388 + c::2] == codeword[194:]
        for j in range(4):
            assert slow_evaluate(codeword, slow_alpha(j, 10, 0x409), 10, 0x409) == 0


def test_dp_decoder_round_trip():
    rng = random.Random(7)
    for count in (0, 1, 2):
        for _ in range(50):
            codeword = m.RS_DP.encode([rng.randrange(1024) for _ in range(194)])
            received = list(codeword)
            for position in rng.sample(range(198), count):
                received[position] ^= rng.randint(1, 1023)
            assert m.RS_DP.decode(received).data == codeword


# dp framing and scrambler

def test_scrambler_known_answer():
    bits = m.dp_scrambler_bits()
    assert bits[:29] == [1] * 23 + [0, 0, 1, 1, 0, 1]
    for k in range(len(bits) - 23):
        assert bits[k + 23] == bits[k] ^ bits[k + 2] ^ bits[k + 7] ^ bits[k + 15] ^ bits[k + 18] ^ bits[k + 21]


def test_pair_layout():
    positions = m.dp_payload_positions()
    assert len(positions) == 3760 and positions[-1] == 3879
    scrambler = m.dp_scrambler_bits()
    rng = random.Random(8)
    payload = rng.getrandbits(3760)
    pair = m.dp_pair(payload)
    for k in range(30):
        assert pair >> (132 * k) & 0xF == (0x3 if k == 0 else 0x5)
    for index in list(range(500)) + list(range(3560, 3760)):
        position = positions[index]
        assert pair >> position & 1 == (payload >> index & 1) ^ scrambler[position]
    idle = m.dp_pair(None)
    assert [idle >> (132 * k) & 0xF for k in (0, 1, 29)] == [0xC, 0xA, 0xA]
    assert all(idle >> p & 1 == scrambler[p] for p in positions)
    assert m.dp_pair_check(pair) and m.dp_pair_check(idle)
    assert not m.dp_pair_check(pair ^ 1 << 3900)
    words = m.dp_pair_words(pair)
    assert len(words) == 99 and words[1] & 1 == pair >> 40 & 1


# mtp and dp round trip

def test_mtp_slots():
    words = list(range(1, 101))
    mtp = m.mtp_build(words, 3, 2, 10, 257)
    assert (mtp.chunk_slots, mtp.stuffing_slots, mtp.underflow, mtp.sequence) == (7, 3, False, 1)
    header = (mtp.lanes[0][0] & 0xFFFFFFFF).to_bytes(4, "little")
    assert header == bytes([0x4D, 1, 7, 3])
    assert mtp.lanes[0][1] & 0xFFFFFFFF == words[0] & 0xFFFFFFFF
    assert mtp.lanes[2][1] & 0xFFFFFFFF == words[1] & 0xFFFFFFFF
    assert mtp.lanes[1][4] >> 32 == 0xF0F0F0F0
    assert mtp.lanes[3][5] == 0xF0F0F0F0F0F0F0F0 and mtp.lanes[0][6] == 0
    assert mtp.tagged[:5] == [False] + [True] * 4 and not any(mtp.tagged[5:])
    assert mtp.non_chunk == 16
    short = m.mtp_build(words[:5], 0, 60, 10, 0)
    assert (short.chunk_slots, short.stuffing_slots, short.underflow) == (2, 2, True)
    assert m.allocated_slots(0, 3) == [1, 2]


def build_dp_stream(rng, words, first, count):
    transmitter = m.DpTransmitter()
    pairs = [[] for _ in range(4)]
    mtps = []
    position = 0
    sequence = 0
    kinds = []
    while position < len(words) or transmitter.available() >= 59:
        if position < len(words):
            stuffing = rng.choice([0, 0, 1, 5, count])
            available = words[position:position + rng.randint(0, 120)]
            mtp = m.mtp_build(available, stuffing, first, count, sequence)
            position += len(mtp.words)
            sequence += 1
            mtps.append(mtp)
            transmitter.push(mtp.lanes)
        for _ in range(rng.randint(0, 2)):
            lane_pairs, data = transmitter.next_pair(rng.random() > 0.2)
            kinds.append(data)
            for n in range(4):
                pairs[n].append(lane_pairs[n])
    return pairs, mtps, transmitter, kinds


def test_dp_generator_and_parser_round_trip():
    rng = random.Random(9)
    words = [rng.getrandbits(64) for _ in range(900)]
    pairs, mtps, transmitter, kinds = build_dp_stream(rng, words, 5, 36)
    assert True in kinds and False in kinds
    output = [0] * 17 + m.dp_output_words(pairs)
    parsed = m.dp_parse(output, 5)
    assert parsed["errors"] == []
    assert parsed["lanes"][0]["start"] == 17
    sent_bits = 3760 * sum(kinds)
    for n in range(4):
        assert parsed["entries"][n] == transmitter.entries[n][:sent_bits // 64]
    whole = len(parsed["mtps"])
    assert whole >= 10
    assert [p["chunk_slots"] for p in parsed["mtps"]] == [x.chunk_slots for x in mtps[:whole]]
    assert [p["sequence"] for p in parsed["mtps"]] == [x.sequence for x in mtps[:whole]]
    assert parsed["words"] == [w for x in mtps[:whole] for w in x.words]

    output[17 + 99 * 3 + 50] ^= 1 << 45
    assert any("syndromes" in e for e in m.dp_parse(output, 5)["errors"])


# transport and extractor

def build_stream(rng, sizes, interval=5):
    packetizer = m.Packetizer(interval)
    spans = []
    for i, size in enumerate(sizes):
        if i % 3 == 1:
            packetizer.add(m.TYPE_OTHER, rng.randbytes(40))
        if i % 4 == 2:
            packetizer.pad(3)
        payload = i.to_bytes(4, "little") + rng.randbytes(size - 4)
        packetizer.add(m.TYPE_CHUNK, payload)
        end = len(packetizer.stream)
        spans.append((end - size, end, payload))
    rows = packetizer.finish()
    return rows, spans


def written(rows):
    return [[m.frl_lane_block(marker, message) for message in messages] for marker, messages in rows]


def expected_words(spans, loss, resync):
    words = []
    for start, end, payload in spans:
        if end <= loss or start >= resync:
            words += m.chunk_fifo_words(payload)
        elif start < loss:
            words += m.chunk_fifo_words(payload[:(loss - start) // 8 * 8])
    return words


def test_packetizer_markers_and_headers():
    rng = random.Random(10)
    rows, spans = build_stream(rng, [16 * rng.randint(1, 255) for _ in range(60)], interval=12)
    markers = [i for i, (marker, _) in enumerate(rows) if marker == m.MARKER_START]
    assert markers[0] == 0
    assert all(b - a <= 16 for a, b in zip(markers, markers[1:] + [len(rows)]))
    stream = b"".join(b"".join(messages) for _, messages in rows)
    position = 0
    starts = set()
    while position < len(stream):
        header = stream[position:position + 4]
        assert m.header_valid(header)
        starts.add(position)
        position += 4 + (header[1] << 8 | header[2])
    assert position == len(stream)
    assert all(1004 * i in starts for i in markers)
    assert not m.header_valid(bytes([0xC1, 0x00, 0x18, 0xC1 ^ 0x18]))
    assert not m.header_valid(bytes([0xC1, 0x10, 0x00, 0xD1]))
    assert not m.header_valid(bytes([0x41, 0x00, 0x04, 0x44]))


def run_core(rows_blocks, uncorrectable=(), statuses=None):
    extractor = m.ChunkExtractor()
    for index, row in enumerate(rows_blocks):
        for lane, block in enumerate(row):
            status = m.frl_status(block[0], False)
            if statuses and (index, lane) in statuses:
                status = statuses[(index, lane)]
            extractor.block(lane, status, block, (index, lane) in uncorrectable)
    return extractor


def first_marker_after(rows, index):
    return next(i for i in range(index + 1, len(rows)) if rows[i][0] == m.MARKER_START)


def check_accounting(extractor, indices):
    assert extractor.discarded + 8 * len(extractor.words) + extractor.pending() == 1024 * indices


def test_extractor_clean_stream():
    rng = random.Random(11)
    rows, spans = build_stream(rng, [16 * rng.randint(1, 255) for _ in range(30)])
    extractor = run_core(written(rows))
    assert extractor.words == m.chunk_fifo_words(b"".join(s[2] for s in spans))
    check_accounting(extractor, len(rows))


def cut_case(kind, lane, seed=12):
    rng = random.Random(seed)
    rows, spans = build_stream(rng, [16 * rng.randint(100, 255) for _ in range(40)])
    blocks = written(rows)
    for index in range(8, len(rows)):
        base = 1004 * index + 251 * lane
        if any(start + 16 < base < end - 300 for start, end, _ in spans) and rows[index][0] != m.MARKER_START:
            break
    loss = 1004 * index + 251 * lane
    statuses = {}
    uncorrectable = set()
    if kind == "uncorrectable":
        uncorrectable.add((index, lane))
    elif kind == "gap":
        statuses = {(index, n): m.frl_status(rows[index][0], True) for n in range(4)}
    elif kind == "bad marker":
        blocks[index][lane] = bytes([0x77]) + blocks[index][lane][1:]
    return rows, spans, blocks, index, loss, statuses, uncorrectable


def test_extractor_cut_mid_chunk_and_resync():
    for kind, lane in (("uncorrectable", 2), ("uncorrectable", 0), ("gap", 0), ("bad marker", 3)):
        rows, spans, blocks, index, loss, statuses, uncorrectable = cut_case(kind, lane)
        extractor = run_core(blocks, uncorrectable, statuses)
        resync = 1004 * first_marker_after(rows, index)
        assert extractor.words == expected_words(spans, loss, resync), kind
        cut = [c for c in extractor.chunks if not c["complete"]]
        assert len(cut) == 1 and cut[0]["words"] > 0
        assert sum(not c["complete"] for c in extractor.chunks) == 1
        check_accounting(extractor, len(rows))


def test_extractor_lost_on_bad_header():
    rng = random.Random(13)
    rows, spans = build_stream(rng, [16 * rng.randint(20, 200) for _ in range(40)])
    blocks = written(rows)
    start, end, _ = spans[12]
    header = start - 4
    index, offset = divmod(header, 1004)
    lane, byte = divmod(offset, 251)
    block = bytearray(blocks[index][lane])
    block[1 + byte] ^= 0x01
    blocks[index][lane] = bytes(block)
    extractor = run_core(blocks)
    resync = 1004 * first_marker_after(rows, index)
    assert extractor.words == expected_words(spans, header, resync)
    assert ("lost", "header") in extractor.events
    check_accounting(extractor, len(rows))


def test_gap_at_a_packet_start_resynchronizes_there():
    rng = random.Random(17)
    rows, spans = build_stream(rng, [16 * rng.randint(100, 255) for _ in range(40)], interval=3)
    markers = [i for i, (marker, _) in enumerate(rows) if marker == m.MARKER_START]
    index = next(i for i in markers[2:] if any(s + 16 < 1004 * (i - 2) < e for s, e, _ in spans))
    blocks = written(rows)
    blocks = blocks[:index - 2] + blocks[index:]
    gap = {(index - 2, n): m.frl_status(m.MARKER_START, True) for n in range(4)}
    extractor = run_core(blocks, statuses=gap)
    assert extractor.words == expected_words(spans, 1004 * (index - 2), 1004 * index)
    assert [e[0] for e in extractor.events] == ["synchronized", "lost", "synchronized"]
    assert sum(not c["complete"] for c in extractor.chunks) == 1
    check_accounting(extractor, len(blocks))


def test_resync_needs_a_clean_lane_zero():
    rng = random.Random(14)
    rows, spans = build_stream(rng, [16 * rng.randint(100, 255) for _ in range(40)], interval=3)
    blocks = written(rows)
    markers = [i for i, (marker, _) in enumerate(rows) if marker == m.MARKER_START]
    lost, skipped = markers[3], markers[4]
    extractor = run_core(blocks, {(lost, 1), (skipped, 0)})
    resync = 1004 * first_marker_after(rows, skipped)
    assert extractor.words == expected_words(spans, 1004 * lost + 251, resync)
    assert [e[0] for e in extractor.events] == ["synchronized", "lost", "synchronized"]


# fill control

def test_stuffing_formula():
    target, count = 4096, 40
    assert m.fill_stuffing(4096, target, count) == 0
    assert m.fill_stuffing(60000, target, count) == 0
    assert m.fill_stuffing(4095, target, count) == 1
    assert m.fill_stuffing(4096 - 16, target, count) == 1
    assert m.fill_stuffing(4096 - 17, target, count) == 2
    assert m.fill_stuffing(0, target, count) == count
    assert m.fill_stuffing(4096 - 16 * 39, target, count) == 39
    assert m.fill_stuffing(5000, target, count, held=True) == count


def test_fullness_tracks_the_data_and_rebases_at_a_flush():
    rng = random.Random(15)
    rows, spans = build_stream(rng, [16 * rng.randint(1, 255) for _ in range(110)])
    assert len(rows) > 80
    blocks = written(rows)
    fill = m.FillControl()
    extractor = m.ChunkExtractor()
    read = 0
    sequence = 0
    seen = []
    for index, row in enumerate(blocks):
        fill.add_arrivals(32)
        before = extractor.discarded
        for lane, block in enumerate(row):
            extractor.block(lane, m.frl_status(block[0], index == 0), block)
        fill.add_discarded(extractor.discarded - before)
        for _ in range(2):
            stuffing = fill.stuffing(4096, 40)
            mtp = m.mtp_build(extractor.words[read:], stuffing, 1, 40, sequence)
            sequence += 1
            read += len(mtp.words)
            fill.add_non_chunk(mtp.non_chunk)
            fill.add_departures(sum(mtp.tagged))
            occupancy = len(extractor.words) - read
            assert fill.fullness() == 8 * occupancy + extractor.pending()
            seen.append(stuffing)
    assert 32 * len(blocks) > 2048
    assert 0 in seen and max(seen) > 0
    fill.flush()
    assert fill.fullness() == 0 and fill.stuffing(4096, 40) == 40
    fill.add_arrivals(64)
    fill.add_discarded(2 * 5 * 4 + 300)
    assert fill.fullness() == 2048 - 340


# frl lane format

def test_frl_characters_and_lines():
    rng = random.Random(16)
    block = m.frl_lane_block(m.MARKER_START, rng.randbytes(251))
    characters = m.frl_characters(block)
    assert characters[0] & 3 == 1 and all(c & 3 == 2 for c in characters[1:])
    assert characters[0] >> 2 & 0xFF == 0x3C and characters[0] >> 10 == block[1]
    assert characters[5] >> 2 == block[10] | block[11] << 8
    rows = [[m.frl_lane_block(m.MARKER_CONTINUE, rng.randbytes(251)) for _ in range(4)] for _ in range(9)]
    delays = [0, 288, 130, 35]
    lines = m.frl_input_words(rows, delays, gaps=[300, 301], junk=rng.getrandbits(144))
    assert lines[300] >> 144 == 0 and lines[302] >> 144 == 1
    first_lane1 = (lines[m.frl_first_line_of_row(2, delays)] >> 36) & ((1 << 36) - 1)
    assert first_lane1 & 3 == 1
    received, aligned = m.frl_receive(lines)
    assert received == rows[len(rows) - 1 - len(received):-1]
    try:
        m.frl_input_words(rows, [0, 289, 0, 0])
    except ValueError:
        pass
    else:
        raise AssertionError("a skew beyond 8 words was accepted")


# committed cases

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == "// generated by model/gen_cases.py; do not edit"
    return [int(line, 16) for line in lines[1:]]


def test_committed_cases():
    for name in ("workload", "errors", "short"):
        path = os.path.join(CASES, name)
        frl = read_hex(os.path.join(path, "frl.hex"))
        chunks = read_hex(os.path.join(path, "chunks.hex"))
        index = read_hex(os.path.join(path, "chunks_index.hex"))
        source = read_hex(os.path.join(path, "source_chunks.hex"))
        meta = read_hex(os.path.join(path, "meta.hex"))
        assert meta[:3] == [len(frl), len(chunks), len(index)] and meta[6] == len(source)
        rows, _ = m.frl_receive(frl)
        core = m.core_receive(rows)
        words = [w for line in chunks for w in (line & (1 << 64) - 1, line >> 64)]
        assert core.words == words, name
        assert (core.corrected, core.uncorrectable) == (meta[3], meta[4])
        assert frl[meta[7]] >> 144 == 1
        source_words = [w for line in source for w in (line & (1 << 64) - 1, line >> 64)]
        position = 0
        for sequence, entry in enumerate(index):
            first, length = entry >> 16, entry & 0xFFFF
            assert first == position and 1 <= length <= 255
            assert source_words[2 * first] & 0xFFFFFFFF == sequence
            position += length
        assert position == len(source)
        # delivered stream is every chunk in order, whole or cut to a prefix of whole words
        offset = 0
        for entry in index:
            first, length = entry >> 16, entry & 0xFFFF
            expected = source_words[2 * first:2 * (first + length)]
            if offset < len(words) and words[offset] == expected[0]:
                taken = 0
                while taken < len(expected) and offset + taken < len(words) and words[offset + taken] == expected[taken]:
                    taken += 1
                offset += taken
        assert offset == len(words), name


def main():
    failures = 0
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    for name, test in tests:
        try:
            test()
            print(f"pass {name}")
        except Exception as error:  # noqa: BLE001
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
