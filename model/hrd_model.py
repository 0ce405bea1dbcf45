# ============================================================================
# hrd_model.py : bit-exact reference model of Trembler-HRD
# ============================================================================

import math

# ============================================================================
# Formats
# ============================================================================

SAMPLE_MAX      = 1023
FILTER_MIN      = -4096
FILTER_MAX      = 4095
BEAT_SAMPLES    = 12
TILE_COLUMNS    = 64
TILE_GROUPS     = 16
GROUP_SAMPLES   = 8
TREE_LEVELS     = 5
MAX_TILE_BITS   = 3103
CODE_LENGTHS    = 12
SYMBOLS         = 64
ESCAPE          = "escape"

# Error flags of the ERRORS register
MALFORMED       = 0x01
TRUNCATED       = 0x02
BITS_FRAMING    = 0x04
BASE_FRAMING    = 0x08
DISCARDED       = 0x10


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ============================================================================
# Filter passes, correction and residual add
# ============================================================================

def round_saturate(total):
    return min(max((total + 32) >> 6, FILTER_MIN), FILTER_MAX)


def vertical_pass(rows, kernel, height, width):
    """rows holds the H + 2 lower rows as sent. Returns V with 2H rows."""
    vertical = []
    for y in range(2 * height):
        lower_row = y >> 1
        phase = y & 1
        taps = kernel[phase]
        sources = [rows[max(lower_row + phase - 2 + k, 0)] for k in range(4)]
        vertical.append([
            round_saturate(sum(taps[k] * sources[k][c] for k in range(4)))
            for c in range(width)
        ])
    return vertical


def horizontal_pass(vertical, kernel, width):
    upsampled = []
    for line in vertical:
        row = []
        for x in range(2 * width):
            column = x >> 1
            phase = x & 1
            taps = kernel[phase]
            total = 0
            for k in range(4):
                source = min(max(column + phase - 2 + k, 0), width - 1)
                total += taps[k] * line[source]
            row.append(round_saturate(total))
        upsampled.append(row)
    return upsampled


def reconstruct(rows, kernel, residuals, height, width):
    """Output plane O of 2H rows by 2W columns."""
    upsampled = horizontal_pass(vertical_pass(rows, kernel, height, width),
                                kernel, width)
    output = [[0] * (2 * width) for _ in range(2 * height)]
    for r in range(height):
        top = upsampled[2 * r]
        bottom = upsampled[2 * r + 1]
        for c in range(width):
            x = 2 * c
            block_sum = top[x] + top[x + 1] + bottom[x] + bottom[x + 1]
            offset = rows[r][c] - ((block_sum + 2) >> 2)
            for dy, line in ((0, top), (1, bottom)):
                y = 2 * r + dy
                for dx in (0, 1):
                    value = line[x + dx] + offset + residuals[y][x + dx]
                    output[y][x + dx] = min(max(value, 0), SAMPLE_MAX)
    return output


# ============================================================================
# Canonical code table
# ============================================================================

