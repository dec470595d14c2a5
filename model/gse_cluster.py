import argparse
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gse_model import (  # noqa: E402
    BOUND_ALL,
    FILTER_BITS,
    FILTER_THRESHOLD_RESET,
    HOME_ENTRIES,
    VisitedFilter,
    distance,
    filter_index,
    home_list,
    list_beats,
    query_vector,
    vector,
)

TILES = 8
INPUT_QUEUE = 8


# GRAPH
# A case graph lists the adjacency of the vertices it expands. Any other vertex has an empty
# list. A vertex's vector is that of its vector source (itself unless a case shares a vector to
# make a tie).

class Graph:
    def __init__(self):
        self.adjacency = {}
        self.source = {}

    def vector_source(self, vertex):
        return self.source.get(vertex, vertex)

    def neighbours(self, vertex):
        return self.adjacency.get(vertex, [])


def owner(vertex):
    return vertex & (TILES - 1)


# WALK
# Steps are expanded in arrival order. Each expanded step's tile looks up every listed id in its
# visited filter, so the model also reports the filter's clears and collisions and the step
# counts, which a case uses to prove that its result does not depend on timing.

class Walk:
    def __init__(self, graph, query_source, seed, thresholds=None):
        self.graph = graph
        self.query = query_vector(query_source)
        self.seed = seed
        self.thresholds = thresholds or [FILTER_THRESHOLD_RESET] * TILES
        self.candidates = set()
        self.lookups = [[] for _ in range(TILES)]
        self.steps_in = [0] * TILES
        self.steps_out = [0] * TILES
        self.clears = [0] * TILES
        self.collisions = 0
        self.vector_requests = {}
        self.list_requests = {}
        self.expanded = []
        self._run()

    def _run(self):
        filters = [VisitedFilter(threshold) for threshold in self.thresholds]
        query_id, vertex, hops, bound = self.seed
        pending = [(vertex, hops, bound)]
        self.steps_in[owner(vertex)] += 1
        while pending:
            vertex, hops, bound = pending.pop(0)
            tile = owner(vertex)
            self.expanded.append(vertex)
            self.list_requests[vertex] = self.list_requests.get(vertex, 0) + 1
            for mask, id0, id1, last in list_beats(self.graph.neighbours(vertex)):
                offered = [pair[1] for pair in ((0, id0), (1, id1)) if (mask >> pair[0]) & 1]
                self.lookups[tile] += offered
                survivors = filters[tile].beat(mask, id0, id1)
                self.collisions += len(offered) - len(survivors)
                for neighbour in survivors:
                    self.visit(tile, neighbour, hops, bound, pending)
        self.clears = [filter_.clears for filter_ in filters]

    def visit(self, tile, neighbour, hops, bound, pending):
        self.vector_requests[neighbour] = self.vector_requests.get(neighbour, 0) + 1
        value = distance(self.query, vector(self.graph.vector_source(neighbour)))
        if value >= bound:
            return
        self.candidates.add((value, neighbour))
        if hops > 0:
            self.steps_out[tile] += 1
            self.steps_in[owner(neighbour)] += 1
            pending.append((neighbour, hops - 1, bound))

    def result(self):
        keys = home_list([(value << 32) | vertex for value, vertex in self.candidates], HOME_ENTRIES)
        return [(key >> 32, key & 0xFFFFFFFF) for key in keys]


def timing_free(walk, clears_allowed=False, sequential=False, drops_at=None, repeats=False):
    """True when no filter collision, no filter clear and no step drop can occur.

    A tile that receives at most 8 steps in all never fills its input queue, so no crossbar
    destination is ever closed and no output queue can fill. A sequential walk (one child per
    expanded vertex) has at most one step in flight, so it needs no such bound. A walk that
    floods tile drops_at on purpose is still timing-free in its result when every step into that
    tile but the first expands an empty list, so a drop only removes an empty expansion. Repeats
    within one tile's lists are allowed where each tile reads its lists in a fixed order.
    """
    if walk.collisions and not repeats:
        return False
    if any(walk.clears) and not clears_allowed:
        return False
    if drops_at is not None:
        flooded = [vertex for vertex in walk.expanded if owner(vertex) == drops_at]
        return all(not walk.graph.neighbours(vertex) for vertex in flooded[1:])
    return sequential or max(walk.steps_in) <= INPUT_QUEUE


