# -----------------------------------------------------------------------------
# gen_cases.py : host-side case generator for the testbench
# -----------------------------------------------------------------------------

import math
import os
import random
import sys

import numpy as np

import pgo_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"

NOT_CHECKED = 0xFFFFFFFF
STORE_BLOCKS = model.BANKS * model.SLOTS

CYCLES_EDGE = 1000
CYCLES_DIAGONAL = 800
CYCLES_PANEL = 500
CYCLES_UPDATE = 36


# ------------------------------------------------------------------ geometry --

def rotation_from_vector(v):
    angle = math.sqrt(float(v @ v))
    if angle == 0.0:
        return np.eye(3)
    k = model.skew_matrix(v / angle)
    return np.eye(3) + math.sin(angle) * k + (1.0 - math.cos(angle)) * (k @ k)


def random_vector(rng, scale):
    return np.array([rng.uniform(-scale, scale) for _ in range(3)])


def information_matrix(rng, rotation_weight, translation_weight):
    omega = np.zeros((6, 6))
    for d in range(6):
        weight = rotation_weight if d < 3 else translation_weight
        omega[d, d] = weight * rng.choice([1.0, 1.25, 1.5, 2.0])

    # weak coupling keeps the matrix diagonally dominant
    for r in range(6):
        for c in range(r):
            coupling = 0.0625 * min(omega[r, r], omega[c, c]) * rng.choice([-1.0, 0.0, 0.5, 1.0])
            omega[r, c] = coupling
            omega[c, r] = coupling
    return omega


# --------------------------------------------------------------------- graph --

class Graph:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.truth = []
        self.initial = []
        self.edges = []

    def add_pose(self, position, heading):
        rng = self.rng
        tilt = np.array([rng.uniform(-0.1, 0.1), rng.uniform(-0.1, 0.1), heading])
        rotation = rotation_from_vector(tilt)
        self.truth.append((rotation, np.array(position, dtype=float)))
        noisy = rotation @ rotation_from_vector(random_vector(rng, 0.03))
        self.initial.append((noisy, np.array(position, dtype=float) + random_vector(rng, 0.05)))

    def add_relative(self, i, j, omega=None):
        rng = self.rng
        ri, ti = self.truth[i]
        rj, tj = self.truth[j]
        rm = ri.T @ rj @ rotation_from_vector(random_vector(rng, 0.005))
        tm = ri.T @ (tj - ti) + random_vector(rng, 0.01)
        if omega is None:
            omega = information_matrix(rng, 400.0, 100.0)
        self.edges.append((i, j, model.TYPE_RELATIVE, rm, tm, omega))

    def add_prior(self, i, omega=None):
        rotation, translation = self.truth[i]
        if omega is None:
            omega = information_matrix(self.rng, 10000.0, 10000.0)
        self.edges.append((i, 0, model.TYPE_PRIOR, rotation, translation, omega))

    def pairs(self):
        return [(i, j) for i, j, edge_type, _, _, _ in self.edges if edge_type == model.TYPE_RELATIVE]

    def renumber(self, order):
        """Renumbers poses so that order[n] becomes pose n."""
        index = {old: new for new, old in enumerate(order)}
        self.truth = [self.truth[old] for old in order]
        self.initial = [self.initial[old] for old in order]
        renumbered = []
        for i, j, edge_type, rm, tm, omega in self.edges:
            j = index[j] if edge_type == model.TYPE_RELATIVE else 0
            renumbered.append((index[i], j, edge_type, rm, tm, omega))
        self.edges = renumbered


def path_graph(seed, waypoints):
    graph = Graph(seed)
    for n, point in enumerate(waypoints):
        following = waypoints[min(n + 1, len(waypoints) - 1)]
        previous = waypoints[max(n - 1, 0)]
        heading = math.atan2(following[1] - previous[1], following[0] - previous[0])
        graph.add_pose(point, heading)
    return graph


