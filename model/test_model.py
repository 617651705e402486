import filecmp
import random
import shutil
from fractions import Fraction
from pathlib import Path

import pytest

import bgu_model as model
import cases

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_FILES = ("regs.hex", "pairs.hex", "pixels.hex", "sliced.hex", "coefs.hex")


# HELPERS

def test_rnd_rounds_half_up_for_negative_values():
    assert model.rnd(-1, 1) == 0
    assert model.rnd(-2, 1) == -1
    assert model.rnd(-3, 1) == -1
    assert model.rnd(-5, 2) == -1
    assert model.rnd(-6, 2) == -1
    assert model.rnd(-7, 2) == -2
    assert model.rnd(6, 2) == 2
    assert model.rnd(-7, 0) == -7


def test_sat():
    assert model.sat(4096, 13) == 4095
    assert model.sat(-5000, 13) == -4096
    assert model.sat(-4096, 13) == -4096
    assert model.sat(1 << 40, 32) == (1 << 31) - 1


def test_luma_of_white_is_1023():
    assert model.luma(1023, 1023, 1023) == 1023
    assert model.luma(438, 438, 438) == 438


def test_guide_saturates_at_luma_1023():
    assert model.guide(1023, 8) == (6, 63)
    assert model.guide(438, 8) == (3, 0)
    assert model.guide(877, 8) == (6, 0)
    assert model.guide(408, 6) == (2, 0)
    assert model.guide(818, 6) == (4, 0)
    for bins in (6, 7, 8):
        assert model.guide(1023, bins) == (bins - 2, 63)
        assert all(model.guide(y, bins)[0] + 1 < bins for y in range(1024))


def test_seed_table_ends():
    assert model.SEED[0] == 65408
    assert model.SEED[255] == 32800


def test_reciprocal_over_all_mantissas():
    # R is about 2^47 / m, so the relative error is |R m - 2^47| / 2^47.
    top = 1 << 47
    mantissas = range(1 << 23, 1 << 24)
    worst = max(abs(r * m - top) for m, (r, p) in zip(mantissas, map(model.recip, mantissas)))
    assert worst < 1 << 33


def test_reciprocal_exponent_and_mantissa_carry():
    assert model.recip(1024)[1] == 10
    assert model.recip((1 << 24) + 1)[1] == 24

    # This mantissa rounds up to 2^24 and moves to the next exponent.
    r, p = model.recip((1 << 25) - 1)
    assert p == 25
    assert r == model.recip(1 << 25)[0]


# SOLVER

def moments_of(pairs):
    M = [0] * model.MOMENTS
    for rgb_in, rgb_out, weight in pairs:
        terms = model.products(rgb_in, rgb_out)
        for k in range(model.MOMENTS):
            M[k] += weight * terms[k]
    return M


def float_solve(rows, sides):
    """Gaussian elimination with partial pivoting, one solution per right-hand side."""
    solutions = []
    for side in sides:
        matrix = [[float(value) for value in rows[i]] + [float(side[i])] for i in range(4)]
        for j in range(4):
            pivot = max(range(j, 4), key=lambda i: abs(matrix[i][j]))
            matrix[j], matrix[pivot] = matrix[pivot], matrix[j]
            for i in range(j + 1, 4):
                factor = matrix[i][j] / matrix[j][j]
                for k in range(j, 5):
                    matrix[i][k] -= factor * matrix[j][k]
        x = [0.0] * 4
        for i in range(3, -1, -1):
            x[i] = (matrix[i][4] - sum(matrix[i][k] * x[k] for k in range(i + 1, 4))) / matrix[i][i]
        solutions.append(x)
    return solutions


def unrounded_system(pairs, lam):
    """Regularized normal equations from unrounded products."""
    rows = [[0.0] * 4 for _ in range(4)]
    sides = [[0.0] * 4 for _ in range(3)]
    for rgb_in, rgb_out, weight in pairs:
        x = (*rgb_in, 1023)
        for i in range(4):
            for j in range(4):
                rows[i][j] += weight * x[i] * x[j] / 64
            for c in range(3):
                sides[c][i] += weight * x[i] * rgb_out[c] / 64
    L = max(lam, round(rows[3][3] / 4096) + 1)
    for i in range(4):
        rows[i][i] += L
    for c in range(3):
        sides[c][c] += L
    return rows, sides