# CASE BUILDER

class CaseBuilder:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.graph = Graph()
        self.used = set()
        self.queries = []
        self.next_tile = self.random.randrange(TILES)

    def new_vertex(self, tile, avoid_indices=None, accept=None):
        """A fresh vertex owned by `tile` whose filter index is not in `avoid_indices`."""
        while True:
            vertex = (self.random.getrandbits(29) << 3) | tile
            if vertex in self.used or vertex == 0:
                continue
            if avoid_indices is not None and filter_index(vertex) in avoid_indices:
                continue
            if accept is not None and not accept(vertex):
                continue
            self.used.add(vertex)
            return vertex

    def vertex_at_index(self, index):
        """A fresh vertex with filter index `index`, owned by any tile."""
        while True:
            upper = self.random.getrandbits(23) << 9
            vertex = upper | ((index ^ filter_index(upper)) & 0x1FF)
            if vertex not in self.used and vertex != 0:
                self.used.add(vertex)
                return vertex

    def tree(self, root, fanouts, indices):
        """Give `root` a subtree; fanouts[k] children per vertex at depth k, spread over tiles.

        `indices` holds the filter indices already used in each tile for this query.
        """
        if not fanouts:
            return
        tile = owner(root)
        children = []
        for position in range(fanouts[0]):
            self.next_tile = (self.next_tile + 1) % TILES
            child = self.new_vertex(self.next_tile, indices[tile])
            indices[tile].add(filter_index(child))
            children.append(child)
        self.graph.adjacency[root] = children
        for child in children:
            self.tree(child, fanouts[1:], indices)

    def add_query(self, name, query_source, seed, thresholds=None, clears_allowed=False,
                  sequential=False, marks=(), drops_at=None, repeats=False):
        walk = Walk(self.graph, query_source, seed, thresholds)
        if not timing_free(walk, clears_allowed, sequential, drops_at, repeats):
            raise ValueError(f"case {name} depends on timing")
        walk.marks = list(marks)
        self.queries.append((name, query_source, seed, walk))
        return walk


def bound_at_rank(walk_candidates, rank):
    values = sorted(value for value, vertex in walk_candidates)
    return values[min(rank, len(values) - 1)]


