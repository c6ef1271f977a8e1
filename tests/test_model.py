import json
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from fpi_model import (  # noqa: E402
    BASE, DISCARDED, REVISION_B, REVISIONS, SWEEP_ROWS, AxiError, BloomClear, BucketTable, Dram,
    Lookup, Reset, Verdict, WayAccess, allowed_verdicts, bloom_mask_of, bloom_word_of, bucket_of,
    check, copy_of, duplicate, index_bucket_of, load_trace, main, make_fingerprint, signature_of,
    slice_of, unique, way_word, word_age, word_locator, word_signature, word_valid,
)

# FINGERPRINT BUILDERS

def distinct(number, slice=0, **fields):
    """A fingerprint whose bucket, signature, Bloom word and index bucket follow from number."""
    settings = dict(slice=slice, bucket=number % 256, signature=0x100000 + number,
                    bloom_word=number % 512, bloom_bits=(1, 2, 3, 4),
                    index_bucket=number, rest=number)
    settings.update(fields)
    return make_fingerprint(**settings)


def primer(fingerprint):
    """Another fingerprint that sets exactly the Bloom bits of the given one."""
    mask = bloom_mask_of(fingerprint)
    numbers = [n for n in range(128) if mask >> n & 1]
    numbers += numbers[-1:] * (4 - len(numbers))
    return make_fingerprint(slice=slice_of(fingerprint), bucket=(bucket_of(fingerprint) + 1) % 256,
                            signature=signature_of(fingerprint) ^ 0xFFFF, bloom_word=bloom_word_of(fingerprint),
                            bloom_bits=numbers, index_bucket=index_bucket_of(fingerprint) ^ 0x5A5A,
                            rest=0x1234567)


def sets(events, dram, observed=None):
    return [set(item) for item in allowed_verdicts(events, dram, observed)]


def primed(events, fingerprints, start=-1000):
    """Lookups that make each fingerprint Bloom positive, long before the case starts."""
    for offset, fingerprint in enumerate(fingerprints):
        events.append(Lookup(0xF000 + offset, primer(fingerprint), start + offset, start + offset + 20))
    return len(fingerprints)


# FIELDS AND DRAM FORMATS

def test_fields_round_trip():
    fingerprint = make_fingerprint(slice=2, bucket=0xA5, signature=0xBEEF_0000_1234, bloom_word=0x1C3,
                                   bloom_bits=(0, 9, 77, 127), index_bucket=0xDEAD_BEEF, rest=7)
    assert slice_of(fingerprint) == 2
    assert bucket_of(fingerprint) == 0xA5
    assert signature_of(fingerprint) == 0xBEEF_0000_1234
    assert bloom_word_of(fingerprint) == 0x1C3
    assert bloom_mask_of(fingerprint) == (1 << 0) | (1 << 9) | (1 << 77) | (1 << 127)
    assert index_bucket_of(fingerprint) == 0xDEAD_BEEF
    assert fingerprint >> 254 == 2


def test_dram_beats():
    dram = Dram(index_bits=4)
    fingerprint = distinct(0x13)
    dram.store(fingerprint, container=0xAB_CDEF_0123, entry=77)
    bucket = dram.bucket_number(fingerprint)
    assert bucket == 0x3
    beat = dram.index_beat(bucket)
    assert beat & ((1 << 48) - 1) == signature_of(fingerprint)
    assert (beat >> 48) & ((1 << 40) - 1) == 0xAB_CDEF_0123
    assert (beat >> 88) & 0x7F == 77
    assert beat >> 127 & 1 == 1
    assert dram.container_beat(0xAB_CDEF_0123, 38) >> 256 == fingerprint
    assert dram.container_address(0xFFFF_FFFF_FF, base=1 << 63) == ((1 << 63) + 4096 * 0xFFFF_FFFF_FF) % (1 << 64)
    assert dram.index_address(3, base=0x1000) == 0x1000 + 192


def test_first_matching_index_entry_wins():
    dram = Dram()
    fingerprint = distinct(5)
    other = distinct(6, signature=signature_of(fingerprint), index_bucket=index_bucket_of(fingerprint))
    dram.store(other, container=9, entry=1)
    dram.store(fingerprint, container=10, entry=2)
    events = []
    primed(events, [fingerprint])
    events.append(Lookup(1, fingerprint, 0, 30))
    assert sets(events, dram)[-1] == {unique}


# DR-01 RELEASE OVERTAKES AN EARLIER IDENTICAL LOOKUP

def dr01_events(offset):
    dram = Dram()
    miss = distinct(1)
    dram.store(miss, container=0x10, entry=3)
    new = distinct(2)
    events = []
    count = primed(events, [miss])
    events += [Lookup(0x30, miss, 30, 90), Lookup(0x31, new, 31, 91)]
    events.append(Lookup(0x32, new, 31 + offset, 92 if 31 + offset < 92 else 31 + offset + 10))
    return events, dram, count


@pytest.mark.parametrize("offset", [1, 2, 3, 5, 8, 13, 30, 59])
def test_dr01_identical_lookup_before_departure_is_copy(offset):
    events, dram, count = dr01_events(offset)
    result = sets(events, dram)[count:]
    assert result == [{duplicate(0x10, 3)}, {unique}, {copy_of(0x31)}]


