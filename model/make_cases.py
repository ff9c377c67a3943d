#!/usr/bin/env python3
"""Writes the testbench's cases into tests/cases/ from the reference model.

Each case is a $readmemh file of 128-bit records, one per line:

  [127:120] kind
    0x01 geometry table word: [113:112] station, [103:96] tube, [47:0] word
    0x02 r-t table word:      [113:112] station, [103:96] bin,  [31:0] word
    0x03 write CUT:           [21:0]
    0x04 write ZREF:          [19:0]
    0x05 hit-link word:       [31:0]
    0x06 expected result:     [95:0]
    0x07 set RUN
    0x08 expected KEPT mask after the last candidate: [31:0]
    0x09 expected register-file entry after the last candidate: [103:96] entry, [79:0] bits
    0x0A expected LOADED count after the last candidate: [5:0]
    0x0B wait until every expected result so far has arrived
  a line of zeros ends the case.
"""

import argparse
import math
import random
from pathlib import Path

import hyacinth_cf_model as model

# Chamber geometry in 10 um units
STATION_Z = (100000, 280000, 460000)
LAYERS = 6
TUBES_PER_LAYER = 42
TUBE_PITCH = 3000
LAYER_PITCH = 2600
TUBE_RADIUS_UM = 15000
Z_REFERENCE = 280000
ROAD_Y = (-48000, -46000, -44000)


