#!/usr/bin/env python3
# Hachioji-NPD model tests

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import npd_model as npd  # noqa: E402

failures = []
checks = 0


def check(condition, message):
    global checks
    checks += 1
    if not condition:
        failures.append(message)
        print("  FAIL " + message)
    return condition


def section(title):
    print("== " + title)


# Site map review

PATCH_QUBITS = range(1, 32)


def code_checks():
    """Checks of the distance-31 patch as plaquette -> data qubits.

    Plaquette (i, j) touches qubits (i, j), (i, j+1), (i+1, j), (i+1, j+1),
    with qubits 1 to 31 in each direction. Weight-two X checks lie on the
    north and south edges, weight-two Z checks on the west and east edges.
    """
    result = {}
    for i in range(32):
        for j in range(32):
            qubits = [(a, b) for a in (i, i + 1) for b in (j, j + 1)
                      if a in PATCH_QUBITS and b in PATCH_QUBITS]
            is_x = (i + j) % 2 == 0
            if len(qubits) == 4:
                result[(i, j)] = set(qubits)
            elif len(qubits) == 2:
                if (is_x and i in (0, 31)) or (not is_x and j in (0, 31)):
                    result[(i, j)] = set(qubits)
    return result


def review_site_map(name, plaquette_to_site, used):
    """Problems of a site map against the network's edges, as a list of strings."""
    problems = []
    plaquettes = code_checks()
    site_to_plaquette = {}
    for plaquette in plaquettes:
        site = plaquette_to_site(*plaquette)
        if site in site_to_plaquette:
            problems.append("%s: two checks at site %s" % (name, site))
        site_to_plaquette[site] = plaquette
    used_sites = {(r, c) for r in range(32) for c in range(32) if used(r, c)}
    if set(site_to_plaquette) != used_sites:
        problems.append("%s: checks do not fill exactly the used sites" % name)

    # walk every edge that can pair
    edges = 0
    for row in range(32):
        for col in range(32):
            for edge in (npd.EAST, npd.SOUTH, npd.TIME):
                partner = npd.edge_partner(row, col, edge)
                if partner is None:
                    continue
                if (row, col) not in site_to_plaquette or partner not in site_to_plaquette:
                    continue
                edges += 1
                p = site_to_plaquette[(row, col)]
                q = site_to_plaquette[partner]
                label = "%s: %s edge %s-%s" % (name, npd.EDGE_NAMES[edge], (row, col), partner)
                if sum(p) % 2 != sum(q) % 2:
                    problems.append(label + " joins two bases")
                elif edge == npd.EAST and q != (p[0], p[1] + 2):
                    problems.append(label + " is not the next check two plaquettes along")
                elif edge == npd.SOUTH and not plaquettes[p] & plaquettes[q]:
                    problems.append(label + " shares no data qubit")
                elif edge == npd.TIME and p != q:
                    problems.append(label + " is not one check")
    print("  %s: %d checks, %d pairable edges, %d problems"
          % (name, len(plaquettes), edges, len(problems)))
    return problems


def checkerboard_site(i, j):
    return i, j


def checkerboard_used(row, col):
    return (row, col) in code_checks()


def test_site_map():
    section("site map review")
    check(len(code_checks()) == 960, "the patch has 960 checks")
    check(int(npd.USED_MASK.sum()) == 960, "960 used sites")
    check(not npd.site_used(0, 0) and not npd.site_used(31, 31), "sites 0 and 1023 unused")

    # run the review on the real map
    problems = review_site_map("site map", npd.plaquette_site, npd.site_used)
    for problem in problems[:5]:
        print("    " + problem)
    check(not problems, "the real site map passes the review")

    # run the same review on a checkerboard map, which must fail
    problems = review_site_map("checkerboard map", checkerboard_site, checkerboard_used)
    for problem in problems[:3]:
        print("    " + problem)
    check(bool(problems), "the checkerboard map fails the review")

    # check the inverse map and the basis rule
    for i in range(32):
        for j in range(32):
            row, col = npd.plaquette_site(i, j)
            check(npd.site_plaquette(row, col) == (i, j), "site_plaquette inverts (%d, %d)" % (i, j))
            check(npd.basis(col) == (i + j) % 2, "basis of plaquette (%d, %d)" % (i, j))