class CodeTable:
    """Counts C[1..12], symbol values Q[0..63] and escape index X."""

    def __init__(self, counts, symbols, escape_index):
        assert len(counts) == CODE_LENGTHS
        assert len(symbols) == SYMBOLS
        self.counts = list(counts)
        self.symbols = [to_signed(value, 12) for value in symbols]
        self.escape_index = escape_index
        self.first = [0] * (CODE_LENGTHS + 2)
        self.base = [0] * (CODE_LENGTHS + 2)
        for length in range(1, CODE_LENGTHS + 1):
            count = self.counts[length - 1]
            self.first[length + 1] = (self.first[length] + count) * 2
            self.base[length + 1] = self.base[length] + count
        self.total = sum(self.counts)

    def count(self, length):
        return self.counts[length - 1]

    def kraft(self):
        return sum(self.count(l) / (1 << l) for l in range(1, CODE_LENGTHS + 1))

    def decode_peek(self, peek):
        """Returns (length, symbol index) for a 12-bit peek, or None."""
        for length in range(1, CODE_LENGTHS + 1):
            prefix = peek >> (CODE_LENGTHS - length)
            first = self.first[length]
            if first <= prefix < first + self.count(length):
                return length, self.base[length] + prefix - first
        return None

    def code_word(self, index):
        for length in range(1, CODE_LENGTHS + 1):
            base = self.base[length]
            if base <= index < base + self.count(length):
                return self.first[length] + index - base, length
        return None

    def value_of(self, index):
        return self.symbols[index & (SYMBOLS - 1)]

    def fits(self, index):
        """A code word fits when it is below 2^l. In a table that breaks the
        Kraft inequality the words past that never match."""
        word, length = self.code_word(index)
        return word < (1 << length)

    def best_code(self, value, rng=None):
        """Shortest non-escape code word for a residual value, or None. With
        rng, any code word of the value is chosen at random."""
        words = [self.code_word(index) for index in range(self.total)
                 if index != self.escape_index and self.value_of(index) == value
                 and self.fits(index)]
        if not words:
            return None
        if rng is not None:
            return rng.choice(words)
        return min(words, key=lambda word: word[1])

    def escape_code(self):
        if self.escape_index >= self.total or not self.fits(self.escape_index):
            return None
        return self.code_word(self.escape_index)

    def unmatched_peeks(self):
        return [peek for peek in range(1 << CODE_LENGTHS)
                if self.decode_peek(peek) is None]

    def ring_writes(self):
        writes = [(0x08, self.escape_index)]
        for length in range(1, CODE_LENGTHS + 1):
            writes.append((0x0F + length, self.count(length)))
        for index in range(SYMBOLS):
            writes.append((0x40 + index, to_unsigned(self.symbols[index], 12)))
        return writes


def make_table(entries, filler, escape_position=None, allow_kraft=False):
    """Builds a canonical table from (value or ESCAPE, length) entries.

    Symbols are numbered in order of code length, keeping the order given
    within one length. Unused symbol slots take values from filler."""
    ordered = sorted(enumerate(entries), key=lambda item: (item[1][1], item[0]))
    counts = [0] * CODE_LENGTHS
    symbols = list(filler)
    escape_index = escape_position if escape_position is not None else 63
    for index, (_, (value, length)) in enumerate(ordered):
        counts[length - 1] += 1
        if value == ESCAPE:
            escape_index = index
        elif index < SYMBOLS:
            symbols[index] = to_unsigned(value, 12)
        else:
            assert symbols[index & 63] == to_unsigned(value, 12)
    table = CodeTable(counts, symbols, escape_index)
    if not allow_kraft:
        assert table.kraft() <= 1.0, "code table breaks the Kraft inequality"
    return table


# ============================================================================
# Bit strings
# ============================================================================

class BitWriter:

    def __init__(self):
        self.bits = []

    def put(self, value, length):
        for shift in range(length - 1, -1, -1):
            self.bits.append((value >> shift) & 1)

    def extend(self, bits):
        self.bits.extend(bits)

    def __len__(self):
        return len(self.bits)


# ============================================================================
# Tile syntax
# ============================================================================

def tiles_per_row(width_beats):
    return math.ceil(24 * width_beats / TILE_COLUMNS)


def tree_node_bits(coded_groups, extra_nodes=()):
    """Node bits per level, level 4 being the 16 groups.

    extra_nodes lists (level, node) internal nodes sent as 1 although no
    coded group lies below them. Their ancestors are sent as 1 too."""
    present = set()
    for group in coded_groups:
        for level in range(TREE_LEVELS):
            present.add((level, group >> (TREE_LEVELS - 1 - level)))
    for level, node in extra_nodes:
        for up in range(level + 1):
            present.add((up, node >> (level - up)))
    return present


def encode_tree(coded_groups, extra_nodes=()):
    present = tree_node_bits(coded_groups, extra_nodes)
    bits = [1 if (0, 0) in present else 0]
    parents = [0] if bits[0] else []
    for level in range(1, TREE_LEVELS):
        children = []
        for parent in parents:
            for child in (2 * parent, 2 * parent + 1):
                bit = 1 if (level, child) in present else 0
                bits.append(bit)
                if bit:
                    children.append(child)
        parents = children
    return bits


