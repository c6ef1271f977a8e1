import json
import sys
from dataclasses import dataclass, field
from typing import NamedTuple

# FINGERPRINT FIELDS

SLICES = 4
CONTAINER_ENTRIES = 128
INDEX_WAYS = 4
DEFAULT_INDEX_BITS = 20


def bits(value, msb, lsb):
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def slice_of(fingerprint):
    return bits(fingerprint, 255, 254)


def bucket_of(fingerprint):
    return bits(fingerprint, 253, 246)


def signature_of(fingerprint):
    return bits(fingerprint, 245, 198)


def bloom_word_of(fingerprint):
    return bits(fingerprint, 197, 189)


def bloom_mask_of(fingerprint):
    mask = 0
    for msb in (188, 181, 174, 167):
        mask |= 1 << bits(fingerprint, msb, msb - 6)
    return mask


def index_bucket_of(fingerprint):
    return bits(fingerprint, 160, 129)


def make_fingerprint(slice=0, bucket=0, signature=0, bloom_word=0,
                     bloom_bits=(0, 1, 2, 3), index_bucket=0, rest=0):
    value = slice << 254
    value |= bucket << 246
    value |= signature << 198
    value |= bloom_word << 189
    for number, msb in zip(bloom_bits, (188, 181, 174, 167)):
        value |= number << (msb - 6)
    value |= index_bucket << 129
    value |= rest
    return value


# DRAM INDEX AND CONTAINERS

@dataclass(frozen=True)
class IndexEntry:
    signature: int
    container: int
    entry: int
    valid: bool = True


@dataclass
class Dram:
    index_bits: int = DEFAULT_INDEX_BITS
    index: dict = field(default_factory=dict)       # bucket number -> list of IndexEntry
    containers: dict = field(default_factory=dict)  # container ID -> list of 128 fingerprints

    def bucket_number(self, fingerprint):
        return index_bucket_of(fingerprint) & ((1 << self.index_bits) - 1)

    def store(self, fingerprint, container, entry, signature=None):
        """Place a fingerprint in a container and add its index entry."""
        data = self.containers.setdefault(container, [0] * CONTAINER_ENTRIES)
        data[entry] = fingerprint
        self.add_index_entry(fingerprint, container, entry, signature)

    def add_index_entry(self, fingerprint, container, entry, signature=None):
        if signature is None:
            signature = signature_of(fingerprint)
        entries = self.index.setdefault(self.bucket_number(fingerprint), [])
        if len(entries) >= INDEX_WAYS:
            raise ValueError("index bucket full")
        entries.append(IndexEntry(signature, container, entry))

    def named(self, fingerprint):
        """The (container, entry) named by the first valid index entry with the signature."""
        signature = signature_of(fingerprint)
        for item in self.index.get(self.bucket_number(fingerprint), []):
            if item.valid and item.signature == signature:
                return item.container, item.entry
        return None

    def stored(self, container, entry):
        data = self.containers.get(container)
        return None if data is None else data[entry]

    def index_beat(self, bucket):
        beat = 0
        for number, item in enumerate(self.index.get(bucket, [])):
            word = item.signature | (item.container << 48) | (item.entry << 88)
            word |= int(item.valid) << 127
            beat |= word << (128 * number)
        return beat

    def container_beat(self, container, beat):
        data = self.containers.get(container, [0] * CONTAINER_ENTRIES)
        return data[2 * beat] | (data[2 * beat + 1] << 256)

    def index_address(self, bucket, base=0):
        return (base + 64 * bucket) % (1 << 64)

    def container_address(self, container, base=0):
        return (base + 4096 * container) % (1 << 64)


# EVENTS

@dataclass(frozen=True)
class Lookup:
    tag: int
    fingerprint: int
    accepted: int                 # edge at which fp_valid and fp_ready were both 1
    left: int | None = None       # edge at which the verdict left, None if it never did


@dataclass(frozen=True)
class BloomClear:
    requested: int                # first edge at which the clear can take effect
    done: int                     # edge by which it has taken effect in every slice


