#!/usr/bin/env python3
"""Generates the test cases in tests/cases (stimulus and expected outputs) through cdm_model."""

import argparse
import pathlib
import random
import sys
from dataclasses import dataclass, replace

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cdm_model as cdm  # noqa: E402

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_OUTPUT = REPOSITORY / "tests" / "cases"

# Geometry in 1/16 pixel
SUBPIXEL = 16
RAMP = 2 * SUBPIXEL

# Vertical bars fill columns 0 to 63 above row 56 for orient 0 sites, and horizontal bars
# fill columns 64 to 119 for orient 1 sites. The rest is flat in both images, without
# noise, so that sites placed there report no_edge.
VERTICAL_COLUMNS = 64
VERTICAL_ROWS = 56
HORIZONTAL_COLUMNS = (64, 120)

# Levels
REFERENCE_DARK, REFERENCE_BRIGHT = 40, 200
CAPTURED_DARK, CAPTURED_BRIGHT = 48, 188
NOISE = 3
EDGE_SHIFT = SUBPIXEL // 2

TOLERANCE_PIXELS = 2
MISS_PIXELS = 6
TAGS = 32

# In the profiles case a few sequence tags carry all window errors and
# out-of-tolerance sites, so that each of those reorder buffer entries meets
# them from many lanes and from both profile buffers of a lane.
ERROR_TAGS = (3,)
HELD_TAGS = (7, 17, 27)

# Bar widths and gaps in 1/16 pixel. A gap of at least 2 pixels keeps the
# blur of two neighbours apart, so every gap has a dark pixel.
BAR_WIDTH = (3 * SUBPIXEL, 28 * SUBPIXEL)
BAR_GAP = (3 * SUBPIXEL, 12 * SUBPIXEL)
GROUP_WIDTH = (3 * SUBPIXEL, 4 * SUBPIXEL)
GROUP_GAP = (2 * SUBPIXEL, 3 * SUBPIXEL)