def build_model_cases():
    """Queries for the result checks, each on its own subtree of one graph."""
    builder = CaseBuilder(0x5EED0001)
    graph = builder.graph
    query_id = 0x0100

    def fresh_indices():
        return [set() for _ in range(TILES)]

    # Two levels, more than 32 candidates, a bound that cuts part of the tree.
    root = builder.new_vertex(3)
    builder.tree(root, [16, 6], fresh_indices())
    trial = Walk(graph, 0x1001, (query_id, root, 1, BOUND_ALL))
    bound = bound_at_rank(trial.candidates, 70)
    builder.add_query("tree", 0x1001, (query_id + 1, root, 1, bound))

    # Ties at the 32nd slot: seven vertices share the vector of the 31st best.
    root = builder.new_vertex(5)
    builder.tree(root, [12, 5], fresh_indices())
    trial = Walk(graph, 0x1002, (query_id, root, 1, BOUND_ALL))
    ranked = sorted(trial.candidates)
    pivot = ranked[30][1]
    for value, vertex in ranked[40:47]:
        graph.source[vertex] = graph.vector_source(pivot)
    builder.add_query("ties", 0x1002, (query_id + 2, root, 1, BOUND_ALL))

    # Three levels of walk with every distance passing.
    root = builder.new_vertex(0)
    builder.tree(root, [6, 2, 2, 3], fresh_indices())
    builder.add_query("deep", 0x1003, (query_id + 3, root, 3, BOUND_ALL))

    # One list of 64 ids (32 beats), no further step.
    root = builder.new_vertex(6)
    builder.tree(root, [64], fresh_indices())
    builder.add_query("wide", 0x1004, (query_id + 4, root, 0, BOUND_ALL))

    # A bound that nothing beats: read-out is one empty transfer.
    root = builder.new_vertex(1)
    builder.tree(root, [10, 2], fresh_indices())
    builder.add_query("none", 0x1005, (query_id + 5, root, 1, 0))

    # Fewer than 32 candidates: the list never fills.
    root = builder.new_vertex(7)
    builder.tree(root, [5, 1], fresh_indices())
    builder.add_query("small", 0x1006, (query_id + 6, root, 1, BOUND_ALL))

    # A seed whose list is empty.
    root = builder.new_vertex(2)
    builder.add_query("bare", 0x1007, (query_id + 7, root, 4, BOUND_ALL))

    # Every candidate visible: 8 children, one per tile, with 3 leaves each.
    for number in range(3):
        source = 0x1010 + number
        root = builder.new_vertex(number)
        indices = fresh_indices()
        children = []
        for tile in range(TILES):
            child = builder.new_vertex(tile, indices[owner(root)])
            indices[owner(root)].add(filter_index(child))
            children.append(child)
            builder.tree(child, [3], indices)
        graph.adjacency[root] = children
        builder.add_query(f"visible{number}", source, (query_id + 8 + number, root, 1, BOUND_ALL))

    # A bound between the levels on every tile: children pass it, grandchildren mostly fail.
    source = 0x1020
    query = query_vector(source)

    def distance_of(vertex):
        return distance(query, vector(graph.vector_source(vertex)))

    bound = 1400000
    below = lambda vertex: distance_of(vertex) < bound  # noqa: E731
    above = lambda vertex: distance_of(vertex) >= bound  # noqa: E731
    root = builder.new_vertex(4)
    indices = fresh_indices()
    children = []
    for tile in range(TILES):
        child = builder.new_vertex(tile, indices[owner(root)], below)
        indices[owner(root)].add(filter_index(child))
        children.append(child)
        grandchildren = []
        for position in range(3):
            grandchild = builder.new_vertex((tile + 3 + position) % TILES, indices[tile],
                                            below if position == 0 else above)
            indices[tile].add(filter_index(grandchild))
            grandchildren.append(grandchild)
            leaves = []
            for leaf_position in range(2):
                leaf = builder.new_vertex(tile, indices[owner(grandchild)], above)
                indices[owner(grandchild)].add(filter_index(leaf))
                leaves.append(leaf)
            graph.adjacency[grandchild] = leaves
        graph.adjacency[child] = grandchildren
    graph.adjacency[root] = children
    builder.add_query("cut", source, (query_id + 11, root, 2, bound))

    # Every tile sends to one destination in the same cycles: child t leaves the root's tile
    # 4 cycles after child t-1 and its grandchild j belongs to tile (t + j + offset) % 8, so the
    # grandchildren with equal t + j reach the crossbar together. Six grandchildren a child
    # keep every tile, the seed's included, at 8 steps or fewer; the two offsets between them
    # give every source and destination pair. The root is on tile 7, so each destination's last
    # winner before the burst is the highest tile and the burst is arbitrated from the wrap.
    for number, offset in enumerate((0, 6)):
        root = builder.new_vertex(7)
        indices = fresh_indices()
        children = []
        for tile in range(TILES):
            child = builder.new_vertex(tile, indices[owner(root)])
            indices[owner(root)].add(filter_index(child))
            children.append(child)
            grandchildren = []
            for position in range(6):
                grandchild = builder.new_vertex((tile + position + offset) % TILES, indices[tile])
                indices[tile].add(filter_index(grandchild))
                grandchildren.append(grandchild)
            graph.adjacency[child] = grandchildren
        graph.adjacency[root] = children
        builder.add_query(f"converge{number}", 0x1050 + number,
                          (query_id + 16 + number, root, 2, BOUND_ALL))

    # One home drop for certain: 40 children in ascending distance fill the list, then a relay
    # listed last leads to F, which has the vector of the 32nd entry and a larger id. F's
    # distance equals home_bound, so F goes home after the list is final and is dropped.
    source = 0x1060
    query = query_vector(source)
    root = builder.new_vertex(2)
    indices = fresh_indices()
    children = []
    for position in range(40):
        child = builder.new_vertex(position % TILES, indices[owner(root)])
        indices[owner(root)].add(filter_index(child))
        children.append(child)
    children.sort(key=lambda vertex: (distance(query, vector(vertex)), vertex))
    last_entry = children[31]
    last_distance = distance(query, vector(last_entry))
    relay = builder.new_vertex(5, indices[owner(root)],
                               lambda vertex: distance(query, vector(vertex)) > last_distance)
    indices[owner(root)].add(filter_index(relay))
    late = builder.new_vertex(1, indices[owner(relay)], lambda vertex: vertex > last_entry)
    graph.source[late] = last_entry
    graph.adjacency[relay] = [late]
    graph.adjacency[root] = children + [relay]
    walk = builder.add_query("drop", source, (query_id + 18, root, 1, BOUND_ALL))
    if (distance(query, vector(last_entry)), last_entry) not in walk.result():
        raise ValueError("drop case: the 32nd child is not the last entry")

    # A chain of 44 vertices walked with 40 hops: one step in flight at a time.
    indices = fresh_indices()
    chain = [builder.new_vertex(0)]
    for position in range(1, 44):
        parent_tile = owner(chain[-1])
        chain.append(builder.new_vertex(position % TILES, indices[parent_tile]))
        indices[parent_tile].add(filter_index(chain[-1]))
    for parent, child in zip(chain, chain[1:]):
        graph.adjacency[parent] = [child]
    builder.add_query("chain", 0x1030, (query_id + 12, chain[0], 40, BOUND_ALL), sequential=True)

    # Three sweeps cover all 512 filter indices in every tile. Each list is in descending
    # distance order, so nearly every distance goes home and the home queue holds the tiles.
    for number, first in enumerate((0, 171, 342)):
        source = 0x1040 + number
        query = query_vector(source)
        root = builder.new_vertex(number)
        spread = range(first, min(first + 171, 512))
        avoid = set(spread)
        children = []
        for tile in range(TILES):
            child = builder.new_vertex(tile, avoid)
            avoid.add(filter_index(child))
            children.append(child)
        for child in children:
            leaves = [builder.vertex_at_index(index) for index in spread]
            leaves.sort(key=lambda vertex: -distance(query, vector(vertex)))
            graph.adjacency[child] = leaves
        graph.adjacency[root] = children
        builder.add_query(f"sweep{number}", source, (query_id + 13 + number, root, 1, BOUND_ALL))

    return builder