def tube_centre(station, tube):
    layer = tube // TUBES_PER_LAYER
    column = tube % TUBES_PER_LAYER
    z = STATION_Z[station] + (layer - (LAYERS - 1) / 2) * LAYER_PITCH
    y = ROAD_Y[station] + column * TUBE_PITCH + (TUBE_PITCH // 2 if layer % 2 else 0)
    return int(round(y)), int(round(z))


def geometry_tables(dead=()):
    tables = []
    for station in range(3):
        words = []
        for tube in range(256):
            y, z = tube_centre(station, tube)
            enabled = 0 if (station, tube) in dead else 1
            words.append((y & 0xFFFFF) | ((z & 0xFFFFF) << 20) | (enabled << 40))
        tables.append(words)
    return tables


def drift_radius_um(time_ns):
    return min(14800.0, TUBE_RADIUS_UM * (time_ns / 700.0) ** 0.85)


def rt_tables():
    tables = []
    for station in range(3):
        words = []
        for bin_index in range(256):
            t0 = bin_index * 3.125
            r0 = int(round(drift_radius_um(t0)))
            r1 = int(round(drift_radius_um(t0 + 3.125)))
            slope = max(0, min(1023, r1 - r0))
            sigma = 60.0 + 140.0 * (1.0 - min(1.0, t0 / 700.0)) + 5.0 * station
            weight = max(1, min(255, int(round(2 ** 20 / sigma ** 2))))
            words.append((r0 & 0x3FFF) | (slope << 14) | (weight << 24))
        tables.append(words)
    return tables


def drift_time_for(radius_um):
    for code in range(1024):
        if drift_radius_um((code + 0.5) * 0.78125) >= radius_um:
            return code
    return 1023


class Track:
    """A track y = a + b z + c z^2 in 10 um units, with its model formats."""

    def __init__(self, rng):
        self.b = rng.uniform(-0.08, 0.08)
        self.c = rng.uniform(-4e-8, 4e-8)
        # aim the track at the middle of each station's road
        z_mid = STATION_Z[1]
        y_mid = ROAD_Y[1] + TUBES_PER_LAYER * TUBE_PITCH / 2 + rng.uniform(-20000, 20000)
        self.a = y_mid - self.b * z_mid - self.c * z_mid ** 2

    def y(self, z):
        return self.a + self.b * z + self.c * z * z

    def slope(self, z):
        return self.b + 2 * self.c * z

    def seeds(self, rng, spread=1.0):
        a = self.a + rng.gauss(0, 60) * spread
        b = self.b + rng.gauss(0, 2e-4) * spread
        c = self.c * (1 + rng.gauss(0, 0.1) * spread)
        return (model.sat(int(round(a * 16)), 24),
                model.sat(int(round(b * 2 ** 21)), 24),
                model.sat(int(round(c * 2 ** 40)), 20))


def track_hits(track, rng, outliers=0, limit=None, efficiency=0.9):
    hits = []
    for station in range(3):
        for tube in range(LAYERS * TUBES_PER_LAYER):
            y, z = tube_centre(station, tube)
            offset = (y - track.y(z)) * 10.0
            distance = abs(offset) * math.cos(math.atan(track.slope(z)))
            if distance < TUBE_RADIUS_UM - 200 and rng.random() < efficiency:
                radius = max(0.0, distance + rng.gauss(0, 80))
                hits.append((station, tube, drift_time_for(radius)))
    for _ in range(outliers):
        station = rng.randrange(3)
        near = [h for h in hits if h[0] == station]
        if near:
            base = rng.choice(near)
            hits.append((station, base[1], rng.randrange(0, 900)))
    rng.shuffle(hits)
    if limit is not None:
        hits = hits[:limit]
    return hits


class CaseWriter:
    def __init__(self, geometry, rt_tables_words, cut, z_reference):
        self.records = []
        self.fitter = model.Fitter(geometry, rt_tables_words, cut, z_reference)
        self.expected_count = 0
        for station in range(3):
            for tube in range(256):
                self.record(0x01, (station << 112) | (tube << 96) | geometry[station][tube])
            for bin_index in range(256):
                self.record(0x02, (station << 112) | (bin_index << 96) | rt_tables_words[station][bin_index])
        self.set_cut(cut)
        self.set_z_reference(z_reference)
        self.run()

    def record(self, kind, payload):
        self.records.append((kind << 120) | payload)

    def set_cut(self, cut):
        self.fitter.cut = cut
        self.record(0x03, cut)

    def set_z_reference(self, z_reference):
        self.fitter.z_reference = z_reference & 0xFFFFF if z_reference >= 0 else z_reference
        self.fitter.z_reference = model.to_signed(z_reference & 0xFFFFF, 20)
        self.record(0x04, z_reference & 0xFFFFF)

    def words(self, words):
        for word in words:
            self.record(0x05, word)
            self.fitter.word(word)
            while self.expected_count < len(self.fitter.results):
                self.record(0x06, model.result_word(self.fitter.results[self.expected_count]))
                self.expected_count += 1

    def candidate(self, seeds, hits, last=True):
        words = [model.seed_word(model.WORD_SEED_A, seeds[0]),
                 model.seed_word(model.WORD_SEED_B, seeds[1]),
                 model.seed_word(model.WORD_SEED_C, seeds[2])]
        for i, (station, tube, drift_time) in enumerate(hits):
            words.append(model.hit_word(station, tube, drift_time, 1 if (last and i == len(hits) - 1) else 0))
        self.words(words)

    def run(self):
        self.record(0x07, 0)

    def wait(self):
        self.record(0x0B, 0)

    def readout(self):
        self.wait()
        self.record(0x08, self.fitter.last_kept_mask)
        self.record(0x0A, len(self.fitter.last_entries))
        for index, entry in enumerate(self.fitter.last_entries):
            self.record(0x09, (index << 96) | entry.bits())

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("// Generated by model/make_cases.py from the reference model; do not edit\n")
            for value in self.records:
                handle.write(f"{value:032x}\n")
            handle.write("0" * 32 + "\n")


def new_case(rng, cut=200 * 16, dead=()):
    return CaseWriter(geometry_tables(dead), rt_tables(), cut, Z_REFERENCE)


def case_basic(rng):
    case = new_case(rng)
    for _ in range(6):
        track = Track(rng)
        case.candidate(track.seeds(rng), track_hits(track, rng, outliers=1))
    case.readout()
    return case


def case_workload(rng):
    case = new_case(rng)
    sizes = [model.ENTRIES, 1, 2, 3, model.ENTRIES, 16]
    sizes += [rng.randint(4, model.ENTRIES) for _ in range(40)]
    sizes += [model.ENTRIES] * 4
    for size in sizes:
        track = Track(rng)
        hits = track_hits(track, rng, outliers=rng.randint(0, 2))
        while len(hits) < size:
            hits += track_hits(track, rng)
        case.candidate(track.seeds(rng), hits[:size])
    return case


def case_rejection(rng):
    """R1 and R3: the third rejection drops a hit, and a full register file
    whose worst hit is the last one written."""
    case = new_case(rng, cut=9 * 16)
    track = Track(rng)
    hits = track_hits(track, rng)[: model.ENTRIES - 3]
    good = list(hits)
    for station in range(3):
        near = [h for h in good if h[0] == station]
        hits.append((station, near[0][1], 40 + 60 * station))
    case.candidate(track.seeds(rng), hits)
    hits = track_hits(track, rng)
    while len(hits) < model.ENTRIES - 1:
        hits += track_hits(track, rng)
    hits = hits[: model.ENTRIES - 1]
    hits.append((hits[0][0], hits[0][1], 900))
    case.candidate(track.seeds(rng), hits)
    case.readout()
    return case


def case_far_residual(rng):
    """R4: a residual beyond 8.2 mm competes with a smaller outlier."""
    case = new_case(rng, cut=4 * 16)
    track = Track(rng)
    hits = track_hits(track, rng)[:12]
    far = hits[0]
    hits.append((far[0], far[1], 5))
    hits.append((hits[1][0], hits[1][1], min(1023, hits[1][2] + 40)))
    case.candidate(track.seeds(rng), hits)
    case.readout()
    return case


def case_few_hits(rng):
    """E3: one, two and three hits, and hits on two layers only."""
    case = new_case(rng)
    track = Track(rng)
    hits = track_hits(track, rng)
    for count in (1, 2, 3):
        case.candidate(track.seeds(rng), hits[:count])
    two_layers = [h for h in hits if h[0] == 0 and h[1] // TUBES_PER_LAYER in (1, 2)]
    two_layers = two_layers * 3
    case.candidate(track.seeds(rng), two_layers[:6])
    one_station = [h for h in hits if h[0] == 1]
    case.candidate(track.seeds(rng), one_station)
    case.candidate(track.seeds(rng), [(3, 5, 100)])
    case.readout()
    return case


def case_framing(rng):
    """E4 and the restart rules: a missing last flag, ENTRIES + 4 hits,
    station code 3, seeds out of order and stray words before a seed."""
    case = new_case(rng)
    track = Track(rng)
    hits = track_hits(track, rng)
    while len(hits) < model.ENTRIES + 4:
        hits += track_hits(track, rng)
    case.candidate(track.seeds(rng), hits[:6], last=False)
    case.candidate(track.seeds(rng), hits[: model.ENTRIES + 4])
    bad = hits[:5] + [(3, 17, 100)] + hits[5:8]
    case.candidate(track.seeds(rng), bad)
    seeds = track.seeds(rng)
    case.words([model.hit_word(0, 1, 2, 0), model.seed_word(model.WORD_SEED_B, seeds[1])])
    case.words([model.seed_word(model.WORD_SEED_A, seeds[0]), model.seed_word(model.WORD_SEED_C, seeds[2])])
    case.candidate(seeds, hits[:7])
    case.words([model.seed_word(model.WORD_SEED_A, seeds[0]), model.seed_word(model.WORD_SEED_B, seeds[1]),
                model.seed_word(model.WORD_SEED_C, seeds[2])] +
               [model.hit_word(*h, 0) for h in hits[:4]] +
               [model.seed_word(model.WORD_SEED_B, seeds[1])])
    case.candidate(seeds, hits[:5])

    # seed a again in place of seed b or seed c, and a hit in place of seed c
    other = track.seeds(rng)
    case.words([model.seed_word(model.WORD_SEED_A, other[0])])
    case.candidate(seeds, hits[:6])
    case.words([model.seed_word(model.WORD_SEED_A, other[0]), model.seed_word(model.WORD_SEED_B, other[1])])
    case.candidate(seeds, hits[2:9])
    case.words([model.seed_word(model.WORD_SEED_A, other[0]), model.seed_word(model.WORD_SEED_B, other[1]),
                model.hit_word(*hits[0], 1)])
    case.candidate(other, hits[:8])
    case.readout()
    return case


def case_settings(rng):
    """Cut and reference plane written between candidates and in mid-candidate."""
    case = new_case(rng)
    track = Track(rng)
    hits = track_hits(track, rng, outliers=2)
    seeds = track.seeds(rng)
    words = [model.seed_word(model.WORD_SEED_A, seeds[0]), model.seed_word(model.WORD_SEED_B, seeds[1]),
             model.seed_word(model.WORD_SEED_C, seeds[2])]
    words += [model.hit_word(*h, 1 if i == len(hits) - 1 else 0) for i, h in enumerate(hits)]
    case.words(words[:6])
    case.set_cut(16)
    case.set_z_reference(100000)
    case.words(words[6:])
    case.candidate(track.seeds(rng), hits)
    case.set_z_reference(460000)
    case.candidate(track.seeds(rng), hits)

    # written after seed a was taken, so they apply from the next candidate
    seeds = track.seeds(rng)
    case.words([model.seed_word(model.WORD_SEED_A, seeds[0])])
    case.set_cut(9 * 16)
    case.set_z_reference(100000)
    case.words([model.seed_word(model.WORD_SEED_B, seeds[1]), model.seed_word(model.WORD_SEED_C, seeds[2])] +
               [model.hit_word(*h, 1 if i == len(hits) - 1 else 0) for i, h in enumerate(hits)])
    case.candidate(track.seeds(rng), hits)
    case.readout()
    return case


def case_dead_tubes(rng):
    """Tubes flagged as disabled are loaded and never fitted."""
    track = Track(random.Random(7))
    hits = track_hits(track, random.Random(8))
    dead = {(h[0], h[1]) for h in hits[:3]}
    case = new_case(rng, dead=dead)
    case.candidate(track.seeds(rng), hits)
    case.readout()
    return case


# Candidates found by searching the model for solves that reach a limit, as
# (seeds, z_ref, cut, hits) with each hit (y, z, drift time) on a station 0
# tube of its own.
SOLVER_LIMITS = [
    # x1 above the 24-bit range
    ((30749, -771, -27860), 239132, (1 << 22) - 1,
     [(-61802, 252531, 268), (11166, 266631, 355), (126754, 265495, 391), (-40, 255251, 272),
      (-20713, 265519, 713), (1144, 266512, 233), (1766, 266657, 936), (2836, 263638, 256),
      (-27825, 254058, 705), (35587, 267116, 153), (4046, 261655, 256), (11570, 267742, 356)]),
    # x1 below the 24-bit range
    ((1603054, -1152243, -46104), 132559, (1 << 22) - 1,
     [(71841, 162563, 997), (-12332, 173899, 131), (-46161, 160915, 503), (-24575, 172067, 447),
      (-14942, 162026, 219), (-765, 176093, 88), (-809, 175929, 162), (-405, 175435, 110)]),
    # second pivot of exactly -1
    ((6486014, 2708069, 86387), -97190, 16,
     [(-188226, -119476, 20), (-206259, -80567, 21), (-183033, -123451, 31), (-187853, -119191, 19)]),
    # first pivot of exactly -1
    ((-8126560, -252411, 524287), 524031, 200 * 16,
     [(-2426, -503433, 136), (4322, -496794, 198), (29501, -489828, 725), (16828, -467133, 197)]),
    # a correction above 2^25 before its saturation
    ((4750974, -8388608, 233884), 29249, 200 * 16,
     [(31150, 67757, 305), (36966, 91585, 304), (11507, 83511, 315), (28867, 66888, 289), (14483, 83976, 309),
      (13632, 82691, 318), (15181, 89451, 436), (41522, 62316, 316), (16341, 88919, 437), (12976, 83455, 318),
      (13949, 82693, 321), (12785, 83460, 330), (14694, 88836, 456), (12833, 83437, 326), (14793, 88551, 455)]),
    # a correction below -2^25 before its saturation
    ((-393227, -8384400, 524287), 42106, (1 << 22) - 1,
     [(12773, 47662, 835), (-121632, 2192, 657), (85708, 35367, 815), (-6584, 36442, 440), (9509, 39658, 351),
      (29294, 51990, 351), (8437, 44934, 839), (9913, 33492, 491), (-11773, 44744, 453), (-120176, 1754, 655),
      (-17552, 29670, 415), (-3190, 30564, 355), (-9901, 37872, 390), (14925, 32067, 414)]),
]

# Seeds and a reference plane for which b * z0 falls just below a rounding step
# of the offset conversion, found by a search over the partial products of that
# product. Two hits leave the seeds unfitted, so the converted offset reaches the
# result unchanged.
CONVERSION_ROUNDING = ((193022, 48757, -16762), 244806, 200 * 16,
                       [(12000, 230000, 300), (14000, 260000, 310)])

# Station 2 r-t bins that hold a saturating radius and zero weights
RADIUS_LIMIT_BIN = 249
ZERO_WEIGHT_BINS = range(250, 256)


# Track for the sign at the rounding limits of the distance. The slope of 0.765625 selects slope bin 24, whose
# kcos of 508 rounds an offset of one step (0.625 um) to a distance of 0, and z_ref = 0 leaves the seeds as
# they are.
SIDE_SEEDS = (1000, (24 << 16) + (1 << 15), 0)
SIDE_Z_REFERENCE = 0

# Rounded distance, side (dy below 0) and the z where the search for the tube starts
SIDE_TUBES = [(0, True, -60000), (0, False, -20000), (512, True, 20000), (512, False, 60000)]


def predicted_offset(z, track, z_reference):
    """Track offset at z and kcos of its local slope, as the residual lane forms them."""
    offset, slope, curvature = track
    dz = model.sat(z - z_reference, model.COORD_BITS)
    half_bend = model.rna(curvature * dz, 19)
    mid_slope = model.sat(slope + half_bend, model.B_BITS)
    local_slope = model.sat(mid_slope + half_bend, model.B_BITS)
    index = min((1 << model.COS_INDEX_BITS) - 1, abs(local_slope) >> 16)
    return offset + model.rna(mid_slope * dz, 17), model.KCOS_TABLE[index]


def tube_at_distance(track, z_reference, distance, below, z_start):
    """First tube centre from z_start on whose rounded distance to the track is exactly the given one, with the
    centre on the given side."""
    for z in range(z_start, z_start + 256):
        predicted, kcos = predicted_offset(z, track, z_reference)
        for y in range(predicted // 16 - 128, predicted // 16 + 128):
            dy = 16 * y - predicted
            if dy != 0 and (dy < 0) == below and abs(model.rna(dy * kcos, 10)) == distance:
                check = model.lane(model.Entry(y, z, 0, 1, 1), track, z_reference)
                assert check.residual == distance and check.sign == (1 if below and distance else 0)
                return y, z
    raise RuntimeError(f"no tube at distance {distance} from z = {z_start}")


def drift_time_with_weight(rt_words, weight):
    return 4 * next(b for b, word in enumerate(rt_words) if (word >> 24) & 0xFF == weight)


def geometry_word(y, z, enabled=1):
    return (y & 0xFFFFF) | ((z & 0xFFFFF) << 20) | (enabled << 40)


def case_extremes(rng):
    """Tracks and tables at the limits of the number formats: steep and strongly
    curved tracks, z far from the reference plane, solves that saturate, empty
    normal sums and a radius that saturates."""
    geometry = [[geometry_word(rng.randint(-400000, 400000), rng.randint(-524288, 524287))
                 for _ in range(256)] for _ in range(3)]
    rt = rt_tables()
    rt[2][RADIUS_LIMIT_BIN] = 16300 | (1023 << 14) | (200 << 24)
    for bin_index in ZERO_WEIGHT_BINS:
        rt[2][bin_index] &= 0xFFFFFF

    # designed candidates take station 0 tubes from 128 on
    designed = []
    tube = 128

    def place(hits, enabled=1):
        nonlocal tube
        placed = []
        for y, z, drift_time in hits:
            geometry[0][tube] = geometry_word(y, z, enabled)
            placed.append((0, tube, drift_time))
            tube += 1
        return placed

    # Sixteen tubes 65536 apart in z around z_ref = 0. With C = 2^18 the local
    # slope is B + dz, so each candidate spans sixteen bins of the slope table.
    # The last two saturate the slope in both directions.
    ladder = place([(0, 65536 * (k - 8) + 32768, 40 * k + 100) for k in range(16)])
    for slope in [65536 * (12 + 16 * j) for j in range(8)] + [(1 << 23) - 1, -(1 << 23)]:
        curvature = 1 << 18 if slope >= 0 else -(1 << 18)
        designed.append(((0, slope, curvature), 0, 200 * 16, ladder))

    for seeds, z_reference, cut, hits in SOLVER_LIMITS:
        designed.append((seeds, z_reference, cut, place(hits)))

    # Every hit on the track at its own drift radius (14.8 mm, weight 255), so T
    # is zero while S4 is above 2^23 and the corrections are shifted out whole
    exact = model.radius_from_table(rt[0][240], 960) // 10
    hits = [(exact, z, 960) for z in [480000] * 8 + [-44000] * 4 + [218000] * 4]
    designed.append(((0, 0, 0), -44000, 200 * 16, place(hits)))

    # y2a above the 18-bit range: fifteen hits at |dz| = 480000 just above the
    # track and one at the reference plane 32.8 mm below it
    far_radius = model.radius_from_table(rt[0][800 >> 2], 800)
    near_radius = model.radius_from_table(rt[0][700 >> 2], 700)
    above = (far_radius + 365) // 10
    below = -((near_radius + 32767) // 10) - 1
    hits = [(above, 480000 if i % 2 == 0 else -480000, 800) for i in range(15)] + [(below, -3000, 700)]
    designed.append(((0, 0, 0), 0, (1 << 22) - 1, place(hits)))

    # With the slope at 0 each hit adds 400 x weight to S0, so weight sums of
    # 139 and 146 give s0 = 27800 and 29200 after normalization, which take
    # their reciprocal seeds from bins 89 and 100.
    for weights in [(40, 45, 54), (40, 50, 56)]:
        hits = [(10 * i, Z_REFERENCE + 2000 * i, drift_time_with_weight(rt[0], weight))
                for i, weight in enumerate(weights)]
        designed.append(((0, 0, 0), Z_REFERENCE, 200 * 16, place(hits)))

    seeds, z_reference, cut, hits = CONVERSION_ROUNDING
    designed.append((seeds, z_reference, cut, place(hits)))

    # Tube centres at a rounded distance of exactly 0 and 512 um, below and above the track. The sign is 1
    # only for the one below at 512. The fitted copy takes their products into the first solve. The copy on
    # disabled tubes keeps the seed track in every pass, so the readout after it shows the signs. It holds
    # each centre twice in a row, because the later passes give even entries to lane 0 and odd ones to lane 1.
    track = model.seeds_to_reference(*SIDE_SEEDS, SIDE_Z_REFERENCE)
    hits = [tube_at_distance(track, SIDE_Z_REFERENCE, distance, below, z_start) + (60 + 20 * i,)
            for i, (distance, below, z_start) in enumerate(SIDE_TUBES)]
    designed.append((SIDE_SEEDS, SIDE_Z_REFERENCE, 200 * 16, place(hits)))
    side_hits = place([hit for hit in hits for _ in range(2)], enabled=0)

    case = CaseWriter(geometry, rt, 200 * 16, Z_REFERENCE)

    # random tracks, tubes and reference planes
    for _ in range(20):
        count = rng.randint(3, model.ENTRIES)
        hits = [(rng.randrange(3), rng.randrange(128), rng.randrange(1024)) for _ in range(count)]
        seeds = (model.sat(rng.randint(-2 ** 23, 2 ** 23) >> rng.randrange(20), 24),
                 model.sat(rng.randint(-2 ** 23, 2 ** 23) >> rng.randrange(8), 24),
                 model.sat(rng.randint(-2 ** 19, 2 ** 19) >> rng.randrange(8), 20))
        case.set_z_reference(rng.randint(-524288, 524287))
        case.candidate(seeds, hits)

    for seeds, z_reference, cut, hits in designed:
        case.set_cut(cut)
        case.set_z_reference(z_reference)
        case.candidate(seeds, hits)

    case.set_z_reference(SIDE_Z_REFERENCE)
    case.candidate(SIDE_SEEDS, side_hits)
    case.readout()
    case.run()

    # all weights zero, then radii at the limit
    case.set_cut(200 * 16)
    case.set_z_reference(Z_REFERENCE)
    case.candidate((0, 0, 0), [(2, tube, 1000 + 4 * i) for i, tube in enumerate(range(10, 16))])
    hits = [(2, rng.randrange(128), RADIUS_LIMIT_BIN * 4 + 3 - (i % 2) * 3) for i in range(8)]
    case.candidate((0, 0, 0), hits)
    case.readout()
    return case


CASES = {
    "basic": case_basic,
    "workload": case_workload,
    "rejection": case_rejection,
    "far_residual": case_far_residual,
    "few_hits": case_few_hits,
    "framing": case_framing,
    "settings": case_settings,
    "dead_tubes": case_dead_tubes,
    "extremes": case_extremes,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--seed", type=int, default=2026)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for index, (name, builder) in enumerate(CASES.items()):
        case = builder(random.Random(args.seed + index))
        case.write(out / f"{name}.mem")
        print(f"{name}: {len(case.records)} records, {case.expected_count} results")


if __name__ == "__main__":
    main()
