import numpy as np

import rxeq_model as model
from rxeq_model import NTAPS, POST, pam6_code, pam8_code

CORNERS = {(0, 0), (0, 5), (5, 0), (5, 5)}


def pam6_rule(d0, d1):
    i, j, p, q = d0 >> 1, d1 >> 1, d0 & 1, d1 & 1
    code = (p ^ q) | p << 1 | ((i + j) & 1) << 2
    if (i + j) & 1:
        high = (i >> 1) if i % 2 == 0 else (j >> 1)
        return code | (i & 1) << 3 | high << 4
    if (i, j) == (1, 1):
        return code | p << 3 | q << 4
    return code | (i >> 1) << 3 | (j >> 1) << 4


def test_pam6_table_is_a_bijection_onto_32_codes():
    points = {(d0, d1) for d0 in range(6) for d1 in range(6)} - CORNERS
    assert set(pam6_code) == points
    assert sorted(pam6_code.values()) == list(range(32))
    for point, code in pam6_code.items():
        assert code == pam6_rule(*point)


def test_pam8_mapping_is_bijective():
    codes = {pam8_code(d0, d1) for d0 in range(8) for d1 in range(8)}
    assert codes == set(range(64))
    assert pam8_code(0, 1) & 1 == 1
    assert pam8_code(1, 1) & 1 == 0


def one_pair(x0, x1, main, pam8, levels, dfe=0, entry=0, prev=0):
    win = np.zeros((1, model.WIN), np.int64)
    win[0, POST - 1] = prev
    win[0, POST] = x0
    win[0, POST + 1] = x1
    coef = [0] * NTAPS
    coef[POST] = main
    return model.tile_word(win, pam8, coef, dfe, levels, [entry], dfe, levels, 16)


def test_ffe_rounds_ties_up_and_saturates():
    front, _ = one_pair(16, -16, 1, True, model.RESET_LEVELS)
    assert (front.y0[0], front.y1[0]) == (1, 0)
    front, _ = one_pair(63, -64, 127, True, model.RESET_LEVELS)
    assert (front.y0[0], front.y1[0]) == (250, -254)
    front, _ = one_pair(-20, -32, 120, True, model.RESET_LEVELS)
    assert (front.y0[0], front.y1[0]) == (-75, -120)


def test_resolver_example_from_the_specification():
    levels = [-80, -48, -16, 16, 48, 80, 0, 0]
    front, back = one_pair(-20, -32, 120, False, levels)
    assert model.thresholds(levels)[0] == -128
    assert (back.d0[0], back.d1[0]) == (1, 0)
    assert all(front.la_map[0, :6] == 0) and all(front.la_map[0, 6:] == 0)


def test_resolver_tie_moves_the_second_symbol():
    # z0 = -80 and z1 = -80 are equally far past S_0 = -128
    levels = [-80, -48, -16, 16, 48, 80, 0, 0]
    _, back = one_pair(-40, -40, 64, False, levels)
    assert (back.d0[0], back.d1[0]) == (0, 1)
    _, back = one_pair(43, 43, 64, False, levels)
    assert (back.d0[0], back.d1[0]) == (5, 4)


def test_pam6_level_five_is_open_above():
    levels = [-80, -48, -16, 16, 48, 80, -256, -256]
    front, _ = one_pair(63, 0, 64, False, levels)
    assert front.d0[0, 0] == 5
    front, _ = one_pair(63, 0, 64, True, levels)
    assert front.d0[0, 0] == 7


def test_mueller_muller_terms_use_the_samples():
    _, back = one_pair(10, 20, 64, True, model.RESET_LEVELS, entry=7, prev=-5)
    d0, d1 = back.d0[0], back.d1[0]
    a = lambda d: 2 * d - 7  # noqa: E731
    assert back.mm_sum[0] == (10 * a(7) - (-5) * a(d0)) + (20 * a(d0) - 10 * a(d1))