def encode_residual(table, value, force_escape=False, rng=None):
    """Code bits for one residual, escape when forced or when no symbol fits."""
    code = None if force_escape else table.best_code(value, rng)
    writer = BitWriter()
    if code is not None:
        writer.put(code[0], code[1])
        return writer.bits
    escape = table.escape_code()
    assert escape is not None, "value %d has no code and no escape" % value
    writer.put(escape[0], escape[1])
    writer.put(to_unsigned(value, 12), 12)
    return writer.bits


def encode_tile(table, groups, extra_nodes=(), escapes=None, rng=None):
    """groups maps a group number to its eight residuals. escapes is an
    optional set of (group, position) coded with the escape, and rng picks
    among several code words of one value."""
    escapes = escapes or set()
    coded = sorted(groups)
    bits = encode_tree(coded, extra_nodes)
    for group in coded:
        for position, value in enumerate(groups[group]):
            bits.extend(encode_residual(table, value,
                                        (group, position) in escapes, rng))
    return bits


def decode_tile(read_bit, start, length, table):
    """Decodes one tile. read_bit(n) returns bit n of the tile row's data
    (0 past what was sent). Returns (residuals, malformed) where residuals
    is a list of 128 values in group order."""
    residuals = [0] * (TILE_GROUPS * GROUP_SAMPLES)
    if length > MAX_TILE_BITS:
        return residuals, True
    position = 0

    def take(count):
        nonlocal position
        value = 0
        for _ in range(count):
            value = (value << 1) | read_bit(start + position)
            position += 1
        return value

    # presence tree in level order
    root = take(1)
    parents = [0] if root else []
    for level in range(1, TREE_LEVELS):
        children = []
        for parent in parents:
            for child in (2 * parent, 2 * parent + 1):
                if take(1):
                    children.append(child)
        parents = children
    coded_groups = parents
    if position > length:
        return [0] * len(residuals), True

    # residual codes of the coded groups
    for group in coded_groups:
        for item in range(GROUP_SAMPLES):
            peek = 0
            for n in range(CODE_LENGTHS):
                peek = (peek << 1) | read_bit(start + position + n)
            match = table.decode_peek(peek)
            if match is None:
                return [0] * len(residuals), True
            code_length, index = match
            position += code_length
            if index == table.escape_index:
                value = to_signed(take(12), 12)
            else:
                value = table.value_of(index)
            if position > length:
                return [0] * len(residuals), True
            residuals[group * GROUP_SAMPLES + item] = value
    return residuals, False


# ============================================================================
# Tile rows and the bitstream of a pass
# ============================================================================

def bits_to_beats(bits, rng):
    """Packs a bit list into 128-bit beats, most significant bit first, with
    random padding after the last bit."""
    beats = []
    for offset in range(0, len(bits), 128):
        chunk = bits[offset:offset + 128]
        word = 0
        for bit in chunk:
            word = (word << 1) | bit
        pad = 128 - len(chunk)
        word = (word << pad) | (rng.getrandbits(pad) if pad else 0)
        beats.append(word)
    return beats


def build_tile_row(tile_bits, lengths, rng):
    """tile_bits lists each tile's bits, and lengths each tile's L. A tile
    with L above its bit count is padded with random bits, and one with L
    below it is cut. Returns (index beats, data beats)."""
    index_beats = []
    tile_count = len(tile_bits)
    for beat in range(math.ceil(tile_count / 4)):
        word = 0
        for m in range(4):
            k = 4 * beat + m
            if k < tile_count:
                entry = (rng.getrandbits(16) << 16) | lengths[k]
            else:
                entry = rng.getrandbits(32)
            word |= entry << (32 * m)
        index_beats.append(word)
    data = []
    for bits, length in zip(tile_bits, lengths):
        if length >= len(bits):
            data.extend(bits)
            data.extend(rng.getrandbits(1) for _ in range(length - len(bits)))
        else:
            data.extend(bits[:length])
    return index_beats, bits_to_beats(data, rng)


