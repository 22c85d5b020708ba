"""Bit-exact reference model of the Ogbomosho-CDM data path."""

from dataclasses import dataclass, field as dataclass_field

TILE_COLUMNS = 128
TILE_ROWS = 64
BLOCK_COLUMNS = 64
BLOCK_ROWS = 32
BEATS_PER_TILE = 1024
BANKS = 16
MAX_SITES = 512
WINDOW_WORDS = 16
SEGMENTS = 31
SEARCH_REACH = 4
PROFILE_ENTRIES = 64
MAP_FIELDS = 256


# Pixel beat

def beat_pixels(data):
    """Split a beat into captured and reference patches, indexed [row][column]."""
    def patch(bits):
        return [[(bits >> 8 * (4 * row + column)) & 0xFF for column in range(4)] for row in range(2)]
    return patch(data & (2**64 - 1)), patch(data >> 64)


def pack_beat(captured, reference):
    data = 0
    for row in range(2):
        for column in range(4):
            shift = 8 * (4 * row + column)
            data |= captured[row][column] << shift
            data |= reference[row][column] << (64 + shift)
    return data


def beat_blocks(index):
    """Block coordinates (bx, by) of the two words carried by beat ``index``."""
    by, m = divmod(index, 32)
    return (2 * m, by), (2 * m + 1, by)


def image_beats(captured, reference):
    """Beats of one tile from two images indexed [y][x]."""
    beats = []
    for index in range(BEATS_PER_TILE):
        by, m = divmod(index, 32)
        rows = (2 * by, 2 * by + 1)
        columns = range(4 * m, 4 * m + 4)
        beats.append(pack_beat([[captured[y][x] for x in columns] for y in rows],
                               [[reference[y][x] for x in columns] for y in rows]))
    return beats


# Bank word and placement

def pack_bank_word(captured, reference):
    """Pack two 2 x 2 blocks, each given as (p0, p1, p2, p3)."""
    word = 0
    for k, pixel in enumerate(list(captured) + list(reference)):
        word |= pixel << (8 * k)
    return word


def unpack_bank_word(word):
    pixels = [(word >> (8 * k)) & 0xFF for k in range(8)]
    return pixels[:4], pixels[4:]


def beat_words(data):
    """The two bank words of a beat, for blocks 2m and 2m + 1."""
    captured, reference = beat_pixels(data)

    def block(patch, column):
        return (patch[0][column], patch[0][column + 1], patch[1][column], patch[1][column + 1])

    word_a = pack_bank_word(block(captured, 0), block(reference, 0))
    word_b = pack_bank_word(block(captured, 2), block(reference, 2))
    return word_a, word_b


def bank_of(bx, by):
    return (bx + by) % BANKS


def bank_address(half, bx, by):
    return (half << 7) | (by << 2) | (bx >> 4)


class BankImage:
    """The sixteen image banks of 256 words, both tile halves."""

    def __init__(self):
        self.banks = [[None] * 256 for _ in range(BANKS)]

    def write_tile(self, half, beats):
        assert len(beats) == BEATS_PER_TILE
        for index, data in enumerate(beats):
            (bx_a, by), (bx_b, _) = beat_blocks(index)
            address = bank_address(half, bx_a, by)
            word_a, word_b = beat_words(data)
            self.banks[bank_of(bx_a, by)][address] = word_a
            self.banks[bank_of(bx_b, by)][address] = word_b

    def site_words(self, half, site):
        """Read every bank once and place each word by the bank it came from."""
        words = [None] * WINDOW_WORDS
        for bank in range(BANKS):
            w = (bank - site.bx - site.by) % BANKS
            if site.orient == 0:
                address = bank_address(half, site.bx + w, site.by)
            else:
                address = bank_address(half, site.bx, site.by + w)
            words[w] = self.banks[bank][address]
        assert None not in words
        return words


# Site descriptor

@dataclass(frozen=True)
class Site:
    bx: int
    by: int
    orient: int
    field: int
    nominal: int
    tolerance: int
    null: int = 0


def decode_site(data):
    return Site(bx=data & 0x3F,
                by=(data >> 6) & 0x1F,
                orient=(data >> 11) & 1,
                field=(data >> 12) & 0xFF,
                nominal=(data >> 20) & 0xFFFF,
                tolerance=(data >> 36) & 0xFFF,
                null=(data >> 48) & 1)


def encode_site(site):
    return (site.bx | site.by << 6 | site.orient << 11 | site.field << 12
            | site.nominal << 20 | site.tolerance << 36 | site.null << 48)


def window_error(site):
    if site.orient == 0:
        return site.bx > BLOCK_COLUMNS - WINDOW_WORDS
    return site.by > BLOCK_ROWS - WINDOW_WORDS


# Profile build

def word_samples(pixels, orient):
    p0, p1, p2, p3 = pixels
    if orient == 0:
        return (p0 + p2 + 1) >> 1, (p1 + p3 + 1) >> 1
    return (p0 + p1 + 1) >> 1, (p2 + p3 + 1) >> 1