def build_revisit_case():
    """A revisit after a filter clear, with FILTER_THRESHOLD 8 in the seed's tile.

    The seed's list puts seven fillers, then X, then Y, then seven more fillers, all on
    distinct filter indices. The eighth survivor (X) brings the count to 8 and clears the
    filter, so when Y (owned by the same tile) is expanded its list [X] finds X's bit clear and
    X's vector is fetched a second time. The home queue must drop the second X.
    """
    builder = CaseBuilder(0x5EED0002)
    graph = builder.graph
    tile = 4
    root = builder.new_vertex(tile)
    indices = {filter_index(root)}
    fillers = []
    for position in range(14):
        vertex = builder.new_vertex(builder.random.randrange(TILES), indices)
        indices.add(filter_index(vertex))
        fillers.append(vertex)
    revisit = builder.new_vertex(1, indices)
    indices.add(filter_index(revisit))
    relay = builder.new_vertex(tile, indices)
    indices.add(filter_index(relay))
    graph.adjacency[root] = fillers[:7] + [revisit, relay] + fillers[7:]
    graph.adjacency[relay] = [revisit]
    seed = (0x0200, root, 1, BOUND_ALL)
    thresholds = [FILTER_THRESHOLD_RESET] * TILES
    thresholds[tile] = 8
    walk = builder.add_query("revisit", 0x2001, seed, thresholds, clears_allowed=True)
    if walk.vector_requests[revisit] != 2:
        raise ValueError("revisit case does not revisit")
    plain = Walk(graph, 0x2001, seed)
    if plain.vector_requests[revisit] != 1 or plain.result() != walk.result():
        raise ValueError("revisit case differs at the default threshold")
    return builder, tile, revisit