@dataclass(frozen=True)
class AxiError:
    cycle: int
    index_bucket: int | None = None   # bucket number after INDEX_BITS
    container: int | None = None


@dataclass(frozen=True)
class Reset:
    cycle: int                    # first edge with rst_n low


# VERDICTS

UNIQUE = 0
DUPLICATE = 1
COPY = 2


class Verdict(NamedTuple):
    kind: int
    container: int = 0
    entry: int = 0
    ref_tag: int = 0

    def __str__(self):
        if self.kind == UNIQUE:
            return "unique"
        if self.kind == DUPLICATE:
            return f"duplicate({self.container:#x}, {self.entry})"
        if self.kind == COPY:
            return f"copy({self.ref_tag:#x})"
        return "discarded"


DISCARDED = Verdict(-1)
MAX_WORLDS = 1 << 16


def copy_of(tag):
    return Verdict(COPY, ref_tag=tag)


def duplicate(container, entry):
    return Verdict(DUPLICATE, container, entry)


unique = Verdict(UNIQUE)


# WORLD STATE

@dataclass(frozen=True)
class Core:
    bloom: tuple = ()             # ((slice, word), mask)
    fetched: frozenset = frozenset()
    cleared: frozenset = frozenset()  # (clear number, slice) already applied

    def bloom_word(self, key):
        for item_key, mask in self.bloom:
            if item_key == key:
                return mask
        return 0

    def with_bloom(self, key, mask):
        rest = tuple(item for item in self.bloom if item[0] != key)
        return Core(tuple(sorted(rest + ((key, mask),))), self.fetched, self.cleared)

    def with_clear(self, number, slice):
        bloom = tuple(item for item in self.bloom if item[0][0] != slice)
        return Core(bloom, self.fetched, self.cleared | {(number, slice)})

    def with_fetched(self, container):
        return Core(self.bloom, self.fetched | {container}, self.cleared)


def owner_options(owners, fingerprint):
    for key, options in owners:
        if key == fingerprint:
            return options
    return frozenset({None})


def with_owner_options(owners, fingerprint, options):
    rest = tuple(item for item in owners if item[0] != fingerprint)
    if options != {None}:
        rest = tuple(sorted(rest + ((fingerprint, frozenset(options)),), key=lambda item: item[0]))
    return rest


