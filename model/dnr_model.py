import numpy as np

PIXEL_MAX = 1023
A_LIMIT = 8191

# WINDOW SHAPES
WINDOW_ROWS = (-2, -1, 0, 1, 2)
LUMA_COLUMNS = (-2, -1, 0, 1, 2)
CHROMA0_COLUMNS = (-4, -2, 0, 2, 4)
CHROMA1_COLUMNS = (-2, 0, 2)

# REDUCE KERNELS
REDUCE_ROW_TAPS = ((-1, 1), (0, 2), (1, 1))
REDUCE_LUMA_TAPS = ((-1, 1), (0, 2), (1, 1))
REDUCE_CB_TAPS = ((-2, 1), (0, 2), (2, 1))
REDUCE_CR_TAPS = ((-3, 1), (-1, 3), (1, 3), (3, 1))

DEFAULT_CONFIG = {
    "bypass0": 0,
    "bypass1": 0,
    "eps0_y": 0x0100,
    "eps0_c": 0x0100,
    "eps1_y": 0x0100,
    "eps1_c": 0x0100,
}


# ARITHMETIC
def mir(index, size):
    index = np.asarray(index, dtype=np.int64)
    mirrored = np.where(index < 0, -index, np.where(index > size - 1, 2 * (size - 1) - index, index))
    if mirrored.min() < 0 or mirrored.max() > size - 1:
        raise ValueError(f"index reaches past a mirrored edge of size {size}")
    return mirrored