def test_dr01_identical_lookup_at_departure_edge_is_free():
    events, dram, count = dr01_events(60)
    assert sets(events, dram)[-1] == {copy_of(0x31), unique}


@pytest.mark.parametrize("offset", [61, 62, 100])
def test_dr01_identical_lookup_after_departure_is_decided(offset):
    events, dram, count = dr01_events(offset)
    assert sets(events, dram)[-1] == {unique}


def test_dr01_second_unique_flagged():
    events, dram, count = dr01_events(5)
    stream = [(20 - 1000 + n, 0xF000 + n, unique) for n in range(count)]
    stream += [(90, 0x30, duplicate(0x10, 3)), (91, 0x31, unique), (92, 0x32, unique)]
    faults = check(events, dram, stream)
    assert len(faults) == 1 and "unique not in {copy(0x31)}" in faults[0]


# DR-02 BACK-TO-BACK BLOOM SETS LOSE BITS

def test_dr02_back_to_back_sets_on_one_word():
    dram = Dram()
    first = distinct(1, bloom_word=7, bloom_bits=(1, 2, 3, 4))
    second = distinct(2, bloom_word=7, bloom_bits=(5, 6, 7, 8))
    dram.store(first, container=0x20, entry=5)
    events = [Lookup(1, first, 0, 20), Lookup(2, second, 1, 21), Lookup(3, first, 50, 70)]
    result = sets(events, dram)
    assert result[:2] == [{unique}, {unique}]
    assert result[2] == {duplicate(0x20, 5)}
    stream = [(20, 1, unique), (21, 2, unique), (70, 3, unique)]
    assert len(check(events, dram, stream)) == 1


def test_dr02_clear_then_unique():
    dram = Dram()
    known = distinct(3)
    dram.store(known, container=0x21, entry=0)
    before = [Lookup(1, known, 0, 15)]
    clear = [BloomClear(requested=30, done=40)]
    assert sets(before + [Lookup(2, known, 50, 60)], dram)[1] == {duplicate(0x21, 0)}
    assert sets(before + clear + [Lookup(2, known, 50, 60)], dram)[1] == {unique}
    assert sets(before + clear + [Lookup(2, known, 35, 60)], dram)[1] == {unique, duplicate(0x21, 0)}


def test_dr02_sets_after_clear_survive():
    dram = Dram()
    around = [distinct(10 + n) for n in range(8)]
    after = [distinct(20 + n) for n in range(8)]
    for n, fingerprint in enumerate(around + after):
        dram.store(fingerprint, container=0x22, entry=n)
    events = [Lookup(n, f, n, 20 + n) for n, f in enumerate(around)]
    events.append(BloomClear(requested=4, done=12))
    events += [Lookup(0x100 + n, f, 40 + n, 60 + n) for n, f in enumerate(after)]
    events += [Lookup(0x200 + n, f, 100 + n, 120 + n) for n, f in enumerate(around + after)]
    result = sets(events, dram)
    for n in range(8):
        assert result[8 + n] == {unique}
        assert result[16 + n] == {unique, duplicate(0x22, n)}
        assert result[24 + n] == {duplicate(0x22, 8 + n)}


# DR-03 FILL-DONE NAMES AN ENTRY THE SLICE NEVER LEARNS

def test_dr03_two_misses_in_one_slice():
    dram = Dram()
    first = distinct(17, slice=2)
    second = distinct(30, slice=2)
    dram.store(first, container=0xA, entry=5)
    dram.store(second, container=0xB, entry=6)
    events = []
    count = primed(events, [first, second])
    events += [Lookup(17, first, 0, 200), Lookup(30, second, 1, 201)]
    assert sets(events, dram)[count:] == [{duplicate(0xA, 5)}, {duplicate(0xB, 6)}]


# DR-04 STALE BUCKET WAYS MAKE A REPLAY RETURN UNIQUE

def test_dr04_replay_after_slot_refill():
    dram = Dram()
    target = distinct(40)
    dram.store(target, container=0x40, entry=9)
    others = [distinct(41 + n) for n in range(16)]
    for n, fingerprint in enumerate(others):
        dram.store(fingerprint, container=0x41 + n, entry=n)
    events = []
    count = primed(events, [target] + others)
    events.append(Lookup(1, target, 0, 100))
    events += [Lookup(0x10 + n, f, 200 + n, 400 + n) for n, f in enumerate(others)]
    events.append(Lookup(2, target, 500, 600))
    result = sets(events, dram)[count:]
    assert result[0] == {duplicate(0x40, 9)}
    assert result[-1] == {duplicate(0x40, 9)}


def test_dr04_container_held_twice():
    dram = Dram()
    target = distinct(50)
    neighbour = distinct(51)
    dram.store(target, container=0x40, entry=9)
    dram.store(neighbour, container=0x41, entry=2)
    dram.containers[0x41][3] = target
    events = []
    count = primed(events, [target, neighbour])
    events += [Lookup(1, neighbour, 0, 100), Lookup(2, target, 150, 250)]
    assert sets(events, dram)[-1] == {duplicate(0x40, 9), duplicate(0x41, 3)}
    events = []
    primed(events, [target, neighbour])
    events += [Lookup(2, target, 150, 250), Lookup(1, neighbour, 300, 400)]
    assert sets(events, dram)[count] == {duplicate(0x40, 9)}


