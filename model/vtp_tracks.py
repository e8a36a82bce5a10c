import math

from vtp_event import intake, track_word

PION_MEV = 139.57
D0_MEV = 1864.8
DPLUS_MEV = 1869.7


def clamp(value, low, high):
    return max(low, min(high, value))


def make_word(vertex, momentum, charge, w, quality=0x01, chi2=16):
    """Track word of a particle leaving vertex (um) with momentum (MeV)."""
    x, y, z = vertex
    px, py, pz = momentum
    tx = clamp(round(px / pz * 4096), -2047, 2047)
    ty = clamp(round(py / pz * 4096), -2047, 2047)
    x0 = clamp(round(x - tx * z / 4096), -32768, 32767)
    y0 = clamp(round(y - ty * z / 4096), -32768, 32767)
    p = math.sqrt(px * px + py * py + pz * pz)
    qop = clamp(round((1 << 24) / p), 1, 32767) * (1 if charge > 0 else -1)
    return track_word(x0, y0, tx, ty, qop, w, quality, chi2)


def isotropic(rng):
    cos_theta = rng.uniform(-1.0, 1.0)
    phi = rng.uniform(0.0, 2 * math.pi)
    sin_theta = math.sqrt(1.0 - cos_theta * cos_theta)
    return (sin_theta * math.cos(phi), sin_theta * math.sin(phi), cos_theta)


def decay_momenta(rng, bodies, mass, momentum, direction):
    """Lab momenta of a decay into pions, with the parent along direction."""
    raw = []
    for _ in range(bodies):
        u = isotropic(rng)
        size = rng.uniform(0.3, 1.0)
        raw.append([c * size for c in u])
    mean = [sum(v[i] for v in raw) / bodies for i in range(3)]
    rest = [[v[i] - mean[i] for i in range(3)] for v in raw]

    def energy(scale):
        return sum(math.sqrt(scale * scale * sum(c * c for c in v) + PION_MEV ** 2)
                   for v in rest)

    low, high = 0.0, 1.0
    while energy(high) < mass:
        high *= 2
    for _ in range(60):
        mid = (low + high) / 2
        if energy(mid) < mass:
            low = mid
        else:
            high = mid
    rest = [[c * low for c in v] for v in rest]

    norm = math.sqrt(sum(c * c for c in direction))
    n = [c / norm for c in direction]
    e_parent = math.sqrt(momentum * momentum + mass * mass)
    beta = momentum / e_parent
    gamma = e_parent / mass
    out = []
    for v in rest:
        e_star = math.sqrt(sum(c * c for c in v) + PION_MEV ** 2)
        along = sum(v[i] * n[i] for i in range(3))
        factor = (gamma - 1) * along + gamma * beta * e_star
        out.append(tuple(v[i] + factor * n[i] for i in range(3)))
    return out


def decay_words(rng, bodies, mass=None, momentum=None, vertex=None, w_range=(60, 255)):
    if mass is None:
        mass = D0_MEV if bodies != 3 else DPLUS_MEV
    if momentum is None:
        momentum = rng.uniform(6000.0, 20000.0)
    if vertex is None:
        z = rng.uniform(1500.0, 12000.0)
        vertex = (z * rng.gauss(0.0, 0.03), z * rng.gauss(0.0, 0.03), z)
    momenta = decay_momenta(rng, bodies, mass, momentum, vertex)
    words = []
    for index, p in enumerate(momenta):
        if p[2] <= 0:
            p = (p[0], p[1], 1.0)
        charge = 1 if index % 2 == 0 else -1
        words.append(make_word(vertex, p, charge, rng.randint(*w_range),
                               quality=0x01 | rng.randint(0, 255), chi2=rng.randint(2, 40)))
    return words


def background_word(rng, detached=True):
    if detached:
        z = rng.uniform(-2000.0, 20000.0)
        vertex = (rng.uniform(-1500.0, 1500.0), rng.uniform(-1500.0, 1500.0), z)
    else:
        vertex = (rng.gauss(0.0, 4.0), rng.gauss(0.0, 4.0), rng.uniform(-500.0, 500.0))
    p = rng.uniform(1500.0, 25000.0)
    tx = rng.gauss(0.0, 0.06)
    ty = rng.gauss(0.0, 0.06)
    pz = p / math.sqrt(1 + tx * tx + ty * ty)
    return make_word(vertex, (tx * pz, ty * pz, pz), rng.choice((1, -1)),
                     rng.randint(20, 255), quality=rng.randint(0, 255),
                     chi2=rng.randint(0, 80))


def common_vertex_words(rng, count, vertex, sig_pattern=None):
    """Tracks through one point with distinct slopes, so every pair meets."""
    words = []
    used = set()
    x, y, z = vertex
    while len(words) < count:
        tx = rng.randint(-500, 500)
        ty = rng.randint(-500, 500)
        if (tx, ty) in used or (tx == 0 and ty == 0):
            continue
        used.add((tx, ty))
        p = rng.uniform(3000.0, 15000.0)
        qop = round((1 << 24) / p) * rng.choice((1, -1))
        x0 = round(x - tx * z / 4096)
        y0 = round(y - ty * z / 4096)
        w = 255
        if sig_pattern is not None:
            x0, w = tune_sig(x0, y0, sig_pattern[len(words) % len(sig_pattern)])
        words.append(track_word(x0, y0, tx, ty, qop, w, 0xFF, 4))
    return words


def tune_sig(x0, y0, sig):
    """Weight, and x moved by at most 30 um, that give exactly sig (or the nearest above)."""
    best = None
    for shift in sorted(range(-30, 31), key=abs):
        r2 = (x0 + shift) ** 2 + y0 * y0
        for w in range(256):
            value = min(255, (min(65535, (r2 * w) >> 16)) >> 4)
            if value == sig:
                return x0 + shift, w
            if value > sig:
                if best is None or value < best[0]:
                    best = (value, x0 + shift, w)
                break
    return (best[1], best[2]) if best else (x0, 255)


def track_sig(word):
    return intake(word).sig


def cluster_words(rng, sizes, z=3000.0, radius=1840.0, turn=0.1, spread=120):
    """Clusters of tracks through points on a circle at one z, in rank order.

    Each cluster's slopes turn around the axis, so lines of different
    clusters never come closer than the points' spacing and only tracks of
    one cluster pair or grow. Every track has sig 255 and s2 falls along
    the list, so the clusters take consecutive ranks and all scores of one
    kind tie."""
    words = []
    s2_limit = 65535
    for index, size in enumerate(sizes):
        angle = 2 * math.pi * (index + 0.5) / len(sizes)
        x = radius * math.cos(angle)
        y = radius * math.sin(angle)
        base_tx = -turn * math.sin(angle) * 4096
        base_ty = turn * math.cos(angle) * 4096
        used = set()
        while len(used) < size:
            tx = round(base_tx) + rng.randint(-spread, spread)
            ty = round(base_ty) + rng.randint(-spread, spread)
            if (tx, ty) in used:
                continue
            used.add((tx, ty))
            x0 = round(x - tx * z / 4096)
            y0 = round(y - ty * z / 4096)
            r2 = x0 * x0 + y0 * y0
            w = 255
            while w > 0 and min(65535, (r2 * w) >> 16) > s2_limit:
                w -= 1
            s2_limit = min(65535, (r2 * w) >> 16)
            if s2_limit < 4080:
                raise ValueError("cluster track below a saturated significance")
            qop = round((1 << 24) / rng.uniform(3000.0, 15000.0)) * rng.choice((1, -1))
            words.append(track_word(x0, y0, tx, ty, qop, w, 0xFF, 4))
    return words