class ReferenceModel:
    """Allowed verdicts of a sequence of lookups under the verdict rules.

    Lookups are taken in acceptance order. Where the specification leaves an
    order free, the model follows every choice and gives the union of their
    verdicts. Observed verdicts, where given, drop the choices that disagree
    with them, so later lookups are judged on what happened.

    A world is a core (Bloom summary, containers fetched, clears applied) and,
    for each fingerprint, the set of lookups that may hold its in-flight entry
    (None for no entry). One lookup's choice changes only its own
    fingerprint's owner and the core, so the owner sets of different
    fingerprints combine freely and the representation stays exact.
    """

    def __init__(self, events, dram):
        self.dram = dram
        self.lookups = sorted((e for e in events if isinstance(e, Lookup)), key=lambda e: e.accepted)
        self.clears = [e for e in events if isinstance(e, BloomClear)]
        self.errors = [e for e in events if isinstance(e, AxiError)]
        self.resets = sorted(e.cycle for e in events if isinstance(e, Reset))
        accepted = [lookup.accepted for lookup in self.lookups]
        if len(set(accepted)) != len(accepted):
            raise ValueError("two lookups accepted at one edge")
        self.named = [dram.named(lookup.fingerprint) for lookup in self.lookups]

    # RESETS

    def discarded(self, lookup):
        end = float("inf") if lookup.left is None else lookup.left
        return any(lookup.accepted < cycle <= end for cycle in self.resets)

    def resets_between(self, start, end):
        return any(start < cycle <= end for cycle in self.resets)

    # BLOOM CLEARS

    def clear_choices(self, core, lookup):
        slice = slice_of(lookup.fingerprint)
        cores = [core]
        for number, clear in enumerate(self.clears):
            if self.resets_between(clear.requested, lookup.accepted):
                continue
            following = []
            for item in cores:
                if (number, slice) in item.cleared:
                    following.append(item)
                elif lookup.left is not None and lookup.left < clear.requested:
                    following.append(item)
                elif lookup.accepted > clear.done:
                    following.append(item.with_clear(number, slice))
                else:
                    following.append(item)
                    following.append(item.with_clear(number, slice))
            cores = following
        return cores

    # AXI ERRORS

    def error_suspects(self, error):
        suspects = []
        for number, lookup in enumerate(self.lookups):
            end = float("inf") if lookup.left is None else lookup.left
            if not lookup.accepted <= error.cycle <= end:
                continue
            if error.index_bucket is not None:
                if self.dram.bucket_number(lookup.fingerprint) == error.index_bucket:
                    suspects.append(number)
            elif self.named[number] is not None and self.named[number][0] == error.container:
                suspects.append(number)
        return suspects

    def dram_outcomes(self, number):
        lookup = self.lookups[number]
        named = self.named[number]
        if named is None:
            normal = unique
        elif self.dram.stored(*named) == lookup.fingerprint:
            normal = duplicate(*named)
        else:
            normal = unique
        outcomes = {normal}
        for error in self.errors:
            suspects = self.error_suspects(error)
            if number not in suspects:
                continue
            if len(suspects) == 1:
                return {unique}
            outcomes.add(unique)
        return outcomes

    # CACHE

    def possibly_resident(self, core, number):
        lookup = self.lookups[number]
        end = float("inf") if lookup.left is None else lookup.left
        containers = set(core.fetched)
        for later in range(number + 1, len(self.lookups)):
            if self.lookups[later].accepted >= end:
                break
            if self.named[later] is not None:
                containers.add(self.named[later][0])
        return containers

    def cache_outcomes(self, core, number):
        fingerprint = self.lookups[number].fingerprint
        outcomes = set()
        for container in self.possibly_resident(core, number):
            data = self.dram.containers.get(container, [])
            for entry, stored in enumerate(data):
                if stored == fingerprint:
                    outcomes.add(duplicate(container, entry))
        return outcomes

    # ONE LOOKUP

    def step(self, core, owner, number):
        """Every (verdict, core, owner) that can follow from one core and one owner of the fingerprint."""
        lookup = self.lookups[number]
        results = []
        for current in self.clear_choices(core, lookup):
            if owner is not None:
                earlier = self.lookups[owner]
                if earlier.left is None or lookup.accepted <= earlier.left:
                    results.append((copy_of(earlier.tag), current, owner))
                if earlier.left is None or lookup.accepted < earlier.left:
                    continue
            results.extend(self.decide(current, number))
        return results

    def decide(self, core, number):
        fingerprint = self.lookups[number].fingerprint
        key = (slice_of(fingerprint), bloom_word_of(fingerprint))
        mask = bloom_mask_of(fingerprint)
        word = core.bloom_word(key)
        if word & mask != mask:
            return [(unique, core.with_bloom(key, word | mask), number)]
        results = []
        after_dram = core
        if self.named[number] is not None:
            after_dram = core.with_fetched(self.named[number][0])
        for verdict in self.dram_outcomes(number):
            results.append((verdict, after_dram, number))
        for verdict in self.cache_outcomes(core, number):
            results.append((verdict, core, number))
        return results

    # WHOLE SEQUENCE

    def run(self, observed=None):
        """Allowed verdict set of every lookup, and the lookups whose observed verdict is not in it."""
        worlds = {(Core(), ())}
        allowed = []
        mismatches = []
        last_accepted = None
        for number, lookup in enumerate(self.lookups):
            if last_accepted is not None and self.resets_between(last_accepted, lookup.accepted):
                worlds = {(Core(), ())}
            last_accepted = lookup.accepted
            if self.discarded(lookup):
                allowed.append(frozenset({DISCARDED}))
                if observed is not None and observed[number] not in (None, DISCARDED):
                    mismatches.append(number)
                continue
            fingerprint = lookup.fingerprint
            outcomes = {}
            for core, owners in worlds:
                rest = with_owner_options(owners, fingerprint, {None})
                for owner in owner_options(owners, fingerprint):
                    for verdict, following, new_owner in self.step(core, owner, number):
                        branch = outcomes.setdefault(verdict, {})
                        branch.setdefault((following, rest), set()).add(new_owner)
            allowed.append(frozenset(outcomes))
            seen = None if observed is None else observed[number]
            if seen is not None and seen not in outcomes:
                mismatches.append(number)
            chosen = [outcomes[seen]] if seen in outcomes else list(outcomes.values())
            merged = {}
            for branch in chosen:
                for key, options in branch.items():
                    merged.setdefault(key, set()).update(options)
            worlds = {(core, with_owner_options(rest, fingerprint, options))
                      for (core, rest), options in merged.items()}
            if len(worlds) > MAX_WORLDS:
                raise RuntimeError("too many open choices: give the observed verdicts")
        return allowed, mismatches