def build_race_cases():
    """Queries for situations that need two or more things in one cycle.

    The bench delays the vector responses of whole tiles so that the marked vertices' last
    vector beats are taken in one cycle, which puts their candidates into the home queue's merge,
    or their steps into the crossbar, in one cycle. The results themselves do not depend on it.
    """
    builder = CaseBuilder(0x5EED0003)
    graph = builder.graph
    query_id = 0x0300

    def fresh_indices():
        return [set() for _ in range(TILES)]

    def distance_to(source):
        query = query_vector(source)
        return lambda vertex: distance(query, vector(graph.vector_source(vertex)))

    def child(tile, indices, parent, accept=None):
        vertex = builder.new_vertex(tile, indices[owner(parent)], accept)
        indices[owner(parent)].add(filter_index(vertex))
        return vertex

    # EQUAL KEYS IN ONE CYCLE
    # The root's list ends with the parents on tiles 1 to 3, so every other key is in the list
    # before the marked keys arrive, and `below` of them sort ahead. The root is on tile 0, the
    # merge's last winner before the burst, so one burst leaves the merge in tile order. With
    # below = 0 the list holds only the parents, both above the key.
    def equal_keys(name, number, parents, below, middle):
        source = 0x3000 + number
        measure = distance_to(source)
        root = builder.new_vertex(0)
        indices = fresh_indices()
        if below == 0:
            key = builder.new_vertex(5, accept=lambda vertex: measure(vertex) < 1300000)
        else:
            key = builder.new_vertex(5, accept=lambda vertex: measure(vertex) > 1600000)
        limit = measure(key)
        fillers = [child((0, 4, 5, 6, 7)[position % 5], indices, root,
                         lambda vertex: measure(vertex) < limit - 100000)
                   for position in range(max(below - len(parents), 0))]
        if below == 0:
            placed = lambda vertex: measure(vertex) > limit + 100000  # noqa: E731
        else:
            placed = lambda vertex: measure(vertex) < limit - 100000  # noqa: E731
        parent_list = [child(tile, indices, root, placed) for tile in parents]
        marks = [key]
        lists = [[key] for _ in parents]
        if middle:
            ceiling = max(measure(vertex) for vertex in fillers + parent_list)
            other = builder.new_vertex(6, accept=lambda vertex: ceiling < measure(vertex) < limit)
            lists[1] = [other]
            marks.append(other)
        for parent, listed in zip(parent_list, lists):
            graph.adjacency[parent] = listed
        graph.adjacency[root] = fillers + parent_list
        walk = builder.add_query(name, source, (query_id + number, root, 1, BOUND_ALL),
                                 marks=marks)
        if walk.result().index((limit, key)) != below + int(middle):
            raise ValueError(f"{name}: the marked key does not land at entry {below}")

    equal_keys("pair0", 5, (1, 2), 0, False)
    equal_keys("pair24", 1, (1, 2), 24, False)
    equal_keys("aba24", 2, (1, 2, 3), 24, True)
    equal_keys("triple8", 3, (1, 2, 3), 8, False)
    equal_keys("pair31", 4, (1, 2), 31, False)

    # TIE AT HOME_BOUND
    # 32 children fill the list; the largest (V) is entry 31. The relay, listed last, leads to F,
    # which has V's vector and a smaller id, so F ties home_bound, enters and V falls off.
    source = 0x3010
    measure = distance_to(source)
    root = builder.new_vertex(2)
    indices = fresh_indices()
    largest = child(3, indices, root,
                    lambda vertex: vertex > 0x40000000 and 1500000 < measure(vertex) < 1650000)
    limit = measure(largest)
    children = [child(position % TILES, indices, root, lambda vertex: measure(vertex) < limit)
                for position in range(30)]
    relay = child(6, indices, root, lambda vertex: measure(vertex) < limit)
    late = builder.new_vertex(1, accept=lambda vertex: vertex < largest)
    graph.source[late] = largest
    graph.adjacency[relay] = [late]
    graph.adjacency[root] = children[:15] + [largest] + children[15:] + [relay]
    walk = builder.add_query("tie", source, (query_id + 16, root, 1, BOUND_ALL), marks=[late])
    if (limit, late) not in walk.result() or (limit, largest) in walk.result():
        raise ValueError("tie case: the late key does not replace the last entry")

    # NEXT QUERY AT THE MINIMUM GAP
    # The first query leaves a full list with a low home_bound; every key of the second query is
    # above it, so a stale bound at a tile would drop them all.
    source = 0x3020
    root = builder.new_vertex(3)
    indices = fresh_indices()
    graph.adjacency[root] = [child(position % TILES, indices, root) for position in range(64)]
    walk = builder.add_query("gap_full", source, (query_id + 17, root, 0, BOUND_ALL))
    bound = walk.result()[-1][0]
    source = 0x3021
    measure = distance_to(source)
    root = builder.new_vertex(4)
    indices = fresh_indices()
    graph.adjacency[root] = [child(position % TILES, indices, root,
                                   lambda vertex: measure(vertex) > bound)
                             for position in range(20)]
    builder.add_query("gap_next", source, (query_id + 18, root, 0, BOUND_ALL))

    # FLOODED DESTINATION
    # Tiles send walk steps to one tile, whose links the bench may stall. Every step into it
    # after the first has an empty list, so drops change no result.
    def flood(name, number, sources, per_source, destination):
        source = 0x3030 + number
        root = builder.new_vertex(0)
        indices = fresh_indices()
        parents = [child(tile, indices, root) for tile in sources]
        for parent in parents:
            graph.adjacency[parent] = [child(destination, indices, parent)
                                       for _ in range(per_source)]
        graph.adjacency[root] = parents
        builder.add_query(name, source, (query_id + 24 + number, root, 2, BOUND_ALL),
                          drops_at=destination)

    flood("credit", 0, (1, 2, 3, 4, 6), 12, 5)
    flood("progress", 1, (5, 0, 1, 2, 3, 4, 6, 7), 10, 5)

    # ARBITRATION ORDER
    # The root on tile 7 sends P5 first, so destination 5's last winner is source 7. Then steps
    # from tiles 3, 6 and 7 reach destination 5 in one cycle and must be granted in the order
    # 3, 6, 7. Fillers on other tiles space the root's own step for tile 5 behind the others.
    source = 0x3040
    root = builder.new_vertex(7)
    indices = fresh_indices()
    first = child(5, indices, root)
    middle = [child(tile, indices, root) for tile in (3, 6)]
    fillers = [child((0, 1, 2, 4)[position % 4], indices, root) for position in range(14)]
    last = child(5, indices, root)
    marks = []
    for parent in middle:
        grandchild = child(5, indices, parent)
        graph.adjacency[parent] = [grandchild]
        marks.append(grandchild)
    marks.append(last)
    graph.adjacency[root] = [first] + middle + fillers + [last]
    builder.add_query("grant", source, (query_id + 32, root, 2, BOUND_ALL), marks=marks)

    # A BURST AT EVERY DESTINATION
    # Tiles 0 to 6 each send one step to destination d in one cycle, right after the root on
    # tile 7 has sent P_d there (or the seed, for d = 7), so the arbiter starts from the wrap
    # and must grant sources 0 to 6 in order.
    for destination in range(TILES):
        source = 0x3050 + destination
        root = builder.new_vertex(7)
        indices = fresh_indices()
        parents = [child(tile, indices, root) for tile in range(TILES - 1)]
        marks = []
        for parent in parents:
            grandchild = child(destination, indices, parent)
            graph.adjacency[parent] = [grandchild]
            marks.append(grandchild)
        graph.adjacency[root] = parents
        builder.add_query(f"burst{destination}", source,
                          (query_id + 40 + destination, root, 2, BOUND_ALL), marks=marks)

    # EVERY TILE A CROWDED SOURCE
    # All eight tiles send 32 steps each to tile 2, twice what one destination takes, so every
    # ingress FIFO fills, every msg_out register holds a step against a low ready and every
    # output queue fills and drops.
    flood("crowd", 2, (2, 0, 1, 3, 4, 5, 6, 7), 32, 2)

    # BOUND AT A DISTANCE
    # Each tile expands a step whose list holds E, at exactly the step's bound, and L, one
    # below it. E is no candidate and L is one, so any bound bit that a tile carries wrongly
    # shows. Three bounds between them give every bit below 2^20 both values.
    source = 0x3060
    query = query_vector(source)
    sampler = random.Random(0x5EED0004)
    seen = {}
    pairs = []
    while len(pairs) < 64:
        vertex = sampler.getrandbits(32)
        value = distance(query, vector(vertex))
        for other in (value - 1, value + 1):
            if other in seen:
                low, high = sorted(((value, vertex), (other, seen[other])))
                pairs.append((high[0], high[1], low[1]))
        seen[value] = vertex
    chosen = []
    for count in range(1, 4):
        for combination in itertools.combinations(pairs, count):
            values = [bound for bound, _, _ in combination]
            ones = 0
            zeros = 0
            for value in values:
                ones |= value
                zeros |= ~value
            if (ones & zeros & 0xFFFFF) == 0xFFFFF:
                chosen = list(combination)
                break
        if chosen:
            break
    for number, (bound, at_bound, below) in enumerate(chosen):
        root = builder.new_vertex(0)
        indices = fresh_indices()
        measure = distance_to(source)
        parents = [child(tile, indices, root, lambda vertex: measure(vertex) < bound - 1)
                   for tile in range(TILES)]
        for tile, parent in enumerate(parents):
            edge = child((tile + 3) % TILES, indices, parent)
            inside = child((tile + 5) % TILES, indices, parent)
            graph.source[edge] = at_bound
            graph.source[inside] = below
            graph.adjacency[parent] = [edge, inside] if number % 2 == 0 else [inside, edge]
        graph.adjacency[root] = parents
        builder.add_query(f"bound{number}", source, (query_id + 48 + number, root, 2, bound))

    # HOPS AT A POWER OF TWO
    # Eight chains, one from each tile, pass steps with hops 2^k + 3 down to 2^k through every
    # tile, and the last step (hops 2^k - 1) is made only while all of them kept bit k.
    for power in (6, 7):
        source = 0x3070 + power
        root = builder.new_vertex(0)
        indices = fresh_indices()
        heads = []
        for tile in range(TILES):
            chain = [child(tile, indices, root)]
            for level in range(1, 6):
                chain.append(child((tile + level) % TILES, indices, chain[-1]))
            for parent, vertex in zip(chain, chain[1:]):
                graph.adjacency[parent] = [vertex]
            heads.append(chain[0])
        graph.adjacency[root] = heads
        builder.add_query(f"hops{power}", source,
                          (query_id + 56 + power, root, (1 << power) + 5, BOUND_ALL))

    # THRESHOLD AT EVERY TILE
    # The bench writes the threshold to all tiles. Each tile's list reaches it once with id 0
    # alone surviving, once with id 1 alone and once with both, and a threshold one bit off
    # changes which revisits are fetched again.
    patterns = {
        5: [1, 2, 3, 4, 1, 5, 6, 2, 7, 8, 9, 3, 1, 10, 11, 12, 13, 11, 5, 13],
        10: [1, 2, 2, 4, 6, 2, 2, 2, 3, 4, 5, 7, 9, 3, 5, 8, 12, 8, 2, 1, 9, 10, 7, 12, 11, 15,
             15, 8, 11, 14, 6, 7, 2, 12, 3, 4, 10, 11, 8, 1],
    }
    for threshold, pattern in patterns.items():
        source = 0x3080 + threshold
        root = builder.new_vertex(0)
        indices = fresh_indices()
        parents = [child(tile, indices, root) for tile in range(TILES)]
        for tile, parent in enumerate(parents):
            names = {}
            for symbol in pattern:
                if symbol not in names:
                    names[symbol] = child((tile + symbol) % TILES, indices, parent)
            graph.adjacency[parent] = [names[symbol] for symbol in pattern]
        graph.adjacency[root] = parents
        base = Walk(graph, source, (query_id + 64 + threshold, root, 1, BOUND_ALL),
                    [threshold] * TILES)
        for bit in range(10):
            other = Walk(graph, source, (query_id + 64 + threshold, root, 1, BOUND_ALL),
                         [threshold ^ (1 << bit)] * TILES)
            if other.vector_requests == base.vector_requests:
                raise ValueError(f"threshold {threshold}: bit {bit} does not show")
        builder.add_query(f"threshold{threshold}", source,
                          (query_id + 64 + threshold, root, 1, BOUND_ALL), [threshold] * TILES,
                          clears_allowed=True, repeats=True)

    # EVERY FILTER BIT IN EVERY TILE
    # Run at a threshold of 512. Each tile's list first-visits all 512 filter indices in a random
    # order and revisits the first 511 before the last one fills the filter and clears it; then
    # the same again with new ids, in another order, which puts each index in the other slot of
    # a beat as often as not. A bit that is not set lets a revisit through, and a bit set by
    # another index's survivor drops a first visit.
    source = 0x30A0
    root = builder.new_vertex(0)
    parents = [builder.new_vertex(tile) for tile in range(TILES)]
    for parent in parents:
        listed = []
        for sweep in range(2):
            order = list(range(FILTER_BITS))
            builder.random.shuffle(order)
            fresh = [builder.vertex_at_index(index) for index in order]
            revisits = fresh[:-1]
            builder.random.shuffle(revisits)
            listed += fresh[:-1] + revisits + fresh[-1:]
        graph.adjacency[parent] = listed
    graph.adjacency[root] = parents
    builder.add_query("sweep_filter", source, (query_id + 81, root, 1, BOUND_ALL),
                      [FILTER_BITS] * TILES, clears_allowed=True, repeats=True)

    # THRESHOLD AT ITS RESET VALUE
    # Run while the ring is held in reset after a core reset, so every tile's copy keeps its
    # reset value. Each tile's list revisits an id early, reaches 256 ids and then revisits two:
    # only a threshold of exactly 256 drops the first revisit and lets the last two through.
    source = 0x3090
    root = builder.new_vertex(0)
    indices = fresh_indices()
    parents = [child(tile, indices, root) for tile in range(TILES)]
    for tile, parent in enumerate(parents):
        fresh = [child((tile + position) % TILES, indices, parent)
                 for position in range(FILTER_THRESHOLD_RESET)]
        graph.adjacency[parent] = fresh[:10] + [fresh[0]] + fresh[10:] + fresh[:2]
    graph.adjacency[root] = parents
    seed = (query_id + 80, root, 1, BOUND_ALL)
    base = Walk(graph, source, seed)
    for bit in range(10):
        other = Walk(graph, source, seed, [FILTER_THRESHOLD_RESET ^ (1 << bit)] * TILES)
        if other.vector_requests == base.vector_requests:
            raise ValueError(f"reset threshold: bit {bit} does not show")
    builder.add_query("threshold_reset", source, seed, clears_allowed=True, repeats=True)
    return builder