def build_profiles(words, orient):
    captured, reference = [], []
    for word in words:
        captured_pixels, reference_pixels = unpack_bank_word(word)
        captured.extend(word_samples(captured_pixels, orient))
        reference.extend(word_samples(reference_pixels, orient))
    return captured, reference


# Threshold and crossings

RISING = 1
FALLING = -1


def threshold(profile, fraction):
    """Threshold scaled by 256."""
    low, high = min(profile), max(profile)
    return 256 * low + fraction * (high - low)


def crossings(profile, level):
    above = [256 * sample >= level for sample in profile]
    directions = []
    for i in range(SEGMENTS):
        if above[i + 1] and not above[i]:
            directions.append(RISING)
        elif above[i] and not above[i + 1]:
            directions.append(FALLING)
        else:
            directions.append(0)
    return directions


# Edge search

def reference_edges(directions):
    left = next((i for i in range(15, -1, -1) if directions[i]), None)
    right = next((i for i in range(16, SEGMENTS) if directions[i]), None)
    return left, right


def nearest_crossing(directions, centre, low, high, direction):
    """Segment in low..high crossing in ``direction`` nearest to ``centre``, the lower on a tie."""
    lowest = max(low, centre - SEARCH_REACH)
    highest = min(high, centre + SEARCH_REACH)
    candidates = [i for i in range(lowest, highest + 1) if directions[i] == direction]
    if not candidates:
        return None
    return min(candidates, key=lambda i: (abs(i - centre), i))


def find_edges(captured_directions, reference_directions):
    """Return ((captured left, captured right), (reference left, reference right)) or None."""
    left, right = reference_edges(reference_directions)
    if left is None or right is None:
        return None
    captured_left = nearest_crossing(captured_directions, left, 0, 15, reference_directions[left])
    captured_right = nearest_crossing(captured_directions, right, 16, SEGMENTS - 1,
                                      reference_directions[right])
    if captured_left is None or captured_right is None:
        return None
    return (captured_left, captured_right), (left, right)


# Interpolation

def restoring_divide(numerator, divisor, steps=7):
    """Quotient of a 14-bit numerator by an 8-bit divisor, known to be below 2**steps."""
    remainder = numerator >> steps
    assert remainder < divisor
    quotient = 0
    for bit in range(steps - 1, -1, -1):
        remainder = (remainder << 1) | ((numerator >> bit) & 1)
        if remainder >= divisor:
            remainder -= divisor
            quotient |= 1 << bit
    return quotient


def edge_position(profile, segment, level):
    """Edge position in 1/64 pixel on a crossing segment."""
    a, b = profile[segment], profile[segment + 1]
    if b > a:
        numerator, difference = level - 256 * a, b - a
    else:
        numerator, difference = 256 * a - level, a - b
    return 64 * segment + restoring_divide(numerator >> 2, difference)


# Scaling and tolerance

def scale_cd(raw, scale):
    return min(0xFFFF, (raw * scale) >> 8)


def scale_bias(raw, scale):
    return max(-0x8000, min(0x7FFF, (raw * scale) >> 8))


def out_of_tolerance(cd, nominal, tolerance):
    return abs(cd - nominal) > tolerance


# Site measurement

@dataclass
class Measurement:
    cd: int = 0
    bias: int = 0
    out_of_tol: int = 0
    no_edge: int = 0
    window_error: int = 0
    captured: list = dataclass_field(default_factory=list)
    reference: list = dataclass_field(default_factory=list)

    @property
    def measured(self):
        return not (self.no_edge or self.window_error)


def measure_site(words, site, fraction, scale):
    """Measure a site from its sixteen bank words in window order."""
    captured, reference = build_profiles(words, site.orient)
    captured_level = threshold(captured, fraction)
    reference_level = threshold(reference, fraction)
    edges = find_edges(crossings(captured, captured_level), crossings(reference, reference_level))
    if edges is None:
        return Measurement(no_edge=1, captured=captured, reference=reference)

    (captured_left, captured_right), (reference_left, reference_right) = edges
    captured_raw = (edge_position(captured, captured_right, captured_level)
                    - edge_position(captured, captured_left, captured_level))
    reference_raw = (edge_position(reference, reference_right, reference_level)
                     - edge_position(reference, reference_left, reference_level))
    cd = scale_cd(captured_raw, scale)
    return Measurement(cd=cd,
                       bias=scale_bias(captured_raw - reference_raw, scale),
                       out_of_tol=int(out_of_tolerance(cd, site.nominal, site.tolerance)),
                       captured=captured,
                       reference=reference)


# Result word