# DR-05 MISSES ON ONE CONTAINER READ IT MANY TIMES

def test_dr05_one_container_stream():
    dram = Dram()
    members = [distinct(n) for n in range(128)]
    for n, fingerprint in enumerate(members):
        dram.store(fingerprint, container=0x50, entry=n)
    events = [Lookup(n, f, n, 200 + n) for n, f in enumerate(members)]
    events += [Lookup(0x100 + n, f, 400 + n, 700 + n) for n, f in enumerate(members)]
    result = sets(events, dram)
    assert all(item == {unique} for item in result[:128])
    assert all(result[128 + n] == {duplicate(0x50, n)} for n in range(128))


# DR-06 REGISTERED RES_READY CANNOT CARRY ONE VERDICT A CYCLE

def dr06_case():
    dram = Dram()
    events = [Lookup(n, distinct(60 + n), n, None) for n in range(6)]
    edges = [20, 21, 25, 26, 27, 40]
    stream = [(edge, n, unique) for n, edge in enumerate(edges)]
    return events, dram, stream


def test_dr06_gaps_in_res_ready_pass():
    events, dram, stream = dr06_case()
    assert check(events, dram, stream) == []


def test_dr06_lost_verdict_flagged():
    events, dram, stream = dr06_case()
    del stream[3]
    assert any("no verdict" in fault for fault in check(events, dram, stream))


def test_dr06_doubled_verdict_flagged():
    events, dram, stream = dr06_case()
    stream.insert(3, (26, 2, unique))
    stream = [(edge + (n >= 4), tag, verdict) for n, (edge, tag, verdict) in enumerate(stream)]
    assert any("doubled" in fault for fault in check(events, dram, stream))


def test_dr06_out_of_order_flagged():
    events, dram, stream = dr06_case()
    stream[1], stream[2] = (stream[1][0], 2, unique), (stream[2][0], 1, unique)
    assert check(events, dram, stream)


# DR-07 ONE RE-ENTRY AFTER A FALSE CAM MATCH IS NOT ENOUGH

def shared_key(number, **fields):
    return make_fingerprint(slice=1, bucket=0x33, signature=0xCAFE_0000_0001, bloom_word=number,
                            bloom_bits=(1, 2, 3, 4), index_bucket=number, rest=number, **fields)


def test_dr07_three_on_one_key():
    dram = Dram()
    x, y, z = shared_key(1), shared_key(2), shared_key(3)
    events = [Lookup(1, x, 0, 20), Lookup(2, y, 1, 21), Lookup(3, z, 2, 22), Lookup(4, z, 3, 23)]
    assert sets(events, dram) == [{unique}, {unique}, {unique}, {copy_of(3)}]
    stream = [(20, 1, unique), (21, 2, unique), (22, 3, unique), (23, 4, unique)]
    assert len(check(events, dram, stream)) == 1


# DR-08 A SLOT IS REFILLED WHILE ITS REPLAYED WAITERS VERIFY

def test_dr08_sixteen_misses_back_to_back():
    dram = Dram()
    misses = [distinct(80 + n) for n in range(17)]
    for n, fingerprint in enumerate(misses):
        dram.store(fingerprint, container=0x80 + n, entry=n)
    events = []
    count = primed(events, misses)
    events += [Lookup(n, f, n, 300 + n) for n, f in enumerate(misses)]
    assert sets(events, dram)[count:] == [{duplicate(0x80 + n, n)} for n in range(17)]


# DR-11 A REGISTERED READY ACROSS THE SLICE BOUNDARY COSTS ENTRIES OR FLOPS

