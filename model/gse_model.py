#!/usr/bin/env python3
import argparse
import os
import random
import sys

MASK32 = 0xFFFFFFFF
DIMS = 128
BEAT_DIMS = 32
BEATS_PER_VECTOR = DIMS // BEAT_DIMS
FILTER_BITS = 512
FILTER_THRESHOLD_RESET = 256
HOME_ENTRIES = 32
BOUND_ALL = (1 << 23) - 1
HOME_BOUND_OPEN = (1 << 24) - 1
DROPPED_LIMIT = 0xFFFF

# HASH SALTS
# The bench repeats these functions in SystemVerilog, so any change here must be made there too.
SALT_NEIGHBOUR = 0x6E656967
SALT_VECTOR = 0x76656374
SALT_QUERY = 0x71756572
GOLDEN = 0x9E3779B9


# WORKLOAD HASHES

def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def hash32(salt, key, index):
    first = mix32(key ^ salt)
    return mix32(first + index * GOLDEN)


def signed8(byte):
    byte &= 0xFF
    return byte - 256 if byte & 0x80 else byte


def neighbour(vertex, index):
    return hash32(SALT_NEIGHBOUR, vertex, index)


def neighbours(vertex, degree=16):
    return [neighbour(vertex, index) for index in range(degree)]


def vector(vertex):
    return [signed8(hash32(SALT_VECTOR, vertex, dim)) for dim in range(DIMS)]


def query_vector(seed):
    return [signed8(hash32(SALT_QUERY, seed, dim)) for dim in range(DIMS)]


def beats_of(values):
    """Splits 128 elements into four 256-bit beats, dimension 32b+j in byte j of beat b."""
    beats = []
    for beat in range(BEATS_PER_VECTOR):
        word = 0
        for lane in range(BEAT_DIMS):
            word |= (values[beat * BEAT_DIMS + lane] & 0xFF) << (8 * lane)
        beats.append(word)
    return beats


def distance(query, values):
    return sum((a - b) * (a - b) for a, b in zip(values, query))


# FORMATS

def step_word(query_id, vertex, hops, bound):
    return ((query_id & 0xFFFF) << 64) | ((vertex & MASK32) << 32) | ((hops & 0xFF) << 24) | (bound & 0xFFFFFF)


def step_fields(word):
    return (word >> 64) & 0xFFFF, (word >> 32) & MASK32, (word >> 24) & 0xFF, word & 0xFFFFFF


def cand_word(dist, vertex):
    return ((dist & 0xFFFFFF) << 32) | (vertex & MASK32)


def filter_index(vertex):
    return (vertex & 0x1FF) ^ ((vertex >> 9) & 0x1FF) ^ ((vertex >> 18) & 0x1FF) ^ ((vertex >> 27) & 0x1F)


def list_beats(ids):
    """Adjacency beats of a list: (mask, id0, id1, last). An empty list is one beat with mask 00."""
    if not ids:
        return [(0, 0, 0, 1)]
    beats = []
    for start in range(0, len(ids), 2):
        pair = ids[start:start + 2]
        mask = 1 if len(pair) == 1 else 3
        id1 = pair[1] if len(pair) == 2 else 0
        beats.append((mask, pair[0], id1, 0))
    mask, id0, id1, _ = beats[-1]
    beats[-1] = (mask, id0, id1, 1)
    return beats


# VISITED FILTER

class VisitedFilter:
    """Id 0 is looked up before id 1. The count is compared with the threshold after both ids of
    a beat have set their bits, and the filter clears before the next beat when it has reached
    the threshold."""

    def __init__(self, threshold=FILTER_THRESHOLD_RESET):
        self.threshold = threshold
        self.bits = 0
        self.count = 0
        self.clears = 0

    def clear(self):
        self.bits = 0
        self.count = 0

    def beat(self, mask, id0, id1):
        survivors = []
        for position, vertex in ((0, id0), (1, id1)):
            if not (mask >> position) & 1:
                continue
            bit = 1 << filter_index(vertex)
            if self.bits & bit:
                continue
            self.bits |= bit
            self.count += 1
            survivors.append(vertex)
        if self.count >= self.threshold:
            self.clear()
            self.clears += 1
        return survivors


# TILE