# Arithmetic

def single_unit_weights(w1_row, b1, w2_column, b2):
    hidden_units = npd.HIDDEN_UNITS
    w1 = np.zeros((hidden_units, npd.TAPS), dtype=np.int64)
    b1_all = np.zeros(hidden_units, dtype=np.int64)
    w2 = np.zeros((npd.OUTPUTS, hidden_units), dtype=np.int64)
    w1[0] = w1_row
    b1_all[0] = b1
    w2[:, 0] = w2_column
    return npd.Weights.from_arrays(w1, b1_all, w2, b2)


def test_arithmetic():
    section("arithmetic corners")
    activation_cases = [
        (20, 0, 15), (15, 0, 15), (16, 0, 15), (3, 0, 3), (0, 0, 0), (-1, 0, 0),
        (1, 1, 1), (2, 1, 1), (3, 1, 2), (29, 1, 15), (30, 1, 15), (31, 1, 15),
        (7, 4, 0), (8, 4, 1), (23, 4, 1), (24, 4, 2), (247, 4, 15), (248, 4, 15),
        (2047, 12, 0), (2048, 12, 1), (3556, 12, 1), (3556, 13, 0), (3556, 15, 0),
        (-3584, 0, 0), (-3584, 15, 0), (3556, 0, 15), (3556, 8, 14), (3455, 8, 13),
        (3456, 8, 14),
    ]
    for total, shift, expected in activation_cases:
        got = npd.hidden_activation(total, shift)
        check(got == expected, "activation(%d, shift %d) = %d, expected %d"
              % (total, shift, got, expected))

    # check extreme weights on a full window
    ones = [1] * npd.TAPS
    zeros = [0] * npd.TAPS
    hidden_units = npd.HIDDEN_UNITS
    low = npd.Weights.from_arrays(np.full((hidden_units, npd.TAPS), -128), np.full(hidden_units, -128),
                                  np.full((3, hidden_units), -128), np.full(3, -128))
    high = npd.Weights.from_arrays(np.full((hidden_units, npd.TAPS), 127), np.full(hidden_units, 127),
                                   np.full((3, hidden_units), 127), np.full(3, 127))
    hidden, outputs = npd.site_network(ones, low, 0)
    check(hidden == [0] * hidden_units and outputs == [-128] * 3,
          "all -128 weights give zero hidden units and out = -128")
    hidden, outputs = npd.site_network(ones, high, 0)
    check(hidden == [15] * hidden_units and outputs == [127 + 127 * 15 * hidden_units] * 3,
          "all 127 weights saturate and give out = %d" % (127 + 127 * 15 * hidden_units))
    hidden, outputs = npd.site_network(ones, high, 15)
    check(hidden == [0] * hidden_units and outputs == [127] * 3, "shift 15 clears every hidden unit")
    hidden, outputs = npd.site_network(ones, high, 12)
    check(hidden == [1] * hidden_units, "shift 12 on 3556 rounds to 1")
    hidden, outputs = npd.site_network(zeros, high, 5)
    check(hidden == [4] * hidden_units, "bias 127 at shift 5 rounds to 4")
    mixed = npd.Weights.from_arrays(np.full((hidden_units, npd.TAPS), 127), np.full(hidden_units, 127),
                                    np.full((3, hidden_units), -128), np.full(3, 127))
    hidden, outputs = npd.site_network(ones, mixed, 0)
    check(outputs == [127 - 128 * 15 * hidden_units] * 3, "largest negative output sum")

    # check the sign rule at out = 0 and 1
    weights = single_unit_weights([0] * npd.TAPS, 15, [1, 1, 1], [-15, -14, -16])
    hidden, outputs = npd.site_network(zeros, weights, 0)
    check(outputs == [0, 1, -1], "outputs 0, 1, -1 from bias and one unit")
    positive = npd.network_outputs(npd.zero_plane(), npd.zero_plane(), npd.zero_plane(),
                                   weights, 0) > 0
    check(not positive[..., 0].any() and positive[..., 1].all() and not positive[..., 2].any(),
          "out = 0 is not positive, out = 1 is")

    # check the vector network against the plain loops
    rng = np.random.default_rng(7)
    mismatches = 0
    for trial in range(16):
        weights = npd.Weights.from_arrays(
            rng.integers(-128, 128, (hidden_units, npd.TAPS)), rng.integers(-128, 128, hidden_units),
            rng.integers(-128, 128, (3, hidden_units)), rng.integers(-128, 128, 3))
        density = 0.1 + 0.05 * trial
        planes = [(rng.random((32, 32)) < density).astype(np.uint8) & npd.USED_MASK for _ in range(3)]
        shift = trial
        outputs = npd.network_outputs(*planes, weights, shift)
        for row in range(32):
            for col in range(32):
                window = npd.site_window(*planes, row, col)
                _, expected = npd.site_network(window, weights, shift)
                if list(outputs[row, col]) != expected:
                    mismatches += 1
    print("  vector network against plain loops: 16 weight sets, shifts 0 to 15, %d mismatches"
          % mismatches)
    check(mismatches == 0, "vector network equals the plain loops")