class BitsResult:

    def __init__(self):
        self.tiles = {}
        self.errors = 0
        self.beats_taken = 0
        self.malformed_tiles = 0


def decode_pass_bits(beats, width_beats, height, table):
    """Decodes one pass's s_bits beats, each (data, tlast, tuser), as sent
    from the pass's first beat. Follows sections 4.2 to 4.5: the stream ends
    at the last beat by the indices or at an earlier tlast. Returns tile
    residuals keyed by (tile row, tile) and the error flags."""
    result = BitsResult()
    tile_count = tiles_per_row(width_beats)
    index_count = math.ceil(tile_count / 4)

    # walk the stream to find where the pass ends
    received = []
    row_layout = []
    position = 0
    row = 0
    row_start = 0
    data_count = None
    for number, (data, tlast, tuser) in enumerate(beats):
        received.append(data)
        if number > 0 and tuser:
            result.errors |= BITS_FRAMING
        offset = number - row_start
        if offset == index_count - 1:
            lengths = []
            for k in range(tile_count):
                word = received[row_start + (k >> 2)]
                lengths.append((word >> (32 * (k & 3))) & 0xFFFF)
            data_count = math.ceil(sum(lengths) / 128)
            row_layout.append((row_start, lengths, data_count))
        last_of_row = data_count is not None and offset == index_count - 1 + data_count
        last_of_pass = last_of_row and row == height - 1
        if last_of_pass:
            if not tlast:
                result.errors |= BITS_FRAMING
            break
        if tlast:
            result.errors |= TRUNCATED
            break
        if last_of_row:
            row += 1
            row_start = number + 1
            data_count = None
    else:
        raise ValueError("bitstream ends before its last beat without tlast")
    result.beats_taken = len(received)

    # decode every tile whose bits all arrived
    for row_number, (start, lengths, data_count) in enumerate(row_layout):
        data_start = start + index_count
        available = max(0, min(data_count, len(received) - data_start))

        def read_bit(n, data_start=data_start, available=available):
            word_number = n >> 7
            if word_number >= available:
                return 0
            return (received[data_start + word_number] >> (127 - (n & 127))) & 1

        tile_start = 0
        for tile, length in enumerate(lengths):
            tile_end = tile_start + length
            if tile_end <= 128 * available:
                residuals, malformed = decode_tile(read_bit, tile_start, length,
                                                   table)
                if malformed:
                    result.errors |= MALFORMED
                    result.malformed_tiles += 1
                result.tiles[(row_number, tile)] = residuals
            tile_start = tile_end
    return result


def residual_plane(tiles, width_beats, height):
    """Places decoded tiles into the 2H x 2W residual plane. Tiles missing
    from the map give zeros, and groups past the edge are not used."""
    width = BEAT_SAMPLES * width_beats
    plane = [[0] * (2 * width) for _ in range(2 * height)]
    for (row, tile), residuals in tiles.items():
        for group in range(TILE_GROUPS):
            for item in range(GROUP_SAMPLES):
                x = TILE_COLUMNS * tile + 4 * group + (item & 3)
                y = 2 * row + (item >> 2)
                if x < 2 * width:
                    plane[y][x] = residuals[group * GROUP_SAMPLES + item]
    return plane


# ============================================================================
# Sample and output beats
# ============================================================================

def pack_samples(samples, top_bits=0):
    word = 0
    for i, sample in enumerate(samples):
        word |= (sample & 0x3FF) << (10 * i)
    return word | (top_bits << 120)


def base_beats(rows, width_beats, rng=None):
    """Sample beats of a pass, each (data, tlast, tuser). Bits 127 to 120
    carry random bits, which the block ignores."""
    beats = []
    for number, row in enumerate(rows):
        for j in range(width_beats):
            top = rng.getrandbits(8) if rng else 0
            data = pack_samples(row[12 * j:12 * j + 12], top)
            beats.append((data, j == width_beats - 1, number == 0 and j == 0))
    return beats