class TileModel:
    """Order-exact model of one tile. Steps are expanded in arrival order and their survivors
    computed in list order, so the candidate sequence and the step sequence depend only on the
    inputs. Output-queue drops depend on timing and are left to the bench's count."""

    def __init__(self, query, threshold=FILTER_THRESHOLD_RESET, home_bound=HOME_BOUND_OPEN,
                 lists=None, degree=16):
        self.query = list(query)
        self.filter = VisitedFilter(threshold)
        self.home_bound = home_bound
        self.lists = lists or {}
        self.degree = degree
        self.candidates = []
        self.steps = []
        self.distances = 0
        self.survivors = []
        self.vector_cache = {}

    def load_query(self, query):
        self.query = list(query)
        self.filter.clear()

    def adjacency(self, vertex):
        if vertex in self.lists:
            return self.lists[vertex]
        return list_beats(neighbours(vertex, self.degree))

    def distance_of(self, vertex):
        if vertex not in self.vector_cache:
            self.vector_cache[vertex] = vector(vertex)
        return distance(self.query, self.vector_cache[vertex])

    def expand(self, step):
        query_id, vertex, hops, bound = step_fields(step)
        for mask, id0, id1, _ in self.adjacency(vertex):
            for survivor in self.filter.beat(mask, id0, id1):
                dist = self.distance_of(survivor)
                self.distances += 1
                self.survivors.append(survivor)
                if dist >= bound:
                    continue
                if dist <= self.home_bound:
                    self.candidates.append(cand_word(dist, survivor))
                if hops > 0:
                    self.steps.append(step_word(query_id, survivor, hops - 1, bound))

    def run(self, steps):
        for step in steps:
            self.expand(step)
        return self


# HOME LIST

def home_list(keys, entries=HOME_ENTRIES):
    """The 32 smallest distinct 56-bit candidate keys in ascending order."""
    return sorted(set(keys))[:entries]


def home_bound_of(keys, entries=HOME_ENTRIES):
    listed = home_list(keys, entries)
    if len(listed) < entries:
        return HOME_BOUND_OPEN
    return listed[-1] >> 32


class HomeQueue:
    """Insert-by-insert home queue with its counters, for arrival-order checks."""

    def __init__(self, entries=HOME_ENTRIES):
        self.entries = entries
        self.keys = []
        self.dropped = 0
        self.duplicates = 0

    def insert(self, key):
        if key in self.keys:
            self.duplicates += 1
            return
        if len(self.keys) == self.entries and key >= self.keys[-1]:
            self.dropped += 1
            return
        self.keys.append(key)
        self.keys.sort()
        del self.keys[self.entries:]

    def bound(self):
        if len(self.keys) < self.entries:
            return HOME_BOUND_OPEN
        return self.keys[-1] >> 32


# BENCH CASES
# Every case file holds 128-bit words read with $readmemh, in this order:
#   parameters: query seed, adjacency degree, filter threshold, home bound
#   query: four beats, each as its low then its high 128 bits
#   input steps: count, then one step a word
#   adjacency lists that replace the hashed graph: count, then per list the vertex, the beat
#     count and one beat a word as {last[66], mask[65:64], id1[63:32], id0[31:0]}
#   expected candidates: count, then one a word
#   expected walk steps: count, then one a word
#   expected survivors (the vector requests in order): count, then one vertex a word
#   threshold table: count, then {threshold[47:32], survivors[31:0]} a word

class Case:
    def __init__(self, name, note, seed, degree=16, threshold=FILTER_THRESHOLD_RESET,
                 home_bound=HOME_BOUND_OPEN):
        self.name = name
        self.note = note
        self.seed = seed
        self.degree = degree
        self.threshold = threshold
        self.home_bound = home_bound
        self.steps = []
        self.lists = {}
        self.table = []

    def model(self, threshold=None):
        tile = TileModel(query_vector(self.seed),
                         self.threshold if threshold is None else threshold,
                         self.home_bound, self.lists, self.degree)
        return tile.run(self.steps)

    def lines(self, command):
        tile = self.model()
        out = ["// Generated by %s; do not edit." % command,
               "// case %s: %s" % (self.name, self.note)]

        def word(value, comment=None):
            text = "%032x" % value
            out.append(text if comment is None else "%s  // %s" % (text, comment))

        out.append("// parameters")
        word(self.seed, "query seed")
        word(self.degree, "degree")
        word(self.threshold, "filter threshold")
        word(self.home_bound, "home bound")
        out.append("// query beats")
        for beat in beats_of(query_vector(self.seed)):
            word(beat & ((1 << 128) - 1))
            word(beat >> 128)
        out.append("// input steps")
        word(len(self.steps), "steps")
        for step in self.steps:
            word(step)
        out.append("// adjacency lists")
        word(len(self.lists), "lists")
        for vertex, beats in self.lists.items():
            word(vertex, "vertex")
            word(len(beats), "beats")
            for mask, id0, id1, last in beats:
                word((last << 66) | (mask << 64) | (id1 << 32) | id0)
        out.append("// expected candidates")
        word(len(tile.candidates), "candidates")
        for cand in tile.candidates:
            word(cand)
        out.append("// expected walk steps")
        word(len(tile.steps), "walk steps")
        for step in tile.steps:
            word(step)
        out.append("// expected survivors")
        word(len(tile.survivors), "survivors")
        for vertex in tile.survivors:
            word(vertex)
        out.append("// threshold table")
        word(len(self.table), "thresholds")
        for threshold, survivors in self.table:
            word((threshold << 32) | survivors)
        return out


