"""Bit-exact reference model of the Hyacinth-CF circle fitter.

The model follows the arithmetic of the specification step by step: every
intermediate value is an integer with the width and rounding that the RTL
uses, so the fitted results agree bit for bit.  Timing is not modelled.
"""

import re
from dataclasses import dataclass, field
from decimal import Decimal, getcontext
from fractions import Fraction
from pathlib import Path


def _package_entries():
    """The register-file size is set once, in the RTL package."""
    package = Path(__file__).resolve().parent.parent / "rtl" / "hyacinth_cf_pkg.sv"
    match = re.search(r"localparam\s+int\s+ENTRIES\s*=\s*(\d+)\s*;", package.read_text())
    if not match:
        raise RuntimeError(f"no ENTRIES in {package}")
    return int(match.group(1))


ENTRIES = _package_entries()

# Field widths
COORD_BITS = 20
RADIUS_BITS = 14
RESIDUAL_BITS = 16
A_BITS = 24
B_BITS = 24
C_BITS = 20
CUT_BITS = 22
CHI2_BITS = 18
KEPT_BITS = 6

PIVOT_SHIFT = 6
COS_INDEX_BITS = 7

# Status bits in the result
STATUS_FIT_FAILURE = 1 << 0
STATUS_OVERFLOW = 1 << 1
STATUS_INVALID_STATION = 1 << 2
STATUS_FRAMING = 1 << 3

# Word types on the hit link
WORD_HIT = 0
WORD_SEED_A = 1
WORD_SEED_B = 2
WORD_SEED_C = 3