def allowed_verdicts(events, dram, observed=None):
    allowed, _ = ReferenceModel(events, dram).run(observed)
    return allowed


# VERDICT STREAM

def check_stream(events, stream):
    """Check the res_ stream against the accepted lookups.

    stream holds (edge, tag, verdict) for every verdict that left. Returns the
    lookups with their departure edges filled in and a list of faults.
    """
    lookups = sorted((e for e in events if isinstance(e, Lookup)), key=lambda e: e.accepted)
    resets = sorted(e.cycle for e in events if isinstance(e, Reset))
    faults = []
    timed = []
    observed = []
    position = 0
    previous = None
    for lookup in lookups:
        while (position < len(stream) and previous is not None and stream[position][1] == previous
               and stream[position][1] != lookup.tag):
            faults.append(f"verdict at {stream[position][0]} (tag {previous:#x}) doubled")
            position += 1
        previous = lookup.tag
        if position < len(stream) and stream[position][1] == lookup.tag and stream[position][0] > lookup.accepted:
            edge, _, verdict = stream[position]
            position += 1
            timed.append(Lookup(lookup.tag, lookup.fingerprint, lookup.accepted, edge))
            observed.append(verdict)
            continue
        if any(cycle > lookup.accepted for cycle in resets):
            timed.append(Lookup(lookup.tag, lookup.fingerprint, lookup.accepted, None))
            observed.append(DISCARDED)
            continue
        faults.append(f"no verdict for the lookup accepted at {lookup.accepted} (tag {lookup.tag:#x})")
        timed.append(lookup)
        observed.append(None)
    for edge, tag, _ in stream[position:]:
        faults.append(f"verdict at {edge} (tag {tag:#x}) matches no lookup in order")
    edges = [item[0] for item in stream]
    if any(later <= earlier for earlier, later in zip(edges, edges[1:])):
        faults.append("two verdicts left at one edge")
    others = [e for e in events if not isinstance(e, Lookup)]
    return timed + others, observed, faults


def check(events, dram, stream):
    """Every fault of a res_ stream: order, loss, doubling, and verdicts outside the allowed set."""
    timed, observed, faults = check_stream(events, stream)
    model = ReferenceModel(timed, dram)
    allowed, mismatches = model.run(observed)
    for number in mismatches:
        lookup = model.lookups[number]
        choices = ", ".join(sorted(str(v) for v in allowed[number]))
        faults.append(f"lookup accepted at {lookup.accepted} (tag {lookup.tag:#x}): "
                      f"{observed[number]} not in {{{choices}}}")
    return faults


# BUCKET TABLE

BASE = "base"
REVISION_B = "B"
REVISIONS = (BASE, REVISION_B)
WAYS = 4
AGE_LIMIT = 15
WRITE_DELAY = 3
SWEEP_ROWS = 256
ACCESS_ORDER = ("replay", "insert", "clear", "lookup")


def way_word(signature, locator, age=0, valid=True):
    return (int(valid) << 63) | (signature << 15) | (locator << 4) | age


def word_valid(word):
    return bool(word >> 63 & 1)


def word_signature(word):
    return bits(word, 62, 15)


def word_locator(word):
    return bits(word, 14, 4)


def word_age(word):
    return bits(word, 3, 0)


