# -----------------------------------------------------------------------------
# test_model.py : checks of the job model and generated cases
# -----------------------------------------------------------------------------

import os

import numpy as np
import pytest

import fp32
import gen_cases
import pgo_model as model

CASES_DIR = gen_cases.CASES_DIR
GOOD_CASES = ["small", "small2", "workload", "mapfill", "capacity", "pivot_sweep", "rsqrt_sweep",
              "rate_p24", "rate_p26", "rate6_p10", "rate6_p12", "rate6_p14"]
RATE_CASES = {"rate_p24": 2, "rate_p26": 2, "rate6_p10": 6, "rate6_p12": 6, "rate6_p14": 6}
ERROR_CASES = {
    "cfg_poses0": (model.ERR_CONFIG, 0),
    "cfg_poses257": (model.ERR_CONFIG, 0),
    "map_bank": (model.ERR_CONFIG, 2),
    "map_slot": (model.ERR_CONFIG, 5),
    "map_ptr": (model.ERR_CONFIG, 0),
    "edge_pose": (model.ERR_CONFIG, 2),
    "edge_same": (model.ERR_CONFIG, 3),
    "edge_type": (model.ERR_CONFIG, 1),
    "pivot_neg": (model.ERR_PIVOT, 2),
    "pivot_nan": (model.ERR_PIVOT, 1),
    "map_miss": (model.ERR_MAP_MISS, 1),
    "pivot_update": (model.ERR_PIVOT, 1),
    "map_miss_lin": (model.ERR_MAP_MISS, 1),
    "fp_overflow": (model.ERR_PIVOT, 1),
    "fp_overflow_rhs": (model.ERR_PIVOT, 0),
}
ERROR_PHASES = {
    "pivot_update": "update",
    "map_miss_lin": "linearize",
    "fp_overflow": "factor",
    "fp_overflow_rhs": "update",
}
PHASES = ["clear", "linearize", "factor", "solve", "update"]
LARGEST_FINITE = fp32.from_bits(0x7F7FFFFF)
CASE_FILES = ["README.txt", "edges.hex", "expect_poses.hex", "map.hex", "params.hex", "poses.hex"]


# ------------------------------------------------------------------ helpers --

def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle]


class CaseFiles:
    def __init__(self, name):
        folder = os.path.join(CASES_DIR, name)
        self.params = read_words(os.path.join(folder, "params.hex"))
        self.map_words = read_words(os.path.join(folder, "map.hex"))
        self.pose_words = read_words(os.path.join(folder, "poses.hex"))
        self.edge_words = read_words(os.path.join(folder, "edges.hex"))
        self.expect_poses = read_words(os.path.join(folder, "expect_poses.hex"))
        self.num_poses, self.num_edges, self.num_iters = self.params[0:3]

    def job(self, iterations=None):
        if iterations is None:
            iterations = self.num_iters
        return model.PgoJob(self.map_words, self.pose_words, self.edge_words,
                            self.num_poses, self.num_edges, iterations)


def failing_phase(case):
    job = case.job()
    job.start()
    job.load()
    for _ in range(case.num_iters):
        for phase in PHASES:
            try:
                getattr(job, phase)()
            except model.JobError:
                return phase
    return None


class PivotOperands:
    """Records the operands the job hands to the pivot unit."""

    def __init__(self, monkeypatch):
        self.roots = []
        self.dividends = []
        self.divisors = []
        monkeypatch.setattr(model, "rsqrt", self.rsqrt)
        monkeypatch.setattr(model, "div", self.div)

    def rsqrt(self, x):
        self.roots.append(x)
        return fp32.rsqrt(x)

    def div(self, a, b):
        self.dividends.append(a)
        self.divisors.append(b)
        return fp32.div(a, b)


def rsqrt_entry(x):
    return ((((x >> 23) & 1) ^ 1) << 7) | ((x >> 16) & 0x7F)


def divide_entry(b):
    return (b >> 15) & 0xFF


def largest_difference(poses, reference):
    rotation = max(np.abs(a[0] - b[0]).max() for a, b in zip(poses, reference))
    translation = max(np.abs(a[1] - b[1]).max() for a, b in zip(poses, reference))
    return max(rotation, translation)