def random_pair_set(rng, count):
    gains = [[rng.uniform(0.6, 1.4) if i == c else rng.uniform(-0.3, 0.3) for i in range(3)]
             for c in range(3)]
    offsets = [rng.uniform(-80, 80) for _ in range(3)]
    noise = rng.choice((0, 5, 40))
    pairs = []
    for _ in range(count):
        rgb_in = tuple(rng.randrange(1024) for _ in range(3))
        rgb_out = tuple(
            min(max(round(sum(gains[c][i] * rgb_in[i] for i in range(3)) + offsets[c]
                          + rng.uniform(-noise, noise)), 0), 1023)
            for c in range(3))
        pairs.append((rgb_in, rgb_out, rng.randint(1, 64)))
    return pairs


def largest_errors(coefs, reference):
    gain = max(abs(coefs[c][i] - reference[c][i] * 1024) for c in range(3) for i in range(3))
    offset = max(abs(coefs[c][3] - reference[c][3] * 1023 * 4) for c in range(3))
    return gain, offset


def test_solver_matches_floating_point_least_squares():
    rng = random.Random(7)
    for _ in range(100):
        pairs = random_pair_set(rng, rng.choice((20, 200, 1000)))
        lam = rng.choice((1, 4096, 1 << 16, (1 << 24) - 1))
        A, B = model.regularize(moments_of(pairs), lam)
        X, D = model.solve(A, B)
        assert X is not None, f"pivots {D}"
        gain, offset = largest_errors(model.coefficients(X), float_solve(*unrounded_system(pairs, lam)))
        assert gain <= 2 and offset <= 4, (gain, offset)


def test_solver_on_cells_of_few_pairs():
    # With one to three pairs the system is badly conditioned. The 14-bit products
    # then move the solution far from unrounded least squares, so the reference
    # solves the model's own integer system instead.
    rng = random.Random(8)
    for _ in range(150):
        pairs = random_pair_set(rng, rng.choice((1, 2, 3)))
        lam = rng.choice((1, 4096, 1 << 16))
        A, B = model.regularize(moments_of(pairs), lam)
        X, D = model.solve(A, B)
        assert X is not None, f"pivots {D}"
        gain, offset = largest_errors(model.coefficients(X), float_solve(A, B))
        assert gain <= 6 and offset <= 24, (gain, offset)


def dark_cell_moments():
    terms = model.products((5, 5, 5), (10, 10, 10))
    return [3600 * 62 * term for term in terms]


@pytest.mark.parametrize("lam", [1 << 16, 1 << 18])
def test_dark_flat_cell_with_lower_bound(lam):
    M = dark_cell_moments()
    A, B = model.regularize(M, lam)
    X, D = model.solve(A, B)
    assert X is not None
    assert all(pivot >= 1024 for pivot in D)

    # Slice the cell's own colour with these coefficients.
    table = [model.coefficients(X)] * model.GUIDE_BINS
    out = model.slice_pixel((5, 5, 5), table, table, 0)
    assert all(abs(value - 10) <= 1 for value in out)


def test_dark_flat_cell_without_lower_bound():
    M = dark_cell_moments()

    def solve_with(L):
        A = [[M[model.MOMENT_INDEX[i][j]] + (L if i == j else 0) for j in range(4)] for i in range(4)]
        B = [[M[10 + 3 * i + c] + (L if i == c else 0) for i in range(4)] for c in range(3)]
        return model.solve(A, B)

    # At 2^16 the last pivot is negative, so the cell would fall back to the prior model.
    X, D = solve_with(1 << 16)
    assert X is None
    assert D[-1] < 0

    # At 2^18 the last pivot stays positive but small, and the coefficients saturate.
    X, D = solve_with(1 << 18)
    assert X is not None
    assert 0 < D[-1] < 1 << 20
    table = [model.coefficients(X)] * model.GUIDE_BINS
    assert model.slice_pixel((5, 5, 5), table, table, 0) == (0, 0, 0)


def solver_cells(name):
    words, pairs, _ = cases.CASES[name]()
    config = model.decode_registers(words)
    return config["LAMBDA"], list(model.accumulate(config, pairs).values())


def test_solver_cases_reach_the_regularization_and_normalization():
    shifts = set()
    lambda_shifts = set()
    winners = set()
    for name in ("weights", "heavy"):
        lam, cells = solver_cells(name)
        for M in cells:
            floor = model.rnd(M[9], 12) + 1
            A, _ = model.regularize(M, lam)
            shift = max(0, A[3][3].bit_length() - 20)
            shifts.add(shift)
            if shift > max(0, (M[9] + floor).bit_length() - 20):
                lambda_shifts.add(shift)
            if name == "weights":
                winners.add(lam > floor)

    # every shift, and every nonzero one reached through LAMBDA alone
    assert shifts == set(range(14))
    assert lambda_shifts == set(range(1, 14))
    assert winners == {True, False}


