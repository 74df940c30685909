#!/usr/bin/env python3
# Hachioji-NPD case generator

import argparse
import os
import shutil
import sys
import textwrap

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import npd_model as npd  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
USED_SITES = [(row, col) for row in range(32) for col in range(32) if npd.site_used(row, col)]
UNUSED_SITES = [(row, col) for row in range(32) for col in range(32) if not npd.site_used(row, col)]
TAP_SELF, TAP_EAST, TAP_SOUTH, TAP_NEXT, TAP_PREVIOUS = 13, 14, 16, 22, 4
SPATIAL_NEIGHBORS = [9, 10, 11, 12, 14, 15, 16, 17]


# Weights

def detector_weights(rng, crowd_weight=6, crowd_bias=-12, penalty=-5,
                     hidden_units=npd.HIDDEN_UNITS):
    """Hidden units 0 to 2 detect an isolated pair on the east, south and
    time edge, unit 3 counts crowding and unit 4 a pair into the previous
    round. Further units get small random weights."""
    w1 = np.zeros((hidden_units, npd.TAPS), dtype=np.int64)
    b1 = np.zeros(hidden_units, dtype=np.int64)
    w2 = np.zeros((npd.OUTPUTS, hidden_units), dtype=np.int64)
    b2 = np.full(npd.OUTPUTS, -2, dtype=np.int64)

    # set the three pair detectors
    for unit, partner in enumerate((TAP_EAST, TAP_SOUTH, TAP_NEXT)):
        for tap in SPATIAL_NEIGHBORS + [TAP_PREVIOUS, TAP_NEXT]:
            w1[unit][tap] = penalty
        w1[unit][TAP_SELF] = 12
        w1[unit][partner] = 12
        b1[unit] = -12

    # set the crowding and previous-round units
    w1[3] = crowd_weight
    w1[3][TAP_SELF] = 0
    b1[3] = crowd_bias
    w1[4][TAP_PREVIOUS] = 12
    w1[4][TAP_SELF] = 6
    b1[4] = -12

    for unit in range(5, hidden_units):
        w1[unit] = rng.integers(-6, 7, npd.TAPS)
        b1[unit] = rng.integers(-10, 1)
        w2[:, unit] = rng.integers(-1, 2, npd.OUTPUTS)
    w2[npd.EAST][:5] = [4, -1, -1, -2, 0]
    w2[npd.SOUTH][:5] = [-1, 4, -1, -2, 0]
    w2[npd.TIME][:5] = [-1, -1, 4, -2, -2]
    return npd.Weights.from_arrays(w1, b1, w2, b2)


def full_range_weights(rng, hidden_units=npd.HIDDEN_UNITS):
    """Random INT8 weights with -128 and 127 placed in every array."""
    w1 = rng.integers(-128, 128, (hidden_units, npd.TAPS))
    b1 = rng.integers(-128, 128, hidden_units)
    w2 = rng.integers(-128, 128, (npd.OUTPUTS, hidden_units))
    b2 = rng.integers(-128, 128, npd.OUTPUTS)
    w1[0][0], w1[-1][-1], b1[0], b1[-1] = -128, 127, 127, -128
    w2[0][0], w2[-1][-1], b2[0], b2[-1] = 127, -128, -128, 127
    return npd.Weights.from_arrays(w1, b1, w2, b2)