# ---------------------------------------------------------------- good cases --

@pytest.mark.parametrize("name", GOOD_CASES)
def test_good_case_matches_model(name):
    case = CaseFiles(name)
    job = case.job()
    stored = job.run()

    assert job.error_code == model.ERR_NONE
    assert case.params[3] == model.ERR_NONE
    assert len(case.map_words) == model.MAP_WORDS
    assert len(case.pose_words) == model.POSE_WORDS * case.num_poses
    assert len(case.edge_words) == model.EDGE_WORDS * case.num_edges
    assert stored == case.expect_poses

    formula = model.update_count(case.map_words, case.num_poses, case.num_iters)
    assert job.upd_count == formula == case.params[5]


@pytest.mark.parametrize("name, iterations", [("small", 3), ("small2", 3), ("workload", 2)])
def test_model_tracks_float64(name, iterations):
    case = CaseFiles(name)
    job = case.job()
    job.start()
    job.load()
    edges = model.edges_from_words(case.edge_words, case.num_edges)
    reference = model.poses_from_words(case.pose_words, case.num_poses)

    for _ in range(iterations):
        job.iterate()
        reference = model.reference_step(reference, edges)
        poses = model.poses_from_words(job.stored_poses(), case.num_poses)
        assert largest_difference(poses, reference) < 1e-5


def test_workload_converges():
    case = CaseFiles("workload")
    job = case.job()
    job.start()
    job.load()
    edges = model.edges_from_words(case.edge_words, case.num_edges)
    costs = [model.cost(model.poses_from_words(case.pose_words, case.num_poses), edges)]
    for _ in range(3):
        job.iterate()
        costs.append(model.cost(model.poses_from_words(job.stored_poses(), case.num_poses), edges))

    # float64 optimum from the same start
    reference = model.poses_from_words(case.pose_words, case.num_poses)
    optimum = model.cost(model.reference_solve(reference, edges, 8)[-1], edges)

    assert costs[1] < 0.01 * costs[0]
    assert costs[2] <= costs[1]
    assert abs(costs[3] - optimum) < 1e-4 * optimum


def test_pivot_sweep_reaches_every_seed_entry(monkeypatch):
    operands = PivotOperands(monkeypatch)
    case = CaseFiles("pivot_sweep")
    job = case.job()
    stored = job.run()

    assert job.error_code == model.ERR_NONE
    assert stored == case.expect_poses
    assert all(model.is_positive_normal(x) for x in operands.roots + operands.divisors)

    # the entries are the ones the seed functions read
    for x in operands.roots:
        assert fp32.rsqrt_seed(x) & 0x7FFFFF == fp32.RSQRT_TABLE[rsqrt_entry(x)] << 13
    for b in operands.divisors:
        assert fp32.recip_seed(b) & 0x7FFFFF == fp32.RECIP_TABLE[divide_entry(b)] << 13

    assert {rsqrt_entry(x) for x in operands.roots} == set(range(len(fp32.RSQRT_TABLE)))
    assert {divide_entry(b) for b in operands.divisors} == set(range(len(fp32.RECIP_TABLE)))


def test_rsqrt_sweep_reaches_every_rsqrt_entry(monkeypatch):
    operands = PivotOperands(monkeypatch)
    case = CaseFiles("rsqrt_sweep")
    job = case.job()
    stored = job.run()

    assert job.error_code == model.ERR_NONE
    assert stored == case.expect_poses
    assert case.num_poses * case.num_iters < 40
    assert all(model.is_positive_normal(x) for x in operands.roots + operands.divisors)
    assert {rsqrt_entry(x) for x in operands.roots} == set(range(len(fp32.RSQRT_TABLE)))

    # a pivot with exponent field 4, and an update that divides an exact zero
    assert any((x >> 23) & 0xFF == 4 for x in operands.roots)
    assert any(a & 0x7FFFFFFF == 0 for a in operands.dividends)


# ------------------------------------------------------------------- map walk --

