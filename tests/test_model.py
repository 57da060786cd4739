"""Tests of the reference model and of the committed cases."""

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
from model import status  # noqa: E402
from model.aec_decoder import DecodeError, decode_patch  # noqa: E402
from model.aec_model import Beat, LinkDeadlock, encode_patch, pack_words, run_stream  # noqa: E402
from model.binarize import BYPASS, REGULAR, TERMINATE, exp_golomb  # noqa: E402
from model.coder import lps_range  # noqa: E402
from model.geometry import Geometry  # noqa: E402
from model.context import log_probability, update  # noqa: E402
from model.syntax import CBF, COEF, CU, RAW, SPLIT, canonical, pack_slot, skeleton, unpack_slot  # noqa: E402

CASE_NAMES = list(gen_cases.CASES)


def committed_case(name):
    folder = gen_cases.CASES_DIR / name
    beats = gen_cases.read_beats(folder / "beats.hex")
    words = gen_cases.read_words(folder / "words.hex")
    meta = gen_cases.read_meta(folder / "meta.hex")
    geometry = Geometry(meta[3], meta[4], meta[5])
    return beats, words, meta, geometry


def patch_bytes(words, tag):
    """Bytes of one patch from its words, checking the word framing."""
    own = [word for word in words if word.tag == tag]
    data = b""
    for index, word in enumerate(own):
        last = index == len(own) - 1
        assert word.last == int(last)
        assert word.count == 16 or last
        assert 1 <= word.count <= 16
        assert word.data >> (8 * word.count) == 0
        data += word.data.to_bytes(16, "little")[:word.count]
    return data


def round_trip_ok(data, elements, geometry):
    try:
        decoded, _bins, _errors = decode_patch(data, [skeleton(word) for word in elements], geometry)
    except DecodeError:
        return False
    return decoded == [canonical(word) for word in elements]


# committed cases

@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_round_trip(name):
    beats, words, meta, geometry = committed_case(name)
    result = run_stream(beats, geometry)
    assert len(result.patches) == meta[2]
    for patch in result.patches:
        data = patch_bytes(words, patch.tag)
        elements = patch.elements
        decoded, bins, errors = decode_patch(data, [skeleton(word) for word in elements], geometry)
        assert decoded == [canonical(word) for word in elements]
        assert bins == patch.code.bins
        assert errors == patch.code.errors


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_regenerates(name):
    _beats, _geometry, _result, files = gen_cases.build_case(name)
    folder = gen_cases.CASES_DIR / name
    for filename, text in files.items():
        assert (folder / filename).read_text() == text, filename


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_size(name):
    folder = gen_cases.CASES_DIR / name
    assert sum(path.stat().st_size for path in folder.iterdir()) < 1 << 20


def test_case_errors_meta():
    _beats, _words, meta, _geometry = committed_case("errors")
    expected = status.UNBOUND | status.BAD_KIND | status.OUTSIDE | status.TAG_REUSE
    assert meta[10] == expected
    assert meta[11] == 5
    for name in CASE_NAMES:
        if name != "errors":
            assert committed_case(name)[2][10:12] == [0, 0], name


def test_boundary_short_patches_share_engine_3():
    beats, _words, _meta, geometry = committed_case("boundary")
    result = run_stream(beats, geometry)
    short = [patch for patch in result.patches if patch.tag >= 0x80]
    assert len(short) > 30
    assert {patch.engine for patch in short} == {3}