# CASE FILES
# One 32-bit hex word a line, read by $readmemh:
#   graph records, then 0:   vertex, vector source, count, ids...
#   queries, then 0:         1, query source, seed[79:64]<<16 | seed hops, seed vertex,
#                            seed bound, revisit vertex or 0, expected count, then
#                            (distance, vertex) per expected key, then the vector requests
#                            (count, then a vertex per request), the list requests likewise,
#                            and the marked vertices (count, then the vertices)

def case_words(builder, revisit=0):
    words = []
    graph = builder.graph
    vertices = sorted(set(graph.adjacency) | set(graph.source))
    for vertex in vertices:
        neighbours = graph.neighbours(vertex)
        words += [vertex, graph.vector_source(vertex), len(neighbours)] + neighbours
    words.append(0)
    for name, query_source, seed, walk in builder.queries:
        query_id, vertex, hops, bound = seed
        result = walk.result()
        words += [1, query_source, (query_id << 16) | hops, vertex, bound, revisit, len(result)]
        for value, member in result:
            words += [value, member]
        for requests in (walk.vector_requests, walk.list_requests):
            listed = [member for member in sorted(requests) for count in range(requests[member])]
            words += [len(listed)] + listed
        words += [len(walk.marks)] + walk.marks
    words.append(0)
    return words