# Pair removal by hand

def plane_of(sites):
    plane = npd.zero_plane()
    for site in sites:
        plane[site] = 1
    return plane


def constant_weights(east, south, time):
    """Every output is +1 or -1 whatever the window."""
    return single_unit_weights([0] * npd.TAPS, 0, [0, 0, 0],
                               [1 if east else -1, 1 if south else -1, 1 if time else -1])


def run_rounds(rounds, weights, shift=0, enables=None):
    """Residual site sets and pairs of rounds 0 to n-2 of a list of event site lists."""
    planes = [plane_of(sites) for sites in rounds]
    enables = enables or [1] * (len(planes) - 1)
    previous = npd.zero_plane()
    preclaims = npd.zero_plane()
    residuals, pairs = [], []
    for t in range(len(planes) - 1):
        round_pairs = []
        bitmaps, preclaims = npd.round_pass(previous, planes[t], planes[t + 1], preclaims,
                                            weights, shift, enables[t], pairs=round_pairs)
        plane = npd.bitmaps_to_plane(bitmaps)
        residuals.append({(int(r), int(c)) for r, c in zip(*np.nonzero(plane))})
        pairs.append(round_pairs)
        previous = planes[t]
    return residuals, pairs


def hand_case(name, rounds, weights, expected, expected_pairs=None, enables=None):
    residuals, pairs = run_rounds(rounds, weights, enables=enables)
    ok = check(residuals == expected, "%s: residual %s, expected %s" % (name, residuals, expected))
    if expected_pairs is not None:
        got = [[(step, site, partner, npd.EDGE_NAMES[edge]) for step, _, site, partner, edge in round_pairs]
               for round_pairs in pairs]
        ok = check(got == expected_pairs, "%s: pairs %s, expected %s" % (name, got, expected_pairs)) and ok
    print("  %-46s %s" % (name, "ok" if ok else "FAIL"))


