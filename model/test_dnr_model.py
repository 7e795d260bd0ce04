from fractions import Fraction

import numpy as np
import pytest

import dnr_model as model

REACH = 14


def random_planes(rng, height, width):
    return rng.integers(0, 1024, size=(3, height, width), dtype=np.int64)


def planes_from_rows(guide, luma, chroma, height):
    return np.stack([np.tile(np.asarray(row, dtype=np.int64), (height, 1)) for row in (guide, luma, chroma)])


def all_quantities(trace):
    for level in ("level0", "level1"):
        for channel in ("Y", "C"):
            yield level, channel, trace[level][channel]


# SCALAR TRANSCRIPTION
# A pixel-by-pixel reading of the Algorithm section, kept apart from the
# vectorized model so that an indexing slip in one shows up against the other.
def scalar_mir(i, n):
    if i < 0:
        return -i
    if i > n - 1:
        return 2 * (n - 1) - i
    return i


def scalar_rnd(n, d):
    return (n + d // 2) // d


def scalar_clamp(v):
    return min(max(v, 0), 1023)


def scalar_reduce(plane, chroma):
    height, width = len(plane), len(plane[0])
    result = []
    for k in range((height + 1) // 2):
        row = []
        for m in range(width // 2):
            if not chroma:
                taps, norm = ((-1, 1), (0, 2), (1, 1)), 16
            elif m % 2 == 0:
                taps, norm = ((-2, 1), (0, 2), (2, 1)), 16
            else:
                taps, norm = ((-3, 1), (-1, 3), (1, 3), (3, 1)), 32
            total = 0
            for dy, wv in ((-1, 1), (0, 2), (1, 1)):
                for dx, wh in taps:
                    total += wv * wh * plane[scalar_mir(2 * k + dy, height)][scalar_mir(2 * m + dx, width)]
            row.append(scalar_rnd(total, norm))
        result.append(row)
    return result


def scalar_filter(guide, channel, columns, eps, bypass):
    height, width = len(guide), len(guide[0])
    size = 5 * len(columns)

    def window(y, x):
        return [(scalar_mir(y + dy, height), scalar_mir(x + dx, width)) for dy in range(-2, 3) for dx in columns]

    a = [[0] * width for _ in range(height)]
    b = [[0] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            taps = window(y, x)
            si = sum(guide[r][c] for r, c in taps)
            sii = sum(guide[r][c] ** 2 for r, c in taps)
            sp = sum(channel[r][c] for r, c in taps)
            sip = sum(guide[r][c] * channel[r][c] for r, c in taps)
            var = size * sii - si * si
            cov = size * sip - si * sp
            den = var + size * size * eps
            if den == 0:
                a[y][x] = 0
            else:
                q = min(abs(cov) * 2048 // den, 8191)
                a[y][x] = -q if cov < 0 else q
            b[y][x] = scalar_rnd(sp * 2048 - a[y][x] * si, size * 256)

    result = []
    for y in range(height):
        row = []
        for x in range(width):
            if bypass:
                row.append(channel[y][x])
                continue
            taps = window(y, x)
            sa = sum(a[r][c] for r, c in taps)
            sb = sum(b[r][c] for r, c in taps)
            row.append(scalar_clamp(scalar_rnd(sa * guide[y][x] + sb * 256, size * 2048)))
        result.append(row)
    return result


def scalar_expand_taps(i, chroma):
    if not chroma:
        return ([(i // 2, 2)], 2) if i % 2 == 0 else ([((i - 1) // 2, 1), ((i + 1) // 2, 1)], 2)
    if i % 4 == 0:
        return [(i // 2, 2)], 2
    if i % 4 == 2:
        return [((i - 2) // 2, 1), ((i + 2) // 2, 1)], 2
    if i % 4 == 1:
        return [((i + 1) // 2, 3), ((i - 3) // 2, 1)], 4
    return [((i - 1) // 2, 3), ((i + 3) // 2, 1)], 4


def scalar_process(planes, config):
    guide, luma, chroma = (plane.tolist() for plane in planes)
    height, width = len(guide), len(guide[0])
    height1, width1 = (height + 1) // 2, width // 2
    bypass0, bypass1 = config["bypass0"], config["bypass1"]

    guide1 = scalar_reduce(guide, False)
    luma1 = scalar_reduce(luma, False)
    chroma1 = scalar_reduce(chroma, True)

    q0 = {
        "Y": scalar_filter(guide, luma, range(-2, 3), config["eps0_y"], bypass0),
        "C": scalar_filter(guide, chroma, range(-4, 5, 2), config["eps0_c"], bypass0),
    }
    q1 = {
        "Y": scalar_filter(guide1, luma1, range(-2, 3), config["eps1_y"], bypass1),
        "C": scalar_filter(guide1, chroma1, range(-2, 3, 2), config["eps1_c"], bypass1),
    }

    out = {}
    for name in "YC":
        r = scalar_reduce(q0[name], name == "C")
        e = [[q1[name][k][m] - r[k][m] for m in range(width1)] for k in range(height1)]
        plane = []
        for y in range(height):
            row_taps, row_norm = scalar_expand_taps(y, False)
            row = []
            for x in range(width):
                column_taps, column_norm = scalar_expand_taps(x, name == "C")
                total = 0
                for k, wv in row_taps:
                    for m, wh in column_taps:
                        total += wv * wh * e[scalar_mir(k, height1)][scalar_mir(m, width1)]
                row.append(scalar_clamp(q0[name][y][x] + scalar_rnd(total, row_norm * column_norm)))
            plane.append(row)
        out[name] = np.array(plane, dtype=np.int64)
    return out


# ARITHMETIC
def test_rnd_rounds_ties_upward():
    assert model.rnd(5, 2) == 3
    assert model.rnd(-5, 2) == -2
    assert model.rnd(-7, 4) == -2
    assert model.rnd(-6, 4) == -1
    assert model.rnd(12, 25) == 0
    assert model.rnd(13, 25) == 1


def test_mirror_skips_the_edge_sample():
    assert model.mir([-2, -1, 0, 31, 32, 33], 32).tolist() == [2, 1, 0, 31, 30, 29]


# AGREEMENT WITH THE SCALAR READING
@pytest.mark.parametrize(
    "height, width, config",
    [
        (16, 32, model.DEFAULT_CONFIG),
        (17, 34, {"bypass0": 0, "bypass1": 0, "eps0_y": 0, "eps0_c": 3, "eps1_y": 0xFFFF, "eps1_c": 0}),
        (16, 32, {"bypass0": 1, "bypass1": 0, "eps0_y": 9, "eps0_c": 9, "eps1_y": 1, "eps1_c": 2}),
        (17, 32, {"bypass0": 0, "bypass1": 1, "eps0_y": 1, "eps0_c": 0, "eps1_y": 9, "eps1_c": 9}),
    ],
)
def test_model_matches_scalar_reading(height, width, config):
    rng = np.random.default_rng(height * 1000 + width + config["eps0_c"])
    planes = random_planes(rng, height, width)

    # A faint guide in the left half saturates a where eps is small.
    planes[0, :, : width // 2] = rng.integers(500, 503, size=(height, width // 2))
    _, trace = model.process_stripe(planes, config)
    if config["eps0_y"] < 16:
        assert np.any(np.abs(trace["level0"]["Y"]["a"]) == 8191)
    expected = scalar_process(planes, {**model.DEFAULT_CONFIG, **config})
    assert np.array_equal(trace["out"]["Y"], expected["Y"])
    assert np.array_equal(trace["out"]["C"], expected["C"])


# PHASE OF THE REDUCE
def test_ramp_reduces_to_level0_value_at_even_column():
    height, width = 16, 96
    x = np.arange(width)
    guide = 100 + 8 * x
    luma = 50 + 10 * x
    cb = 900 - 6 * x
    cr = 200 + 5 * x
    planes = planes_from_rows(guide, luma, np.where(x % 2 == 0, cb, cr), height)
    _, trace = model.process_stripe(planes, model.DEFAULT_CONFIG)

    # Away from the edges: every tap of the widest (Cr) kernel lies inside the row.
    m = np.arange(2, width // 2 - 1)
    centre = 2 * m
    g1 = trace["G1"]
    assert np.array_equal(g1["I"][:, m], np.tile(guide[centre], (g1["I"].shape[0], 1)))
    assert np.array_equal(g1["Y"][:, m], np.tile(luma[centre], (g1["Y"].shape[0], 1)))
    expected_chroma = np.where(m % 2 == 0, 900 - 6 * centre, 200 + 5 * centre)
    assert np.array_equal(g1["C"][:, m], np.tile(expected_chroma, (g1["C"].shape[0], 1)))


# PASS-THROUGH
@pytest.mark.parametrize("height", [16, 17])
@pytest.mark.parametrize("width", [32, 34, 512])
def test_both_bypass_bits_pass_the_input_through(height, width):
    rng = np.random.default_rng(7 * width + height)
    planes = random_planes(rng, height, width)
    config = {**model.DEFAULT_CONFIG, "bypass0": 1, "bypass1": 1}
    output, trace = model.process_stripe(model.pack_pixels(*planes), config)
    assert np.array_equal(output, model.pack_output(planes[1], planes[2]))
    assert not trace["E"]["Y"].any() and not trace["E"]["C"].any()


# FLAT FIELD WITH ONE NOISY PIXEL
@pytest.mark.parametrize("eps", [1, 0x0100, 0xFFFF])
def test_single_bright_pixel_on_flat_field(eps):
    height, width = 16, 64
    planes = np.stack([np.full((height, width), value, dtype=np.int64) for value in (300, 400, 512)])
    planes[1, 8, 32] = 500
    config = {**model.DEFAULT_CONFIG, "eps0_y": eps, "eps0_c": eps, "eps1_y": eps, "eps1_c": eps}
    _, trace = model.process_stripe(planes, config)
    assert 400 <= trace["out"]["Y"][8, 32] <= 404
    assert np.all(trace["out"]["C"] == 512)


# REACH
@pytest.mark.parametrize("config", [model.DEFAULT_CONFIG, {**model.DEFAULT_CONFIG, "eps0_y": 0, "eps0_c": 0, "eps1_y": 0, "eps1_c": 0}])
def test_input_change_reaches_at_most_14_columns(config):
    height, width = 16, 64
    rng = np.random.default_rng(11)
    planes = random_planes(rng, height, width)
    base, _ = model.process_stripe(planes, config)
    columns = np.arange(width)
    for channel in range(3):
        for column in (32, 33):
            changed = planes.copy()
            changed[channel, 8, column] = 1023 - changed[channel, 8, column]
            output, _ = model.process_stripe(changed, config)
            moved = np.any(output != base, axis=0)
            assert moved.any()
            assert not moved[np.abs(columns - column) > REACH].any()


# WORD FORMATS
def extreme_images(height, width):
    y, x = np.mgrid[0:height, 0:width]
    board = ((x + y) % 2) * 1023
    block = (((x // 2) + (y // 2)) % 2) * 1023
    rng = np.random.default_rng(5)
    images = {
        "zero": np.zeros((3, height, width), dtype=np.int64),
        "full": np.full((3, height, width), 1023, dtype=np.int64),
        "board": np.stack([board, board, 1023 - board]),
        "block": np.stack([block, 1023 - block, block]),
        "mixed_boards": np.stack([board, block, board]),
        "random": rng.integers(0, 2, size=(3, height, width)) * 1023,
        "flat_guide": np.stack([np.full((height, width), 700), board, rng.integers(0, 2, size=(height, width)) * 1023]),
    }
    # A guide that steps by one code under a full-swing channel gives a slope of 1023.
    faint = 512 + (x + y) % 2
    images["faint_in_phase"] = np.stack([faint, board, board])
    images["faint_anti_phase"] = np.stack([faint, 1023 - board, 1023 - board])
    return {name: np.asarray(image, dtype=np.int64) for name, image in images.items()}


def fits_unsigned(value, bits):
    return value.min() >= 0 and value.max() < 1 << bits


def fits_signed(value, bits):
    return value.min() >= -(1 << (bits - 1)) and value.max() < 1 << (bits - 1)


@pytest.mark.parametrize("eps", [0, 0xFFFF])
def test_word_formats_on_extreme_images(eps):
    height, width = 16, 64
    config = {**model.DEFAULT_CONFIG, "eps0_y": eps, "eps0_c": eps, "eps1_y": eps, "eps1_c": eps}
    saturated = 0
    flat_windows = 0
    for name, planes in extreme_images(height, width).items():
        _, trace = model.process_stripe(planes, config)
        for plane in trace["G1"].values():
            assert fits_unsigned(plane, 10), name
        for level, channel, q in all_quantities(trace):
            label = f"{name} {level} {channel}"
            assert fits_unsigned(q["SI"], 15) and fits_unsigned(q["SP"], 15), label
            assert fits_unsigned(q["SII"], 25) and fits_unsigned(q["SIP"], 25), label
            assert fits_unsigned(q["var"], 30) and fits_unsigned(q["den"], 30), label
            assert fits_signed(q["cov"], 31), label
            assert np.abs(q["a"]).max() <= 8191, label
            assert fits_signed(q["b"], 17), label
            assert fits_signed(q["SA"], 19) and fits_signed(q["SB"], 21), label

            expected = [
                0 if den == 0 else int(np.sign(cov)) * min(int(Fraction(abs(int(cov)) * 2048, int(den))), 8191)
                for cov, den in zip(q["cov"].ravel(), q["den"].ravel())
            ]
            assert q["a"].ravel().tolist() == expected, label
            saturated += int(np.count_nonzero(np.abs(q["a"]) == 8191))
            flat_windows += int(np.count_nonzero(q["den"] == 0))
        for name_q in ("Q0", "Q1", "R"):
            for plane in trace[name_q].values():
                assert fits_unsigned(plane, 10), f"{name} {name_q}"
        for plane in trace["E"].values():
            assert fits_signed(plane, 11), name
    if eps == 0:
        assert saturated > 0 and flat_windows > 0
    else:
        assert saturated == 0 and flat_windows == 0


def test_slope_saturates_with_sign_of_covariance():
    height, width = 16, 64
    images = extreme_images(height, width)
    config = {**model.DEFAULT_CONFIG, "eps0_y": 0, "eps0_c": 0}
    for name, sign in (("faint_in_phase", 1), ("faint_anti_phase", -1)):
        _, trace = model.process_stripe(images[name], config)
        for channel in "YC":
            assert np.all(trace["level0"][channel]["a"] == sign * 8191), f"{name} {channel}"


def test_zero_denominator_gives_zero_slope():
    height, width = 16, 64
    planes = extreme_images(height, width)["flat_guide"]
    config = {**model.DEFAULT_CONFIG, "eps0_y": 0, "eps0_c": 0, "eps1_y": 0, "eps1_c": 0}
    _, trace = model.process_stripe(planes, config)
    for level, channel, q in all_quantities(trace):
        assert np.all(q["den"] == 0), f"{level} {channel}"
        assert np.all(q["a"] == 0), f"{level} {channel}"
        assert np.array_equal(q["b"], model.rnd(q["SP"] * 2048, q["N"] * 256)), f"{level} {channel}"


def test_blend_clamps_past_both_limits():
    # A colour that clips while the guide keeps rising bends the fit, so Q
    # overshoots 1023 in the highlight and 0 in the shadow.
    height, width = 16, 64
    levels = np.random.default_rng(8).integers(0, 3, size=(height, width))
    guide = 400 + 100 * levels
    highlight = np.where(levels == 0, 700, 1023)
    shadow = np.where(levels == 2, 300, 0)
    planes = np.stack([guide, highlight, shadow]).astype(np.int64)
    config = {**model.DEFAULT_CONFIG, "eps0_y": 0, "eps0_c": 0}
    _, trace = model.process_stripe(planes, config)
    for channel, overshoot in (("Y", lambda q: q > 1023), ("C", lambda q: q < 0)):
        q = trace["level0"][channel]
        unclamped = model.rnd(q["SA"] * guide + q["SB"] * 256, q["N"] * 2048)
        assert overshoot(unclamped).any(), channel
        assert np.array_equal(q["Q"], np.clip(unclamped, 0, 1023)), channel


# MIRROR SYMMETRY
@pytest.mark.parametrize("eps", [0, 0x0100])
def test_symmetric_stripe_gives_symmetric_output(eps):
    # Level 1 mirrors the right edge about level-0 column W-2 and level 0 about
    # W-1, so only columns whose reach stays inside the stripe are compared.
    height, width = 16, 64
    centre = width // 2
    rng = np.random.default_rng(3)
    planes = random_planes(rng, height, width)
    for column in range(1, centre):
        planes[:, :, 2 * centre - column] = planes[:, :, column]
    config = {**model.DEFAULT_CONFIG, "eps0_y": eps, "eps0_c": eps, "eps1_y": eps, "eps1_c": eps}
    output, _ = model.process_stripe(planes, config)
    columns = np.arange(REACH + 1, width - REACH)
    assert np.array_equal(output[:, columns], output[:, 2 * centre - columns])


def test_row_symmetric_stripe_gives_row_symmetric_output():
    # With H = 17 both levels mirror the bottom edge about row 16, so the whole
    # stripe is symmetric about row 8.
    height, width = 17, 64
    rng = np.random.default_rng(4)
    planes = random_planes(rng, height, width)
    for row in range(9, height):
        planes[:, row, :] = planes[:, 16 - row, :]
    output, _ = model.process_stripe(planes, model.DEFAULT_CONFIG)
    assert np.array_equal(output, output[::-1, :])


# GENERATED CASES
def test_case_files_match_the_model():
    import gen_cases

    assert gen_cases.stale_files(gen_cases.CASES_DIR) == []