def with_age(word, age):
    return (word & ~0xF) | age


@dataclass(frozen=True)
class WayAccess:
    """One operation on a slice's ways, ready at S0 from edge `due`."""
    kind: str                     # "lookup", "insert", "clear" or "replay"
    due: int
    bucket: int = 0
    signature: int = 0
    locator: int = 0              # the insert's, or the one a clear must still find
    way: int = 0                  # the way that a clear names
    allocates: bool = True        # a lookup that is not a copy
    positive: bool = True         # a lookup whose Bloom test is positive


@dataclass
class AccessResult:
    access: WayAccess
    taken: int | None = None      # S0 edge, the read edge for all but a replay
    hit_way: int | None = None
    touched: bool = False
    dropped: bool = False
    cleared: bool = False
    image: tuple = ()             # the bucket as this access passes it on
    write: dict = field(default_factory=dict)   # way -> word, written at taken + 3


@dataclass(frozen=True)
class PinWrite:
    edge: int
    row: int
    words: tuple                  # (way, word) for each way written


class BucketTable:
    """The ways of one slice, cycle by cycle, as seen at the macro pins.

    Accesses are taken at S0 in the slice's order: a replay first, then an
    insert, a way clear and a lookup, each kind in its own order. An access
    that reads the ways is not taken at an edge that writes. It is decided on
    the bucket as passed on by the access read one edge earlier, else two
    edges earlier, where that access read the same bucket, and else on the
    row read from the macro. It writes three edges after its read. Revision B
    adds the touch of a candidate hit, and the drop of a touch whose write
    edge an insert into the same bucket takes for its read.
    """

    def __init__(self, revision=BASE):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.rows = {}            # bucket -> words, after every access taken
        self.macro = {}           # bucket -> words, as written at the pins
        self.reads = []           # (edge, row)
        self.writes = []          # PinWrite

    def row(self, bucket):
        return list(self.rows.get(bucket, [0] * WAYS))

    def macro_row(self, bucket):
        return list(self.macro.get(bucket, [0] * WAYS))

    def settled(self):
        buckets = set(self.rows) | set(self.macro)
        return all(self.row(b) == self.macro_row(b) for b in buckets)

    # DECISIONS AT S2

    def chosen_way(self, words, signature):
        for way, word in enumerate(words):
            if word_valid(word) and word_signature(word) == signature:
                return way
        for way, word in enumerate(words):
            if not word_valid(word):
                return way
        return max(range(WAYS), key=lambda way: (word_age(words[way]), -way))

    def visible(self, bucket, edge, by_edge):
        for back in (1, 2):
            earlier = by_edge.get(edge - back)
            if earlier is not None and earlier.access.kind != "replay" and earlier.access.bucket == bucket:
                return list(earlier.image)
        return self.macro_row(bucket)

    def decide(self, result, by_edge):
        access = result.access
        words = self.visible(access.bucket, result.taken, by_edge)
        if access.kind == "insert":
            chosen = self.chosen_way(words, access.signature)
            for way, word in enumerate(words):
                if way == chosen:
                    words[way] = way_word(access.signature, access.locator)
                elif word_valid(word):
                    words[way] = with_age(word, min(word_age(word) + 1, AGE_LIMIT))
            result.write = dict(enumerate(words))
        elif access.kind == "clear":
            word = words[access.way]
            if (word_valid(word) and word_signature(word) == access.signature
                    and word_locator(word) == access.locator):
                words[access.way] = 0
                result.cleared = True
                result.write = {access.way: 0}
        elif access.kind == "lookup":
            hits = [way for way, word in enumerate(words)
                    if word_valid(word) and word_signature(word) == access.signature]
            result.hit_way = hits[0] if hits else None
            if (self.revision == REVISION_B and hits and access.allocates and access.positive):
                words[hits[0]] = with_age(words[hits[0]], 0)
                result.touched = True
                result.write = {hits[0]: words[hits[0]]}
        result.image = tuple(words)
        self.rows[access.bucket] = words

    # PORT, EDGE BY EDGE

    def run(self, accesses, resets=()):
        """Take the accesses and return their results in the order given.

        A reset at edge e starts the sweep there: accesses not yet taken are
        dropped, writes still to come are lost, and no way is read for 256
        edges. Whether a write due at the reset edge itself lands is free, and
        the sweep clears its row either way.
        """
        results = [AccessResult(access) for access in accesses]
        waiting = list(range(len(results)))
        by_edge = {}
        sweeps = sorted(resets)
        edge = min([a.due for a in accesses] + sweeps, default=0)
        limit = max([a.due for a in accesses] + sweeps, default=0) + SWEEP_ROWS + 8 * len(accesses) + 8
        swept_until = None
        while waiting or any(e + WRITE_DELAY >= edge for e in by_edge) or sweeps:
            if sweeps and sweeps[0] == edge:
                sweeps.pop(0)
                self.rows = {}
                self.macro = {}
                waiting = [n for n in waiting if results[n].access.due > edge]
                by_edge = {}
                swept_until = edge + SWEEP_ROWS
            pending = self.write_due(edge, by_edge)
            sweeping = swept_until is not None and edge < swept_until
            ready = [n for n in waiting if results[n].access.due <= edge]
            ready.sort(key=lambda n: ACCESS_ORDER.index(results[n].access.kind))
            first = results[ready[0]] if ready else None
            take = first is not None and (first.access.kind == "replay" or (pending is None and not sweeping))
            if (first is not None and pending is not None and pending.touched and not sweeping
                    and first.access.kind == "insert" and first.access.bucket == pending.access.bucket):
                pending.dropped = True
                pending = None
                take = True
            if pending is not None:
                self.land(edge, pending)
            if take:
                waiting.remove(ready[0])
                first.taken = edge
                by_edge[edge] = first
                if first.access.kind != "replay":
                    self.reads.append((edge, first.access.bucket))
                    self.decide(first, by_edge)
            edge += 1
            if edge > limit:
                raise RuntimeError("the way port made no progress")
        return results

    def write_due(self, edge, by_edge):
        source = by_edge.get(edge - WRITE_DELAY)
        return source if source is not None and source.write else None

    def land(self, edge, source):
        row = self.macro_row(source.access.bucket)
        for way, word in source.write.items():
            row[way] = word
        self.macro[source.access.bucket] = row
        self.writes.append(PinWrite(edge, source.access.bucket, tuple(sorted(source.write.items()))))