def balanced_weights(w1_rows, b1_pairs, scale, out_bias, hidden_units=npd.HIDDEN_UNITS):
    """Hidden units 2p and 2p+1 share w1_rows[p] and b1_pairs[p]. Every output
    weighs unit 2p with scale[o] and unit 2p+1 with -scale[o], so each output
    sum equals out_bias until the two units of a pair differ."""
    w1 = np.zeros((hidden_units, npd.TAPS), dtype=np.int64)
    b1 = np.zeros(hidden_units, dtype=np.int64)
    w2 = np.zeros((npd.OUTPUTS, hidden_units), dtype=np.int64)
    for unit in range(hidden_units // 2 * 2):
        w1[unit] = w1_rows[unit // 2]
        b1[unit] = b1_pairs[unit // 2]
        w2[:, unit] = [value if unit % 2 == 0 else -value for value in scale]
    return npd.Weights.from_arrays(w1, b1, w2, np.full(npd.OUTPUTS, out_bias))


def changed_writes(old, new):
    """Register writes of the weight words that differ between two sets."""
    before = dict(old.register_writes())
    return [(address, data) for address, data in new.register_writes() if before[address] != data]


def ctrl_word(enable, shift):
    return enable | (shift << 4)


# Events

def random_events(rng, rounds, data_pairs, time_pairs, singles):
    """Event planes from data-qubit errors (east and south pairs),
    measurement errors (time pairs) and single events."""
    planes = [npd.zero_plane() for _ in range(rounds + 1)]
    for t in range(rounds):
        for _ in range(rng.poisson(data_pairs)):
            row, col = USED_SITES[rng.integers(len(USED_SITES))]
            partner = npd.edge_partner(row, col, int(rng.integers(2)))
            if partner and npd.site_used(*partner):
                planes[t][row, col] ^= 1
                planes[t][partner] ^= 1
        for _ in range(rng.poisson(time_pairs)):
            row, col = USED_SITES[rng.integers(len(USED_SITES))]
            planes[t][row, col] ^= 1
            planes[t + 1][row, col] ^= 1
        for _ in range(rng.poisson(singles)):
            row, col = USED_SITES[rng.integers(len(USED_SITES))]
            planes[t][row, col] ^= 1
    return planes[:rounds]


def inner_planes(rng, rounds, density):
    """Random events, the same in every tile, at local rows and columns 1 to 6."""
    planes = []
    for _ in range(rounds):
        local = (rng.random((npd.TILE_SIDE - 2, npd.TILE_SIDE - 2)) < density).astype(np.uint8)
        plane = npd.zero_plane()
        for tile_row in range(4):
            for tile_col in range(4):
                row, col = tile_row * npd.TILE_SIDE + 1, tile_col * npd.TILE_SIDE + 1
                plane[row:row + npd.TILE_SIDE - 2, col:col + npd.TILE_SIDE - 2] = local
        planes.append(plane)
    return planes


def quiet_around(planes, t, sites):
    """True when no event lies within one site (same half) of any of the
    sites in rounds t-1 to t+1."""
    for row, col in sites:
        for dt in (-1, 0, 1):
            if not 0 <= t + dt < len(planes):
                continue
            for dr in (-1, 0, 1):
                for dc in (-1, 0, 1):
                    r, c = row + dr, col + dc
                    if 0 <= r < 32 and 0 <= c < 32 and npd.basis(c) == npd.basis(col):
                        if planes[t + dt][r, c]:
                            return False
    return True


def place(planes, t, sites, later_sites=()):
    """Set events at sites in round t and later_sites in round t+1 when
    all are used and quiet. Returns True when placed."""
    sites, later_sites = list(sites), list(later_sites)
    if not all(npd.site_used(*site) for site in sites + later_sites):
        return False
    if not quiet_around(planes, t, sites):
        return False
    if later_sites and (t + 1 >= len(planes) or not quiet_around(planes, t + 1, later_sites)):
        return False
    for site in sites:
        planes[t][site] = 1
    for site in later_sites:
        planes[t + 1][site] = 1
    return True


def place_single(rng, planes, t, tile=None):
    """Put one isolated event in round t, inside a tile when given."""
    for _ in range(2000):
        if tile is None:
            site = USED_SITES[rng.integers(len(USED_SITES))]
        else:
            site = npd.grid_site(tile, int(rng.integers(npd.TILE_SITES)))
        if place(planes, t, [site]):
            return True
    raise RuntimeError("no quiet site in round %d" % t)


def simulate(planes, passes):
    """Residual planes and pairs of rounds 0 to n-2 with passes[t] =
    (weights, shift, enable), chained as in the stream."""
    previous = npd.zero_plane()
    preclaims = npd.zero_plane()
    residuals, pairs = [], []
    for t in range(len(planes) - 1):
        weights, shift, enable = passes[t]
        round_pairs = []
        bitmaps, preclaims = npd.round_pass(previous, planes[t], planes[t + 1], preclaims,
                                            weights, shift, enable, pairs=round_pairs)
        residuals.append(npd.bitmaps_to_plane(bitmaps))
        pairs.append(round_pairs)
        previous = planes[t]
    return residuals, pairs


def shape(rng, planes, passes, targets):
    """Add isolated events and delete residual events until each evaluated
    round t meets targets[t] = (low, high, per_tile). per_tile, when set,
    is the exact residual count of every tile."""
    for _ in range(60):
        residuals, _ = simulate(planes, passes)
        settled = True
        for t, (low, high, per_tile) in enumerate(targets):
            if t >= len(residuals):
                break
            residual = residuals[t]
            if per_tile is not None:
                counts = [bin(value).count("1") for value in npd.plane_to_bitmaps(residual)]
                for tile, count in enumerate(counts):
                    if count > per_tile:
                        settled = False
                        sites = [npd.grid_site(tile, k) for k in range(64)
                                 if residual[npd.grid_site(tile, k)]]
                        for index in rng.choice(len(sites), count - per_tile, replace=False):
                            planes[t][sites[index]] = 0
                    elif count < per_tile:
                        settled = False
                        for _ in range(per_tile - count):
                            place_single(rng, planes, t, tile)
                continue
            count = int(residual.sum())
            if count > high:
                settled = False
                sites = list(zip(*np.nonzero(residual)))
                for index in rng.choice(len(sites), count - (low + high) // 2, replace=False):
                    planes[t][sites[index]] = 0
            elif count < low:
                settled = False
                for _ in range((low + high) // 2 - count):
                    place_single(rng, planes, t)
        if settled:
            return planes
    raise RuntimeError("shaping did not settle")


# Streams

class Stream:
    """Syndrome planes of one core-reset period, built from event planes."""

    def __init__(self, rng, garbage=0.0, base=None):
        self.rng = rng
        self.garbage = garbage
        self.syndrome = npd.zero_plane() if base is None else base.copy()

    def beats(self, events):
        """Beats (first, data) of one round whose events are given."""
        self.syndrome = self.syndrome ^ events
        sent = self.syndrome.copy()

        # set random syndrome bits at unused sites, which the dealer masks
        if self.garbage:
            for site in UNUSED_SITES:
                if self.rng.random() < self.garbage:
                    sent[site] = 1
        return [(b == 0, data) for b, data in enumerate(npd.plane_to_beats(sent))]

    def round_beats(self, planes):
        beats = []
        for events in planes:
            beats += self.beats(events)
        return beats


def segment(writes, beats, reset=False):
    return {"writes": list(writes), "beats": list(beats), "reset": reset}


def sparse_base(rng, count):
    base = npd.zero_plane()
    for index in rng.choice(len(USED_SITES), count, replace=False):
        base[USED_SITES[index]] = 1
    return base


# Cases

def case_smoke():
    rng = np.random.default_rng(101)
    weights = detector_weights(rng)
    planes = random_events(rng, 7, 3, 1, 2)
    stream = Stream(rng)
    writes = weights.register_writes() + [(npd.ADDR_CTRL, ctrl_word(1, 2))]
    return [segment(writes, stream.round_beats(planes))], \
        "Seven sparse rounds with detector weights and shift 2, for a quick run."


def case_workload():
    rng = np.random.default_rng(202)
    weights = detector_weights(rng)
    shift = 2
    busy = random_events(rng, 100, 42, 11, 12)
    light = random_events(rng, 13, 10, 3, 4)
    planes = busy + light
    passes = [(weights, shift, 1)] * len(planes)

    # hold the busy rounds under 60 residual events and the last ones under 33
    exact_rounds = range(101, 112, 2)
    targets = [(40, 58, None)] * 99
    targets += [(8, 32, 2 if t in exact_rounds else None) for t in range(99, 112)]
    planes = shape(rng, planes, passes, targets)

    stream = Stream(rng, garbage=0.05)
    writes = weights.register_writes() + [(npd.ADDR_CTRL, ctrl_word(1, shift))]
    segments = [segment(writes, stream.round_beats(planes[:100])),
                segment([], stream.round_beats(planes[100:]))]
    note = ("Segment 0 sends rounds 0 to 99, and rounds 0 to 98 have 40 to 58 residual "
            "events each, enough records to wrap the residual queue. Segment 1 continues "
            "the stream without a reset and sends rounds 100 to 112. Rounds 99 to 111 have "
            "at most 32 residual events, and rounds %s have exactly 32, two in every tile, "
            "for the marker latency. Round 112 is never evaluated."
            % ", ".join(str(t) for t in exact_rounds))
    return segments, note


def case_reset():
    rng = np.random.default_rng(303)
    weights = detector_weights(rng)
    settings = [(15, 1, 2, 0), (12, 1, 3, 2), (14, 0, 2, 0), (20, 1, 1, 0)]
    segments = []
    for index, (rounds, enable, shift, junk) in enumerate(settings):
        stream = Stream(rng, garbage=0.02, base=sparse_base(rng, 24))
        planes = random_events(rng, rounds, 14, 5, 6)
        writes = [(npd.ADDR_CTRL, ctrl_word(enable, shift))]
        if index == 0:
            writes = weights.register_writes() + writes

        # lead with beats that lack syn_first, which the idle ingress drops
        beats = [(False, int(rng.integers(0, 1 << 62))) for _ in range(junk)]
        segments.append(segment(writes, beats + stream.round_beats(planes), reset=index > 0))
    note = ("Four segments of 15, 12, 14 and 20 rounds. Segments 1 to 3 follow a core "
            "reset and write CTRL only (enable 1 shift 3, enable 0, enable 1 shift 1), so "
            "the weights of segment 0 must survive. Each segment starts from a nonzero "
            "syndrome, so round 0 after a reset must read round -1 as zeros. Segment 1 "
            "starts with two beats without syn_first. The last round of every segment is "
            "cut by the reset or the end and is never evaluated.")
    return segments, note


def case_dense():
    rng = np.random.default_rng(404)

    # weaken the crowding terms so that a share of pairs is still removed
    weights = detector_weights(rng, crowd_weight=3, crowd_bias=-24, penalty=-3)
    planes = random_events(rng, 21, 260, 60, 200)
    counts = [int(plane.sum()) for plane in planes]
    if min(counts[:20]) < 300 or max(counts[:20]) > 600:
        raise RuntimeError("dense rounds outside 300 to 600 events: %s" % counts)
    stream = Stream(rng, garbage=0.05)
    writes = weights.register_writes() + [(npd.ADDR_CTRL, ctrl_word(1, 2))]
    return [segment(writes, stream.round_beats(planes))], \
        ("Twenty evaluated rounds of 300 to 600 events each, then a final round. The "
         "detector weights have weaker crowding terms, so that about a third of the "
         "events is still removed.")


def boundary_planes(rng, rounds):
    planes = [npd.zero_plane() for _ in range(rounds)]

    def tries(t, make, count):
        placed = 0
        for _ in range(400):
            if placed == count:
                break
            sites, later = make()
            placed += place(planes, t, sites, later)

    def pick(values):
        return int(values[rng.integers(len(values))])

    def corner(row, col):
        return [(row, col), (row, col + 1), (row + 1, col)], []

    def chain(row, col):
        return [(row, col), (row, col + 1), (row, col + 2)], []

    for t in range(rounds - 1):
        # pair across every internal tile edge, with the late steps first
        for tile_row in range(4):
            for tile_col in (0, 2):
                r = 7 if t % 2 == 0 else pick(range(8))
                row, col = tile_row * 8 + r, tile_col * 8 + 7
                tries(t, lambda: ([(row, col), (row, col + 1)], []), 1)
        for tile_row in range(3):
            for tile_col in range(4):
                c = (6, 7)[t % 2] if t < 4 else pick(range(8))
                row, col = tile_row * 8 + 7, tile_col * 8 + c
                tries(t, lambda: ([(row, col), (row + 1, col)], []), 1)

        # events at the grid edge
        tries(t, lambda: ([(0, pick(range(1, 15)))], []), 2)
        tries(t, lambda: ([(31, pick(range(0, 14)))], []), 2)
        tries(t, lambda: ([(pick(range(1, 30)), 31)], []), 2)
        tries(t, lambda: ([(30, pick(range(16, 31)))], []), 1)
        edge_col = pick(range(1, 14))
        tries(t, lambda: ([(0, edge_col), (0, edge_col + 1)], []), 1)
        edge_row = pick(range(1, 29))
        tries(t, lambda: ([(edge_row, 31), (edge_row + 1, 31)], []), 1)

        # both sides of columns 15 and 16
        even_row = 2 * pick(range(1, 16))
        tries(t, lambda: ([(even_row, 15), (even_row, 16)], []), 1)
        row = 2 * pick(range(1, 16))
        tries(t, lambda: ([(row, 14), (row, 15)], []), 1)
        row = pick(range(1, 31))
        tries(t, lambda: ([(row, 16), (row, 17)], []), 1)

        # time pairs, east over south, a chain of three
        for _ in range(3):
            site = USED_SITES[rng.integers(len(USED_SITES))]
            tries(t, lambda: ([site], [site]), 1)
        tries(t, lambda: corner(pick(range(1, 29)), pick(range(17, 30))), 2)
        tries(t, lambda: chain(pick(range(0, 31)), pick(range(1, 12))), 2)
    return planes


def boundary_figures(planes, residuals, pairs):
    """Counts of the structures that the boundary case must exercise."""
    figures = {"edges": {}, "across": 0, "kept_across": 0, "east_over_south": 0,
               "chains": 0, "grid_edge": 0, "kept_grid_edge": 0}

    # removed pairs per internal tile edge
    for round_pairs in pairs:
        for step, tile, site, partner, edge in round_pairs:
            other = npd.tile_site(*partner)[0]
            if edge != npd.TIME and other != tile:
                figures["edges"][(tile, other)] = figures["edges"].get((tile, other), 0) + 1

    # east pairs whose site also had a south partner, and chains of three
    for t, round_pairs in enumerate(pairs):
        plane = planes[t]
        for step, tile, (row, col), partner, edge in round_pairs:
            if edge != npd.EAST:
                continue
            if row + 1 < 32 and plane[row + 1, col]:
                figures["east_over_south"] += 1
            if col + 2 < 32 and npd.basis(col + 2) == npd.basis(col) and plane[row, col + 2] \
                    and residuals[t][row, col + 2]:
                figures["chains"] += 1

    # events either side of columns 15 and 16, and on the grid edge
    for t, residual in enumerate(residuals):
        plane = planes[t]
        for row in range(32):
            if plane[row, 15] and plane[row, 16] and not plane[row, 14] and not plane[row, 17]:
                figures["across"] += 1
                figures["kept_across"] += int(residual[row, 15] and residual[row, 16])
        edge_sites = [(row, col) for row in range(32) for col in range(32)
                      if plane[row, col] and (row in (0, 31) or col == 31)]
        figures["grid_edge"] += len(edge_sites)
        figures["kept_grid_edge"] += sum(int(residual[site]) for site in edge_sites)
    return figures


def case_boundary():
    rng = np.random.default_rng(505)
    weights = detector_weights(rng)
    shift = 2
    planes = boundary_planes(rng, 13)
    residuals, pairs = simulate(planes, [(weights, shift, 1)] * len(planes))
    figures = boundary_figures(planes, residuals, pairs)

    # every internal tile edge must carry a removed pair
    internal = [(tile, tile + 1) for tile in range(16) if tile % 4 in (0, 2)]
    internal += [(tile, tile + 4) for tile in range(12)]
    missing = [edge for edge in internal if not figures["edges"].get(edge)]
    if missing:
        raise RuntimeError("boundary case misses tile edges %s" % missing)
    if figures["kept_across"] != figures["across"]:
        raise RuntimeError("a pair across columns 15 and 16 was removed")

    stream = Stream(rng, garbage=0.5)
    writes = weights.register_writes() + [(npd.ADDR_CTRL, ctrl_word(1, shift))]
    note = ("Twelve evaluated rounds of placed, isolated structures. Every one of the 20 "
            "internal tile edges carries at least %d removed pairs, east pairs from row 7 "
            "of the tile (step 63) in even rounds and south pairs from columns 6 and 7 "
            "(steps 62 and 63) in rounds 0 to 3. %d event pairs sit across columns 15 "
            "and 16 and all are kept. %d events lie on the grid edge (rows 0 and 31, "
            "column 31), %d of them kept. %d east pairs were made where the south "
            "partner also held an event, and %d chains of three left their third event. "
            "Time pairs and pairs on each side of columns 15 and 16 are placed as well. "
            "Half of the unused sites carry syndrome bits."
            % (min(figures["edges"][edge] for edge in internal), figures["across"],
               figures["grid_edge"], figures["kept_grid_edge"], figures["east_over_south"],
               figures["chains"]))
    return [segment(writes, stream.round_beats(planes))], note


def enable_planes(rng, rounds):
    planes = random_events(rng, rounds, 4, 0, 3)
    for t in range(rounds - 1):
        for _ in range(6):
            for _ in range(200):
                site = USED_SITES[rng.integers(len(USED_SITES))]
                if place(planes, t, [site], [site]):
                    break
            else:
                raise RuntimeError("no quiet time pair in round %d" % t)
        for tile_row in range(3):
            tile_col = int(rng.integers(4))
            row, col = tile_row * 8 + 7, tile_col * 8 + 6 + t % 2
            place(planes, t, [(row, col), (row + 1, col)])
        for tile_row in range(4):
            row, col = tile_row * 8 + 7, (0, 2)[t % 2] * 8 + 7
            place(planes, t, [(row, col), (row, col + 1)])
    return planes


def case_enable():
    rng = np.random.default_rng(606)
    weights = detector_weights(rng)
    planes = enable_planes(rng, 13)
    stream = Stream(rng)
    schedule = [(3, 1, 2), (1, 0, 2), (1, 1, 2), (2, 0, 2), (2, 1, 3), (1, 0, 3), (2, 1, 2), (1, 0, 2)]
    segments = []
    first = 0
    for index, (rounds, enable, shift) in enumerate(schedule):
        writes = [(npd.ADDR_CTRL, ctrl_word(enable, shift))]
        if index == 0:
            writes = weights.register_writes() + writes
        segments.append(segment(writes, stream.round_beats(planes[first:first + rounds])))
        first += rounds
    note = ("Eight segments of one to three rounds that write enable 1, 0, 1, 0, 1, 0, 1, 0 "
            "between passes. Every round holds six isolated time pairs into the next round "
            "and cross-tile pairs decided in steps 62 and 63, so a pass with removal "
            "disabled must still drop the events that the previous pass claimed.")
    return segments, note


def case_weights():
    rng = np.random.default_rng(707)
    first_set = detector_weights(rng)
    second_set = full_range_weights(rng)
    planes = random_events(rng, 31, 20, 6, 20)
    stream = Stream(rng, garbage=0.05)

    # rewrite part of the second set and write words that must be ignored
    partial = [(address, int(rng.integers(0, 1 << 32))) for address, _ in second_set.register_writes()[::5]]
    ignored = [npd.ADDR_WEIGHTS + npd.HIDDEN_UNITS * 8, npd.ADDR_WEIGHTS + 7, npd.ADDR_WEIGHTS + 0x83,
               npd.ADDR_WEIGHTS + 0x8C, npd.ADDR_WEIGHTS + 0xFF, npd.ADDR_ROUNDS_IN, npd.ADDR_PARAMS]
    junk = [(address, 0x7F7F7F7F) for address in ignored]

    segments = [
        segment(first_set.register_writes() + [(npd.ADDR_CTRL, ctrl_word(1, 2))],
                stream.round_beats(planes[:10])),
        segment(second_set.register_writes() + [(npd.ADDR_CTRL, ctrl_word(1, 9))],
                stream.round_beats(planes[10:20])),
        segment(partial + junk + [(npd.ADDR_CTRL, ctrl_word(1, 0))],
                stream.round_beats(planes[20:])),
    ]
    note = ("Segment 0 uses detector weights at shift 2. Segment 1 writes random INT8 "
            "weights that include -128 and 127 and shift 9. Segment 2 rewrites every fifth "
            "weight word with random data, writes 0x7F7F7F7F to words that must be ignored "
            "(hidden unit %d, k = 7, output k = 3, 0x108C, 0x10FF) and to ROUNDS_IN and "
            "PARAMS, and sets shift 0." % npd.HIDDEN_UNITS)
    return segments, note


def case_framing():
    rng = np.random.default_rng(808)
    weights = detector_weights(rng)
    planes = random_events(rng, 16, 10, 3, 5)
    stream = Stream(rng)
    rounds = [stream.beats(plane) for plane in planes]

    def junk(count):
        return [(False, int(rng.integers(0, 1 << 62))) for _ in range(count)]

    def partial(length):
        return [(b == 0, int(rng.integers(0, 1 << 62)) << 64 | int(rng.integers(0, 1 << 62)))
                for b in range(length)]

    first = junk(3) + rounds[0] + rounds[1]
    first += junk(1) + junk(2)
    first += rounds[2] + partial(3) + rounds[3]
    for length in (1, 2, 5, 7):
        first += partial(length)
    first += rounds[4] + rounds[5] + rounds[6]
    first += rounds[7][:4] + rounds[7]

    second = rounds[8] + rounds[9] + junk(1) + rounds[10] + partial(6) + rounds[11]
    second += rounds[12] + rounds[13] + rounds[14] + rounds[15][:4]

    # Segments 2 to 4 each hold one kind of framing event alone after a clear,
    # and the register writes between segments leave many idle clk cycles
    # before the first beat of the next segment. Their rounds come from a
    # generator of their own, so that segments 0 and 1 stay as they were.
    extra_rng = np.random.default_rng(818)
    rounds += [stream.beats(plane) for plane in random_events(extra_rng, 5, 10, 3, 5)]
    third = rounds[16] + rounds[17] + junk(1)
    fourth = junk(2) + rounds[18]
    fifth = junk(1) + rounds[19] + rounds[20]

    segments = [
        segment(weights.register_writes() + [(npd.ADDR_CTRL, ctrl_word(1, 2))], first),
        segment([(npd.ADDR_STATUS, 1), (npd.ADDR_CTRL, ctrl_word(1, 2))], second),
        segment([], third),
        segment([(npd.ADDR_STATUS, 1)], fourth),
        segment([(npd.ADDR_STATUS, 1)], fifth),
    ]
    note = ("Segment 0 starts with three beats without syn_first while idle, then has a "
            "missing syn_first after a complete round followed by two more idle beats, "
            "partial rounds of 3, 1, 2, 5, 7 and 4 beats each cut by syn_first, and "
            "complete rounds between. Segment 1 clears framing_error, then has another "
            "missing syn_first, a partial round of 6 beats and ends with 4 beats of a "
            "round that never completes. Segment 2 cuts that round with two complete "
            "rounds and ends with a missing syn_first, which leaves the ingress idle. "
            "Segment 3 clears framing_error and starts with two beats without "
            "syn_first while idle, which are dropped with no error, then sends a "
            "complete round. Segment 4 clears framing_error and starts with a beat "
            "without syn_first, which follows that complete round after the idle "
            "cycles of the register write and is the only framing error of the "
            "segment, then sends two complete rounds.")
    return segments, note


def case_balanced():
    rng = np.random.default_rng(909)
    pairs = npd.HIDDEN_UNITS // 2
    rows = rng.integers(0, 3, (pairs, npd.TAPS))

    # The self tap, always set where a site decides, carries a large weight
    # that the bias takes back, so that the bias bits also take both values.
    self_weight = [105 - pair for pair in range(pairs)]
    low_bias = [1 + pair % 3 - self_weight[pair] for pair in range(pairs)]
    high_bias = [22 - pair % 3 + self_weight[pair] for pair in range(pairs)]
    rows[:, TAP_SELF] = self_weight

    # give every weight bit both values over the four sets (85 is 0x55, -86 is 0xAA)
    scale, inverse = (85, -85, 85), (-86, 86, -86)
    sets = [
        balanced_weights(rows, low_bias, scale, 0),
        balanced_weights(rows, low_bias, inverse, 1),
        balanced_weights(~rows, high_bias, inverse, 0),
        balanced_weights(~rows, high_bias, scale, 1),
    ]
    stream = Stream(rng, garbage=0.05)
    segments = []
    for index, weights in enumerate(sets):
        if index == 0:
            writes = weights.register_writes() + [(npd.ADDR_CTRL, ctrl_word(1, 0))]
        else:
            writes = changed_writes(sets[index - 1], weights)
        segments.append(segment(writes, stream.round_beats(inner_planes(rng, 16, 0.25))))
    note = ("Four segments of 16 rounds with the same random events in every tile, a "
            "quarter of local rows and columns 1 to 6, at shift 0. Hidden units 2p and "
            "2p+1 have equal weights, and every output weighs them with opposite signs "
            "(85 or 86), so each output sum equals its bias until the two units differ. "
            "The output bias is 0 in segments 0 and 2, which remove no pairs, and 1 in "
            "segments 1 and 3, where every edge is positive. The hidden weights are 0 to "
            "2 with a self weight near 104 in segments 0 and 1 and their complements in "
            "segments 2 and 3, and the biases hold the sums of deciding sites near the "
            "middle of 0 to 15. A weight or product bit that differs in one unit of one "
            "tile then removes or keeps a pair against the expected beats.")
    return segments, note


CASES = [
    ("smoke", case_smoke),
    ("workload", case_workload),
    ("reset", case_reset),
    ("dense", case_dense),
    ("boundary", case_boundary),
    ("enable", case_enable),
    ("weights", case_weights),
    ("framing", case_framing),
    ("balanced", case_balanced),
]


# Output

def write_case(folder, segments):
    """Write one case folder and return its figures."""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    model = npd.NpdModel()
    figures = {"segments": [], "rounds_sent": 0, "beats": 0, "expected": 0, "records": 0}
    sizes = []
    for index, seg in enumerate(segments):
        if seg["reset"]:
            figures["rounds_sent"] += model.rounds_in
            model.core_reset()
        for address, data in seg["writes"]:
            model.write(address, data)
        for first, data in seg["beats"]:
            model.push_beat(first, data)
        expected = model.take_beats()

        # write the segment files
        with open(os.path.join(folder, "regs_%d.hex" % index), "w") as handle:
            for address, data in seg["writes"]:
                handle.write("%04x%08x\n" % (address, data))
        with open(os.path.join(folder, "beats_%d.hex" % index), "w") as handle:
            for first, data in seg["beats"]:
                handle.write("%x%032x\n" % (1 if first else 0, data))
        with open(os.path.join(folder, "expect_%d.hex" % index), "w") as handle:
            for value in expected:
                handle.write("%016x\n" % value)
        sizes.append("%08x %08x %08x %08x\n" % (len(seg["writes"]), len(seg["beats"]),
                                                len(expected), 1 if seg["reset"] else 0))

        figures["beats"] += len(seg["beats"])
        figures["expected"] += len(expected)
        figures["records"] += len(npd.unpack_beats(expected))
        figures["segments"].append({
            "writes": len(seg["writes"]), "beats": len(seg["beats"]), "expected": len(expected),
            "reset": seg["reset"], "rounds_in": model.read(npd.ADDR_ROUNDS_IN),
            "rounds_out": model.read(npd.ADDR_ROUNDS_OUT), "framing_error": model.framing_error,
        })
    with open(os.path.join(folder, "sizes.hex"), "w") as handle:
        handle.writelines(sizes)
    figures["rounds_sent"] += model.rounds_in
    figures["log"] = model.round_log
    return figures


def pair_counts(log):
    """Removed pairs by kind, and events dropped by pre-claims."""
    counts = {"east": 0, "east_cross": 0, "east_late": 0, "south": 0, "south_cross": 0,
              "south_late": 0, "time": 0, "preclaimed": 0, "preclaimed_disabled": 0,
              "events": 0, "residual": 0}
    for entry in log:
        own = 0
        for step, tile, site, partner, edge in entry["pairs"]:
            cross = npd.tile_site(*partner)[0] != tile
            if edge == npd.EAST:
                counts["east"] += 1
                counts["east_cross"] += cross
                counts["east_late"] += cross and step == 63
                own += 2
            elif edge == npd.SOUTH:
                counts["south"] += 1
                counts["south_cross"] += cross
                counts["south_late"] += cross and step >= 62
                own += 2
            else:
                counts["time"] += 1
                own += 1
        counts["preclaimed"] += entry["events"] - entry["residual"] - own
        if not entry["enable"]:
            counts["preclaimed_disabled"] += entry["events"] - entry["residual"]
        counts["events"] += entry["events"]
        counts["residual"] += entry["residual"]
    return counts


def check_records(figures, folder):
    """Compare the expected beats with a direct listing from the round log."""
    records = []
    index = 0
    while os.path.exists(os.path.join(folder, "expect_%d.hex" % index)):
        with open(os.path.join(folder, "expect_%d.hex" % index)) as handle:
            records += npd.unpack_beats([int(line, 16) for line in handle if line.strip()])
        index += 1
    markers = [record for record in records if record & 0x7FF == 0]
    if len(markers) != len(figures["log"]):
        raise RuntimeError("%s: %d markers for %d evaluated rounds" % (folder, len(markers), len(figures["log"])))
    if len(records) != sum(entry["residual"] + 1 for entry in figures["log"]):
        raise RuntimeError("%s: record count differs from the round log" % folder)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write_readme(path, results):
    summary_rows, coverage_rows, segment_rows = [], [], []
    for name, figures, note in results:
        residuals = [entry["residual"] for entry in figures["log"]]
        counts = pair_counts(figures["log"])
        spread = "%d / %.1f / %d" % (min(residuals), sum(residuals) / len(residuals), max(residuals))
        summary_rows.append([name, len(figures["segments"]), figures["rounds_sent"], len(residuals),
                             figures["beats"], figures["expected"], figures["records"], spread])
        removed = 1 - counts["residual"] / counts["events"] if counts["events"] else 0
        coverage_rows.append([name, counts["events"], "%.0f%%" % (100 * removed), counts["east"],
                              counts["east_cross"], counts["east_late"], counts["south"],
                              counts["south_cross"], counts["south_late"], counts["time"],
                              counts["preclaimed"], counts["preclaimed_disabled"]])
        for index, seg in enumerate(figures["segments"]):
            segment_rows.append([name if index == 0 else "", index, "yes" if seg["reset"] else "no",
                                 seg["writes"], seg["beats"], seg["expected"], seg["rounds_in"],
                                 seg["rounds_out"], seg["framing_error"]])

    text = [
        "Testbench cases\n",
        "===============\n\n",
        "Each folder here is one testbench case. The files are generated by\n",
        "``model/gen_cases.py`` from the reference model and must not be edited by hand.\n",
        "To change a case, you change the generator and run it again from the\n",
        "repository root::\n\n",
        "    python3 model/gen_cases.py\n\n",
        "The seeds are fixed, so the same generator run with the same NumPy release\n",
        "writes the same files. The file format is the one in *Hachioji-NPD interface*, section\n",
        "\"Testbench data\". A segment without register writes has an empty\n",
        "``regs_N.hex``. The cases were generated for ``HIDDEN_UNITS`` = %d, read from\n" % npd.HIDDEN_UNITS,
        "the RTL package, and must be generated again when it changes.\n\n",
        "Cases\n-----\n\n",
        "Rounds sent counts complete rounds. Rounds evaluated is the number of end\n",
        "markers expected, and the residual columns are per evaluated round.\n\n",
        table(["Case", "Segments", "Rounds sent", "Rounds evaluated", "Beats", "Expected beats",
               "Records", "Residual min / mean / max"], summary_rows),
        "\n",
    ]
    for name, figures, note in results:
        text.append("``%s``\n%s\n\n" % (name, textwrap.fill(note, 78, initial_indent="    ",
                                                             subsequent_indent="    ")))

    text += [
        "Removed pairs\n-------------\n\n",
        "Events counts the events of the evaluated rounds, and the pair columns\n",
        "count removed pairs. A cross-tile pair is also counted as east or south. Late\n",
        "pairs are cross-tile pairs decided in step 63 (east) or steps 62 and 63\n",
        "(south). Pre-claimed counts events dropped because the previous pass claimed\n",
        "them by a time edge, and the last column counts those dropped in passes with\n",
        "``enable`` at 0.\n\n",
        table(["Case", "Events", "Removed", "East", "Cross", "Late", "South", "Cross", "Late",
               "Time", "Pre-claimed", "At enable 0"], coverage_rows),
        "\n",
        "State after each segment\n------------------------\n\n",
        "These are the register values once every syndrome beat of the segment is\n",
        "accepted and every expected beat has arrived.\n\n",
        table(["Case", "Segment", "Reset", "Writes", "Beats", "Expected beats", "ROUNDS_IN",
               "ROUNDS_OUT", "framing_error"], segment_rows),
    ]
    with open(path, "w") as handle:
        handle.write("".join(text))


def main():
    parser = argparse.ArgumentParser(description="Write the Hachioji-NPD testbench cases.")
    parser.add_argument("--out", default=os.path.join(REPO, "tests", "cases"),
                        help="folder for the case folders (default tests/cases)")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    results = []
    for name, build in CASES:
        if args.cases and name not in args.cases:
            continue
        print("case %s: generating" % name)
        segments, note = build()
        folder = os.path.join(args.out, name)
        figures = write_case(folder, segments)
        check_records(figures, folder)
        residuals = [entry["residual"] for entry in figures["log"]]
        print("case %s: %d segments, %d rounds, %d beats, %d expected beats, %d records, "
              "residual per round %d / %.1f / %d"
              % (name, len(segments), figures["rounds_sent"], figures["beats"], figures["expected"],
                 figures["records"], min(residuals), sum(residuals) / len(residuals), max(residuals)))
        results.append((name, figures, note))

    if not args.cases:
        write_readme(os.path.join(args.out, "README.rst"), results)
        print("wrote %s" % os.path.join(args.out, "README.rst"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