def random_steps(rng, count, query_id, bounds, hops_range):
    steps = []
    for _ in range(count):
        vertex = rng.getrandbits(32)
        hops = rng.randint(*hops_range)
        steps.append(step_word(query_id, vertex, hops, rng.choice(bounds)))
    return steps


def case_compare():
    case = Case("compare", "random degree-16 walk, mixed bounds and hops, two filter clears", 0x1001)
    rng = random.Random(11)
    bounds = [0, 1200000, 1350000, 1400000, 1450000, 1550000, BOUND_ALL]
    case.steps = random_steps(rng, 56, 0x00A5, bounds, (0, 3))
    return case


def case_reset():
    case = Case("reset", "short walk loaded after a core reset", 0x2002)
    rng = random.Random(22)
    case.steps = random_steps(rng, 12, 0x0102, [1400000, BOUND_ALL], (0, 2))
    return case


def case_deep():
    case = Case("deep", "degree-64 lists for the held neighbour queue", 0x3003, degree=64)
    rng = random.Random(33)
    case.steps = random_steps(rng, 10, 0x0203, [1400000, BOUND_ALL], (1, 1))
    return case


def case_home_bound():
    case = Case("home_bound", "home bound below most distances, loose step bounds", 0x4004,
                home_bound=1350000)
    rng = random.Random(44)
    case.steps = random_steps(rng, 16, 0x0304, [BOUND_ALL, 1500000], (1, 2))

    # exact edges: home_bound equal to one distance, a step bound equal to another
    tile = case.model()
    distances = sorted(tile.distance_of(vertex) for vertex in tile.survivors)
    case.home_bound = distances[len(distances) // 3]
    before = len(tile.survivors)
    case.steps.append(step_word(0x0304, rng.getrandbits(32), 1, BOUND_ALL))
    tile = case.model()
    last = tile.survivors[before:]
    edge = sorted(tile.distance_of(vertex) for vertex in last)[len(last) // 2]
    case.steps[-1] = step_word(0x0304, step_fields(case.steps[-1])[1], 1, edge)
    return case


def distinct_ids(rng, count, base_index=0):
    """Ids with distinct filter indices, starting at index base_index."""
    ids = []
    for index in range(base_index, base_index + count):
        upper = rng.getrandbits(23) << 9
        low = index ^ filter_index(upper)
        ids.append(upper | (low & 0x1FF))
    return ids


def same_index(rng, vertex):
    """Another id with the same filter index as vertex."""
    upper = rng.getrandbits(23) << 9
    low = filter_index(vertex) ^ filter_index(upper)
    return upper | (low & 0x1FF)


def case_filter():
    case = Case("filter", "same-index pairs, masks, empty lists and the clear at 256", 0x5005)
    rng = random.Random(55)
    vertices = [0x50000000 + 8 * index for index in range(8)]

    # same-index pairs in one beat
    first = distinct_ids(rng, 6, 100)
    pairs = [
        (3, first[0], same_index(rng, first[0]), 0),
        (3, first[1], first[1], 0),
        (3, first[2], first[3], 0),
        (3, same_index(rng, first[2]), same_index(rng, first[3]), 0),
        (1, first[4], first[4], 0),
        (2, first[5], first[5], 0),
        (2, 0, same_index(rng, first[5]), 0),
        (0, first[0], first[1], 1),
    ]
    case.lists[vertices[0]] = pairs

    # empty list and single ids
    case.lists[vertices[1]] = [(0, 0, 0, 1)]
    odd = distinct_ids(rng, 3, 200)
    case.lists[vertices[2]] = list_beats(odd)

    # clear at the threshold: 300 new indices, then repeats across the clear
    many = distinct_ids(rng, 300, 210)
    many = [vertex for vertex in many if filter_index(vertex) not in
            {filter_index(other) for other in first + odd}]
    case.lists[vertices[3]] = list_beats(many[:150])
    case.lists[vertices[4]] = list_beats(many[150:] + many[:40])
    case.lists[vertices[5]] = list_beats(many[:20] + first)

    # dense repeats, so lookups meet the sets of the beats just before them
    pool = distinct_ids(rng, 12, 400)
    case.lists[vertices[6]] = list_beats([rng.choice(pool) for _ in range(80)])

    for index, vertex in enumerate(vertices[:7]):
        case.steps.append(step_word(0x0405, vertex, 1 if index % 2 else 0, BOUND_ALL))
    return case


def id_at(rng, index):
    upper = rng.getrandbits(23) << 9
    return upper | ((index ^ filter_index(upper)) & 0x1FF)


def pair_beats(ids, swapped):
    beats = list_beats(ids)
    if swapped:
        beats = [(mask, id1, id0, last) if mask == 3 else (mask, id0, id1, last)
                 for mask, id0, id1, last in beats]
    return beats


def case_sweep():
    """Every filter index is looked up clear and set, as id 0 and as id 1. Each block of 255
    indices is set by one list and revisited by two more with new ids on the same indices, in
    both positions, before one new index reaches the threshold of 256 and clears the filter."""
    case = Case("sweep", "every filter index looked up clear and set in both positions", 0x7007)
    rng = random.Random(77)
    blocks = [list(range(0, 255)), list(range(255, 510)), [510, 511] + list(range(0, 253))]
    vertex = 0x70000000
    for swapped in (False, True):
        for block in blocks:
            trigger = next(index for index in range(512) if index not in block)
            for revisit in (None, False, True):
                ids = [id_at(rng, index) for index in block]
                if revisit is None:
                    case.lists[vertex] = pair_beats(ids, swapped)
                else:
                    case.lists[vertex] = pair_beats(ids, revisit)
                case.steps.append(step_word(0x0607, vertex, 0, BOUND_ALL))
                vertex += 8
            case.lists[vertex] = list_beats([id_at(rng, trigger)])
            case.steps.append(step_word(0x0607, vertex, 0, BOUND_ALL))
            vertex += 8
    return case


def case_registers():
    case = Case("registers", "threshold probe list and its survivors at each threshold", 0x6006)
    rng = random.Random(66)
    probe = 0x60000000
    pool = distinct_ids(rng, 16, 300)
    case.lists[probe] = list_beats([rng.choice(pool) for _ in range(96)])
    case.steps = [step_word(0x0506, probe, 0, BOUND_ALL)]
    for threshold in list(range(0, 20)) + [256, 1023]:
        tile = case.model(threshold)
        case.table.append((threshold, tile.distances))
    return case


CASES = [case_compare, case_reset, case_deep, case_home_bound, case_filter, case_sweep,
         case_registers]


def write_cases(folder, command):
    os.makedirs(folder, exist_ok=True)
    for make in CASES:
        case = make()
        path = os.path.join(folder, case.name + ".hex")
        with open(path, "w") as handle:
            handle.write("\n".join(case.lines(command)) + "\n")
        tile = case.model()
        print("%-12s steps %3d  distances %4d  candidates %4d  walk steps %4d  clears %d" % (
            case.name, len(case.steps), tile.distances, len(tile.candidates), len(tile.steps),
            tile.filter.clears))


def self_check():
    assert filter_index(0xFFFFFFFF) == (0x1FF ^ 0x1FF ^ 0x1FF ^ 0x1F)
    assert list_beats([]) == [(0, 0, 0, 1)]
    assert list_beats([5, 6, 7]) == [(3, 5, 6, 0), (1, 7, 0, 1)]
    assert distance([-128] * DIMS, [127] * DIMS) == 8323200
    visited = VisitedFilter(4)
    assert visited.beat(3, 1, 1 + (1 << 9) + (1 << 18)) == [1]
    assert visited.beat(3, 2, 3) == [2, 3]
    assert visited.count == 3
    assert visited.beat(3, 4, 1) == [4]
    assert visited.count == 0 and visited.clears == 1
    home = HomeQueue(2)
    for key in (5, 5, 9, 7, 9, 1):
        home.insert(key)
    assert home.keys == [1, 5] and home.duplicates == 1 and home.dropped == 1
    assert home_list([5, 5, 9, 7, 9, 1], 2) == [1, 5]


def main():
    parser = argparse.ArgumentParser(description="Graph search engine reference model.")
    parser.add_argument("--cases", metavar="FOLDER", help="write the tile bench's case files")
    parser.add_argument("--check", action="store_true", help="run the model's own checks")
    parser.add_argument("--distance", nargs=2, type=lambda text: int(text, 0),
                        metavar=("SEED", "VERTEX"), help="print the distance of a vertex")
    arguments = parser.parse_args()
    self_check()
    if arguments.distance:
        seed, vertex = arguments.distance
        print(distance(query_vector(seed), vector(vertex)))
    if arguments.cases:
        write_cases(arguments.cases, "python3 model/gse_model.py --cases " + arguments.cases)
    if not (arguments.cases or arguments.distance or arguments.check):
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