def case_text(builder, revisit=0):
    lines = [f"// {name}: {len(walk.result())} keys" for name, _, _, walk in builder.queries]
    lines += [f"{word & 0xFFFFFFFF:08x}" for word in case_words(builder, revisit)]
    return "\n".join(lines) + "\n"


def case_files():
    model = build_model_cases()
    revisit_builder, tile, revisit = build_revisit_case()
    return {
        "top_model.hex": case_text(model),
        "top_revisit.hex": case_text(revisit_builder, revisit),
        "top_races.hex": case_text(build_race_cases()),
    }


def main():
    parser = argparse.ArgumentParser(
        description="Cluster model of lakeshore-gse: the top bench's case files and their expected lists.")
    parser.add_argument("--write", metavar="DIR", help="write the case files into DIR (tests/cases)")
    parser.add_argument("--check", metavar="DIR", help="fail if a case file in DIR is out of date")
    arguments = parser.parse_args()
    files = case_files()
    if arguments.write:
        for name, text in files.items():
            with open(os.path.join(arguments.write, name), "w") as handle:
                handle.write(text)
    if arguments.check:
        stale = []
        for name, text in files.items():
            path = os.path.join(arguments.check, name)
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(name)
        if stale:
            print("out of date:", " ".join(stale))
            return 1
    if not arguments.write and not arguments.check:
        for name, text in files.items():
            print(name, len(text.splitlines()), "lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