@pytest.mark.parametrize("name", GOOD_CASES)
def test_map_walk(name):
    case = CaseFiles(name)
    words = case.map_words
    num_poses = case.num_poses
    pairs = [(i, j) for i, j, edge_type, _, _, _ in model.edges_from_words(case.edge_words, case.num_edges)
             if edge_type == model.TYPE_RELATIVE]
    fill = gen_cases.factor_pattern(num_poses, pairs)

    # host guarantees
    places = {}
    for column in range(num_poses):
        entries = model.column_entries(words, column)
        rows = [row for row, _, _ in entries]
        assert rows == sorted(set(rows))
        assert all(row > column for row in rows)
        assert set(fill[column]) <= set(rows)
        for row in [column] + rows:
            places.setdefault(model.locate(words, row, column), []).append((row, column))

    # banks dealt in turn, slots in range, sharing only for the full map
    blocks = sum(map(len, places.values()))
    assert None not in places
    assert {bank for bank, _ in places} == set(range(min(blocks, model.BANKS)))
    assert max(slot for _, slot in places) < model.SLOTS
    shared = [blocks for blocks in places.values() if len(blocks) > 1]
    assert len(shared) == max(0, blocks - model.BANKS * model.SLOTS)

    # absent coordinates
    for column in range(num_poses):
        present = {row for row, _, _ in model.column_entries(words, column)}
        for row in range(column + 1, num_poses):
            if row not in present:
                assert model.locate(words, row, column) is None


def test_mapfill_fills_map():
    case = CaseFiles("mapfill")
    assert case.num_poses < 252
    ends = [model.diagonal_fields(case.map_words[j]) for j in range(case.num_poses)]
    assert sum(count for _, _, _, count in ends) == model.MAP_WORDS - case.num_poses
    assert max(pointer + count for _, _, pointer, count in ends) == model.MAP_WORDS


@pytest.mark.parametrize("name", sorted(RATE_CASES))
def test_rate_case_keeps_order(name):
    case = CaseFiles(name)
    last = case.num_poses - 1
    columns = [[row for row, _, _ in model.column_entries(case.map_words, j)] for j in range(case.num_poses)]
    assert columns[0] == [1, last]
    assert all(columns[j] == list(range(j + 1, case.num_poses)) for j in range(1, case.num_poses))
    assert case.params[6] == RATE_CASES[name]


def test_capacity_fills_store():
    case = CaseFiles("capacity")
    assert case.num_poses == model.MAX_POSES
    places = []
    for column in range(case.num_poses):
        rows = [column] + [row for row, _, _ in model.column_entries(case.map_words, column)]
        places += [model.locate(case.map_words, row, column) for row in rows]
    assert len(places) == len(set(places)) == model.BANKS * model.SLOTS
    for bank in range(model.BANKS):
        assert sorted(slot for place_bank, slot in places if place_bank == bank) == list(range(model.SLOTS))


def small_map():
    return list(CaseFiles("small").map_words)


def diagonal_word(bank, slot, pointer, count):
    return bank | (slot << 4) | (pointer << 11) | (count << 21)


@pytest.mark.parametrize("index, word, failing", [
    (1, diagonal_word(12, 0, 6, 2), True),
    (1, diagonal_word(15, 0, 6, 2), True),
    (1, diagonal_word(1, 85, 6, 2), True),
    (1, diagonal_word(1, 0, 3, 2), True),
    (1, diagonal_word(1, 0, 1023, 2), True),
    (3, diagonal_word(3, 0, 1022, 3), True),
    (3, diagonal_word(3, 0, 1022, 2), False),
    (3, diagonal_word(3, 0, 1022, 0), False),
    (3, diagonal_word(3, 0, 1, 0), False),
    (3, diagonal_word(3, 0, 1020, 4), False),
    (6, 12 | (0 << 4) | (3 << 11), True),
    (6, 2 | (85 << 4) | (3 << 11), True),
    (6, 2 | (0 << 4) | (4 << 11), True),
    (1023, 4 << 11, True),
    (1023, 11 | (84 << 4) | (3 << 11), False),
])
def test_map_checks(index, word, failing):
    words = small_map()
    words[index] = word
    if failing:
        with pytest.raises(model.JobError) as error:
            model.check_map(words, 4)
        assert (error.value.code, error.value.info) == (model.ERR_CONFIG, index)
    else:
        model.check_map(words, 4)