def test_queue_reads_words_of_recent_cus():
    beats, _words, _meta, geometry = committed_case("queue")
    result = run_stream(beats, geometry)
    assert [patch.engine for patch in result.patches] == [0, 1, 2, 3]
    for patch in result.patches:
        recent = []
        hits = 0
        for word in patch.elements:
            kind, fields = unpack_slot(word)
            if kind not in (SPLIT, CU):
                continue
            if fields["x"] >> 3 in {address for words in recent for address in words}:
                hits += 1
            if kind == CU:
                units = 2 << min(fields["size"], 4)
                base = fields["x"] & ~(units - 1)
                recent = (recent + [range(base >> 3, (base + units - 1) // 8 + 1)])[-4:]
        assert hits >= 150, (patch.tag, hits)


def test_single_binds_round_robin():
    beats, _words, _meta, geometry = committed_case("single")
    result = run_stream(beats, geometry)
    assert [patch.engine for patch in result.patches] == [i % 4 for i in range(24)]


# corruption is seen by the round trip

def test_corrupted_byte_detected():
    beats, words, _meta, geometry = committed_case("random")
    patch = run_stream(beats, geometry).patches[0]
    data = patch_bytes(words, patch.tag)
    assert round_trip_ok(data, patch.elements, geometry)
    for position in range(len(data)):
        for mask in (0x01, 0x80):
            bad = bytearray(data)
            bad[position] ^= mask
            assert not round_trip_ok(bytes(bad), patch.elements, geometry), (position, mask)
    assert not round_trip_ok(data + b"\x00", patch.elements, geometry)
    assert not round_trip_ok(data[:-1], patch.elements, geometry)


# arithmetic by hand

@pytest.mark.parametrize("q, lp", [(32768, 256), (16384, 512), (24576, 384), (1, 2047), (3, 2047), (2048, 1280)])
def test_log_probability(q, lp):
    assert log_probability(q) == lp


@pytest.mark.parametrize("range_, lp, r_lps", [
    (510, 256, 255),
    (256, 256, 128),
    (256, 2047, 1),
    (400, 512, 100),
    (510, 274, 246),
    (300, 1024, 18),
])
def test_lps_range(range_, lp, r_lps):
    assert lps_range(range_, lp) == r_lps


def test_update():
    assert update(32768, 32768, 1) == (34816, 33024)
    assert update(34816, 33024, 1) == (36736, 33278)
    assert update(32768, 32768, 0) == (30720, 32512)
    assert update(65535, 65535, 1) == (65535, 65535)
    assert update(1, 1, 0) == (1, 1)


def test_exp_golomb():
    assert exp_golomb(0) == [0]
    assert exp_golomb(1) == [1, 0, 0]
    assert exp_golomb(2) == [1, 0, 1]
    assert exp_golomb(3) == [1, 1, 0, 0, 0]
    assert exp_golomb(6) == [1, 1, 0, 1, 1]


@pytest.mark.parametrize("elements, expected", [
    # terminate only: R 508, L 508, seven outstanding bits behind the silent first bit
    ([], "fe80"),
    # one bypass 1: L 255 shifts out the silent 0, L 1018 at the flush puts seven 1s
    ([pack_slot(RAW, count=0, bits=1)], "fec0"),
    # one MPS at q one half: the silent 0 goes first, so the flush writes 0 and seven 1s
    ([pack_slot(CBF, comp=0, value=1)], "7f40"),
    # two MPS: the second at lp 274 leaves R 264, no renormalization
    ([pack_slot(CBF, comp=0, value=1)] * 2, "41c0"),
])
def test_short_sequences(elements, expected):
    code = encode_patch(elements, Geometry(8, 8, 0))
    assert code.data.hex() == expected
    assert round_trip_ok(code.data, elements, Geometry(8, 8, 0))


def test_coef_binarization():
    code = encode_patch([pack_slot(COEF, cls=5, level=-17)], Geometry(8, 8, 0))
    kinds = [(item.type, item.ctx, item.value) for item in code.bins]
    unary = [(REGULAR, 160 + 8 + min(i, 7), 1) for i in range(14)]
    assert kinds == ([(REGULAR, 37, 1), (REGULAR, 133, 1)] + unary
                     + [(BYPASS, None, b) for b in (1, 0, 0)]
                     + [(BYPASS, None, 1), (TERMINATE, None, 1)])


# stream level

def test_pack_words():
    words = pack_words(7, bytes(range(33)))
    assert [(word.last, word.count) for word in words] == [(0, 16), (0, 16), (1, 1)]
    assert words[0].data & 0xFF == 0 and words[0].data >> 120 == 15
    assert words[2].data == 32


def test_geometry_registers_clamped():
    assert Geometry.from_registers(0, 0, 2) == (1, 1, 0)
    assert Geometry.from_registers(4095, 2047, 1) == (2048, 1024, 1)
    assert Geometry.from_registers(480, 270, 1) == (480, 270, 1)


def test_fifth_open_patch_deadlocks():
    beats = [Beat(tag, 1, 0, 0) for tag in range(5)]
    with pytest.raises(LinkDeadlock):
        run_stream(beats, Geometry(8, 8, 0))


def test_engine_freed_at_last_beat():
    beats = [Beat(1, 1, 0, 0), Beat(2, 1, 1, 0), Beat(3, 1, 1, 0), Beat(4, 1, 1, 0),
             Beat(5, 1, 1, 0), Beat(6, 1, 1, 0), Beat(1, 0, 1, 0)]
    result = run_stream(beats, Geometry(8, 8, 0))
    assert [patch.engine for patch in result.patches] == [0, 1, 2, 3, 1, 2]


def test_disabled_patch_dropped():
    beats = [Beat(1, 1, 0, 0), Beat(1, 0, 0, 0), Beat(1, 0, 1, 0)]
    result = run_stream(beats, Geometry(8, 8, 0), enable=0)
    assert result.patches == []
    assert result.errors == status.DISABLED
    assert result.dropped == 3


def test_outside_cu_writes_no_state():
    geometry = Geometry(16, 16, 0)
    inside = pack_slot(CU, x=4, y=0, size=0, skip=1)
    outside = pack_slot(CU, x=20, y=0, size=0, skip=1)
    probe = pack_slot(CU, x=4, y=4, size=0, skip=0)
    with_inside = encode_patch([inside, probe], geometry)
    with_outside = encode_patch([outside, probe], geometry)
    assert with_inside.bins[1].ctx == 17
    assert with_outside.bins[1].ctx == 16
    assert with_outside.errors == status.OUTSIDE


def test_random_round_trip():
    rng = gen_cases.Rng(11)
    geometry = Geometry(12, 10, 1)
    for _ in range(200):
        elements = [(rng.between(1, 15) << 28) | rng.bits(28) for _ in range(rng.below(40))]
        code = encode_patch(elements, geometry)
        assert round_trip_ok(code.data, elements, geometry)
