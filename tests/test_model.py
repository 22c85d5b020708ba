"""Hand-worked checks of the reference models and of the committed test cases."""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import alloc_model  # noqa: E402
import cdm_model as cdm  # noqa: E402
import gen_cases  # noqa: E402

# Profiles with min 40 and max 200, so THRESH 0x80 puts t at 120 * 256 = 30720
REFERENCE = [40] * 10 + [120] + [200] * 9 + [100] + [40] * 11
CAPTURED = [40] * 9 + [100] + [200] * 10 + [140] + [40] * 11
LEVEL = 30720


def line_beats(captured, reference):
    """A tile whose every row carries the profiles from column 0, padded with the last sample."""
    def image(profile):
        row = profile + [profile[-1]] * (cdm.TILE_COLUMNS - len(profile))
        return [list(row) for _ in range(cdm.TILE_ROWS)]
    return cdm.image_beats(image(captured), image(reference))


def stream(items):
    return [(int(index == len(items) - 1), item) for index, item in enumerate(items)]


def site(nominal=700, tolerance=4, field=5):
    return cdm.Site(bx=0, by=0, orient=0, field=field, nominal=nominal, tolerance=tolerance)


# Interpolation

def test_threshold():
    assert cdm.threshold(REFERENCE, 0x80) == LEVEL
    assert cdm.threshold([77] * 32, 0x80) == 77 * 256
    assert cdm.crossings([77] * 32, 77 * 256) == [0] * 31


def test_rising_interpolation():
    # segment 9, a = 100, b = 200: (30720 - 25600) / 400 = 12.8
    assert cdm.crossings(CAPTURED, LEVEL)[9] == cdm.RISING
    assert cdm.edge_position(CAPTURED, 9, LEVEL) == 9 * 64 + 12

    # reference sample 10 sits exactly on the threshold and counts as above, so q = 64
    assert cdm.edge_position(REFERENCE, 9, LEVEL) == 10 * 64


def test_falling_interpolation():
    # segment 20, a = 140, b = 40: (35840 - 30720) / 400 = 12.8
    assert cdm.crossings(CAPTURED, LEVEL)[20] == cdm.FALLING
    assert cdm.edge_position(CAPTURED, 20, LEVEL) == 20 * 64 + 12

    # segment 19, a = 200, b = 100: (51200 - 30720) / 400 = 51.2
    assert cdm.edge_position(REFERENCE, 19, LEVEL) == 19 * 64 + 51


def test_restoring_division_is_exact():
    for divisor in range(1, 256):
        for quotient in range(65):
            for numerator in (4 * divisor * quotient, 4 * divisor * quotient + 4 * divisor - 1):
                if numerator <= 256 * divisor:
                    expected = numerator // (4 * divisor)
                    assert cdm.restoring_divide(numerator >> 2, divisor) == expected


def test_site_result():
    # captured 1292 - 588 = 704, reference 1267 - 640 = 627
    outcome = cdm.run(stream(line_beats(CAPTURED, REFERENCE)),
                      stream([cdm.encode_site(site(nominal=700, tolerance=4)),
                              cdm.encode_site(site(nominal=700, tolerance=3))]))
    first, second = (cdm.unpack_result(word) for word in outcome.results)
    assert (first["cd"], first["bias"], first["out_of_tol"]) == (704, 77, 0)
    assert (second["cd"], second["out_of_tol"], second["profile_stored"]) == (704, 1, 1)
    assert (second["site"], second["tile"], second["field"]) == (1, 0, 5)


# Scaling

def test_cd_saturation():
    assert cdm.scale_cd(627, 0x0180) == 940
    assert cdm.scale_cd(1984, 0xFFFF) == 0xFFFF
    assert cdm.scale_cd(1984, 0x2200) == 0xFFFF
    assert cdm.scale_cd(1984, 0x2000) == 63488


def test_bias_saturation():
    assert cdm.scale_bias(1984, 0xFFFF) == 32767
    assert cdm.scale_bias(-1984, 0xFFFF) == -32768
    assert cdm.scale_bias(-1024, 0x2000) == -32768
    assert cdm.scale_bias(-1025, 0x2000) == -32768
    assert cdm.scale_bias(1024, 0x2000) == 32767


def test_negative_bias_rounds_down():
    assert cdm.scale_bias(-5, 0x0180) == -8
    assert cdm.scale_bias(5, 0x0180) == 7
    assert cdm.scale_bias(-1, 0x0080) == -1
    assert cdm.scale_bias(-2, 0x0080) == -1


# Statistics