# Captured bars differ from the reference by a small edge jitter, and some wide
# ones also by a dark notch (captured only) near one edge, which puts a second
# crossing of the edge's direction in the captured search. A slipped bar is
# displaced as a whole. A split edge moves out by 2 pixels with a notch just
# inside it, so the two crossings lie 2 segments either side of the reference.
NOTCH_WIDTH = (2 * SUBPIXEL - SUBPIXEL // 4, 2 * SUBPIXEL + SUBPIXEL // 4)
NOTCH_DEPTH = (2 * SUBPIXEL, 2 * SUBPIXEL + SUBPIXEL // 4)
NOTCH_BAR = 10 * SUBPIXEL
SLIP = 2 * SUBPIXEL

# A captured bar of the profiles case is either displaced by 6 pixels, beyond
# the reach of the captured search, or has both edges moved in or out by 1.5
# to 2 pixels. With SCALE 0x4000 most of the latter give biases beyond 10000
# result units either way.
DISPLACEMENT = 6 * SUBPIXEL
RESIZE = (3 * SUBPIXEL // 2, 2 * SUBPIXEL)
RESIZE_BAR = 8 * SUBPIXEL


# Line images

def bar_layout(rng, length):
    """Bars along one axis as (left, right) edges in 1/16 pixel, single or in groups of narrow ones."""
    bars = []
    position = rng.randint(0, 6 * SUBPIXEL)
    while True:
        if rng.randrange(4) == 0:
            count, widths, gaps = rng.randint(2, 3), GROUP_WIDTH, GROUP_GAP
        else:
            count, widths, gaps = 1, BAR_WIDTH, BAR_GAP
        for _ in range(count):
            width = rng.randint(*widths)
            if position + width > (length - 1) * SUBPIXEL:
                return bars
            bars.append((position, position + width))
            position += width + rng.randint(*gaps)
        position += rng.randint(*BAR_GAP)


def coverage(bars, pixel):
    """Share of a pixel covered by bars with a linear blur, scaled by RAMP**2."""
    centre = pixel * SUBPIXEL + SUBPIXEL // 2
    total = 0
    for left, right in bars:
        rise = min(max(centre - left + RAMP // 2, 0), RAMP)
        fall = min(max(right - centre + RAMP // 2, 0), RAMP)
        total += rise * fall
    return total


def level(dark, bright, share):
    return dark + (bright - dark) * share // (RAMP * RAMP)


class Bars:
    """The bars along one axis, their captured copies and the captured notches.

    Normal sites are placed only on the measurable bars, whose captured edges are
    within the jitter of the reference edges.
    """

    def __init__(self, rng, length):
        while True:
            self.reference = bar_layout(rng, length)
            self.captured = []
            self.notches = []
            self.measurable = []
            for bar in self.reference:
                self.copy(rng, bar)
            if any(window_starts(self.reference, bar) for bar in self.measurable):
                return

    def copy(self, rng, bar):
        left, right = bar
        wide = right - left >= NOTCH_BAR
        kind = rng.randrange(8)

        # split edges
        if wide and kind == 0:
            self.captured.append((left - SLIP, right + self.jitter(rng)))
            self.notches.append((left, left + SLIP))
        elif wide and kind == 1:
            self.captured.append((left + self.jitter(rng), right + SLIP))
            self.notches.append((right - SLIP, right))

        # slipped, notched or plain
        else:
            slip = rng.choice((-SLIP, SLIP)) if kind == 2 else 0
            left, right = left + slip + self.jitter(rng), right + slip + self.jitter(rng)
            self.captured.append((left, right))
            if not slip:
                self.measurable.append(bar)
            if wide and kind == 3:
                width = rng.randint(*NOTCH_WIDTH)
                depth = rng.randint(*NOTCH_DEPTH)
                if rng.randrange(2):
                    self.notches.append((left + depth, left + depth + width))
                else:
                    self.notches.append((right - depth - width, right - depth))

    @staticmethod
    def jitter(rng):
        return rng.randint(-EDGE_SHIFT, EDGE_SHIFT)


class ResizedBars(Bars):
    """Bars whose captured copies are displaced, narrowed or widened."""

    def copy(self, rng, bar):
        left, right = bar
        kind = rng.randrange(3)
        if kind == 0:
            shift = rng.choice((-DISPLACEMENT, DISPLACEMENT))
            self.captured.append((left + shift, right + shift))
            return
        step = rng.randint(*RESIZE)
        if kind == 1 and right - left >= RESIZE_BAR:
            step = -step
        self.captured.append((left - step + self.jitter(rng), right + step + self.jitter(rng)))
        self.measurable.append(bar)


class LineTile:
    """A reference tile of vertical and horizontal bars and its captured image."""

    def __init__(self, rng, bars=Bars):
        self.vertical = bars(rng, VERTICAL_COLUMNS)
        self.horizontal = bars(rng, cdm.TILE_ROWS)
        self.reference = self.render(self.vertical.reference, self.horizontal.reference, (), (),
                                     REFERENCE_DARK, REFERENCE_BRIGHT, None)
        self.captured = self.render(self.vertical.captured, self.horizontal.captured,
                                    self.vertical.notches, self.horizontal.notches,
                                    CAPTURED_DARK, CAPTURED_BRIGHT, rng)

    @staticmethod
    def render(vertical, horizontal, vertical_notches, horizontal_notches, dark, bright, rng):
        across = [level(dark, bright, coverage(vertical, x) - coverage(vertical_notches, x))
                  for x in range(VERTICAL_COLUMNS)]
        down = [level(dark, bright, coverage(horizontal, y) - coverage(horizontal_notches, y))
                for y in range(cdm.TILE_ROWS)]
        image = []
        for y in range(cdm.TILE_ROWS):
            row = []
            for x in range(cdm.TILE_COLUMNS):
                if x < VERTICAL_COLUMNS and y < VERTICAL_ROWS:
                    value = across[x]
                elif HORIZONTAL_COLUMNS[0] <= x < HORIZONTAL_COLUMNS[1]:
                    value = down[y]
                else:
                    row.append(dark)
                    continue
                if rng is not None:
                    value = min(255, max(0, value + rng.randint(-NOISE, NOISE)))
                row.append(value)
            image.append(row)
        return image

    def beats(self):
        return cdm.image_beats(self.captured, self.reference)


# Site placement

def window_starts(bars, bar):
    """Window origins (in blocks) that put the bar's edges well inside both edge ranges, alone."""
    left, right = bar
    starts = []
    for origin in range(cdm.BLOCK_ROWS - cdm.WINDOW_WORDS + 1):
        start = 2 * origin * SUBPIXEL
        end = start + 2 * cdm.WINDOW_WORDS * SUBPIXEL
        alone = all(other == bar or other[1] + RAMP < start or other[0] - RAMP > end for other in bars)
        if (alone and start + 6 * SUBPIXEL <= left <= start + 14 * SUBPIXEL
                and start + 17 * SUBPIXEL + SUBPIXEL // 2 <= right <= start + 26 * SUBPIXEL):
            starts.append(origin)
    return starts


def result_units(subpixels, scale):
    return (subpixels * 4 * scale) >> 8


def bar_site(rng, tile, orient, field, scale, miss=False):
    bars = tile.vertical if orient == 0 else tile.horizontal
    bar = rng.choice([bar for bar in bars.measurable if window_starts(bars.reference, bar)])
    origin = rng.choice(window_starts(bars.reference, bar))
    if orient == 0:
        bx, by = origin, rng.randrange(VERTICAL_ROWS // 2)
    else:
        bx, by = rng.randrange(HORIZONTAL_COLUMNS[0] // 2, HORIZONTAL_COLUMNS[1] // 2), origin
    nominal = result_units(bar[1] - bar[0], scale)
    if miss:
        nominal += result_units(MISS_PIXELS * SUBPIXEL, scale)
    tolerance = result_units(TOLERANCE_PIXELS * SUBPIXEL, scale)
    return cdm.Site(bx, by, orient, field, nominal, tolerance)


def flat_site(rng, orient, field, scale):
    if orient == 0:
        bx, by = rng.randrange(cdm.BLOCK_COLUMNS // 4 + 1), rng.randrange(VERTICAL_ROWS // 2, cdm.BLOCK_ROWS)
    else:
        bx, by = rng.randrange(HORIZONTAL_COLUMNS[1] // 2, cdm.BLOCK_COLUMNS), rng.randrange(17)
    return cdm.Site(bx, by, orient, field, result_units(6 * SUBPIXEL, scale),
                    result_units(TOLERANCE_PIXELS * SUBPIXEL, scale))


def outside_site(rng, field):
    if rng.randrange(2):
        return cdm.Site(rng.randrange(49, 64), rng.randrange(32), 0, field, 0, 0)
    return cdm.Site(rng.randrange(64), rng.randrange(17, 32), 1, field, 0, 0)


def site_list(rng, tile, count, fields, scale, misses=0, flats=0, outsides=0, orient=None, spread=False):
    """A list of ``count`` sites with the special ones at random places.

    With ``spread`` the misses first take one list position of each residue modulo the
    number of sequence tags, so that every reorder buffer entry holds one of them in a
    list that starts at tag 0.
    """
    kinds = ["miss"] * misses + ["flat"] * flats + ["outside"] * outsides
    kinds += ["bar"] * (count - len(kinds))
    rng.shuffle(kinds)
    if spread:
        kinds = ["bar" if kind == "miss" else kind for kind in kinds]
        free = [place for place, kind in enumerate(kinds) if kind == "bar"]
        places = [rng.choice([place for place in free if place % TAGS == tag])
                  for tag in range(min(TAGS, misses))]
        places += rng.sample([place for place in free if place not in places], misses - len(places))
        for place in places:
            kinds[place] = "miss"
    sites = []
    for kind in kinds:
        site_orient = rng.randrange(2) if orient is None else orient
        field = rng.choice(fields)
        if kind == "flat":
            sites.append(flat_site(rng, site_orient, field, scale))
        elif kind == "outside":
            sites.append(outside_site(rng, field))
        else:
            sites.append(bar_site(rng, tile, site_orient, field, scale, miss=kind == "miss"))
    return sites


# Surveyed windows

SURVEY_DRAWS = 3
CROWDED_SITES = 6
LEFT_SEGMENTS = 16


@dataclass(frozen=True)
class Window:
    site: cdm.Site
    left: int
    right: int
    cd: int
    several: bool
    choice: bool


def same_direction(directions, centre, low, high, direction):
    """Crossings in the captured search range that go the given way."""
    return [i for i in range(max(low, centre - cdm.SEARCH_REACH), min(high, centre + cdm.SEARCH_REACH) + 1)
            if directions[i] == direction]


def survey_site(rng, orient, origin):
    """A site at a window origin, on a random row or column of the bars."""
    if orient == 0:
        return cdm.Site(origin, rng.randrange(VERTICAL_ROWS // 2), 0, 0, 0, 0)
    column = rng.randrange(HORIZONTAL_COLUMNS[0] // 2, HORIZONTAL_COLUMNS[1] // 2)
    return cdm.Site(column, origin, 1, 0, 0, 0)


def survey_sites(rng, beats):
    """A few sites of a tile for each window origin, with the words they read."""
    banks = cdm.BankImage()
    banks.write_tile(0, beats)
    for orient in range(2):
        for origin in range(cdm.BLOCK_ROWS - cdm.WINDOW_WORDS + 1):
            for _ in range(SURVEY_DRAWS):
                site = survey_site(rng, orient, origin)
                yield site, banks.site_words(0, site)


def survey(rng, beats, fraction, scale):
    """Windows of a tile where all four edges are found, a few rows or columns for each origin,
    marked where the reference has several crossings on one side and where the captured
    search has a choice of crossings."""
    windows = []
    for site, words in survey_sites(rng, beats):
        captured, reference = cdm.build_profiles(words, site.orient)
        captured_directions = cdm.crossings(captured, cdm.threshold(captured, fraction))
        reference_directions = cdm.crossings(reference, cdm.threshold(reference, fraction))
        edges = cdm.find_edges(captured_directions, reference_directions)
        if edges is None:
            continue
        left, right = edges[1]
        choices = (len(same_direction(captured_directions, left, 0, LEFT_SEGMENTS - 1,
                                      reference_directions[left])),
                   len(same_direction(captured_directions, right, LEFT_SEGMENTS, cdm.SEGMENTS - 1,
                                      reference_directions[right])))
        several = (sum(map(bool, reference_directions[:LEFT_SEGMENTS])) > 1
                   or sum(map(bool, reference_directions[LEFT_SEGMENTS:])) > 1)
        cd = cdm.measure_site(words, site, fraction, scale).cd
        windows.append(Window(site, left, right, cd, several, max(choices) > 1))
    return windows


def resized_windows(rng, beats, fraction, scale):
    """Windows of a tile where the reference has both edges, as (site, reference left edge,
    measurement), split into measured windows and those where the captured search fails."""
    measured, missed = [], []
    for site, words in survey_sites(rng, beats):
        _, reference = cdm.build_profiles(words, site.orient)
        level = cdm.threshold(reference, fraction)
        left, right = cdm.reference_edges(cdm.crossings(reference, level))
        if left is None or right is None:
            continue
        measurement = cdm.measure_site(words, site, fraction, scale)
        (missed if measurement.no_edge else measured).append((site, left, measurement))
    return measured, missed


def sweep_sites(rng, windows, fields, scale, repeats):
    """Sites with the reference left edge on each segment 0 to 15 and the right edge on each
    of 16 to 30, as far as the tile allows, and some of the marked ones."""
    tolerance = result_units(TOLERANCE_PIXELS * SUBPIXEL, scale)
    chosen = []
    for segment in range(cdm.SEGMENTS):
        matching = [window for window in windows
                    if (window.left if segment < LEFT_SEGMENTS else window.right) == segment]
        chosen += rng.sample(matching, min(repeats, len(matching)))
    for crowded in ([window for window in windows if window.several],
                    [window for window in windows if window.choice]):
        chosen += rng.sample(crowded, min(CROWDED_SITES, len(crowded)))
    sites = [replace(window.site, field=rng.choice(fields), nominal=window.cd, tolerance=tolerance)
             for window in chosen]
    return sites, chosen


def boundary_sites(rng, windows, fields, count):
    """Sites whose |cd - nominal| is exactly the tolerance, one more or one less, on both sides."""
    kinds = [(offset, sign) for offset in (0, 1, -1) for sign in (1, -1)]
    sites = []
    while len(sites) < count:
        window = rng.choice(windows)
        offset, sign = kinds[len(sites) % len(kinds)]
        tolerance = rng.choice((0, 1, rng.randint(2, 63), rng.randint(64, 4094), 4095))
        nominal = window.cd + sign * (tolerance + offset)
        if tolerance + offset < 0 or not 0 <= nominal <= 0xFFFF:
            continue
        sites.append(replace(window.site, field=rng.choice(fields), nominal=nominal, tolerance=tolerance))
    return sites


# Streams

def pixel_stream(beats, marker=cdm.BEATS_PER_TILE - 1):
    return [(int(index == marker), data) for index, data in enumerate(beats[:marker + 1])]


def site_stream(sites, nulls=()):
    """Descriptors with null descriptors inserted before the given list positions."""
    stream = []
    for index, site in enumerate(sites):
        if index in nulls:
            stream.append(cdm.encode_site(cdm.Site(0, 0, 0, 0, 0, 0, null=1)))
        stream.append(cdm.encode_site(site))
    if not stream:
        stream.append(cdm.encode_site(cdm.Site(0, 0, 0, 0, 0, 0, null=1)))
    return [(int(index == len(stream) - 1), data) for index, data in enumerate(stream)]


# Cases

class Case:
    def __init__(self, name, seed, fraction=0x80, scale=0x0100):
        self.name = name
        self.rng = random.Random(seed)
        self.fraction = fraction
        self.scale = scale
        self.beats = []
        self.descriptors = []
        self.pairs = 0
        self.expected_misses = None
        self.swept = set()

    def tile(self):
        return LineTile(self.rng)

    def add(self, pixels, descriptors):
        self.beats += pixels
        self.descriptors += descriptors
        self.pairs += 1

    def add_normal(self, count, fields, misses=0, flats=0, outsides=0, orient=None, nulls=(), spread=False):
        tile = self.tile()
        sites = site_list(self.rng, tile, count, fields, self.scale, misses, flats, outsides, orient, spread)
        self.add(pixel_stream(tile.beats()), site_stream(sites, nulls))

    def add_surveyed(self, count, fields, misses, flats, repeats, boundaries):
        """A tile whose list mixes normal bar sites with swept and boundary sites."""
        tile = self.tile()
        beats = tile.beats()
        windows = survey(self.rng, beats, self.fraction, self.scale)
        swept, chosen = sweep_sites(self.rng, windows, fields, self.scale, repeats)
        special = swept + boundary_sites(self.rng, windows, fields, boundaries)
        sites = site_list(self.rng, tile, count - len(special), fields, self.scale, misses, flats)
        sites += special
        self.rng.shuffle(sites)
        self.swept.update(window.left for window in chosen)
        self.swept.update(window.right for window in chosen)
        self.add(pixel_stream(beats), site_stream(sites))

    def add_resized(self, count, fields):
        """A tile of resized and displaced bars. Window errors and out-of-tolerance sites
        take the list positions of their sequence tags, and every other position holds
        either a displaced site or a site within tolerance. The displaced sites are
        spread evenly over the reference left edges that the tile offers."""
        tile = LineTile(self.rng, ResizedBars)
        beats = tile.beats()
        measured, missed = resized_windows(self.rng, beats, self.fraction, self.scale)
        displaced = {}
        for site, left, _ in missed:
            displaced.setdefault(left, []).append(site)
        lefts = sorted(displaced)

        # At this scale the widest tolerance, 4095, is a quarter pixel.
        tolerance = min(0xFFF, result_units(TOLERANCE_PIXELS * SUBPIXEL, self.scale))
        miss = result_units(MISS_PIXELS * SUBPIXEL, self.scale)

        sites = []
        for place in range(count):
            field = self.rng.choice(fields)
            tag = place % TAGS
            if tag in ERROR_TAGS:
                sites.append(outside_site(self.rng, field))
            elif tag not in HELD_TAGS and lefts and self.rng.randrange(2):
                site = self.rng.choice(displaced[lefts[place % len(lefts)]])
                sites.append(replace(site, field=field, nominal=self.rng.randrange(0x10000),
                                     tolerance=tolerance))
            else:
                site, _, measurement = self.rng.choice(measured)
                if tag in HELD_TAGS:
                    offset = tolerance + miss if measurement.cd < 0x8000 else -tolerance - miss
                else:
                    offset = self.rng.randint(-tolerance, tolerance)
                nominal = min(0xFFFF, max(0, measurement.cd + offset))
                sites.append(replace(site, field=field, nominal=nominal, tolerance=tolerance))
        self.add(pixel_stream(beats), site_stream(sites))


def workload_case(name, seed, tiles):
    case = Case(name, seed)
    fields = case.rng.sample(range(cdm.MAP_FIELDS), 16)
    for _ in range(tiles):
        case.add_surveyed(cdm.MAX_SITES, fields, misses=2, flats=2, repeats=2, boundaries=12)
    missing = set(range(cdm.SEGMENTS)) - case.swept
    assert tiles == 1 or not missing, f"{name}: no reference edge on segments {sorted(missing)}"
    return case


def one_field_case():
    case = Case("one_field", 3)
    for _ in range(2):
        case.add_normal(cdm.MAX_SITES, [7], orient=0)
    return case


def overflow_case():
    case = Case("overflow", 4, fraction=0x60, scale=0x0180)

    # The clear sweep starts at entry 0, so an update that slips past the
    # sweep survives only in the lowest fields. The case uses only those.
    fields = [0, 1, 2]
    for misses in (37, 43):
        case.add_normal(cdm.MAX_SITES, fields, misses=misses, flats=1, spread=True)
    case.expected_misses = 80
    return case


def errors_case():
    case = Case("errors", 5)
    fields = case.rng.sample(range(cdm.MAP_FIELDS), 8)

    # tile 0 normal with window errors
    case.add_normal(100, fields, misses=1, flats=1, outsides=6)

    # tile 1 ends early at beat 700
    tile = case.tile()
    sites = site_list(case.rng, tile, 50, fields, case.scale)
    case.add(pixel_stream(tile.beats(), marker=700), site_stream(sites))

    # tile 2 with an empty list
    case.add(pixel_stream(case.tile().beats()), site_stream([]))

    # tile 3 with a list that overflows
    tile = case.tile()
    sites = site_list(case.rng, tile, 600, fields, case.scale)
    case.add(pixel_stream(tile.beats()), site_stream(sites))

    # tile 4 with its marker 77 beats late
    tile = case.tile()
    beats = tile.beats()
    late = [(0, data) for data in beats] + [(0, data) for data in beats[:77]]
    late[-1] = (1, late[-1][1])
    sites = site_list(case.rng, tile, 80, fields, case.scale)
    case.add(late, site_stream(sites))

    # tile 5 normal with null descriptors inside the list
    case.add_normal(200, fields, misses=1, flats=1, nulls=(0, 57, 58, 199))
    return case


def small_case():
    case = Case("small", 6)
    fields = case.rng.sample(range(cdm.MAP_FIELDS), 4)
    for _ in range(2):
        case.add_normal(64, fields, misses=1, flats=1)
    return case


def profiles_case():
    case = Case("profiles", 7, scale=0x4000)
    fields = case.rng.sample(range(cdm.MAP_FIELDS), 3)
    for _ in range(2):
        case.add_resized(cdm.MAX_SITES, fields)
    case.expected_misses = 96
    return case


def all_cases():
    return [
        workload_case("workload", 1, 8),
        workload_case("single_tile", 2, 1),
        one_field_case(),
        overflow_case(),
        errors_case(),
        small_case(),
        profiles_case(),
    ]


# Output files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(case, directory):
    outcome = cdm.run(case.beats, case.descriptors, case.fraction, case.scale)
    assert outcome.pairs == case.pairs
    fields = [cdm.unpack_result(word) for word in outcome.results]
    misses = sum(result["out_of_tol"] for result in fields)
    if case.expected_misses is not None:
        assert misses == case.expected_misses, f"{case.name}: {misses} out of tolerance"
    stored = outcome.profiles.count

    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "pix.hex", [f"{last:x}{data:032x}" for last, data in case.beats])
    write_lines(directory / "site.hex", [f"{last:x}{data:016x}" for last, data in case.descriptors])
    write_lines(directory / "res.hex", [f"{word:016x}" for word in outcome.results])
    write_lines(directory / "map.hex", [f"{entry:032x}" for orient in range(2)
                                        for entry in outcome.maps.entries[orient]])
    write_lines(directory / "prof.hex", [f"{entry:064x}" for entry in
                                         outcome.profiles.captured + outcome.profiles.reference])
    meta = [len(case.beats), len(case.descriptors), len(outcome.results),
            case.fraction, case.scale, case.pairs, misses, min(cdm.PROFILE_ENTRIES, misses)]
    assert meta[7] == stored
    write_lines(directory / "meta.hex", [f"{value:08x}" for value in meta])

    print(f"{case.name}: {case.pairs} pairs, {len(case.beats)} beats, "
          f"{len(case.descriptors)} descriptors, {len(outcome.results)} results, "
          f"{misses} out of tolerance, {stored} profiles, "
          f"{sum(result['no_edge'] for result in fields)} no_edge, "
          f"{sum(result['window_error'] for result in fields)} window_error")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=DEFAULT_OUTPUT,
                        help="directory that receives one folder per case")
    arguments = parser.parse_args()
    for case in all_cases():
        write_case(case, arguments.out / case.name)


if __name__ == "__main__":
    main()