def pack_result(site_index, tile, site, measurement, profile_stored=0):
    return (site_index
            | (tile & 0xFF) << 9
            | site.field << 17
            | site.orient << 25
            | measurement.cd << 26
            | (measurement.bias & 0xFFFF) << 42
            | measurement.out_of_tol << 58
            | measurement.no_edge << 59
            | measurement.window_error << 60
            | profile_stored << 61)


def unpack_result(word):
    bias = (word >> 42) & 0xFFFF
    return {
        "site": word & 0x1FF,
        "tile": (word >> 9) & 0xFF,
        "field": (word >> 17) & 0xFF,
        "orient": (word >> 25) & 1,
        "cd": (word >> 26) & 0xFFFF,
        "bias": bias - 0x10000 if bias & 0x8000 else bias,
        "out_of_tol": (word >> 58) & 1,
        "no_edge": (word >> 59) & 1,
        "window_error": (word >> 60) & 1,
        "profile_stored": (word >> 61) & 1,
    }


# Map entry

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_map_entry(count, total, squares, low, high):
    return (count | (total & (2**32 - 1)) << 16 | (squares & (2**48 - 1)) << 48
            | (low & 0xFFFF) << 96 | (high & 0xFFFF) << 112)


def unpack_map_entry(entry):
    return (entry & 0xFFFF,
            (entry >> 16) & (2**32 - 1),
            (entry >> 48) & (2**48 - 1),
            signed16(entry >> 96),
            signed16(entry >> 112))


def update_map_entry(entry, bias):
    count, total, squares, low, high = unpack_map_entry(entry)
    if count == 0:
        low = high = bias
    else:
        low = min(low, bias)
        high = max(high, bias)
    return pack_map_entry(min(count + 1, 0xFFFF), total + bias, squares + bias * bias, low, high)


class Maps:
    def __init__(self):
        self.clear()

    def clear(self):
        self.entries = [[0] * MAP_FIELDS for _ in range(2)]

    def update(self, orient, field, bias):
        self.entries[orient][field] = update_map_entry(self.entries[orient][field], bias)


# Profile store

def pack_profile(samples):
    entry = 0
    for k, sample in enumerate(samples):
        entry |= sample << (8 * k)
    return entry


class ProfileStore:
    def __init__(self):
        self.clear()

    def clear(self):
        self.count = 0
        self.captured = [0] * PROFILE_ENTRIES
        self.reference = [0] * PROFILE_ENTRIES

    def offer(self, captured, reference):
        """Commit a profile pair if there is room, and report whether it was stored."""
        if self.count >= PROFILE_ENTRIES:
            return 0
        self.captured[self.count] = pack_profile(captured)
        self.reference[self.count] = pack_profile(reference)
        self.count += 1
        return 1


# Streams

@dataclass
class PixelTile:
    good: bool
    beats: list


@dataclass
class SiteList:
    good: bool
    sites: list


def split_pixel_tiles(beats):
    """Cut a stream of (last, data) beats into tiles by the ingest's counting rules."""
    tiles = []
    current = []
    discarding = False
    for last, data in beats:
        if discarding:
            if last:
                tiles.append(PixelTile(False, []))
                discarding = False
            continue
        current.append(data)
        if last:
            tiles.append(PixelTile(len(current) == BEATS_PER_TILE, current))
            current = []
        elif len(current) == BEATS_PER_TILE:
            discarding = True
            current = []
    return tiles


def split_site_lists(descriptors):
    """Cut a stream of (last, data) descriptors into lists by the loader's rules."""
    lists = []
    current = []
    overflow = False
    for last, data in descriptors:
        site = decode_site(data)
        if not site.null:
            if len(current) < MAX_SITES:
                current.append(site)
            else:
                overflow = True
        if last:
            lists.append(SiteList(not overflow, current))
            current = []
            overflow = False
    return lists


# Block

@dataclass
class Outcome:
    results: list
    maps: Maps
    profiles: ProfileStore
    pairs: int


def run(beats, descriptors, fraction=0x80, scale=0x0100, maps=None, profiles=None):
    """Results, maps and profile store after both streams, from cleared state by default."""
    maps = maps or Maps()
    profiles = profiles or ProfileStore()
    tiles = split_pixel_tiles(beats)
    lists = split_site_lists(descriptors)
    pairs = min(len(tiles), len(lists))
    results = []
    banks = BankImage()

    for number in range(pairs):
        tile, site_list = tiles[number], lists[number]
        if not (tile.good and site_list.good):
            continue

        half = number % 2
        banks.write_tile(half, tile.beats)
        for index, site in enumerate(site_list.sites):
            if window_error(site):
                measurement = Measurement(window_error=1)
            else:
                measurement = measure_site(banks.site_words(half, site), site, fraction, scale)

            stored = 0
            if measurement.out_of_tol:
                stored = profiles.offer(measurement.captured, measurement.reference)
            if measurement.measured:
                maps.update(site.orient, site.field, measurement.bias)

            results.append(pack_result(index, number, site, measurement, stored))

    return Outcome(results, maps, profiles, pairs)