def chain(graph, count):
    for p in range(count - 1):
        graph.add_relative(p, p + 1)


# --------------------------------------------------------- elimination order --

def minimum_degree_order(num_poses, pairs):
    adjacency = [set() for _ in range(num_poses)]
    for i, j in pairs:
        adjacency[i].add(j)
        adjacency[j].add(i)
    remaining = set(range(num_poses))
    order = []
    while remaining:
        pose = min(remaining, key=lambda p: (len(adjacency[p]), p))
        neighbours = adjacency[pose]
        for other in neighbours:
            adjacency[other] |= neighbours - {other}
            adjacency[other].discard(pose)
        remaining.remove(pose)
        order.append(pose)
    return order


def factor_pattern(num_poses, pairs):
    """Rows below the diagonal of every column of the Cholesky factor."""
    below = [set() for _ in range(num_poses)]
    for i, j in pairs:
        below[min(i, j)].add(max(i, j))
    for k in range(num_poses):
        rows = sorted(below[k])
        for n, a in enumerate(rows):
            below[a].update(rows[n + 1:])
    return [sorted(rows) for rows in below]


# ------------------------------------------------------------------- map --

def build_map(num_poses, columns, spare=()):
    """Map words for the given entry rows; spare blocks are known to stay zero."""
    order = [(j, j) for j in range(num_poses)]
    order += [(i, j) for j in range(num_poses) for i in columns[j] if (i, j) not in spare]
    first_spare = len(order)
    order += [(i, j) for j in range(num_poses) for i in columns[j] if (i, j) in spare]
    assert len(order) <= model.MAP_WORDS

    # blocks past the store capacity share the slot of an early spare block
    place = {}
    for n, block in enumerate(order):
        if n < STORE_BLOCKS:
            place[block] = (n % model.BANKS, n // model.BANKS)
        else:
            assert n - STORE_BLOCKS + first_spare < STORE_BLOCKS
            place[block] = place[order[n - STORE_BLOCKS + first_spare]]

    words = [0] * model.MAP_WORDS
    pointer = num_poses
    for j in range(num_poses):
        bank, slot = place[(j, j)]
        count = len(columns[j])
        start = pointer if count else 0
        words[j] = bank | (slot << 4) | (start << 11) | (count << 21)
        for i in columns[j]:
            bank, slot = place[(i, j)]
            words[pointer] = bank | (slot << 4) | (i << 11)
            pointer += 1
    return words


# ------------------------------------------------------------------ images --

def matrix_words(matrix):
    return [model.bits(float(x)) for x in np.asarray(matrix).reshape(-1)]


def pose_image(poses):
    words = []
    for rotation, translation in poses:
        words += matrix_words(rotation) + matrix_words(translation)
    return words


def edge_image(edges):
    words = []
    for i, j, edge_type, rm, tm, omega in edges:
        record = [i | (j << 16), edge_type, 0, 0]
        record += matrix_words(rm) + matrix_words(tm) + matrix_words(omega)
        words += record + [0] * (model.EDGE_WORDS - len(record))
    return words


# ------------------------------------------------------------------- cases --

class Case:
    def __init__(self, name, text, graph, iterations, drop=(), spare=None, keep_order=False, lanes=0):
        if not keep_order:
            graph.renumber(minimum_degree_order(len(graph.initial), graph.pairs()))
        self.name = name
        self.text = text
        self.num_poses = len(graph.initial)
        self.num_edges = len(graph.edges)
        self.num_iters = iterations
        self.columns = factor_pattern(self.num_poses, graph.pairs())
        if spare is not None:
            self.columns, spare_blocks = spare(self.columns)
        else:
            spare_blocks = set()
        kept = [[i for i in rows if (i, j) not in drop] for j, rows in enumerate(self.columns)]
        self.map_words = build_map(self.num_poses, kept, spare_blocks)
        self.pose_words = pose_image(graph.initial)
        self.edge_words = edge_image(graph.edges)
        self.expect_code = model.ERR_NONE
        self.expect_info = NOT_CHECKED
        self.lanes = lanes

    def expect_error(self, code, info):
        self.expect_code = code
        self.expect_info = info

    def estimate_cycles(self):
        entries = sum(model.diagonal_fields(self.map_words[j])[3] for j in range(self.num_poses))
        updates = model.update_count(self.map_words, self.num_poses, 1)
        per_iteration = (CYCLES_EDGE * self.num_edges + CYCLES_DIAGONAL * self.num_poses
                         + CYCLES_PANEL * entries + CYCLES_UPDATE * updates)
        return per_iteration * self.num_iters

    def evaluate(self):
        job, stored = model.run_job(self.map_words, self.pose_words, self.edge_words,
                                    self.num_poses, self.num_edges, self.num_iters)
        if job.error_code != self.expect_code:
            raise RuntimeError("%s: error code %d, expected %d" % (self.name, job.error_code, self.expect_code))
        if self.expect_code != model.ERR_NONE:
            if job.error_info != self.expect_info:
                raise RuntimeError("%s: error info %d, expected %d" % (self.name, job.error_info, self.expect_info))
            self.expect_poses = list(self.pose_words)
            self.expect_updates = NOT_CHECKED
        else:
            formula = model.update_count(self.map_words, self.num_poses, self.num_iters)
            if job.upd_count != formula:
                raise RuntimeError("%s: %d updates, formula gives %d" % (self.name, job.upd_count, formula))
            self.expect_poses = stored
            self.expect_updates = job.upd_count

    def params(self):
        return [self.num_poses, self.num_edges, self.num_iters, self.expect_code,
                self.expect_info, self.expect_updates, self.lanes, 0]


def small_graph(seed):
    graph = path_graph(seed, [(0, 0, 0), (2, 0, 0), (2, 2, 0.2), (0, 2, 0.1)])
    chain(graph, 4)
    graph.add_relative(3, 0)
    graph.add_prior(0)
    return graph


def workload_graph():
    # two sweeps of a 3 x 3 area at two heights, and every neighbour seen again closes a loop
    waypoints = []
    for layer in range(2):
        rows = range(3) if layer == 0 else reversed(range(3))
        for n, y in enumerate(rows):
            forward = (n % 2 == 0) == (layer == 0)
            xs = range(3) if forward else reversed(range(3))
            waypoints += [(2.0 * x, 2.0 * y, 1.5 * layer) for x in xs]
    graph = path_graph(11, waypoints)
    chain(graph, len(waypoints))
    for a, here in enumerate(waypoints):
        for b in range(a - 1):
            if math.dist(here, waypoints[b]) in (1.5, 2.0):
                graph.add_relative(a, b)
    graph.add_prior(0)
    return graph


MAPFILL_POSES = 128


def mapfill_graph():
    waypoints = [(0.5 * p, 0.2 * math.sin(0.3 * p), 0.0) for p in range(MAPFILL_POSES)]
    graph = path_graph(23, waypoints)
    chain(graph, MAPFILL_POSES)
    graph.add_prior(0)
    return graph


# ---------------------------------------------------------------- update rate --

def hub_graph(seed, num_poses, last_spoke):
    """Pose 1 sees poses 2 to last_spoke, and pose 0 sees poses 1 and P-1."""
    waypoints = [(-1.5, 0.0, 0.0), (0.0, 0.0, 0.0)]
    for p in range(2, num_poses):
        angle = 2.0 * math.pi * (p - 2) / (num_poses - 2)
        waypoints.append((2.0 * math.cos(angle), 2.0 * math.sin(angle), 0.25 * (p % 3)))
    graph = path_graph(seed, waypoints)
    graph.add_relative(0, 1)
    graph.add_relative(0, num_poses - 1)
    for p in range(2, last_spoke + 1):
        graph.add_relative(1, p)
    graph.add_prior(0)
    return graph


def rate_case(name, num_poses, last_spoke, lanes, seed):
    # The poses keep their numbers, since the minimum-degree order would take the hub last
    # and leave no fill. Column 1 then holds every row below it, and the later columns are full.
    text = ("%d poses around a hub at pose 1 and an edge from pose 0 to pose %d, numbered in place, "
            "for the update rate at %d lanes." % (num_poses, num_poses - 1, lanes))
    return Case(name, text, hub_graph(seed, num_poses, last_spoke), 1, keep_order=True, lanes=lanes)


# ------------------------------------------------------------------ capacity --

CAPACITY_POSES = model.MAX_POSES
CAPACITY_ROW = 16
CAPACITY_ENTRIES = STORE_BLOCKS - CAPACITY_POSES


def fill_count(num_poses, pairs):
    """Off-diagonal blocks of the factor after the host's reordering."""
    order = minimum_degree_order(num_poses, pairs)
    index = {old: new for new, old in enumerate(order)}
    columns = factor_pattern(num_poses, [(index[i], index[j]) for i, j in pairs])
    return sum(len(rows) for rows in columns)


def capacity_graph():
    # Rows of 16 poses swept back and forth. Every third neighbour in the row before closes a
    # loop, then further neighbours are taken in order while the fill stays within the store,
    # until the factor needs exactly the 1,020 slots.
    waypoints = []
    for row in range(CAPACITY_POSES // CAPACITY_ROW):
        xs = range(CAPACITY_ROW) if row % 2 == 0 else reversed(range(CAPACITY_ROW))
        waypoints += [(1.0 * x, 1.0 * row, 0.0) for x in xs]
    graph = path_graph(43, waypoints)
    chain(graph, CAPACITY_POSES)

    neighbours = [(a, b) for a in range(CAPACITY_POSES) for b in range(a - 1)
                  if math.dist(waypoints[a], waypoints[b]) == 1.0]
    closures = neighbours[::3]
    entries = fill_count(CAPACITY_POSES, graph.pairs() + closures)
    for pair in neighbours:
        if entries == CAPACITY_ENTRIES:
            break
        if pair in closures:
            continue
        more = fill_count(CAPACITY_POSES, graph.pairs() + closures + [pair])
        if more <= CAPACITY_ENTRIES:
            closures.append(pair)
            entries = more
    if entries != CAPACITY_ENTRIES:
        raise RuntimeError("capacity graph fills %d blocks, the store holds %d" % (entries, CAPACITY_ENTRIES))

    for a, b in closures:
        graph.add_relative(a, b)
    graph.add_prior(0)
    return graph


def fill_spare_entries(columns):
    """Adds zero blocks, spread evenly, until the map is full."""
    num_poses = len(columns)
    columns = [list(rows) for rows in columns]
    spare = set()
    free = model.MAP_WORDS - num_poses - sum(len(rows) for rows in columns)
    while free:
        open_columns = [j for j in range(num_poses) if len(columns[j]) < num_poses - 1 - j]
        j = min(open_columns, key=lambda c: (len(columns[c]), c))
        row = min(i for i in range(j + 1, num_poses) if i not in columns[j])
        columns[j] = sorted(columns[j] + [row])
        spare.add((row, j))
        free -= 1
    return columns, spare


def prior_graph(seed, waypoints):
    graph = path_graph(seed, waypoints)
    for pose in range(len(waypoints)):
        graph.add_prior(pose)
    return graph


# --------------------------------------------------------------- pivot sweep --

SEED_ENTRIES = 256
SWEEP_NOISE = 0.002


def rsqrt_entry_value(entry, power):
    """Middle of the interval of an rsqrt seed entry, at exponent power or power + 1."""
    exponent = power + ((entry >> 7) - power) % 2
    return (1.0 + ((entry & 127) + 0.5) / 128.0) * 2.0 ** exponent


def divide_entry_value(entry, power):
    """Middle of the interval of a reciprocal seed entry, at exponent power."""
    return (1.0 + (entry + 0.5) / 256.0) * 2.0 ** power


def pivot_sweep_graph():
    # Pose p puts s1 on divide entry p, with the exponent parity of p, so s1 alone also meets
    # every rsqrt entry. The step stays small enough not to move s1 or s2 out of their intervals.
    graph = Graph(31)
    rng = graph.rng
    for pose in range(SEED_ENTRIES):
        rotation = rotation_from_vector(random_vector(rng, math.pi))
        position = np.array([0.5 * (pose % 16), 0.5 * (pose // 16), 0.0])
        graph.truth.append((rotation, position))

        # s2 on the rsqrt entry of s1 with the other exponent parity
        s1 = divide_entry_value(pose, pose % 2)
        s2 = rsqrt_entry_value((((pose % 2) << 7) | (pose >> 1)) ^ 128, 0)
        scale = np.diag([math.sqrt(s1), math.sqrt(s2), 1.0])
        noisy = rotation @ rotation_from_vector(random_vector(rng, SWEEP_NOISE))
        graph.initial.append((scale @ noisy, position + random_vector(rng, 0.05)))

        # factorization pivots are the diagonal of omega
        omega = np.diag([rsqrt_entry_value((6 * pose + d) % SEED_ENTRIES, 13) for d in range(6)])
        graph.add_prior(pose, omega=omega)
    return graph


# --------------------------------------------------------------- rsqrt sweep --

RSQRT_POSES = 32
RSQRT_TINY_PIVOT = (25, 2)
RSQRT_AXIS_POSE = 31
TINY_POWER = -123


def rsqrt_sweep_graph():
    # The 192 factorization pivots take entries 0 to 191, and s1 and s2 the other 64. One pivot
    # has exponent field 4, whose only set bit is bit 2. The last pose is a scaled identity
    # measured exactly, so its rows stay orthogonal and its g is an exact zero.
    graph = Graph(37)
    rng = graph.rng
    for pose in range(RSQRT_POSES):
        position = np.array([0.5 * (pose % 8), 0.5 * (pose // 8), 0.0])
        powers = [13] * 6
        if pose == RSQRT_TINY_PIVOT[0]:
            powers[RSQRT_TINY_PIVOT[1]] = TINY_POWER
        omega = np.diag([rsqrt_entry_value(6 * pose + d, powers[d]) for d in range(6)])

        first = 6 * RSQRT_POSES + 2 * pose
        s1 = rsqrt_entry_value(first, 0)
        s2 = rsqrt_entry_value(first + 1, 0)
        scale = np.diag([math.sqrt(s1), math.sqrt(s2), 1.0])
        if pose == RSQRT_AXIS_POSE:
            rotation = np.eye(3)
            noisy = rotation
        else:
            rotation = rotation_from_vector(random_vector(rng, math.pi))
            noisy = rotation @ rotation_from_vector(random_vector(rng, SWEEP_NOISE))
        graph.truth.append((rotation, position))
        graph.initial.append((scale @ noisy, position + random_vector(rng, 0.05)))
        graph.add_prior(pose, omega=omega)
    return graph


OVERFLOW_INFORMATION = 1e37
RHS_OVERFLOW_OFFSET = 100.0


def error_case(name, text, code, info, seed=5, iterations=1, graph=None, drop=()):
    case = Case(name, text, graph or small_graph(seed), iterations, drop=drop)
    case.expect_error(code, info)
    return case


def set_map_word(case, index, word):
    case.map_words[index] = word
    return case


def set_edge_word(case, edge, offset, word):
    case.edge_words[model.EDGE_WORDS * edge + offset] = word
    return case


def all_cases():
    cases = []

    # ordinary jobs
    cases.append(Case("small", "Four poses on a loop with a prior, one iteration.", small_graph(1), 1))
    cases.append(Case("small2", "Four poses on a loop with a prior, two iterations.", small_graph(2), 2))
    cases.append(Case("workload", "Two sweeps of 9 poses at two heights with loop closures "
                      "to every neighbour, for sustained update streams.", workload_graph(), 1))
    cases.append(Case("mapfill", "Chain of %d poses with a prior. Zero blocks fill map words up to 1023, "
                      "and four of them share a slot with another zero block." % MAPFILL_POSES,
                      mapfill_graph(), 1, spare=fill_spare_entries))
    cases.append(Case("capacity", "Rows of 16 poses swept back and forth with loop closures to the row "
                      "before, 256 poses whose factor fills all 1,020 store slots.", capacity_graph(), 1))
    cases.append(Case("pivot_sweep", "One prior a pose. The factorization pivots and the update's s1 and s2 "
                      "meet every rsqrt seed entry, and s1 meets every divide seed entry.",
                      pivot_sweep_graph(), 1))
    cases.append(Case("rsqrt_sweep", "One prior a pose. The factorization pivots and the update's s1 and s2 "
                      "meet every rsqrt seed entry, one pivot has exponent field 4, and the last pose's "
                      "update divides an exact zero.", rsqrt_sweep_graph(), 1))

    # update rate
    cases.append(rate_case("rate_p24", 24, 23, 2, 51))
    cases.append(rate_case("rate_p26", 26, 25, 2, 52))
    cases.append(rate_case("rate6_p10", 10, 8, 6, 53))
    cases.append(rate_case("rate6_p12", 12, 10, 6, 54))
    cases.append(rate_case("rate6_p14", 14, 12, 6, 55))

    # configuration at start
    case = error_case("cfg_poses0", "No poses.", model.ERR_CONFIG, 0)
    case.num_poses = 0
    case.pose_words = []
    cases.append(case)
    case = error_case("cfg_poses257", "257 poses.", model.ERR_CONFIG, 0)
    case.num_poses = 257
    case.pose_words = (case.pose_words * 65)[:257 * model.POSE_WORDS]
    cases.append(case)

    # map words
    case = error_case("map_bank", "Diagonal word 2 names bank 12.", model.ERR_CONFIG, 2)
    cases.append(set_map_word(case, 2, (case.map_words[2] & ~0xF) | 12))
    case = error_case("map_slot", "Entry word 5 names slot 85.", model.ERR_CONFIG, 5)
    cases.append(set_map_word(case, 5, (case.map_words[5] & ~0x7F0) | (85 << 4)))
    case = error_case("map_ptr", "Column 0 list runs past word 1023.", model.ERR_CONFIG, 0)
    cases.append(set_map_word(case, 0, (case.map_words[0] & ~(0x3FF << 11)) | (1023 << 11)))

    # edge records
    case = error_case("edge_pose", "Edge 2 names pose 4 of 4.", model.ERR_CONFIG, 2)
    cases.append(set_edge_word(case, 2, 0, (case.edge_words[model.EDGE_WORDS * 2] & 0xFFFF) | (4 << 16)))
    case = error_case("edge_same", "Relative edge 3 joins pose 1 to itself.", model.ERR_CONFIG, 3)
    cases.append(set_edge_word(case, 3, 0, 1 | (1 << 16)))
    case = error_case("edge_type", "Edge 1 has type 2.", model.ERR_CONFIG, 1)
    cases.append(set_edge_word(case, 1, 1, 2))

    # pivots
    graph = small_graph(6)
    graph.add_prior(2, omega=-1000.0 * np.eye(6))
    cases.append(error_case("pivot_neg", "A prior with negative information makes column 2 indefinite.",
                            model.ERR_PIVOT, 2, graph=graph))
    graph = small_graph(7)
    omega = information_matrix(graph.rng, 100.0, 100.0)
    omega[0, 0] = math.inf
    graph.add_prior(1, omega=omega)
    cases.append(error_case("pivot_nan", "An infinite information element gives column 1 an infinite pivot.",
                            model.ERR_PIVOT, 1, graph=graph))

    graph = prior_graph(8, [(0, 0, 0), (2, 0, 0), (4, 0, 0)])
    rotation, translation = graph.initial[1]
    graph.initial[1] = (np.diag([1.0, 2.0 ** -70, 1.0]) @ rotation, translation)
    cases.append(error_case("pivot_update", "Row 1 of pose 1 is scaled by 2^-70, so s2 of its update flushes "
                            "to zero.", model.ERR_PIVOT, 1, graph=graph))

    # missing blocks
    cases.append(error_case("map_miss", "The map lacks fill block (3, 1), which column 0 updates.",
                            model.ERR_MAP_MISS, 1, drop=((3, 1),)))
    graph = path_graph(9, [(0, 0, 0), (2, 0, 0), (4, 0, 0)])
    chain(graph, 3)
    graph.add_prior(0)
    cases.append(error_case("map_miss_lin", "The map lacks block (2, 1) of the relative edge from pose 1 "
                            "to pose 2.", model.ERR_MAP_MISS, 1, graph=graph, drop=((2, 1),)))

    # overflow
    graph = path_graph(10, [(0, 0, 0), (12, 0, 0)])
    graph.add_relative(1, 0, omega=OVERFLOW_INFORMATION * np.eye(6))
    graph.add_prior(0)
    cases.append(error_case("fp_overflow", "Information 1e37 on an edge 12 long overflows H_11, "
                            "and column 1 has an infinite pivot.", model.ERR_PIVOT, 1, graph=graph))

    # Only the right-hand side overflows, in row operations, so an overflow read as a finite value
    # would let the job end clean.
    graph = path_graph(10, [(0, 0, 0), (2, 0, 0)])
    graph.add_relative(1, 0, omega=OVERFLOW_INFORMATION * np.eye(6))
    i, j, edge_type, rm, tm, omega = graph.edges[0]
    graph.edges[0] = (i, j, edge_type, rm, tm + np.array([RHS_OVERFLOW_OFFSET, 0.0, 0.0]), omega)
    graph.add_prior(0, omega=OVERFLOW_INFORMATION * np.eye(6))
    cases.append(error_case("fp_overflow_rhs", "Information 1e37 on an edge measured 100 off overflows b, "
                            "and the update of pose 0 has a NaN pivot.", model.ERR_PIVOT, 0, graph=graph))
    return cases


# ------------------------------------------------------------------ output --

def write_words(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08x\n" % word)


def write_case(case, directory):
    folder = os.path.join(directory, case.name)
    os.makedirs(folder, exist_ok=True)
    write_words(os.path.join(folder, "params.hex"), case.params())
    write_words(os.path.join(folder, "map.hex"), case.map_words)
    write_words(os.path.join(folder, "poses.hex"), case.pose_words)
    write_words(os.path.join(folder, "edges.hex"), case.edge_words)
    write_words(os.path.join(folder, "expect_poses.hex"), case.expect_poses)
    lines = [
        "Generated by model/gen_cases.py. Do not edit.",
        "Regenerate from the repository root with: %s" % COMMAND,
        "",
        case.text,
        "poses %d, edges %d, iterations %d" % (case.num_poses, case.num_edges, case.num_iters),
        "expected error code %d, error info %s, update count %s" % (
            case.expect_code, describe(case.expect_info), describe(case.expect_updates)),
    ]
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def describe(word):
    return "not checked" if word == NOT_CHECKED else str(word)


def main(arguments):
    directory = arguments[0] if arguments else CASES_DIR
    for case in all_cases():
        case.evaluate()
        write_case(case, directory)
        cycles = case.estimate_cycles() if case.expect_code == model.ERR_NONE else "-"
        print("%-13s P %3d  E %3d  K %d  error %d  info %10s  updates %10s  cycles %7s" % (
            case.name, case.num_poses, case.num_edges, case.num_iters, case.expect_code,
            describe(case.expect_info), describe(case.expect_updates), cycles))


if __name__ == "__main__":
    main(sys.argv[1:])