def test_map_check_reports_first_word():
    words = small_map()
    words[7] = 12
    words[2] = diagonal_word(0, 99, 0, 0)
    job = model.PgoJob(words, CaseFiles("small").pose_words, [], 4, 0, 1)
    job.run()
    assert (job.error_code, job.error_info) == (model.ERR_CONFIG, 2)


def test_missing_block_writes():
    case = CaseFiles("map_miss")
    job = case.job()
    job.start()
    job.load()
    assert model.locate(job.map, 3, 1) is None
    assert job.read_block(3, 1) == [0] * 36

    job.write_block(3, 1, [0] * 35 + [model.SIGN])
    with pytest.raises(model.JobError) as error:
        job.write_block(3, 1, [0] * 35 + [1])
    assert (error.value.code, error.value.info) == (model.ERR_MAP_MISS, 1)


def test_missing_edge_block_in_linearize():
    case = gen_cases.Case("edge_block", "", gen_cases.small_graph(1), 1, drop=((1, 0),))
    case.expect_error(model.ERR_MAP_MISS, 0)
    case.evaluate()


def test_update_pivot_names_pose():
    case = CaseFiles("small")
    job = case.job()
    job.start()
    job.load()
    job.rhs[2] = [0x7FC00000] * 6
    with pytest.raises(model.JobError) as error:
        job.update()
    assert (error.value.code, error.value.info) == (model.ERR_PIVOT, 2)


# ---------------------------------------------------------------- error cases --

@pytest.mark.parametrize("name", sorted(ERROR_CASES))
def test_error_case(name):
    case = CaseFiles(name)
    code, info = ERROR_CASES[name]
    job = case.job()
    stored = job.run()

    assert stored is None
    assert (job.error_code, job.error_info) == (code, info)
    assert case.params[3:6] == [code, info, gen_cases.NOT_CHECKED]
    assert case.expect_poses == case.pose_words
    assert len(case.pose_words) == model.POSE_WORDS * case.num_poses


@pytest.mark.parametrize("name", sorted(ERROR_PHASES))
def test_error_phase(name):
    assert failing_phase(CaseFiles(name)) == ERROR_PHASES[name]


@pytest.mark.parametrize("name", ["fp_overflow", "fp_overflow_rhs"])
def test_fp_overflow_case_overflows(monkeypatch, name):
    overflows = []

    def recording_fma(a, b, c):
        finite = not any(fp32.is_inf(x) or fp32.is_nan(x) for x in (a, b, c))
        if finite and abs(fp32.from_bits(a) * fp32.from_bits(b)) > LARGEST_FINITE:
            overflows.append((a, b, c))
        return fp32.fma(a, b, c)

    monkeypatch.setattr(model, "fma", recording_fma)
    case = CaseFiles(name)
    job = case.job()
    job.run()
    assert overflows
    assert all(fp32.is_inf(fp32.fma(a, b, c)) for a, b, c in overflows)
    assert (job.error_code, job.error_info) == ERROR_CASES[name]


# ---------------------------------------------------------------- generator --

def test_case_list_complete():
    folders = sorted(os.listdir(CASES_DIR))
    assert folders == sorted(GOOD_CASES + list(ERROR_CASES))


def test_generator_reproducible(tmp_path):
    gen_cases.main([str(tmp_path)])
    assert sorted(os.listdir(tmp_path)) == sorted(os.listdir(CASES_DIR))
    for name in os.listdir(CASES_DIR):
        assert sorted(os.listdir(os.path.join(CASES_DIR, name))) == CASE_FILES
        for file_name in CASE_FILES:
            with open(os.path.join(CASES_DIR, name, file_name), "rb") as handle:
                committed = handle.read()
            with open(os.path.join(tmp_path, name, file_name), "rb") as handle:
                assert handle.read() == committed, (name, file_name)