# TRACE FILES

def number(text):
    return int(text, 0) if isinstance(text, str) else text


def load_trace(path):
    with open(path) as handle:
        trace = json.load(handle)
    dram = Dram(index_bits=trace.get("index_bits", DEFAULT_INDEX_BITS))
    for bucket, entries in trace.get("index", {}).items():
        dram.index[number(bucket)] = [
            IndexEntry(number(e["signature"]), number(e["container"]), e["entry"], e.get("valid", True))
            for e in entries]
    for container, data in trace.get("containers", {}).items():
        dram.containers[number(container)] = [number(value) for value in data]
    events = []
    for item in trace.get("events", []):
        kind = item["event"]
        if kind == "lookup":
            events.append(Lookup(number(item["tag"]), number(item["hash"]), item["accepted"]))
        elif kind == "bloom_clear":
            events.append(BloomClear(item["requested"], item["done"]))
        elif kind == "axi_error":
            events.append(AxiError(item["cycle"], item.get("index_bucket"), item.get("container")))
        elif kind == "reset":
            events.append(Reset(item["cycle"]))
        else:
            raise ValueError(f"unknown event {kind}")
    stream = []
    for item in trace.get("verdicts", []):
        verdict = Verdict(item["kind"], number(item.get("container", 0)), item.get("entry", 0),
                          number(item.get("ref_tag", 0)))
        stream.append((item["cycle"], number(item["tag"]), verdict))
    return events, dram, stream


def main(paths):
    failed = 0
    for path in paths:
        events, dram, stream = load_trace(path)
        faults = check(events, dram, stream)
        for fault in faults:
            print(f"{path}: {fault}")
        print(f"{path}: {len(stream)} verdicts, {len(faults)} faults")
        failed += bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