def rna(value, shift):
    """Shift right with rounding to nearest, ties away from zero."""
    if shift <= 0:
        return value << -shift
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def sat(value, bits):
    """Saturate to a signed field of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bit_length(value):
    return int(value).bit_length()


# Slope tables

def _round_fraction(value):
    """Round a non-negative rational to the nearest integer, ties up."""
    return int((value * 2 + 1) // 2)


def cos_tables():
    """Table of 640*cos(theta) and 400*cos^2(theta) at the centre of each
    slope bin of width 1/32, for |tan(theta)| from 0 to 4."""
    getcontext().prec = 40
    kcos = []
    cos2 = []
    for index in range(1 << COS_INDEX_BITS):
        tangent = Fraction(2 * index + 1, 64)
        denominator = 1 + tangent * tangent
        cos2.append(_round_fraction(Fraction(400) / denominator))
        root = (Decimal(denominator.numerator) / Decimal(denominator.denominator)).sqrt()
        kcos.append(int((Decimal(640) / root + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR")))
    return kcos, cos2


KCOS_TABLE, COS2_TABLE = cos_tables()


def reciprocal_table():
    """Seed of 2^30/m for a mantissa m in [2^15, 2^16), 128 bins."""
    table = []
    for index in range(128):
        middle = 32768 + 256 * index + 128
        table.append((2 ** 31 + middle) // (2 * middle))
    return table


RECIPROCAL_TABLE = reciprocal_table()


def reciprocal(value):
    """Return (mantissa, exponent) with 1/value ~ mantissa * 2^-(15+exponent).

    The mantissa is a table seed refined by one Newton-Raphson step."""
    assert value >= 1
    exponent = bit_length(value) - 1
    if exponent <= 15:
        mantissa = value << (15 - exponent)
    else:
        mantissa = rna(value, exponent - 15)
        if mantissa == 1 << 16:
            mantissa = 1 << 15
            exponent += 1
    seed = RECIPROCAL_TABLE[(mantissa >> 8) - 128]
    error = (1 << 31) - mantissa * seed
    correction = rna(error, 15)
    refined = rna(seed * correction, 15)
    return refined, exponent


# Track conversions between z = 0 and the reference plane

def z_square(z_reference):
    return rna(z_reference * z_reference, 16)


def seeds_to_reference(a, b, c, z_reference):
    slope = sat(b + rna(c * z_reference, 18), B_BITS)
    offset = sat(a + rna(b * z_reference, 17) + rna(c * z_square(z_reference), 20), A_BITS)
    return offset, slope, c


def reference_to_origin(offset, slope, curvature, z_reference):
    b = sat(slope - rna(curvature * z_reference, 18), B_BITS)
    a = sat(offset - rna(slope * z_reference, 17) + rna(curvature * z_square(z_reference), 20), A_BITS)
    return a, b, curvature


# Residual lane

@dataclass
class Entry:
    y: int
    z: int
    radius: int
    weight: int
    tube_flag: int
    residual: int = 0
    sign: int = 0

    def bits(self):
        value = self.y & 0xFFFFF
        value |= (self.z & 0xFFFFF) << 20
        value |= (self.radius & 0x3FFF) << 40
        value |= (self.weight & 0xFF) << 54
        value |= (self.tube_flag & 1) << 62
        value |= (self.residual & 0xFFFF) << 63
        value |= (self.sign & 1) << 79
        return value


@dataclass
class LaneOutput:
    residual: int
    sign: int
    products: tuple
    rhs: tuple


def lane(entry, track, z_reference):
    offset, slope, curvature = track

    # Prediction at the tube
    dz = sat(entry.z - z_reference, COORD_BITS)
    half_bend = rna(curvature * dz, 19)
    mid_slope = sat(slope + half_bend, B_BITS)
    local_slope = sat(mid_slope + half_bend, B_BITS)
    predicted = offset + rna(mid_slope * dz, 17)
    dy = sat(16 * entry.y - predicted, 21)

    # Distance to the tube centre, residual and side
    index = min((1 << COS_INDEX_BITS) - 1, abs(local_slope) >> 16)
    kcos = KCOS_TABLE[index]
    cos2 = COS2_TABLE[index]
    distance = rna(dy * kcos, 10)
    sign = 1 if distance < 0 else 0
    residual = sat(abs(distance) - entry.radius, RESIDUAL_BITS)
    signed_residual = -residual if sign else residual

    # Normal-matrix products
    u = sat(rna(dz, 8), 12)
    u2 = rna(u * u, 10)
    g = entry.weight * cos2
    p1 = rna(g * u, 10)
    p2 = rna(g * u2, 10)
    p3 = rna(p1 * u2, 10)
    p4 = rna(p2 * u2, 10)

    # Right-hand-side products
    v0 = entry.weight * kcos
    v1 = rna(v0 * u, 10)
    v2 = rna(v0 * u2, 10)
    q0 = rna(signed_residual * v0, 10)
    q1 = rna(signed_residual * v1, 10)
    q2 = rna(signed_residual * v2, 10)

    return LaneOutput(residual, sign, (g, p1, p2, p3, p4), (q0, q1, q2))


def weighted_residual(entry):
    return min((1 << CUT_BITS) - 1, rna(entry.weight * entry.residual * entry.residual, 16))


# Solver

@dataclass
class Solve:
    ok: bool
    delta: tuple = (0, 0, 0)
    reason: str = ""


def normalize(values, limit_values):
    """Scale to 17 bits, with 15 significant bits in the largest limit value.

    Small sums are scaled up as well (a negative shift). Otherwise the
    products of the factorization round away and a singular matrix can pass
    both pivot tests."""
    largest = max(abs(v) for v in limit_values)
    shift = bit_length(largest) - 15
    return [sat(rna(v, shift), 17) for v in values], shift


def ldlt_solve(sums, rhs):
    """Solve N x = T for the 3x3 normal matrix by LDL^T in block floating point."""
    s, n_shift = normalize(sums, (sums[0], sums[2], sums[4]))
    t, t_shift = normalize(rhs, rhs)
    s0, s1, s2, s3, s4 = s
    t0, t1, t2 = t

    if s0 < 1:
        return Solve(False, reason="empty")
    r0, e0 = reciprocal(s0)

    # First column and the Schur complement
    c11 = rna(s1 * s1, 15)
    c12 = rna(s1 * s2, 15)
    c22 = rna(s2 * s2, 15)
    c1t = rna(s1 * t0, 15)
    c2t = rna(s2 * t0, 15)
    l10 = sat(rna(s1 * r0, e0 + 1), 18)
    l20 = sat(rna(s2 * r0, e0 + 1), 18)
    z0 = sat(rna(t0 * r0, e0 + 3), 24)
    d1 = sat(s2 - rna(c11 * r0, e0), 18)
    e12 = sat(s3 - rna(c12 * r0, e0), 18)
    f22 = sat(s4 - rna(c22 * r0, e0), 18)
    y1 = sat(t1 - rna(c1t * r0, e0), 18)
    y2a = sat(t2 - rna(c2t * r0, e0), 18)

    if d1 < 1 or (d1 << PIVOT_SHIFT) < s2:
        return Solve(False, reason="pivot 1")
    r1, e1 = reciprocal(d1)

    # Second column
    cee = rna(e12 * e12, 15)
    cey = rna(e12 * y1, 15)
    l21 = sat(rna(e12 * r1, e1 + 1), 18)
    z1 = sat(rna(y1 * r1, e1 + 3), 24)
    d2 = sat(f22 - rna(cee * r1, e1), 18)
    y2 = sat(y2a - rna(cey * r1, e1), 18)

    if d2 < 1 or (d2 << PIVOT_SHIFT) < s4:
        return Solve(False, reason="pivot 2")
    r2, e2 = reciprocal(d2)

    # Back substitution
    x2 = sat(rna(y2 * r2, e2 + 3), 24)
    x1 = sat(z1 - rna(l21 * x2, 14), 24)
    x0 = sat(z0 - rna(l10 * x1, 14) - rna(l20 * x2, 14), 24)

    # Scale back to the track's units
    scale = n_shift - t_shift
    delta_a = sat(rna(x0, 2 + scale), 32)
    delta_b = sat(rna(x1, 3 + scale), 32)
    delta_c = sat(rna(x2, 2 + scale), 32)
    return Solve(True, (delta_a, delta_b, delta_c))


# Whole fit of one candidate

@dataclass
class Candidate:
    a: int
    b: int
    c: int
    entries: list
    flags: int = 0
    cut: int = (1 << CUT_BITS) - 1
    z_reference: int = 0


@dataclass
class FitTrace:
    tracks: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    solves: list = field(default_factory=list)


def fit(candidate, trace=None):
    entries = candidate.entries
    z_reference = candidate.z_reference
    track = seeds_to_reference(candidate.a, candidate.b, candidate.c, z_reference)
    kept = [e.tube_flag == 1 for e in entries]
    status = candidate.flags
    chi_square = 0

    for _ in range(3):
        sums = [0] * 5
        rhs = [0] * 3
        for i, entry in enumerate(entries):
            out = lane(entry, track, z_reference)
            entry.residual = out.residual
            entry.sign = out.sign
            if kept[i]:
                sums = [s + p for s, p in zip(sums, out.products)]
                rhs = [t + q for t, q in zip(rhs, out.rhs)]

        kept_count = sum(kept)
        if kept_count >= 3:
            solve = ldlt_solve(sums, rhs)
        else:
            solve = Solve(False, reason="fewer than three hits")
        if trace is not None:
            trace.solves.append(solve)
        if solve.ok:
            track = (
                sat(track[0] + solve.delta[0], A_BITS),
                sat(track[1] + solve.delta[1], B_BITS),
                sat(track[2] + solve.delta[2], C_BITS),
            )
        else:
            status |= STATUS_FIT_FAILURE

        # Rejection on this pass's residuals, first largest in entry order
        worst = -1
        worst_value = -1
        chi_square = 0
        for i, entry in enumerate(entries):
            if not kept[i]:
                continue
            value = weighted_residual(entry)
            chi_square += value
            if value > worst_value:
                worst = i
                worst_value = value
        if worst >= 0 and kept_count > 3 and worst_value > candidate.cut:
            kept[worst] = False
            chi_square -= worst_value
            if trace is not None:
                trace.dropped.append(worst)
        elif trace is not None:
            trace.dropped.append(None)
        if trace is not None:
            trace.tracks.append(track)

    a, b, c = reference_to_origin(track[0], track[1], track[2], z_reference)
    return {
        "a": a,
        "b": b,
        "c": c,
        "chi_square": min(chi_square, (1 << CHI2_BITS) - 1),
        "kept": sum(kept),
        "status": status,
        "kept_mask": sum(1 << i for i, k in enumerate(kept) if k),
    }


def result_word(result):
    word = result["a"] & ((1 << A_BITS) - 1)
    word |= (result["b"] & ((1 << B_BITS) - 1)) << 24
    word |= (result["c"] & ((1 << C_BITS) - 1)) << 48
    word |= (result["chi_square"] & ((1 << CHI2_BITS) - 1)) << 68
    word |= (result["kept"] & ((1 << KEPT_BITS) - 1)) << 86
    word |= (result["status"] & 0xF) << 92
    return word


# Hit loading and the hit-link parser

def radius_from_table(rt_word, drift_time):
    r0 = rt_word & 0x3FFF
    slope = (rt_word >> 14) & 0x3FF
    fraction = drift_time & 3
    return min((1 << RADIUS_BITS) - 1, r0 + ((slope * fraction + 2) >> 2))


def load_entry(geometry, rt_tables, station, tube, drift_time):
    geo = geometry[station][tube]
    rt_word = rt_tables[station][drift_time >> 2]
    return Entry(
        y=to_signed(geo & 0xFFFFF, 20),
        z=to_signed((geo >> 20) & 0xFFFFF, 20),
        radius=radius_from_table(rt_word, drift_time),
        weight=(rt_word >> 24) & 0xFF,
        tube_flag=(geo >> 40) & 1,
    )


def seed_word(kind, value):
    if kind == WORD_SEED_A:
        return (WORD_SEED_A << 30) | (value & 0xFFFFFF)
    if kind == WORD_SEED_B:
        return (WORD_SEED_B << 30) | (value & 0xFFFFFF)
    return (WORD_SEED_C << 30) | (value & 0xFFFFF)


def hit_word(station, tube, drift_time, last):
    return (last << 29) | ((station & 3) << 27) | ((tube & 0xFF) << 19) | (drift_time & 0x3FF)


class Fitter:
    """The block as the hit link and the result link see it: a parser that
    follows the framing rules, the loader, and the fit of each candidate."""

    def __init__(self, geometry, rt_tables, cut, z_reference, entries=ENTRIES):
        self.geometry = geometry
        self.rt_tables = rt_tables
        self.cut = cut
        self.z_reference = z_reference
        self.entries = entries
        self.results = []
        self.last_entries = []
        self.last_kept_mask = 0
        self.framing_pending = False
        self._idle()

    def _idle(self):
        self.state = "idle"
        self.seeds = [0, 0, 0]
        self.hits = []
        self.flags = 0

    def _finish(self, framing=False):
        flags = self.flags
        if framing or self.framing_pending:
            flags |= STATUS_FRAMING
        self.framing_pending = False
        candidate = Candidate(self.seeds[0], self.seeds[1], self.seeds[2], self.hits, flags,
                              self.cut_copy, self.z_copy)
        result = fit(candidate)
        self.results.append(result)
        self.last_entries = self.hits
        self.last_kept_mask = result["kept_mask"]
        self._idle()

    def word(self, word):
        kind = (word >> 30) & 3
        if self.state == "idle":
            if kind == WORD_SEED_A:
                self._start(word)
            else:
                self.framing_pending = True
        elif self.state in ("seed_b", "seed_c"):
            expected = WORD_SEED_B if self.state == "seed_b" else WORD_SEED_C
            if kind == expected:
                value = word & (0xFFFFFF if kind == WORD_SEED_B else 0xFFFFF)
                if kind == WORD_SEED_B:
                    self.seeds[1] = to_signed(value, 24)
                    self.state = "seed_c"
                else:
                    self.seeds[2] = to_signed(value, 20)
                    self.state = "hits"
            elif kind == WORD_SEED_A:
                self.framing_pending = True
                self._start(word)
            else:
                self.framing_pending = True
                self._idle()
        else:
            if kind == WORD_HIT:
                self._hit(word)
            elif kind == WORD_SEED_A:
                # Missing last flag: the seed is held, the candidate ends,
                # and the seed opens the next candidate.
                self._finish(framing=True)
                self._start(word)
            else:
                self._finish(framing=True)

    def _start(self, word):
        self._idle()
        self.seeds[0] = to_signed(word & 0xFFFFFF, 24)
        self.cut_copy = self.cut
        self.z_copy = self.z_reference
        self.state = "seed_b"

    def _hit(self, word):
        last = (word >> 29) & 1
        station = (word >> 27) & 3
        tube = (word >> 19) & 0xFF
        drift_time = word & 0x3FF
        if station == 3:
            self.flags |= STATUS_INVALID_STATION
        elif len(self.hits) >= self.entries:
            self.flags |= STATUS_OVERFLOW
        else:
            self.hits.append(load_entry(self.geometry, self.rt_tables, station, tube, drift_time))
        if last:
            self._finish()