def test_dr11_slice_full_of_waiters():
    dram = Dram()
    misses = [distinct(100 + n, slice=0) for n in range(24)]
    for n, fingerprint in enumerate(misses):
        dram.store(fingerprint, container=0x100 + n // 4, entry=n)
    events = []
    count = primed(events, misses)
    events += [Lookup(n, f, n, 400 + n) for n, f in enumerate(misses)]
    assert sets(events, dram)[count:] == [{duplicate(0x100 + n // 4, n)} for n in range(24)]
    stream = [(-980 + n, 0xF000 + n, unique) for n in range(count)]
    stream += [(400 + n, n, duplicate(0x100 + n // 4, n)) for n in range(24)]
    assert check(events, dram, stream) == []
    assert check(events, dram, stream[:-3] + stream[-2:])


# SR-1 RESERVATION AT ACCEPTANCE

def test_d1_copies_and_misses_in_one_slice():
    dram = Dram()
    miss = distinct(130)
    dram.store(miss, container=0x130, entry=1)
    others = [distinct(131 + n) for n in range(20)]
    events = []
    count = primed(events, [miss] + others)
    events.append(Lookup(0, miss, 0, 300))
    events += [Lookup(1 + n, miss if n % 2 else others[n], 1 + n, 301 + n) for n in range(20)]
    result = sets(events, dram)[count:]
    assert result[0] == {duplicate(0x130, 1)}
    for n in range(20):
        assert result[1 + n] == ({copy_of(0)} if n % 2 else {unique})


# RELEASE MARK

def test_d2_acceptance_at_departure_edge():
    dram = Dram()
    value = distinct(140)
    before = [Lookup(1, value, 0, 10), Lookup(2, value, 9, 11)]
    at_edge = [Lookup(1, value, 0, 10), Lookup(2, value, 10, 11)]
    assert sets(before, dram)[1] == {copy_of(1)}
    assert sets(at_edge, dram)[1] == {copy_of(1), unique}


def test_d2_choices_follow_the_observed_verdict():
    dram = Dram()
    value = distinct(141)
    events = [Lookup(1, value, 0, 10), Lookup(2, value, 10, 30), Lookup(3, value, 13, 31)]
    assert sets(events, dram)[2] == {copy_of(2), unique}
    assert sets(events, dram, [unique, unique, None])[2] == {copy_of(2)}
    assert sets(events, dram, [unique, copy_of(1), None])[2] == {unique}


# SR-4 MATCH LOCK

def test_d3_release_during_reentry():
    dram = Dram()
    x, y, z = shared_key(11), shared_key(12), shared_key(13)
    events = [Lookup(1, x, 0, 10), Lookup(2, y, 1, 11), Lookup(3, z, 2, 12),
              Lookup(4, z, 9, 20), Lookup(5, z, 11, 21), Lookup(6, x, 10, 19)]
    result = sets(events, dram)
    assert result[3] == {copy_of(3)}
    assert result[4] == {copy_of(1), unique}
    assert result[5] == {copy_of(3)}


# SR-2 TARGETED INSERT FOR EVERY WAITER

def test_d4_miss_joins_a_filling_container():
    dram = Dram()
    first, second = distinct(150), distinct(151)
    dram.store(first, container=0x60, entry=1)
    dram.store(second, container=0x60, entry=2)
    events = []
    count = primed(events, [first, second])
    events += [Lookup(1, first, 0, 200), Lookup(2, second, 40, 201)]
    assert sets(events, dram)[count:] == [{duplicate(0x60, 1)}, {duplicate(0x60, 2)}]


def test_d4_waiters_on_one_key_in_different_containers():
    dram = Dram()
    x = make_fingerprint(slice=3, bucket=0x44, signature=0x5A5A_0000_0001, bloom_word=3, index_bucket=0x71, rest=1)
    y = make_fingerprint(slice=3, bucket=0x44, signature=0x5A5A_0000_0001, bloom_word=4, index_bucket=0x72, rest=2)
    dram.store(x, container=0x61, entry=4)
    dram.store(y, container=0x62, entry=7)
    events = []
    count = primed(events, [x, y])
    events += [Lookup(1, x, 0, 300), Lookup(2, y, 1, 301)]
    assert sets(events, dram)[count:] == [{duplicate(0x61, 4)}, {duplicate(0x62, 7)}]
    stream = [(-980 + n, 0xF000 + n, unique) for n in range(count)]
    stream += [(300, 1, duplicate(0x61, 4)), (301, 2, unique)]
    assert len(check(events, dram, stream)) == 1


# SR-5 AGEING AND THE MISS ENTRY LIFETIME

def test_d6_five_signatures_in_one_bucket():
    dram = Dram()
    members = [distinct(160 + n, bucket=0x55) for n in range(5)]
    for n, fingerprint in enumerate(members):
        dram.store(fingerprint, container=0x70 + n, entry=n)
    events = []
    count = primed(events, members)
    events += [Lookup(n, f, n, 200 + n) for n, f in enumerate(members)]
    events += [Lookup(0x10 + n, f, 300 + n, 500 + n) for n, f in enumerate(members)]
    result = sets(events, dram)[count:]
    assert result[:5] == [{duplicate(0x70 + n, n)} for n in range(5)]
    assert result[5:] == [{duplicate(0x70 + n, n)} for n in range(5)]


def test_d5_waiters_bound_to_one_slot():
    dram = Dram()
    members = [distinct(170 + n, slice=n % 4) for n in range(3)]
    for n, fingerprint in enumerate(members):
        dram.store(fingerprint, container=0x90, entry=10 + n)
    refill = [distinct(180 + n) for n in range(16)]
    for n, fingerprint in enumerate(refill):
        dram.store(fingerprint, container=0x91 + n, entry=0)
    events = []
    count = primed(events, members + refill)
    events += [Lookup(n, f, n, 100 + n) for n, f in enumerate(members)]
    events += [Lookup(0x10 + n, f, 3 + n, 110 + n) for n, f in enumerate(refill)]
    result = sets(events, dram)[count:]
    assert result[:3] == [{duplicate(0x90, 10 + n)} for n in range(3)]


# SR-3 AND THE AXI ERROR CASES

def test_d7_index_error_fails_its_only_reader():
    dram = Dram()
    value = distinct(190)
    dram.store(value, container=0xC0, entry=3)
    events = []
    count = primed(events, [value])
    events += [Lookup(1, value, 0, 100), AxiError(cycle=40, index_bucket=dram.bucket_number(value))]
    assert sets(events, dram)[count:] == [{unique}]


def test_d7_error_with_two_suspects_is_either():
    dram = Dram()
    first = distinct(191)
    second = distinct(192, index_bucket=index_bucket_of(first))
    dram.store(first, container=0xC1, entry=3)
    dram.store(second, container=0xC2, entry=4)
    events = []
    count = primed(events, [first, second])
    events += [Lookup(1, first, 0, 100), Lookup(2, second, 1, 101),
               AxiError(cycle=40, index_bucket=dram.bucket_number(first))]
    assert sets(events, dram)[count:] == [{duplicate(0xC1, 3), unique}, {duplicate(0xC2, 4), unique}]


def test_d7_container_error_outside_window_ignored():
    dram = Dram()
    value = distinct(193)
    dram.store(value, container=0xC3, entry=0)
    events = []
    count = primed(events, [value])
    events += [Lookup(1, value, 0, 100), AxiError(cycle=150, container=0xC3)]
    assert sets(events, dram)[count:] == [{duplicate(0xC3, 0)}]


# RESET

def test_reset_discards_and_forgets():
    dram = Dram()
    value = distinct(200)
    dram.store(value, container=0xD0, entry=1)
    events = [Lookup(1, value, 0, 20), Lookup(2, value, 30, None), Lookup(3, value, 31, None),
              Reset(40), Lookup(4, value, 400, 420), Lookup(5, value, 401, 421)]
    result = sets(events, dram)
    assert result[0] == {unique}
    assert result[1] == {DISCARDED} and result[2] == {DISCARDED}
    assert result[3] == {unique} and result[4] == {copy_of(4)}


# TRACE FILES

def test_trace_file(tmp_path):
    value = distinct(210)
    trace = {
        "index_bits": 20,
        "index": {},
        "containers": {},
        "events": [{"event": "lookup", "tag": "0x1", "hash": hex(value), "accepted": 3},
                   {"event": "lookup", "tag": "0x2", "hash": hex(value), "accepted": 4}],
        "verdicts": [{"cycle": 20, "tag": "0x1", "kind": 0},
                     {"cycle": 21, "tag": "0x2", "kind": 2, "ref_tag": "0x1"}],
    }
    path = tmp_path / "trace.json"
    path.write_text(json.dumps(trace))
    events, dram, stream = load_trace(path)
    assert stream[1][2] == Verdict(2, ref_tag=1)
    assert check(events, dram, stream) == []
    assert main([str(path)]) == 0


# MODEL-CHECKING COUNTEREXAMPLES

def test_mc1_two_misses_on_one_container_while_no_slot_is_free():
    """Every slot is bound to a waiter when two misses name container 0xE0.

    The second miss must join the first, which is still waiting for a victim,
    so the bench sees one read of 0xE0 on axi_ar* and two duplicates.
    """
    dram = Dram()
    holders = [distinct(300 + n, slice=n % 4) for n in range(16)]
    for n, fingerprint in enumerate(holders):
        dram.store(fingerprint, container=0xD0 + n, entry=n)
    first = distinct(320, slice=0)
    second = distinct(321, slice=1)
    dram.store(first, container=0xE0, entry=4)
    dram.store(second, container=0xE0, entry=5)
    events = []
    count = primed(events, holders + [first, second])
    events += [Lookup(n, f, n, 500 + n) for n, f in enumerate(holders)]
    events += [Lookup(0x20, first, 16, 520), Lookup(0x21, second, 17, 521)]
    result = sets(events, dram)[count:]
    assert result[-2:] == [{duplicate(0xE0, 4)}, {duplicate(0xE0, 5)}]


def test_mc2_fill_of_another_container_inserts_the_waiters_key():
    """A fill of container 0xE2 inserts the key of waiter x between x's targeted insert and x's fill-done.

    y shares x's slice, bucket and signature and lives in 0xE2, which z's miss
    fetches. x must still replay with its own locator and be a duplicate.
    """
    dram = Dram()
    x = make_fingerprint(slice=3, bucket=0x21, signature=0x7777_0000_0001, bloom_word=5, index_bucket=0x81, rest=1)
    y = make_fingerprint(slice=3, bucket=0x21, signature=0x7777_0000_0001, bloom_word=6, index_bucket=0x82, rest=2)
    z = distinct(330, slice=1)
    dram.store(x, container=0xE1, entry=0)
    dram.store(y, container=0xE2, entry=0)
    dram.store(z, container=0xE2, entry=1)
    events = []
    count = primed(events, [x, z])
    events += [Lookup(1, x, 0, 300), Lookup(2, z, 1, 301)]
    assert sets(events, dram)[count:] == [{duplicate(0xE1, 0)}, {duplicate(0xE2, 1)}]


@pytest.mark.parametrize("gap", [1, 2, 3, 4])
def test_mc3_bloom_set_then_probe_after_a_gap(gap):
    """u sets its bits, the pipeline idles, then x probes the same Bloom word.

    x reads the word before u's write and tests it after, so x must still
    carry u's bits. With them lost, u comes back unique the second time.
    """
    dram = Dram()
    u = distinct(340, bloom_word=9, bloom_bits=(20, 21, 22, 23))
    x = distinct(341, bloom_word=9, bloom_bits=(30, 31, 32, 33))
    dram.store(u, container=0xE3, entry=2)
    events = [Lookup(1, u, 0, 30), Lookup(2, x, gap, 31), Lookup(3, u, 100, 130)]
    result = sets(events, dram)
    assert result[:2] == [{unique}, {unique}]
    assert result[2] == {duplicate(0xE3, 2)}
    stream = [(30, 1, unique), (31, 2, unique), (130, 3, unique)]
    assert len(check(events, dram, stream)) == 1


def test_mc4_sequence_number_reused_after_a_full_reorder_buffer():
    """The reorder buffer is full, e leaves, and n takes e's sequence number at once.

    If e's release reached the slice after n, it would free n's entry, and
    n's identical successor would come back unique instead of a copy.
    """
    dram = Dram()
    fill = [distinct(400 + n) for n in range(256)]
    events = [Lookup(n, f, n, 300 + n) for n, f in enumerate(fill)]
    reused = distinct(700)
    events += [Lookup(0x1000, reused, 301, 600), Lookup(0x1001, reused, 302, 601)]
    result = sets(events, dram)
    assert result[-2:] == [{unique}, {copy_of(0x1000)}]


def test_container_error_fails_every_joined_miss():
    dram = Dram()
    first, second = distinct(350), distinct(351, slice=2)
    dram.store(first, container=0xE4, entry=0)
    dram.store(second, container=0xE4, entry=1)
    events = []
    count = primed(events, [first, second])
    events += [Lookup(1, first, 0, 200), Lookup(2, second, 1, 201), AxiError(cycle=80, container=0xE4)]
    assert sets(events, dram)[count:] == [{duplicate(0xE4, 0), unique}, {duplicate(0xE4, 1), unique}]


# BUCKET TABLE AND REVISION B

BUCKET = 7
A, B, C, D, E = 0xA, 0xB, 0xC, 0xD, 0xE
HIT = 100                                  # read edge of the hit in each case


def filled(revision):
    """Ways 0 to 3 of BUCKET hold A to D, inserted in that order (ages 3 to 0)."""
    table = BucketTable(revision)
    table.run([WayAccess("insert", n, BUCKET, signature, 0x10 + n)
               for n, signature in enumerate((A, B, C, D))])
    table.reads.clear()
    table.writes.clear()
    return table


def lookup(due, signature=A, bucket=BUCKET, **fields):
    return WayAccess("lookup", due, bucket, signature, **fields)


def insert(due, signature=E, bucket=BUCKET, locator=0x7E):
    return WayAccess("insert", due, bucket, signature, locator)


def written(table, edge):
    return {way: word for write in table.writes if write.edge == edge for way, word in write.words}


def ages(table, bucket=BUCKET):
    return [word_age(word) for word in table.row(bucket)]


def test_revision_is_checked():
    assert BucketTable().revision == BASE
    with pytest.raises(ValueError):
        BucketTable("C")


def test_base_insert_choice_and_ageing():
    table = filled(BASE)
    assert ages(table) == [3, 2, 1, 0]
    assert [word_signature(w) for w in table.row(BUCKET)] == [A, B, C, D]
    table.run([insert(HIT, signature=C, locator=0x55)])
    assert [word_signature(w) for w in table.row(BUCKET)] == [A, B, C, D]
    assert ages(table) == [4, 3, 0, 1] and word_locator(table.row(BUCKET)[2]) == 0x55
    table.run([insert(HIT + 10 + n, signature=0x100 + n) for n in range(12)])
    assert max(ages(table)) <= 15
    assert table.settled()


def test_base_revision_writes_no_hit():
    table = filled(BASE)
    [result] = table.run([lookup(HIT)])
    assert result.hit_way == 0 and not result.touched
    assert table.writes == []


def test_touch_rewrites_the_hit_way_with_age_zero():
    table = filled(REVISION_B)
    before = table.row(BUCKET)
    [result] = table.run([lookup(HIT)])
    assert result.taken == HIT and result.touched
    assert table.reads == [(HIT, BUCKET)]
    assert written(table, HIT + 3) == {0: way_word(A, 0x10, age=0)}
    assert [w.edge for w in table.writes] == [HIT + 3]
    assert table.row(BUCKET)[1:] == before[1:]
    assert table.settled()


def test_touch_takes_the_lowest_numbered_hit_way():
    table = BucketTable(REVISION_B)
    table.run([insert(0, signature=A, locator=1)])
    table.rows[BUCKET][2] = way_word(A, 2, age=9)
    table.macro[BUCKET] = table.row(BUCKET)
    [result] = table.run([lookup(HIT)])
    assert result.hit_way == 0 and set(written(table, HIT + 3)) == {0}


def test_touch_skips_an_invalid_way_with_a_zero_signature():
    table = BucketTable(REVISION_B)
    table.run([insert(0, signature=A, locator=1), insert(1, signature=0, locator=2),
               insert(2, signature=C, locator=3)])
    table.run([WayAccess("clear", 10, BUCKET, A, locator=1, way=0)])
    assert table.row(BUCKET)[0] == 0 and word_signature(table.row(BUCKET)[1]) == 0
    [result] = table.run([lookup(HIT, signature=0)])
    assert result.hit_way == 1 and set(written(table, HIT + 3)) == {1}


def test_ties_on_age_go_to_the_lowest_way():
    """Hits on C, B and A leave every age at 0, so E replaces A, the latest hit, and D stays."""
    table = filled(REVISION_B)
    table.run([lookup(HIT, signature=C), lookup(HIT + 10, signature=B), lookup(HIT + 20, signature=A)])
    assert ages(table) == [0, 0, 0, 0]
    table.run([insert(HIT + 30)])
    assert [word_signature(w) for w in table.row(BUCKET)] == [E, B, C, D]
    assert ages(table) == [0, 1, 1, 1] and table.settled()


@pytest.mark.parametrize("fields", [
    dict(allocates=False),                   # a copy
    dict(positive=False),                    # Bloom negative, also after a Bloom clear (TB-10)
    dict(signature=0x99),                    # no way holds the signature
])
def test_tb10_no_touch_outside_a_candidate_hit(fields):
    table = filled(REVISION_B)
    [result] = table.run([lookup(HIT, **fields)])
    assert not result.touched and table.writes == []


@pytest.mark.parametrize("kind", ["lookup", "insert", "clear"])
def test_tb1_touch_holds_a_read_due_at_its_edge(kind):
    for bucket in (BUCKET + 1, BUCKET):
        if kind == "insert" and bucket == BUCKET:
            continue
        other = WayAccess(kind, HIT + 3, bucket=bucket, signature=0x99)
        for revision, taken in ((BASE, HIT + 3), (REVISION_B, HIT + 4)):
            table = filled(revision)
            results = table.run([lookup(HIT), other])
            assert results[0].taken == HIT and not results[0].dropped
            assert results[1].taken == taken


def test_tb2_lookups_behind_see_the_touch():
    table = filled(REVISION_B)
    results = table.run([lookup(HIT), lookup(HIT + 1), lookup(HIT + 2, signature=B)])
    assert [r.touched for r in results] == [True, True, True]
    assert written(table, HIT + 3) == written(table, HIT + 4) == {0: way_word(A, 0x10, age=0)}
    assert written(table, HIT + 5) == {1: way_word(B, 0x11, age=0)}
    assert ages(table)[:2] == [0, 0] and table.settled()


def test_tb3_insert_at_the_touch_edge_drops_the_touch():
    table = filled(REVISION_B)
    results = table.run([lookup(HIT), insert(HIT + 3)])
    assert results[0].touched and results[0].dropped
    assert results[1].taken == HIT + 3 and (HIT + 3, BUCKET) in table.reads
    assert written(table, HIT + 3) == {}
    assert sorted(written(table, HIT + 6)) == [0, 1, 2, 3]
    row = table.row(BUCKET)
    assert [word_signature(w) for w in row] == [E, B, C, D]
    assert [word_age(w) for w in row] == [0, 3, 2, 1]
    assert table.settled()


@pytest.mark.parametrize("between", [1, 2])
def test_tb3_dropped_touch_passed_on_by_a_lookup_between(between):
    table = filled(REVISION_B)
    results = table.run([lookup(HIT), lookup(HIT + between, signature=0x99), insert(HIT + 3)])
    assert results[0].dropped and results[2].taken == HIT + 3
    row = table.row(BUCKET)
    assert [word_signature(w) for w in row] == [A, E, C, D]
    assert [word_age(w) for w in row] == [1, 0, 2, 1]
    assert table.settled()


def test_tb3_insert_of_the_hit_signature_at_the_touch_edge():
    table = filled(REVISION_B)
    results = table.run([lookup(HIT), insert(HIT + 3, signature=A, locator=0x33)])
    assert results[0].dropped
    assert table.row(BUCKET)[0] == way_word(A, 0x33, age=0) and table.settled()


def test_tb3_replay_at_the_touch_edge_keeps_the_touch():
    table = filled(REVISION_B)
    results = table.run([lookup(HIT), WayAccess("replay", HIT + 3), insert(HIT + 3)])
    assert results[1].taken == HIT + 3 and results[2].taken == HIT + 4
    assert not results[0].dropped
    assert written(table, HIT + 3) == {0: way_word(A, 0x10, age=0)}
    assert ages(table) == [1, 0, 2, 1] and table.settled()


def test_tb4_insert_right_behind_keeps_the_touch():
    table = filled(REVISION_B)
    results = table.run([lookup(HIT), insert(HIT + 1), lookup(HIT + 3, bucket=BUCKET + 1)])
    assert not results[0].dropped
    assert written(table, HIT + 3) == {0: way_word(A, 0x10, age=0)}
    assert results[2].taken == HIT + 5
    assert sorted(written(table, HIT + 4)) == [0, 1, 2, 3]
    row = table.row(BUCKET)
    assert [word_signature(w) for w in row] == [A, E, C, D]
    assert [word_age(w) for w in row] == [1, 0, 2, 1]
    assert table.settled()


def test_tb4_insert_two_behind_ages_the_touched_way():
    table = filled(REVISION_B)
    results = table.run([lookup(HIT), insert(HIT + 2)])
    assert not results[0].dropped
    assert written(table, HIT + 3) == {0: way_word(A, 0x10, age=0)}
    assert sorted(written(table, HIT + 5)) == [0, 1, 2, 3]
    assert ages(table) == [1, 0, 2, 1] and table.settled()


@pytest.mark.parametrize("ahead", [1, 2])
def test_tb5_insert_that_replaces_the_way_ahead_leaves_a_miss(ahead):
    table = filled(REVISION_B)
    results = table.run([insert(HIT - ahead), lookup(HIT)])
    assert results[1].taken == HIT and results[1].hit_way is None
    assert not results[1].touched and written(table, HIT + 3) == {}
    assert [word_signature(w) for w in table.row(BUCKET)] == [E, B, C, D]


@pytest.mark.parametrize("ahead", [1, 2])
def test_tb5_insert_ahead_is_seen_by_the_hit(ahead):
    table = filled(REVISION_B)
    results = table.run([insert(HIT - ahead, signature=A, locator=0x44), lookup(HIT)])
    assert results[1].touched
    assert written(table, HIT + 3) == {0: way_word(A, 0x44, age=0)}
    assert ages(table) == [0, 3, 2, 1] and table.settled()


def test_tb6_insert_into_another_bucket_behind():
    table = filled(REVISION_B)
    results = table.run([lookup(HIT), insert(HIT + 1, bucket=BUCKET + 1)])
    assert not results[0].dropped
    assert written(table, HIT + 3) == {0: way_word(A, 0x10, age=0)}
    assert sorted(written(table, HIT + 4)) == [0, 1, 2, 3]
    assert table.settled()


def test_tb7_replay_goes_at_the_touch_edge():
    table = filled(REVISION_B)
    results = table.run([lookup(HIT), WayAccess("replay", HIT + 3)])
    assert results[1].taken == HIT + 3 and not results[1].touched
    assert written(table, HIT + 3) == {0: way_word(A, 0x10, age=0)}
    assert table.reads == [(HIT, BUCKET)]


@pytest.mark.parametrize("offset, hit_locator", [(-2, 0x66), (-1, 0x66), (1, 0x10), (2, 0x10), (3, None), (4, 0x10)])
def test_tb8_targeted_insert_in_every_order(offset, hit_locator):
    table = filled(REVISION_B)
    results = table.run([lookup(HIT), insert(HIT + offset, signature=A, locator=0x66)])
    assert results[0].hit_way == 0 and results[0].touched
    touch = written(table, HIT + 3)
    assert (word_locator(touch[0]) if touch else None) == hit_locator
    assert table.row(BUCKET)[0] == way_word(A, 0x66, age=0)
    assert table.settled()


def test_tb9_clear_after_a_touch_still_clears():
    table = filled(REVISION_B)
    results = table.run([lookup(HIT), WayAccess("clear", HIT + 20, BUCKET, A, locator=0x10, way=0)])
    assert results[0].touched and results[1].cleared
    assert written(table, results[1].taken + 3) == {0: 0}
    assert not word_valid(table.row(BUCKET)[0]) and table.settled()


@pytest.mark.parametrize("ahead", [1, 2])
def test_tb9_clear_ahead_leaves_a_miss(ahead):
    table = filled(REVISION_B)
    results = table.run([WayAccess("clear", HIT - ahead, BUCKET, A, locator=0x10, way=0), lookup(HIT)])
    assert results[0].cleared and results[1].hit_way is None and not results[1].touched
    assert written(table, HIT + 3) == {}


@pytest.mark.parametrize("revision", REVISIONS)
def test_tb11_tb12_reset_clears_every_touch(revision):
    table = filled(revision)
    results = table.run([lookup(HIT), lookup(HIT + 1, signature=B), lookup(HIT + 10)], resets=[HIT + 2])
    assert results[1].taken == HIT + 1
    assert results[2].taken == HIT + 2 + SWEEP_ROWS
    assert all(edge < HIT + 2 or edge >= HIT + 2 + SWEEP_ROWS for edge, _ in table.reads)
    assert table.row(BUCKET) == [0] * 4 and table.settled()
    assert results[2].hit_way is None and not results[2].touched


def test_port_visible_replacement():
    """The hit keeps A in revision B, and the fifth insert takes B instead."""
    kept = {}
    for revision in REVISIONS:
        table = filled(revision)
        table.run([lookup(HIT), insert(HIT + 10)])
        [later] = table.run([lookup(HIT + 30)])
        kept[revision] = later.hit_way
        assert table.settled()
    assert kept == {BASE: None, REVISION_B: 0}


def test_round_robin_hits_never_wait():
    table = filled(REVISION_B)
    accesses = [lookup(HIT + 4 * n, signature=(A, B, C, D)[n % 4]) for n in range(16)]
    results = table.run(accesses)
    assert [r.taken for r in results] == [a.due for a in accesses]


@pytest.mark.parametrize("revision, edges", [
    (BASE, [0, 1, 2, 3, 4, 5, 6, 7, 8]),
    (REVISION_B, [0, 1, 2, 6, 7, 8, 12, 13, 14]),
])
def test_back_to_back_hits_into_one_slice(revision, edges):
    table = filled(revision)
    accesses = [lookup(HIT, signature=(A, B, C, D)[n % 4]) for n in range(9)]
    results = table.run(accesses)
    assert [r.taken - HIT for r in results] == edges
