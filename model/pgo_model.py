# -----------------------------------------------------------------------------
# pgo_model.py : bit-exact reference model of the optimizer job
# -----------------------------------------------------------------------------

import struct

import numpy as np

from fp32 import div, fma, mul, rsqrt

# ----------------------------------------------------------------- constants --

SIGN = 0x80000000
ONE = 0x3F800000
HALF = 0x3F000000

ERR_NONE = 0
ERR_PIVOT = 3
ERR_MAP_MISS = 4
ERR_CONFIG = 5

MAP_WORDS = 1024
BANKS = 12
SLOTS = 85
BANK_WORDS = 256
MAX_POSES = 256
EDGE_WORDS = 64
POSE_WORDS = 12

TYPE_RELATIVE = 0
TYPE_PRIOR = 1


class JobError(Exception):
    def __init__(self, code, info):
        super().__init__("error code %d, info %d" % (code, info))
        self.code = code
        self.info = info


# ------------------------------------------------------------ bit patterns --

def bits(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def value(word):
    return struct.unpack("<f", struct.pack("<I", word))[0]


def neg(word):
    return word ^ SIGN


def is_nonzero(word):
    return (word & 0x7FFFFFFF) != 0


def is_positive_normal(word):
    exponent = (word >> 23) & 0xFF
    return (word & SIGN) == 0 and 0 < exponent < 255


# ------------------------------------------------------------- block algebra --

IDENTITY = [ONE if r == c else 0 for r in range(6) for c in range(6)]
HALF3 = [(HALF if r < 3 else ONE) if r == c else 0 for r in range(6) for c in range(6)]


def block_op(c0, sign, a, b, transpose_a=False, transpose_b=False):
    """Full 6x6 BOP. A c0 of None stands for the ZERO block."""
    flip = SIGN if sign < 0 else 0
    out = list(c0) if c0 is not None else [0] * 36
    for r in range(6):
        a_row = [(a[6 * k + r] if transpose_a else a[6 * r + k]) ^ flip for k in range(6)]
        for j in range(6):
            if transpose_b:
                b_col = b[6 * j:6 * j + 6]
            else:
                b_col = b[j::6]
            acc = out[6 * r + j]
            for k in range(6):
                acc = fma(a_row[k], b_col[k], acc)
            out[6 * r + j] = acc
    return out


def row_op(c0, sign, a, b, transpose_b=False):
    """BOP on row 0 only, with vectors standing for the row 0 of their block."""
    flip = SIGN if sign < 0 else 0
    out = list(c0) if c0 is not None else [0] * 6
    for j in range(6):
        if transpose_b:
            b_col = b[6 * j:6 * j + 6]
        else:
            b_col = b[j::6]
        acc = out[j]
        for k in range(6):
            acc = fma(a[k] ^ flip, b_col[k], acc)
        out[j] = acc
    return out


def pair_rotation(matrix):
    block = [0] * 36
    for r in range(3):
        for c in range(3):
            block[6 * r + c] = matrix[3 * r + c]
            block[6 * (3 + r) + 3 + c] = matrix[3 * r + c]
    return block


def translation_row(vector):
    return [0, 0, 0, vector[0], vector[1], vector[2]]


# ------------------------------------------------------------------ block map --

def diagonal_fields(word):
    return word & 0xF, (word >> 4) & 0x7F, (word >> 11) & 0x3FF, (word >> 21) & 0x3FF


def entry_fields(word):
    return word & 0xF, (word >> 4) & 0x7F, (word >> 11) & 0xFF


def check_map(words, num_poses):
    for index, word in enumerate(words):
        if index < num_poses:
            bank, slot, pointer, count = diagonal_fields(word)
            bad_list = count != 0 and (pointer < num_poses or pointer + count > MAP_WORDS)
            if bank >= BANKS or slot >= SLOTS or bad_list:
                raise JobError(ERR_CONFIG, index)
        else:
            bank, slot, row = entry_fields(word)
            if bank >= BANKS or slot >= SLOTS or row >= num_poses:
                raise JobError(ERR_CONFIG, index)


def column_entries(words, column):
    """Entry list of a column as (row, bank, slot), in map order."""
    _, _, pointer, count = diagonal_fields(words[column])
    entries = []
    for index in range(pointer, pointer + count):
        bank, slot, row = entry_fields(words[index])
        entries.append((row, bank, slot))
    return entries


def locate(words, row, column):
    """Bank and slot of block (row, column), or None for a zero block."""
    if row == column:
        bank, slot, _, _ = diagonal_fields(words[column])
        return bank, slot
    for entry_row, bank, slot in column_entries(words, column):
        if entry_row == row:
            return bank, slot
    return None


def update_count(words, num_poses, iterations):
    total = 0
    for column in range(num_poses):
        count = diagonal_fields(words[column])[3]
        total += count * (count + 1) // 2
    return total * iterations


# --------------------------------------------------------------- block store --

class BlockStore:
    def __init__(self):
        self.banks = [[[0] * 12 for _ in range(BANK_WORDS)] for _ in range(BANKS)]

    def clear(self):
        for bank in self.banks:
            for word in bank:
                word[:] = [0] * 12

    def read(self, bank, slot):
        words = self.banks[bank]
        return words[3 * slot] + words[3 * slot + 1] + words[3 * slot + 2]

    def write(self, bank, slot, block):
        for w in range(3):
            self.banks[bank][3 * slot + w][:] = block[12 * w:12 * w + 12]


# ------------------------------------------------------------------- records --

def edge_fields(record):
    pose_i = record[0] & 0xFFFF
    pose_j = record[0] >> 16
    edge_type = record[1] & 0xFF
    return pose_i, pose_j, edge_type, record[4:13], record[13:16], record[16:52]


# ---------------------------------------------------------------------- job --

class PgoJob:
    def __init__(self, map_words, pose_words, edge_words, num_poses, num_edges, num_iters):
        self.map_image = list(map_words)
        self.pose_image = list(pose_words)
        self.edge_image = list(edge_words)
        self.num_poses = num_poses
        self.num_edges = num_edges
        self.num_iters = num_iters
        self.map = [0] * MAP_WORDS
        self.store = BlockStore()
        self.poses = [[0] * 12 for _ in range(MAX_POSES)]
        self.rhs = [[0] * 6 for _ in range(MAX_POSES)]
        self.upd_count = 0
        self.error_code = ERR_NONE
        self.error_info = 0

    def run(self):
        try:
            self.start()
            self.load()
            for _ in range(self.num_iters):
                self.iterate()
            return self.stored_poses()
        except JobError as error:
            self.error_code = error.code
            self.error_info = error.info
            return None

    # start and load
    def start(self):
        if self.num_poses == 0 or self.num_poses > MAX_POSES:
            raise JobError(ERR_CONFIG, 0)

    def load(self):
        self.map = list(self.map_image[:MAP_WORDS])
        check_map(self.map, self.num_poses)
        for p in range(self.num_poses):
            self.poses[p] = list(self.pose_image[POSE_WORDS * p:POSE_WORDS * (p + 1)])

    def iterate(self):
        self.clear()
        self.linearize()
        self.factor()
        self.solve()
        self.update()

    def stored_poses(self):
        words = []
        for p in range(self.num_poses):
            words.extend(self.poses[p])
        return words

    # map access
    def read_block(self, row, column):
        place = locate(self.map, row, column)
        if place is None:
            return [0] * 36
        return self.store.read(*place)

    def write_block(self, row, column, block):
        place = locate(self.map, row, column)
        if place is None:
            if any(is_nonzero(x) for x in block):
                raise JobError(ERR_MAP_MISS, column)
            return
        self.store.write(place[0], place[1], block)

    def accumulate(self, row, column, sign, a, b):
        target = self.read_block(row, column)
        self.write_block(row, column, block_op(target, sign, a, b))

    # clear
    def clear(self):
        self.store.clear()
        for p in range(MAX_POSES):
            self.rhs[p] = [0] * 6

    # linearize
    def linearize(self):
        for e in range(self.num_edges):
            record = self.edge_image[EDGE_WORDS * e:EDGE_WORDS * (e + 1)]
            pose_i, pose_j, edge_type, _, _, _ = edge_fields(record)
            relative = edge_type == TYPE_RELATIVE
            if (pose_i >= self.num_poses or edge_type > TYPE_PRIOR
                    or (relative and (pose_j >= self.num_poses or pose_i == pose_j))):
                raise JobError(ERR_CONFIG, e)
            if relative:
                self.linearize_relative(record)
            else:
                self.linearize_prior(record)

    def linearize_relative(self, record):
        i, j, _, rm, tm, omega = edge_fields(record)
        ri, ti = self.poses[i][0:9], self.poses[i][9:12]
        rj, tj = self.poses[j][0:9], self.poses[j][9:12]

        # rotation residual
        pri = pair_rotation(ri)
        prj = pair_rotation(rj)
        prm = pair_rotation(rm)
        q6 = block_op(None, +1, pri, prj, transpose_a=True)
        e6 = block_op(None, +1, prm, q6, transpose_a=True)
        s6 = block_op(e6, -1, IDENTITY, e6, transpose_b=True)

        # translation residual
        dv = row_op(translation_row(tj), -1, translation_row(ti), IDENTITY)
        uv = row_op(None, +1, dv, pri)
        um = row_op(uv, -1, translation_row(tm), IDENTITY)
        rt = row_op(None, +1, um, prm)
        rv0 = [s6[6 * 2 + 1], s6[6 * 0 + 2], s6[6 * 1 + 0], rt[3], rt[4], rt[5]]
        rv = row_op(None, +1, rv0, HALF3)

        # jacobians
        u = uv[3:6]
        skew = [0] * 36
        skew[6 * 3 + 1] = neg(u[2])
        skew[6 * 3 + 2] = u[1]
        skew[6 * 4 + 0] = u[2]
        skew[6 * 4 + 2] = neg(u[0])
        skew[6 * 5 + 0] = neg(u[1])
        skew[6 * 5 + 1] = u[0]
        km = block_op(None, +1, prm, skew, transpose_a=True)
        m = block_op(None, +1, prm, pri, transpose_a=True, transpose_b=True)
        ji = [0] * 36
        jj = [0] * 36
        for r in range(3):
            jj[6 * r + r] = ONE
            for c in range(3):
                ji[6 * r + c] = neg(q6[6 * c + r])
                ji[6 * (3 + r) + c] = km[6 * (3 + r) + c]
                ji[6 * (3 + r) + 3 + c] = neg(m[6 * (3 + r) + 3 + c])
                jj[6 * (3 + r) + 3 + c] = m[6 * (3 + r) + 3 + c]

        # hessian and gradient
        om = list(omega)
        wi = block_op(None, +1, ji, om, transpose_a=True)
        wj = block_op(None, +1, jj, om, transpose_a=True)
        self.accumulate(i, i, +1, wi, ji)
        self.accumulate(j, j, +1, wj, jj)
        if i > j:
            self.accumulate(i, j, +1, wi, jj)
        else:
            self.accumulate(j, i, +1, wj, ji)
        self.rhs[i] = row_op(self.rhs[i], -1, rv, wi, transpose_b=True)
        self.rhs[j] = row_op(self.rhs[j], -1, rv, wj, transpose_b=True)

    def linearize_prior(self, record):
        i, _, _, rm, tm, omega = edge_fields(record)
        ri, ti = self.poses[i][0:9], self.poses[i][9:12]

        # residual
        pri = pair_rotation(ri)
        prm = pair_rotation(rm)
        e6 = block_op(None, +1, prm, pri, transpose_a=True)
        s6 = block_op(e6, -1, IDENTITY, e6, transpose_b=True)
        dv = row_op(translation_row(ti), -1, translation_row(tm), IDENTITY)
        rv0 = [s6[6 * 2 + 1], s6[6 * 0 + 2], s6[6 * 1 + 0], dv[3], dv[4], dv[5]]
        rv = row_op(None, +1, rv0, HALF3)

        # hessian and gradient
        om = list(omega)
        self.accumulate(i, i, +1, om, IDENTITY)
        self.rhs[i] = row_op(self.rhs[i], -1, rv, om, transpose_b=True)

    # factor
    def factor(self):
        for k in range(self.num_poses):
            lkk = self.factor_diagonal(k)
            entries = column_entries(self.map, k)
            panel = []
            for _, bank, slot in entries:
                y = solve_panel_block(self.store.read(bank, slot), lkk)
                self.store.write(bank, slot, y)
                panel.append(y)
            self.scatter_updates(entries, panel)

    def factor_diagonal(self, k):
        a = self.read_block(k, k)
        l = [0] * 36
        for j in range(6):
            d = a[7 * j]
            for m in range(j):
                d = fma(neg(l[6 * j + m]), l[6 * j + m], d)
            if not is_positive_normal(d):
                raise JobError(ERR_PIVOT, k)
            r = rsqrt(d)
            l[7 * j] = r
            for i in range(j + 1, 6):
                n = a[6 * i + j]
                for m in range(j):
                    n = fma(neg(l[6 * i + m]), l[6 * j + m], n)
                l[6 * i + j] = mul(n, r)
        self.write_block(k, k, l)
        return l

    def scatter_updates(self, entries, panel):
        rows = [entry[0] for entry in entries]
        for q in range(len(rows)):
            for p in range(q, len(rows)):
                target = self.read_block(rows[p], rows[q])
                result = block_op(target, -1, panel[p], panel[q], transpose_b=True)
                self.upd_count += 1
                self.write_block(rows[p], rows[q], result)

    # solve
    def solve(self):
        for k in range(self.num_poses):
            lkk = self.read_block(k, k)
            b = self.rhs[k]
            y = [0] * 6
            for j in range(6):
                n = b[j]
                for m in range(j):
                    n = fma(neg(lkk[6 * j + m]), y[m], n)
                y[j] = mul(n, lkk[7 * j])
            self.rhs[k] = y
            for row, bank, slot in column_entries(self.map, k):
                lik = self.store.read(bank, slot)
                self.rhs[row] = row_op(self.rhs[row], -1, y, lik, transpose_b=True)

        for k in reversed(range(self.num_poses)):
            lkk = self.read_block(k, k)
            z = self.rhs[k]
            for row, bank, slot in column_entries(self.map, k):
                lik = self.store.read(bank, slot)
                z = row_op(z, -1, self.rhs[row], lik)
            x = [0] * 6
            for j in reversed(range(6)):
                n = z[j]
                for m in range(j + 1, 6):
                    n = fma(neg(lkk[6 * m + j]), x[m], n)
                x[j] = mul(n, lkk[7 * j])
            self.rhs[k] = x

    # update
    def update(self):
        for p in range(self.num_poses):
            self.poses[p] = update_pose(self.poses[p], self.rhs[p], p)


def solve_panel_block(x, lkk):
    y = [0] * 36
    for r in range(6):
        for j in range(6):
            n = x[6 * r + j]
            for m in range(j):
                n = fma(neg(y[6 * r + m]), lkk[6 * j + m], n)
            y[6 * r + j] = mul(n, lkk[7 * j])
    return y


def update_pose(pose, x, index):
    rotation = pose[0:9]
    translation = [fma(x[3 + c], ONE, pose[9 + c]) for c in range(3)]

    # rotation step
    d0, d1, d2 = x[0], x[1], x[2]
    skew = [0, neg(d2), d1, d2, 0, neg(d0), neg(d1), d0, 0]
    stepped = [0] * 9
    for r in range(3):
        for c in range(3):
            acc = rotation[3 * r + c]
            for k in range(3):
                acc = fma(rotation[3 * r + k], skew[3 * k + c], acc)
            stepped[3 * r + c] = acc

    # gram-schmidt
    a = stepped[0:3]
    b = stepped[3:6]
    s1 = 0
    for c in range(3):
        s1 = fma(a[c], a[c], s1)
    if not is_positive_normal(s1):
        raise JobError(ERR_PIVOT, index)
    g = 0
    for c in range(3):
        g = fma(a[c], b[c], g)
    projection = div(g, s1)
    u = [fma(neg(projection), a[c], b[c]) for c in range(3)]
    s2 = 0
    for c in range(3):
        s2 = fma(u[c], u[c], s2)
    if not is_positive_normal(s2):
        raise JobError(ERR_PIVOT, index)
    n1 = rsqrt(s1)
    n2 = rsqrt(s2)
    e0 = [mul(a[c], n1) for c in range(3)]
    e1 = [mul(u[c], n2) for c in range(3)]
    e2 = [fma(e0[1], e1[2], neg(mul(e0[2], e1[1]))),
          fma(e0[2], e1[0], neg(mul(e0[0], e1[2]))),
          fma(e0[0], e1[1], neg(mul(e0[1], e1[0])))]
    return e0 + e1 + e2 + translation


def run_job(map_words, pose_words, edge_words, num_poses, num_edges, num_iters):
    job = PgoJob(map_words, pose_words, edge_words, num_poses, num_edges, num_iters)
    stored = job.run()
    return job, stored


# ------------------------------------------------------ float64 gauss-newton --

def skew_matrix(v):
    return np.array([[0.0, -v[2], v[1]], [v[2], 0.0, -v[0]], [-v[1], v[0], 0.0]])


def poses_from_words(words, num_poses):
    poses = []
    for p in range(num_poses):
        values = [value(w) for w in words[POSE_WORDS * p:POSE_WORDS * (p + 1)]]
        poses.append((np.array(values[0:9]).reshape(3, 3), np.array(values[9:12])))
    return poses


def edges_from_words(words, num_edges):
    edges = []
    for e in range(num_edges):
        i, j, edge_type, rm, tm, omega = edge_fields(words[EDGE_WORDS * e:EDGE_WORDS * (e + 1)])
        edges.append((i, j, edge_type,
                      np.array([value(w) for w in rm]).reshape(3, 3),
                      np.array([value(w) for w in tm]),
                      np.array([value(w) for w in omega]).reshape(6, 6)))
    return edges


def vee_antisymmetric(e):
    return 0.5 * np.array([e[2, 1] - e[1, 2], e[0, 2] - e[2, 0], e[1, 0] - e[0, 1]])


def edge_terms(poses, edge):
    """Residual and jacobians (J_i, J_j) of one edge in float64."""
    i, j, edge_type, rm, tm, _ = edge
    ri, ti = poses[i]
    if edge_type == TYPE_PRIOR:
        r = np.concatenate([vee_antisymmetric(rm.T @ ri), ti - tm])
        return r, np.eye(6), None
    rj, tj = poses[j]
    q = ri.T @ rj
    u = ri.T @ (tj - ti)
    r = np.concatenate([vee_antisymmetric(rm.T @ q), rm.T @ (u - tm)])
    m = rm.T @ ri.T
    ji = np.zeros((6, 6))
    ji[0:3, 0:3] = -q.T
    ji[3:6, 0:3] = rm.T @ skew_matrix(u)
    ji[3:6, 3:6] = -m
    jj = np.zeros((6, 6))
    jj[0:3, 0:3] = np.eye(3)
    jj[3:6, 3:6] = m
    return r, ji, jj


def cost(poses, edges):
    total = 0.0
    for edge in edges:
        r, _, _ = edge_terms(poses, edge)
        total += r @ edge[5] @ r
    return total


def eliminate(h, b):
    """Solves h x = b for a positive definite h by elimination without pivoting."""
    # Plain row operations are used, because threaded LAPACK took over a second for this size
    # on a loaded machine.
    a = h.copy()
    x = b.copy()
    n = len(x)
    for k in range(n):
        factors = a[k + 1:, k] / a[k, k]
        a[k + 1:, k:] -= factors[:, None] * a[k, k:]
        x[k + 1:] -= factors * x[k]
    for k in reversed(range(n)):
        x[k] = (x[k] - np.sum(a[k, k + 1:] * x[k + 1:])) / a[k, k]
    return x


def reference_step(poses, edges):
    n = len(poses)
    h = np.zeros((6 * n, 6 * n))
    b = np.zeros(6 * n)
    for edge in edges:
        i, j = edge[0], edge[1]
        omega = edge[5]
        r, ji, jj = edge_terms(poses, edge)
        h[6 * i:6 * i + 6, 6 * i:6 * i + 6] += ji.T @ omega @ ji
        b[6 * i:6 * i + 6] -= ji.T @ omega @ r
        if jj is not None:
            h[6 * j:6 * j + 6, 6 * j:6 * j + 6] += jj.T @ omega @ jj
            h[6 * i:6 * i + 6, 6 * j:6 * j + 6] += ji.T @ omega @ jj
            h[6 * j:6 * j + 6, 6 * i:6 * i + 6] += jj.T @ omega @ ji
            b[6 * j:6 * j + 6] -= jj.T @ omega @ r
    x = eliminate(h, b)
    stepped = []
    for p, (rotation, translation) in enumerate(poses):
        dx = x[6 * p:6 * p + 6]
        r1 = rotation @ (np.eye(3) + skew_matrix(dx[0:3]))
        e0 = r1[0] / np.linalg.norm(r1[0])
        u = r1[1] - (r1[1] @ r1[0]) / (r1[0] @ r1[0]) * r1[0]
        e1 = u / np.linalg.norm(u)
        stepped.append((np.array([e0, e1, np.cross(e0, e1)]), translation + dx[3:6]))
    return stepped


def reference_solve(poses, edges, iterations):
    """Poses after each float64 Gauss-Newton iteration."""
    history = []
    for _ in range(iterations):
        poses = reference_step(poses, edges)
        history.append(poses)
    return history