def rnd(value, divisor):
    return (value + divisor // 2) // divisor


def clamp(value):
    return np.clip(value, 0, PIXEL_MAX)


# PIXEL WORDS
def unpack_pixels(pixels):
    """Split H x W words {I, Y, C} (C in bits 9:0), or take three planes I, Y, C."""
    array = np.asarray(pixels, dtype=np.int64)
    if array.ndim == 3 and array.shape[0] == 3:
        planes = {"I": array[0], "Y": array[1], "C": array[2]}
    elif array.ndim == 2:
        planes = {"I": (array >> 20) & PIXEL_MAX, "Y": (array >> 10) & PIXEL_MAX, "C": array & PIXEL_MAX}
        if array.min() < 0 or array.max() >= 1 << 30:
            raise ValueError("input words must be 30-bit")
    else:
        raise ValueError("pixels must be an H x W array of words or three H x W planes")
    for plane in planes.values():
        if plane.min() < 0 or plane.max() > PIXEL_MAX:
            raise ValueError("input samples must be 10-bit")
    return planes


def pack_pixels(guide, luma, chroma):
    return (np.asarray(guide, dtype=np.int64) << 20) | (np.asarray(luma, dtype=np.int64) << 10) | np.asarray(chroma, dtype=np.int64)


def pack_output(luma, chroma):
    return (np.asarray(luma, dtype=np.int64) << 10) | np.asarray(chroma, dtype=np.int64)


# REDUCE
def reduce(plane, chroma=False):
    """Reduce one H x W plane to ceil(H/2) x W/2. Chroma is Cb on even and Cr on odd columns."""
    plane = np.asarray(plane, dtype=np.int64)
    height, width = plane.shape
    rows = 2 * np.arange((height + 1) // 2)
    columns = 2 * np.arange(width // 2)

    vertical = sum(weight * plane[mir(rows + dy, height), :] for dy, weight in REDUCE_ROW_TAPS)

    def horizontal(taps):
        return sum(weight * vertical[:, mir(columns + dx, width)] for dx, weight in taps)

    if not chroma:
        return rnd(horizontal(REDUCE_LUMA_TAPS), 16)
    cb = rnd(horizontal(REDUCE_CB_TAPS), 16)
    cr = rnd(horizontal(REDUCE_CR_TAPS), 32)
    return np.where(np.arange(width // 2) % 2 == 0, cb, cr)


# GUIDED FILTER
def window_size(columns):
    return len(WINDOW_ROWS) * len(columns)


def window_sum(array, columns):
    array = np.asarray(array, dtype=np.int64)
    height, width = array.shape
    rows = np.arange(height)
    vertical = sum(array[mir(rows + dy, height), :] for dy in WINDOW_ROWS)
    across = np.arange(width)
    return sum(vertical[:, mir(across + dx, width)] for dx in columns)


def moments(guide, channel, columns):
    guide = np.asarray(guide, dtype=np.int64)
    channel = np.asarray(channel, dtype=np.int64)
    return {
        "SI": window_sum(guide, columns),
        "SII": window_sum(guide * guide, columns),
        "SP": window_sum(channel, columns),
        "SIP": window_sum(guide * channel, columns),
    }


def coefficients(sums, size, eps):
    si, sii, sp, sip = sums["SI"], sums["SII"], sums["SP"], sums["SIP"]
    var = size * sii - si * si
    cov = size * sip - si * sp
    den = var + size * size * eps

    # The largest product is |cov| * 2048 < 2^41, far inside int64.
    quotient = np.minimum(np.abs(cov) * 2048 // np.maximum(den, 1), A_LIMIT)
    a = np.where(den == 0, 0, np.where(cov < 0, -quotient, quotient))
    b = rnd(sp * 2048 - a * si, size * 256)
    return {"var": var, "cov": cov, "den": den, "a": a, "b": b}


def coefficient_sums(a, b, columns):
    return {"SA": window_sum(a, columns), "SB": window_sum(b, columns)}


def blend(guide, channel, sums, size, bypass=False):
    if bypass:
        return np.array(channel, dtype=np.int64)
    return clamp(rnd(sums["SA"] * np.asarray(guide, dtype=np.int64) + sums["SB"] * 256, size * 2048))


def average_blend(guide, channel, a, b, columns, bypass=False):
    return blend(guide, channel, coefficient_sums(a, b, columns), window_size(columns), bypass)


def chroma_columns(level):
    return CHROMA0_COLUMNS if level == 0 else CHROMA1_COLUMNS


def guided_filter(planes, level, eps_y, eps_c, bypass=False):
    """Filter the Y and C planes of one level against its guide I."""
    result = {}
    for name, columns, eps in (("Y", LUMA_COLUMNS, eps_y), ("C", chroma_columns(level), eps_c)):
        size = window_size(columns)
        sums = moments(planes["I"], planes[name], columns)
        coef = coefficients(sums, size, eps)
        averages = coefficient_sums(coef["a"], coef["b"], columns)
        result[name] = {
            **sums,
            **coef,
            **averages,
            "N": size,
            "Q": blend(planes["I"], planes[name], averages, size, bypass),
        }
    return result


# EXPAND
def _expand_taps(size, size1, chroma):
    first_index = np.zeros(size, dtype=np.int64)
    first_weight = np.zeros(size, dtype=np.int64)
    second_index = np.zeros(size, dtype=np.int64)
    second_weight = np.zeros(size, dtype=np.int64)
    norm = np.full(size, 2, dtype=np.int64)
    for x in range(size):
        if not chroma:
            taps = [(x // 2, 2)] if x % 2 == 0 else [((x - 1) // 2, 1), ((x + 1) // 2, 1)]
        elif x % 4 == 0:
            taps = [(x // 2, 2)]
        elif x % 4 == 2:
            taps = [((x - 2) // 2, 1), ((x + 2) // 2, 1)]
        elif x % 4 == 1:
            taps = [((x + 1) // 2, 3), ((x - 3) // 2, 1)]
            norm[x] = 4
        else:
            taps = [((x - 1) // 2, 3), ((x + 3) // 2, 1)]
            norm[x] = 4
        first_index[x], first_weight[x] = taps[0]
        if len(taps) == 2:
            second_index[x], second_weight[x] = taps[1]
    taps = ((mir(first_index, size1), first_weight), (mir(second_index, size1), second_weight))
    return taps, norm


def expand(correction, height, width, chroma=False):
    """Interpolate an H1 x W1 level-1 plane to H x W and return X = rnd(sum, norm)."""
    correction = np.asarray(correction, dtype=np.int64)
    height1, width1 = correction.shape
    row_taps, row_norm = _expand_taps(height, height1, False)
    column_taps, column_norm = _expand_taps(width, width1, chroma)

    total = np.zeros((height, width), dtype=np.int64)
    for rows, row_weight in row_taps:
        for columns, column_weight in column_taps:
            total += row_weight[:, None] * column_weight[None, :] * correction[np.ix_(rows, columns)]
    return rnd(total, row_norm[:, None] * column_norm[None, :])


# WHOLE STRIPE
def config_from_registers(control, eps0_y, eps0_c, eps1_y, eps1_c):
    return {
        "bypass0": control & 1,
        "bypass1": (control >> 1) & 1,
        "eps0_y": eps0_y,
        "eps0_c": eps0_c,
        "eps1_y": eps1_y,
        "eps1_c": eps1_c,
    }


def process_stripe(pixels, config=None):
    """Return the H x W output words {Y, C} and a dict of every intermediate array."""
    config = {**DEFAULT_CONFIG, **(config or {})}
    for key in ("eps0_y", "eps0_c", "eps1_y", "eps1_c"):
        if not 0 <= config[key] <= 0xFFFF:
            raise ValueError(f"{key} must be a 16-bit value")
    g0 = unpack_pixels(pixels)
    height, width = g0["I"].shape
    if width % 2 or not 32 <= width <= 512 or not 16 <= height <= 16383:
        raise ValueError(f"stripe {width} x {height} is outside the supported geometry")

    g1 = {name: reduce(g0[name], chroma=name == "C") for name in "IYC"}

    level0 = guided_filter(g0, 0, config["eps0_y"], config["eps0_c"], bool(config["bypass0"]))
    level1 = guided_filter(g1, 1, config["eps1_y"], config["eps1_c"], bool(config["bypass1"]))
    q0 = {name: level0[name]["Q"] for name in "YC"}
    q1 = {name: level1[name]["Q"] for name in "YC"}

    r = {name: reduce(q0[name], chroma=name == "C") for name in "YC"}
    e = {name: q1[name] - r[name] for name in "YC"}
    x = {name: expand(e[name], height, width, chroma=name == "C") for name in "YC"}
    out = {name: clamp(q0[name] + x[name]) for name in "YC"}

    output = pack_output(out["Y"], out["C"])
    trace = {
        "G0": g0,
        "G1": g1,
        "level0": level0,
        "level1": level1,
        "Q0": q0,
        "Q1": q1,
        "R": r,
        "E": e,
        "X": x,
        "out": out,
        "output": output,
    }
    return output, trace