def exact_factor(A):
    """Entries below the diagonal of the unit factor of A = L D L^T, in rationals."""
    factor = [[Fraction(0)] * 4 for _ in range(4)]
    pivots = []
    for j in range(4):
        pivots.append(A[j][j] - sum(factor[j][k] ** 2 * pivots[k] for k in range(j)))
        for i in range(j + 1, 4):
            factor[i][j] = (A[i][j] - sum(factor[i][k] * factor[j][k] * pivots[k] for k in range(j))) / pivots[j]
    return [factor[i][j] for i in range(4) for j in range(i)]


def test_solver_cases_spread_pivots_and_signs():
    seeds = set()
    negative_factors = 0
    negative_gains = 0
    for name in ("weights", "heavy"):
        lam, cells = solver_cells(name)
        for M in cells:
            A, B = model.regularize(M, lam)
            X, D = model.solve(A, B)
            assert X is not None, f"{name}: pivots {D}"
            for pivot in D:
                p = pivot.bit_length() - 1
                mantissa = pivot << (23 - p) if p <= 23 else model.rnd(pivot, p - 23)
                seeds.add((mantissa >> 15) & 255)

            negative_factors += sum(1 for value in exact_factor(A) if value < 0)
            negative_gains += sum(1 for row in model.coefficients(X) for gain in row[:3] if gain < 0)
    assert len(seeds) >= 160
    assert negative_factors > 0
    assert negative_gains > 0


# COEFFICIENT STORE AND SLICER

def test_prior_cell_packing():
    config = {"GX": 3, "GY": 2}
    store = model.build_store(config, {}, 8)
    base = (1 * 16 + 2) * 11
    assert model.cell_address(1, 2, 8) == base == 198
    assert [store[base + word][0] for word in range(3)] == [0x400, 0x800000, 0x1000000000]
    assert [store[base + word][1] for word in range(3)] == [0x800000, 0x1000000000, 0]
    assert store[base + 10] == [0, 0, 0x400]
    assert store[(2 * 16) * 11] == [0, 0, 0]
    assert store[3 * 11] == [0, 0, 0]


def test_grid_position():
    recip = model.recip_register(48)
    assert recip == 174763
    assert model.grid_position(0, 48, 4, recip) == (0, 0)
    assert model.grid_position(23, 48, 4, recip) == (0, 0)
    assert model.grid_position(24, 48, 4, recip) == (0, 3)
    assert model.grid_position(71, 48, 4, recip) == (0, 253)
    assert model.grid_position(72, 48, 4, recip) == (1, 3)
    assert model.grid_position(191, 48, 4, recip) == (3, 0)


def test_flat_case_gives_constant_output():
    words, pairs, pixels = cases.flat_case()
    store, sliced = model.run_frame(words, pairs, pixels)
    by_level = {}
    for rgb, out in zip(pixels, sliced):
        by_level.setdefault(rgb, set()).add(out)
    assert all(len(outputs) == 1 for outputs in by_level.values())
    assert by_level[(cases.FLAT_GRAY,) * 3] == {(500, 480, 520)}
    assert by_level[(1023, 1023, 1023)] == {(1023, 1023, 1023)}


# CASE FILES

def test_cases_regenerate_byte_for_byte(tmp_path):
    cases.main(["--out", str(tmp_path)])
    # faults holds the bad inputs of the project's own checks, not model cases.
    generated = [path.name for path in CASES_FOLDER.iterdir() if path.name != "faults"]
    assert sorted(generated) == sorted(cases.CASES)
    for name in cases.CASES:
        assert sorted(path.name for path in (CASES_FOLDER / name).iterdir()) == sorted(CASE_FILES)
        for file_name in CASE_FILES:
            assert filecmp.cmp(tmp_path / name / file_name, CASES_FOLDER / name / file_name, shallow=False), \
                f"{name}/{file_name} differs from its generator's output"


def test_case_check_fails_on_a_changed_pixel(tmp_path):
    folder = tmp_path / "random_a"
    shutil.copytree(CASES_FOLDER / "random_a", folder)
    assert model.main([str(folder)]) == 0

    lines = (folder / "sliced.hex").read_text().splitlines()
    lines[100] = f"{int(lines[100], 16) ^ 1:08x}"
    (folder / "sliced.hex").write_text("\n".join(lines) + "\n")
    assert model.main([str(folder)]) == 1

    (folder / "sliced.hex").unlink()
    assert model.main([str(folder)]) == 1