def test_pair_removal():
    section("pair removal by hand")
    all_edges = constant_weights(True, True, True)
    east_only = constant_weights(True, False, False)
    south_only = constant_weights(False, True, False)
    time_only = constant_weights(False, False, True)

    # (2,7) in tile 0 pairs east with (2,8) in tile 1 at step 8*2+7
    hand_case("east across a tile edge, step 23",
              [[(2, 7), (2, 8)], []], east_only,
              [set()], [[(23, (2, 7), (2, 8), "east")]])

    # tile 1 decides (3,8) at step 24 and takes (4,8) before (3,7) is reached
    hand_case("east tile decides first, step 24 before 31",
              [[(3, 7), (3, 8), (4, 8)], []], all_edges,
              [{(3, 7)}], [[(24, (3, 8), (4, 8), "south")]])

    # row 7 of tile 0 pairs south into tile 4 in steps 62 and 63
    hand_case("south across a tile edge, steps 62 and 63",
              [[(7, 6), (8, 6), (7, 7), (8, 7)], []], south_only,
              [set()], [[(62, (7, 6), (8, 6), "south"), (63, (7, 7), (8, 7), "south")]])

    # (8,6) already paired south in step 6, so step 62 finds it claimed
    hand_case("south partner claimed earlier by its own tile",
              [[(7, 6), (8, 6), (9, 6), (7, 7), (8, 7)], []], south_only,
              [{(7, 6)}], [[(6, (8, 6), (9, 6), "south"), (63, (7, 7), (8, 7), "south")]])

    # east edge of step 63 from tile 4 into tile 5
    hand_case("east across a tile edge, step 63",
              [[(15, 7), (15, 8)], []], east_only,
              [set()], [[(63, (15, 7), (15, 8), "east")]])

    # pre-claim of round 1 removes (10,3) there, so round 2 keeps its event
    hand_case("time pair, pre-claim removes the next event",
              [[(10, 3)], [(10, 3)], [(10, 3)], []], time_only,
              [set(), set(), {(10, 3)}],
              [[(19, (10, 3), (10, 3), "time")], [], []])

    # a pass with removal disabled still drops the pre-claimed event
    hand_case("time pair, pre-claim stands with enable 0",
              [[(10, 3)], [(10, 3), (10, 4)], [(10, 4)], []], all_edges,
              [set(), {(10, 4)}, {(10, 4)}],
              [[(19, (10, 3), (10, 3), "time")], [], []], enables=[1, 0, 1])

    # columns 15 and 16 are different bases and never pair
    hand_case("columns 15 and 16 never pair",
              [[(4, 15), (4, 16)], []], all_edges, [{(4, 15), (4, 16)}], [[]])

    # window reads 0 across the X/Z boundary
    west_detector = [0] * npd.TAPS
    west_detector[12] = 1
    window_weights = single_unit_weights(west_detector, 0, [2, 0, 0], [-1, -1, -1])
    hand_case("window stops at the X/Z boundary",
              [[(4, 15), (4, 16), (4, 17)], []], window_weights,
              [{(4, 15), (4, 16), (4, 17)}], [[]])
    hand_case("same window away from the boundary",
              [[(4, 5), (4, 6), (4, 7)], []], window_weights,
              [{(4, 5)}], [[(38, (4, 6), (4, 7), "east")]])

    # east wins over south
    hand_case("east wins over south",
              [[(12, 2), (12, 3), (13, 2)], []], all_edges,
              [{(13, 2)}], [[(34, (12, 2), (12, 3), "east")]])

    # a chain of three makes one pair
    hand_case("chain of three, one pair",
              [[(20, 9), (20, 10), (20, 11)], []], east_only,
              [{(20, 11)}], [[(33, (20, 9), (20, 10), "east")]])

    # grid edge reads as no event
    hand_case("grid edge has no partner",
              [[(31, 5), (17, 31), (30, 20)], []], all_edges,
              [{(31, 5), (17, 31), (30, 20)}], [[]])

    # enable 0 from the start passes every event
    hand_case("enable 0 passes every event",
              [[(2, 7), (2, 8)], [(2, 7)], []], all_edges,
              [{(2, 7), (2, 8)}, {(2, 7)}], [[], []], enables=[0, 0])