def test_map_update_first_result():
    entry = cdm.update_map_entry(0, -5)
    assert entry == (1 | 0xFFFFFFFB << 16 | 25 << 48 | 0xFFFB << 96 | 0xFFFB << 112)

    entry = cdm.update_map_entry(entry, 3)
    assert cdm.unpack_map_entry(entry) == (2, 0xFFFFFFFE, 34, -5, 3)

    # min and max start at the first bias, not at the cleared zero
    entry = cdm.update_map_entry(cdm.update_map_entry(0, 9), 12)
    assert cdm.unpack_map_entry(entry)[3:] == (9, 12)


def test_map_count_saturates():
    entry = cdm.pack_map_entry(0xFFFF, 10, 100, -1, 1)
    assert cdm.unpack_map_entry(cdm.update_map_entry(entry, 2)) == (0xFFFF, 12, 104, -1, 2)


def test_65th_out_of_tolerance_site():
    sites = [cdm.encode_site(site(nominal=0, tolerance=0)) for _ in range(65)]
    outcome = cdm.run(stream(line_beats(CAPTURED, REFERENCE)), stream(sites))
    results = [cdm.unpack_result(word) for word in outcome.results]
    assert all(result["out_of_tol"] for result in results)
    assert all(result["profile_stored"] for result in results[:64])
    assert results[64]["profile_stored"] == 0
    assert outcome.profiles.count == 64
    assert cdm.unpack_map_entry(outcome.maps.entries[0][5])[0] == 65
    assert outcome.profiles.captured[63] == cdm.pack_profile(CAPTURED)
    assert outcome.profiles.reference[63] == cdm.pack_profile(REFERENCE)


# Tiles

def test_dropped_pairs():
    beats = line_beats(CAPTURED, REFERENCE)
    early = stream(beats[:701])
    normal = stream(beats)
    descriptor = cdm.encode_site(site())
    lists = stream([descriptor] * 3) + stream([descriptor] * 513) + stream([descriptor] * 2)
    outcome = cdm.run(early + normal + normal, lists)
    results = [cdm.unpack_result(word) for word in outcome.results]
    assert outcome.pairs == 3
    assert [(result["tile"], result["site"]) for result in results] == [(2, 0), (2, 1)]


def test_null_descriptors_take_no_index():
    null = cdm.encode_site(cdm.Site(0, 0, 0, 0, 0, 0, null=1))
    descriptors = [null, cdm.encode_site(site()), null, cdm.encode_site(site(field=9))]
    outcome = cdm.run(stream(line_beats(CAPTURED, REFERENCE)), stream(descriptors))
    results = [cdm.unpack_result(word) for word in outcome.results]
    assert [(result["site"], result["field"]) for result in results] == [(0, 5), (1, 9)]


# Lane timing

def test_lane_period():
    # a buffer is busy for 16 + 6 + measurement + 1 cycles and claimed again in the next
    sites = [[(False, False, True)] * 40] * 4
    for measure_cycles, cycles_per_site in ((8, 16), (9, 16.5), (16, 20)):
        block = alloc_model.Block(sites, lanes=1, measure_cycles=measure_cycles, ingest=False)
        block.run()
        assert abs(1 / block.sustained_rate() - cycles_per_site) < 0.01


def test_lanes_never_conflict_without_ingest():
    sites = [[(False, False, True)] * 128] * 4
    block = alloc_model.Block(sites, lanes=8, measure_cycles=8, ingest=False)
    block.run()
    assert block.sustained_rate() == 0.5


# Case generator

def test_boundary_sites_straddle_the_tolerance():
    window = gen_cases.Window(site(), left=9, right=20, cd=704, several=False, choice=False)
    sites = gen_cases.boundary_sites(random.Random(7), [window], [5], 24)
    kinds = {(abs(704 - s.nominal) - s.tolerance, s.nominal > 704) for s in sites}
    assert kinds == {(offset, above) for offset in (-1, 0, 1) for above in (False, True)}
    assert all(0 <= s.tolerance <= 4095 and 0 <= s.nominal <= 0xFFFF for s in sites)
    outcome = cdm.run(stream(line_beats(CAPTURED, REFERENCE)), stream([cdm.encode_site(s) for s in sites]))
    flags = [cdm.unpack_result(word)["out_of_tol"] for word in outcome.results]
    assert flags == [int(abs(704 - s.nominal) > s.tolerance) for s in sites]


# Committed cases

def test_cases_are_current(tmp_path):
    committed = ROOT / "tests" / "cases"
    for case in gen_cases.all_cases():
        gen_cases.write_case(case, tmp_path / case.name)
    fresh = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.hex"))
    stored = sorted(path.relative_to(committed) for path in committed.rglob("*.hex"))
    assert fresh and fresh == stored
    for name in fresh:
        assert (tmp_path / name).read_bytes() == (committed / name).read_bytes(), f"{name} is stale"