def check_base_framing(beats, width_beats, height):
    """Error flags of a pass's sample beats (section 3.2). The block follows
    its own count, so a misplaced marker changes nothing else."""
    errors = 0
    assert len(beats) == (height + 2) * width_beats
    for number, (_, tlast, tuser) in enumerate(beats):
        if tlast != (number % width_beats == width_beats - 1):
            errors |= BASE_FRAMING
        if number > 0 and tuser:
            errors |= BASE_FRAMING
    return errors


def output_beats(plane, width_beats, height):
    """Output beats (data, tlast, tuser) in raster order of row pairs."""
    beats = []
    for r in range(height):
        top = plane[2 * r]
        bottom = plane[2 * r + 1]
        for j in range(4 * width_beats):
            samples = top[6 * j:6 * j + 6] + bottom[6 * j:6 * j + 6]
            beats.append((pack_samples(samples), j == 4 * width_beats - 1,
                          r == 0 and j == 0))
    return beats


def needed_base_beat(width_beats, row_pair, beat):
    """Number within the pass of the last sample beat that an output beat
    needs (section 7.2): row r + 2, column up to 3j + 4 clamped."""
    width = BEAT_SAMPLES * width_beats
    column = min(width - 1, 3 * beat + 4)
    return (row_pair + 2) * width_beats + column // BEAT_SAMPLES


# ============================================================================
# Register ring
# ============================================================================

REGISTER_MASKS = {0x01: 0x00FF, 0x02: 0x07FF, 0x04: 0xFFFF, 0x05: 0xFFFF,
                  0x06: 0xFFFF, 0x07: 0xFFFF, 0x08: 0x003F}
for _length in range(1, CODE_LENGTHS + 1):
    REGISTER_MASKS[0x0F + _length] = 0x007F
for _index in range(SYMBOLS):
    REGISTER_MASKS[0x40 + _index] = 0x0FFF

CONTROL = 0x00
WIDTH   = 0x01
HEIGHT  = 0x02
KERNEL0 = 0x04
ESCAPE_REGISTER = 0x08
PASSES  = 0x80
ERRORS  = 0x81
DROPPED = 0x82
STATE   = 0x83


def header(hop, address, read=False, response=False, reserved=0):
    return ((hop & 0xF) << 12) | (int(read) << 11) | (int(response) << 10) \
        | ((reserved & 3) << 8) | (address & 0xFF)


class ShadowRegisters:
    """Ring-side view of the shadow registers. Shadow data has no reset."""

    def __init__(self):
        self.values = {}

    def write(self, address, data):
        if address in REGISTER_MASKS:
            self.values[address] = data & REGISTER_MASKS[address]

    def read(self, address):
        if address in REGISTER_MASKS:
            return self.values.get(address)
        return 0


# ============================================================================
# Pass configuration
# ============================================================================

class PassConfig:

    def __init__(self, width_beats, height, kernel, table):
        assert 4 <= width_beats <= 160
        assert 2 <= height <= 1080
        self.width_beats = width_beats
        self.height = height
        self.kernel = [list(kernel[0]), list(kernel[1])]
        self.table = table

    @property
    def width(self):
        return BEAT_SAMPLES * self.width_beats

    def ring_writes(self):
        writes = [(WIDTH, self.width_beats), (HEIGHT, self.height)]
        taps = self.kernel[0] + self.kernel[1]
        for word in range(4):
            low = to_unsigned(taps[2 * word], 8)
            high = to_unsigned(taps[2 * word + 1], 8)
            writes.append((KERNEL0 + word, (high << 8) | low))
        return writes + self.table.ring_writes()


def run_pass(config, rows, bits_beats):
    """Expected output beats and error flags of one pass, from the beats
    that the source sends for it."""
    decoded = decode_pass_bits(bits_beats, config.width_beats, config.height,
                               config.table)
    plane = residual_plane(decoded.tiles, config.width_beats, config.height)
    output = reconstruct(rows, config.kernel, plane, config.height, config.width)
    return output_beats(output, config.width_beats, config.height), decoded