# Self-consistency

def random_weights(rng, hidden_units=npd.HIDDEN_UNITS):
    return npd.Weights.from_arrays(
        rng.integers(-128, 128, (hidden_units, npd.TAPS)), rng.integers(-128, 128, hidden_units),
        rng.integers(-128, 128, (3, hidden_units)), rng.integers(-128, 128, 3))


def test_tile_order():
    section("tile order within a step")
    rng = np.random.default_rng(11)
    differences = 0
    for trial in range(20):
        weights = random_weights(rng)
        planes = [(rng.random((32, 32)) < 0.35).astype(np.uint8) & npd.USED_MASK for _ in range(3)]
        preclaims = planes[1] & (rng.random((32, 32)) < 0.1)
        reference = npd.round_pass(*planes, preclaims, weights, trial % 6, 1)
        for order in (range(15, -1, -1), rng.permutation(16)):
            result = npd.round_pass(*planes, preclaims, weights, trial % 6, 1, tile_order=order)
            if result[0] != reference[0] or not np.array_equal(result[1], reference[1]):
                differences += 1
    print("  20 random passes, reversed and shuffled tile order: %d differences" % differences)
    check(differences == 0, "the result does not depend on the tile order")


def test_records():
    section("records and beats")
    rng = np.random.default_rng(5)
    for trial in range(50):
        plane = (rng.random((32, 32)) < rng.random() * 0.5).astype(np.uint8) & npd.USED_MASK
        round_number = int(rng.integers(0, 200))
        records = npd.round_records(round_number, npd.plane_to_bitmaps(plane))

        # list the records directly from the plane
        direct = []
        for tile in range(16):
            tile_row, tile_col = divmod(tile, 4)
            for r in range(8):
                for c in range(8):
                    row, col = tile_row * 8 + r, tile_col * 8 + c
                    if plane[row, col]:
                        direct.append(((round_number % 32) << 11) | ((col >= 16) << 10) | (row * 32 + col))
        direct.append((round_number % 32) << 11)
        check(records == direct, "records of trial %d match a direct listing" % trial)

        beats = npd.pack_round(records)
        check(len(beats) == (len(records) + 3) // 4, "beat count of trial %d" % trial)
        check(npd.unpack_beats(beats) == records, "unpacked beats of trial %d" % trial)
        last = beats[-1]
        slots = [(last >> (16 * n)) & 0xFFFF for n in range(4)]
        marker_slot = (len(records) - 1) % 4
        check(slots[marker_slot] == (round_number % 32) << 11
              and all(slot == 0xFFFF for slot in slots[marker_slot + 1:]),
              "marker and fill in the last beat of trial %d" % trial)
    empty = npd.pack_round(npd.round_records(33, [0] * 16))
    check(empty == [0xFFFF_FFFF_FFFF_0800], "empty round 33 is one beat, got %s" % [hex(b) for b in empty])
    print("  50 random rounds packed and unpacked")


def test_beats_and_masking():
    section("syndrome beats and masking")
    rng = np.random.default_rng(3)
    plane = (rng.random((32, 32)) < 0.5).astype(np.uint8)
    beats = npd.plane_to_beats(plane)
    check(np.array_equal(npd.beats_to_plane(beats), plane), "beats round trip")
    check(npd.plane_to_beats(plane_of([(5, 3)]))[1] == 1 << (32 + 3), "row 5 col 3 is bit 35 of beat 1")
    check(npd.as_plane(npd.plane_to_int(plane)).tolist() == plane.tolist(), "int round trip")

    # unused sites never carry an event
    model = npd.NpdModel()
    model.push_round(np.ones((32, 32), dtype=np.uint8) ^ npd.USED_MASK)
    model.push_round(npd.zero_plane())
    records = npd.unpack_beats(model.take_beats())
    check(records == [0], "syndrome at unused sites only gives an empty round 0, got %s" % records)
    print("  round trip, bit order and masking checked")


def test_framing():
    section("ingress framing")
    model = npd.NpdModel()
    rounds = [plane_of([(row, 3)]) for row in range(1, 10)]

    def beats_of(plane):
        return [(b == 0, data) for b, data in enumerate(npd.plane_to_beats(plane))]

    # beats without syn_first while idle are dropped, no error
    for first, data in beats_of(rounds[0])[1:4]:
        model.push_beat(first, data)
    check(model.rounds_in == 0 and model.framing_error == 0, "idle beats dropped without error")

    # a complete round
    for first, data in beats_of(rounds[1]):
        model.push_beat(first, data)
    check(model.rounds_in == 1 and model.framing_error == 0, "first complete round counted")

    # missing syn_first after a complete round
    model.push_beat(0, 0xDEAD)
    check(model.framing_error == 1 and model.expect_beat is None, "missing syn_first sets the flag and idles")
    model.write(npd.ADDR_STATUS, 1)
    check(model.framing_error == 0, "STATUS write 1 clears the flag")
    model.push_beat(0, 0xBEEF)
    check(model.framing_error == 0, "a further beat without syn_first while idle is no error")

    # partial rounds of 1 to 7 beats, each cut by syn_first
    for length in range(1, 8):
        for first, data in beats_of(rounds[2])[:length]:
            model.push_beat(first, data)
    check(model.framing_error == 1 and model.rounds_in == 1, "partial rounds dropped with the flag set")
    for first, data in beats_of(rounds[3]):
        model.push_beat(first, data)
    check(model.rounds_in == 2, "the beat that cut the last partial round starts a round")
    check(np.array_equal(model.raw_syndrome, npd.mask_syndrome(rounds[3])),
          "that round is the one that cut the partial round")

    # residual stream sees only complete rounds
    model.push_round(npd.zero_plane())
    records = npd.unpack_beats(model.take_beats())
    check([r >> 11 for r in records if (r & 0x7FF) == 0] == [0, 1], "markers of rounds 0 and 1 only")
    check(model.read(npd.ADDR_ROUNDS_IN) == 3 and model.read(npd.ADDR_ROUNDS_OUT) == 2, "round counters")
    print("  idle drops, missing syn_first, partial rounds of 1 to 7 beats")


def test_registers():
    section("register map")
    rng = np.random.default_rng(9)
    model = npd.NpdModel()
    check(model.read(npd.ADDR_PARAMS) == npd.HIDDEN_UNITS, "PARAMS reads HIDDEN_UNITS")
    check(not model.weights.all_known(), "weights unknown at power-up")
    weights = random_weights(rng)
    for address, data in weights.register_writes():
        model.write(address, data)
    check(model.weights.all_known() and model.weights.same_values(weights), "weight words decode")

    # writes that must be ignored
    before = model.weights.copy()
    ignored = [npd.ADDR_WEIGHTS + h * 8 + k for h in range(npd.HIDDEN_UNITS, 16) for k in range(8)]
    ignored += [npd.ADDR_WEIGHTS + h * 8 + 7 for h in range(npd.HIDDEN_UNITS)]
    ignored += [npd.ADDR_WEIGHTS + 0x80 + o * 4 + 3 for o in range(3)]
    ignored += [npd.ADDR_WEIGHTS + a for a in range(0x8C, 0x100)]
    for address in ignored:
        model.write(address, 0x7F7F7F7F)
    check(model.weights.same_values(before), "ignored weight words change nothing")
    check(model.read(npd.ADDR_CTRL) == 0, "a write to 0x10FF does not reach CTRL")

    # w2 bytes at and above HIDDEN_UNITS are ignored, byte 3 of k = 2 is b2
    model.write(npd.ADDR_WEIGHTS + 0x80 + 2, 0x81_7F_7F_7F)
    check(model.weights.b2[0] == -127, "byte 3 of output word k = 2 is b2")
    expected_w2 = before.w2.copy()
    expected_w2[0][8:] = 127
    check(np.array_equal(model.weights.w2, expected_w2), "w2 bytes of output word k = 2")

    # CTRL, read-only registers and unmapped addresses
    model.write(npd.ADDR_CTRL, 0xFFFF_FF3B)
    check(model.read(npd.ADDR_CTRL) == 0x31 and model.enable == 1 and model.shift == 3, "CTRL fields")
    for address in (npd.ADDR_ROUNDS_IN, npd.ADDR_ROUNDS_OUT, npd.ADDR_PARAMS):
        model.write(address, 0x55)
    check(model.read(npd.ADDR_ROUNDS_IN) == 0 and model.read(npd.ADDR_PARAMS) == npd.HIDDEN_UNITS,
          "read-only registers ignore writes")
    check(model.read(0x1003) == 0 and model.read(0x0005) == 0 and model.read(0x2000) == 0,
          "weight window and unmapped addresses read 0")

    # core reset keeps the weights only
    model.framing_error = 1
    model.core_reset()
    check(model.read(npd.ADDR_CTRL) == 0 and model.read(npd.ADDR_STATUS) == 0, "core reset clears CTRL and STATUS")
    check(model.weights.all_known(), "core reset keeps the weights")
    print("  weight decode, ignored words, CTRL, STATUS, counters, PARAMS, core reset")


def test_stream_against_passes():
    section("stream model against chained passes")
    rng = np.random.default_rng(21)
    weights = random_weights(rng)
    syndromes = [(rng.random((32, 32)) < 0.3).astype(np.uint8) for _ in range(12)]
    enables = [int(rng.integers(0, 2)) for _ in range(12)]
    shifts = [int(rng.integers(0, 16)) for _ in range(12)]

    # run the stream model with CTRL written before each round
    model = npd.NpdModel()
    for address, data in weights.register_writes():
        model.write(address, data)
    for t, syndrome in enumerate(syndromes):
        model.write(npd.ADDR_CTRL, enables[t] | (shifts[t] << 4))
        model.push_round(syndrome)
    stream = model.take_beats()

    # chain the passes by hand, pass t with the CTRL of round t+1
    events = []
    raw = npd.zero_plane()
    for syndrome in syndromes:
        masked = syndrome & npd.USED_MASK
        events.append(masked ^ raw)
        raw = masked
    beats = []
    previous = npd.zero_plane()
    preclaims = npd.zero_plane()
    for t in range(len(events) - 1):
        bitmaps, preclaims = npd.round_pass(previous, events[t], events[t + 1], preclaims,
                                            weights, shifts[t + 1], enables[t + 1])
        beats += npd.pack_round(npd.round_records(t, bitmaps))
        previous = events[t]
    check(stream == beats, "stream model equals the chained passes")
    print("  12 rounds with random CTRL per round: %d beats, %s"
          % (len(stream), "equal" if stream == beats else "different"))

    # core reset restarts round numbers and history
    model.core_reset()
    model.write(npd.ADDR_CTRL, 0)
    model.push_round(syndromes[0])
    model.push_round(syndromes[0])
    records = npd.unpack_beats(model.take_beats())
    expected = npd.round_records(0, npd.plane_to_bitmaps(syndromes[0] & npd.USED_MASK))
    check(records == expected, "after a core reset round 0 holds the whole syndrome")
    print("  core reset restarts at round 0 with round -1 as zeros")


def main():
    print("Hachioji-NPD model tests, HIDDEN_UNITS = %d" % npd.HIDDEN_UNITS)
    test_site_map()
    test_arithmetic()
    test_pair_removal()
    test_tile_order()
    test_records()
    test_beats_and_masking()
    test_framing()
    test_registers()
    test_stream_against_passes()
    print("%d checks, %d failed" % (checks, len(failures)))
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
