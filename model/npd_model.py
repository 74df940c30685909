# Hachioji-NPD reference model

import os
import re

import numpy as np

GRID_SIDE = 32
HALF_COLUMNS = 16
TILE_SIDE = 8
TILE_COLS = 4
TILES = 16
TILE_SITES = 64
TAPS = 27
OUTPUTS = 3
ROUND_BEATS = 8
BEAT_BITS = 128
RECORDS_PER_BEAT = 4
UINT4_MAX = 15

EAST, SOUTH, TIME = 0, 1, 2
EDGE_NAMES = ("east", "south", "time")

FILL_RECORD = 0xFFFF

ADDR_CTRL = 0x0000
ADDR_STATUS = 0x0001
ADDR_ROUNDS_IN = 0x0002
ADDR_ROUNDS_OUT = 0x0003
ADDR_PARAMS = 0x0004
ADDR_WEIGHTS = 0x1000
WEIGHT_WORDS = 0x100
OUTPUT_WORD_BASE = 0x80

PACKAGE_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                            os.pardir, "rtl", "npd_pkg.sv")


class ModelError(Exception):
    """Raised when the model is driven outside what the documents define."""


def read_hidden_units(path=PACKAGE_PATH):
    """Return HIDDEN_UNITS as declared in the RTL package."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+HIDDEN_UNITS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ModelError("HIDDEN_UNITS not found in " + path)
    return int(match.group(1))


HIDDEN_UNITS = read_hidden_units()


# Site map

def basis(col):
    """Basis of a grid column: 0 for X (columns 0 to 15), 1 for Z."""
    return 0 if col < HALF_COLUMNS else 1


def site_used(row, col):
    """True where the grid site holds a check."""
    if not (0 <= row < GRID_SIDE and 0 <= col < GRID_SIDE):
        return False
    if col < HALF_COLUMNS:
        return col != (0 if row % 2 == 0 else HALF_COLUMNS - 1)
    return 1 <= row <= GRID_SIDE - 2


def plaquette_site(i, j):
    """Grid site (row, col) of plaquette (i, j). X where i+j is even."""
    if (i + j) % 2 == 0:
        return i, j // 2
    return i, HALF_COLUMNS + j // 2


def site_plaquette(row, col):
    """Plaquette (i, j) at grid site (row, col), the inverse of plaquette_site."""
    if col < HALF_COLUMNS:
        return row, 2 * col + row % 2
    return row, 2 * (col - HALF_COLUMNS) + 1 - row % 2


USED_MASK = np.array([[site_used(row, col) for col in range(GRID_SIDE)]
                      for row in range(GRID_SIDE)], dtype=bool)


def site_index(row, col):
    return row * GRID_SIDE + col


def tile_site(row, col):
    """(tile, local site k) of a grid site."""
    tile = (row // TILE_SIDE) * TILE_COLS + col // TILE_SIDE
    return tile, (row % TILE_SIDE) * TILE_SIDE + col % TILE_SIDE


def grid_site(tile, k):
    """Grid (row, col) of local site k of a tile."""
    tile_row, tile_col = divmod(tile, TILE_COLS)
    r, c = divmod(k, TILE_SIDE)
    return tile_row * TILE_SIDE + r, tile_col * TILE_SIDE + c


# Planes and beats

def zero_plane():
    return np.zeros((GRID_SIDE, GRID_SIDE), dtype=np.uint8)


def as_plane(plane):
    """Copy of a 32x32 plane as uint8 0/1. Accepts arrays or a 1024-bit int."""
    if isinstance(plane, (int, np.integer)):
        bits = [(int(plane) >> s) & 1 for s in range(GRID_SIDE * GRID_SIDE)]
        return np.array(bits, dtype=np.uint8).reshape(GRID_SIDE, GRID_SIDE)
    result = (np.asarray(plane) != 0).astype(np.uint8)
    if result.shape != (GRID_SIDE, GRID_SIDE):
        raise ModelError("a plane must be 32x32")
    return result


def plane_to_int(plane):
    """1024-bit int of a plane, bit s = site s."""
    value = 0
    for s in np.flatnonzero(as_plane(plane).reshape(-1)):
        value |= 1 << int(s)
    return value


def mask_syndrome(plane):
    """Force unused sites to 0, as the dealer does."""
    return as_plane(plane) & USED_MASK


def plane_to_beats(plane):
    """Eight 128-bit beats of a round. Bit i of beat b is row 4b + i/32, column i%32."""
    plane = as_plane(plane)
    beats = []
    for b in range(ROUND_BEATS):
        value = 0
        for row_offset in range(4):
            row = plane[4 * b + row_offset]
            for col in np.flatnonzero(row):
                value |= 1 << (row_offset * GRID_SIDE + int(col))
        beats.append(value)
    return beats


def beats_to_plane(beats):
    """Inverse of plane_to_beats."""
    plane = zero_plane()
    for b, value in enumerate(beats):
        for i in range(BEAT_BITS):
            if (value >> i) & 1:
                plane[4 * b + i // GRID_SIDE, i % GRID_SIDE] = 1
    return plane


# Weights

class Weights:
    """Network weights as signed ints: w1[h][tap], b1[h], w2[o][h], b2[o].

    known marks every value written since power-up. Unknown values read as 0.
    """

    def __init__(self, hidden_units=HIDDEN_UNITS):
        self.hidden_units = hidden_units
        self.w1 = np.zeros((hidden_units, TAPS), dtype=np.int64)
        self.b1 = np.zeros(hidden_units, dtype=np.int64)
        self.w2 = np.zeros((OUTPUTS, hidden_units), dtype=np.int64)
        self.b2 = np.zeros(OUTPUTS, dtype=np.int64)
        self.known_w1 = np.zeros((hidden_units, TAPS), dtype=bool)
        self.known_b1 = np.zeros(hidden_units, dtype=bool)
        self.known_w2 = np.zeros((OUTPUTS, hidden_units), dtype=bool)
        self.known_b2 = np.zeros(OUTPUTS, dtype=bool)

    @classmethod
    def from_arrays(cls, w1, b1, w2, b2):
        """Weights with every value known, checked for the INT8 range."""
        w1 = np.asarray(w1, dtype=np.int64)
        weights = cls(w1.shape[0])
        weights.w1[:] = w1
        weights.b1[:] = b1
        weights.w2[:] = w2
        weights.b2[:] = b2
        for array in (weights.w1, weights.b1, weights.w2, weights.b2):
            if array.min() < -128 or array.max() > 127:
                raise ModelError("weight outside INT8")
        weights.known_w1[:] = True
        weights.known_b1[:] = True
        weights.known_w2[:] = True
        weights.known_b2[:] = True
        return weights

    def copy(self):
        other = Weights(self.hidden_units)
        for name in ("w1", "b1", "w2", "b2", "known_w1", "known_b1",
                     "known_w2", "known_b2"):
            getattr(other, name)[:] = getattr(self, name)
        return other

    def all_known(self):
        return bool(self.known_w1.all() and self.known_b1.all()
                    and self.known_w2.all() and self.known_b2.all())

    def same_values(self, other):
        return all(np.array_equal(getattr(self, name), getattr(other, name))
                   for name in ("w1", "b1", "w2", "b2"))

    def register_writes(self):
        """(address, data) writes that load these weights through the register port."""
        writes = []
        for h in range(self.hidden_units):
            for k in range(7):
                data = 0
                for n in range(4):
                    index = 4 * k + n
                    value = self.w1[h][index] if index < TAPS else self.b1[h]
                    data |= (int(value) & 0xFF) << (8 * n)
                writes.append((ADDR_WEIGHTS + h * 8 + k, data))
        for o in range(OUTPUTS):
            for k in range(3):
                data = 0
                for n in range(4):
                    index = 4 * k + n
                    if k == 2 and n == 3:
                        value = self.b2[o]
                    elif index < self.hidden_units:
                        value = self.w2[o][index]
                    else:
                        value = 0
                    data |= (int(value) & 0xFF) << (8 * n)
                writes.append((ADDR_WEIGHTS + OUTPUT_WORD_BASE + o * 4 + k, data))
        return writes

    def write_word(self, a, data):
        """Apply weight word a (0x00 to 0xFF) as the interface's weight word table."""
        data_bytes = [(data >> (8 * n)) & 0xFF for n in range(4)]
        signed = [value - 256 if value >= 128 else value for value in data_bytes]
        if a < OUTPUT_WORD_BASE:
            h, k = divmod(a, 8)
            if h >= self.hidden_units or k == 7:
                return
            for n in range(4):
                index = 4 * k + n
                if index < TAPS:
                    self.w1[h][index] = signed[n]
                    self.known_w1[h][index] = True
                else:
                    self.b1[h] = signed[n]
                    self.known_b1[h] = True
            return
        o, k = divmod(a - OUTPUT_WORD_BASE, 4)
        if o >= OUTPUTS or k == 3:
            return
        for n in range(4):
            index = 4 * k + n
            if k == 2 and n == 3:
                self.b2[o] = signed[n]
                self.known_b2[o] = True
            elif index < self.hidden_units:
                self.w2[o][index] = signed[n]
                self.known_w2[o][index] = True


# Network

def hidden_activation(total, shift):
    """ReLU, round-half-up shift and UINT4 saturation of one hidden sum."""
    value = max(total, 0)
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    return min(value, UINT4_MAX)


def site_network(window, weights, shift):
    """Hidden values and the three output sums for one 27-tap window, by plain loops."""
    hidden = []
    for h in range(weights.hidden_units):
        total = int(weights.b1[h])
        for tap in range(TAPS):
            if window[tap]:
                total += int(weights.w1[h][tap])
        if not -4096 <= total <= 4095:
            raise ModelError("hidden sum outside 13 bits")
        hidden.append(hidden_activation(total, shift))
    outputs = []
    for o in range(OUTPUTS):
        total = int(weights.b2[o])
        for h in range(weights.hidden_units):
            total += int(weights.w2[o][h]) * hidden[h]
        if not -32768 <= total <= 32767:
            raise ModelError("output sum outside 16 bits")
        outputs.append(total)
    return hidden, outputs


def site_window(prev, cur, nxt, row, col):
    """27-tap window of one site, tap (dt+1)*9 + (dr+1)*3 + (dc+1)."""
    planes = (prev, cur, nxt)
    window = []
    for dt in range(3):
        for dr in (-1, 0, 1):
            for dc in (-1, 0, 1):
                r, c = row + dr, col + dc
                inside = 0 <= r < GRID_SIDE and 0 <= c < GRID_SIDE
                if inside and basis(c) == basis(col):
                    window.append(int(planes[dt][r, c] != 0))
                else:
                    window.append(0)
    return window


def event_windows(prev, cur, nxt):
    """Windows of every site as an int array (32, 32, 27)."""
    planes = np.stack([as_plane(prev), as_plane(cur), as_plane(nxt)]).astype(np.int64)
    windows = np.zeros((GRID_SIDE, GRID_SIDE, TAPS), dtype=np.int64)

    # pad each half apart so that columns 15 and 16 never meet
    for first in (0, HALF_COLUMNS):
        padded = np.pad(planes[:, :, first:first + HALF_COLUMNS], ((0, 0), (1, 1), (1, 1)))
        for dt in range(3):
            for dr in range(3):
                for dc in range(3):
                    tap = dt * 9 + dr * 3 + dc
                    windows[:, first:first + HALF_COLUMNS, tap] = \
                        padded[dt, dr:dr + GRID_SIDE, dc:dc + HALF_COLUMNS]
    return windows


def network_outputs(prev, cur, nxt, weights, shift):
    """Output sums of every site as an int array (32, 32, 3)."""
    windows = event_windows(prev, cur, nxt)
    sums = windows @ weights.w1.T + weights.b1
    if sums.min() < -4096 or sums.max() > 4095:
        raise ModelError("hidden sum outside 13 bits")

    # activate
    hidden = np.maximum(sums, 0)
    if shift > 0:
        hidden = (hidden + (1 << (shift - 1))) >> shift
    hidden = np.minimum(hidden, UINT4_MAX)

    outputs = hidden @ weights.w2.T + weights.b2
    if outputs.min() < -32768 or outputs.max() > 32767:
        raise ModelError("output sum outside 16 bits")
    return outputs


# Pair removal

def edge_partner(row, col, edge):
    """Grid partner (row, col) of an edge, or None outside the grid or across the X/Z boundary."""
    if edge == EAST:
        if col + 1 >= GRID_SIDE or col + 1 == HALF_COLUMNS:
            return None
        return row, col + 1
    if edge == SOUTH:
        if row + 1 >= GRID_SIDE:
            return None
        return row + 1, col
    return row, col


def round_pass(prev, cur, nxt, preclaims, weights, shift, enable,
               pairs=None, tile_order=None):
    """Pass of round t by the step model.

    prev, cur and nxt are the event planes of rounds t-1, t and t+1, and
    preclaims holds the claims made on round t by time edges of the pass of
    round t-1. Returns (bitmaps, next_claims): the residual bitmap of each
    tile (bit k = local site k) and the claims made on round t+1. When pairs
    is a list, every removed pair is appended as (step, tile, site, partner,
    edge), with sites as grid (row, col).
    """
    cur = as_plane(cur)
    nxt = as_plane(nxt)
    claimed = as_plane(preclaims).astype(bool)
    next_claims = np.zeros((GRID_SIDE, GRID_SIDE), dtype=bool)

    if enable:
        if not weights.all_known():
            raise ModelError("removal enabled with weights never written")
        positive = network_outputs(prev, cur, nxt, weights, shift) > 0
        order = list(range(TILES)) if tile_order is None else list(tile_order)
        for step in range(TILE_SITES):
            for tile in order:
                row, col = grid_site(tile, step)
                if not cur[row, col] or claimed[row, col]:
                    continue

                # try east, south, time in turn
                for edge in (EAST, SOUTH, TIME):
                    if not positive[row, col, edge]:
                        continue
                    partner = edge_partner(row, col, edge)
                    if partner is None:
                        continue
                    if edge == TIME:
                        if not nxt[partner] or next_claims[partner]:
                            continue
                        next_claims[partner] = True
                    else:
                        if not cur[partner] or claimed[partner]:
                            continue
                        claimed[partner] = True
                    claimed[row, col] = True
                    if pairs is not None:
                        pairs.append((step, tile, (row, col), partner, edge))
                    break

    residual = cur.astype(bool) & ~claimed
    return plane_to_bitmaps(residual), next_claims.astype(np.uint8)


def plane_to_bitmaps(plane):
    """Sixteen 64-bit tile bitmaps of a plane, bit k = local site k."""
    plane = as_plane(plane)
    bitmaps = []
    for tile in range(TILES):
        value = 0
        for k in range(TILE_SITES):
            if plane[grid_site(tile, k)]:
                value |= 1 << k
        bitmaps.append(value)
    return bitmaps


def bitmaps_to_plane(bitmaps):
    plane = zero_plane()
    for tile, value in enumerate(bitmaps):
        for k in range(TILE_SITES):
            if (value >> k) & 1:
                plane[grid_site(tile, k)] = 1
    return plane


# Records and beats

def make_record(round_number, row, col):
    return ((round_number % 32) << 11) | (basis(col) << 10) | site_index(row, col)


def end_marker(round_number):
    return (round_number % 32) << 11


def round_records(round_number, bitmaps):
    """Records of one round in tile, then local site order, ending with the marker."""
    records = []
    for tile, value in enumerate(bitmaps):
        for k in range(TILE_SITES):
            if (value >> k) & 1:
                records.append(make_record(round_number, *grid_site(tile, k)))
    records.append(end_marker(round_number))
    return records


def pack_round(records):
    """Beats of one round's records, filled with 16'hFFFF after the marker."""
    padded = list(records)
    while len(padded) % RECORDS_PER_BEAT:
        padded.append(FILL_RECORD)
    beats = []
    for first in range(0, len(padded), RECORDS_PER_BEAT):
        value = 0
        for n, record in enumerate(padded[first:first + RECORDS_PER_BEAT]):
            value |= record << (16 * n)
        beats.append(value)
    return beats


def unpack_beats(beats):
    """Records of a beat list with the fill dropped."""
    records = []
    for value in beats:
        for n in range(RECORDS_PER_BEAT):
            record = (value >> (16 * n)) & 0xFFFF
            if record != FILL_RECORD:
                records.append(record)
    return records


# Partition

class NpdModel:
    """The partition from syndrome beats in to residual beats out.

    Drive it with write(), push_beat() and core_reset(), and collect the
    residual beats with take_beats(). The pass of round t runs when the last
    beat of round t+1 is accepted, with the configuration in force then.
    round_log keeps one dict per evaluated round (round, events, residual,
    pairs, enable) across core resets.
    """

    def __init__(self, hidden_units=HIDDEN_UNITS):
        self.hidden_units = hidden_units
        self.weights = Weights(hidden_units)
        self.round_log = []
        self.core_reset()

    def core_reset(self):
        """Clear everything except the weights."""
        self.enable = 0
        self.shift = 0
        self.framing_error = 0
        self.rounds_in = 0
        self.rounds_out = 0
        self.expect_beat = None
        self.partial = []
        self.raw_syndrome = zero_plane()
        self.previous_events = zero_plane()
        self.current_events = None
        self.current_round = None
        self.preclaims = zero_plane()
        self.out_beats = []

    # register port

    def write(self, address, data):
        address &= 0xFFFF
        data &= 0xFFFFFFFF
        if address == ADDR_CTRL:
            self.enable = data & 1
            self.shift = (data >> 4) & 0xF
        elif address == ADDR_STATUS:
            if data & 1:
                self.framing_error = 0
        elif ADDR_WEIGHTS <= address < ADDR_WEIGHTS + WEIGHT_WORDS:
            self.weights.write_word(address - ADDR_WEIGHTS, data)

    def read(self, address, rounds_waiting=0):
        """Register read. The buffer occupancy of STATUS is not modelled and is
        taken from rounds_waiting (0 once the stream is idle)."""
        address &= 0xFFFF
        if address == ADDR_CTRL:
            return self.enable | (self.shift << 4)
        if address == ADDR_STATUS:
            return self.framing_error | ((rounds_waiting & 0x7F) << 8)
        if address == ADDR_ROUNDS_IN:
            return self.rounds_in & 0xFFFFFFFF
        if address == ADDR_ROUNDS_OUT:
            return self.rounds_out & 0xFFFFFFFF
        if address == ADDR_PARAMS:
            return self.hidden_units & 0xF
        return 0

    # syndrome stream

    def push_beat(self, first, data):
        """One transferred syndrome beat, through the framing rules."""
        first = 1 if first else 0
        data &= (1 << BEAT_BITS) - 1
        if self.expect_beat is None or self.expect_beat == 0:
            if first:
                self.partial = [data]
                self.expect_beat = 1
            elif self.expect_beat == 0:
                self.framing_error = 1
                self.expect_beat = None
            return
        if first:
            self.framing_error = 1
            self.partial = [data]
            self.expect_beat = 1
            return
        self.partial.append(data)
        if self.expect_beat < ROUND_BEATS - 1:
            self.expect_beat += 1
            return
        self.expect_beat = 0
        self._accept_round(beats_to_plane(self.partial))
        self.partial = []

    def push_round(self, plane):
        for b, data in enumerate(plane_to_beats(plane)):
            self.push_beat(b == 0, data)

    def _accept_round(self, syndrome):
        self.rounds_in += 1
        syndrome = mask_syndrome(syndrome)
        events = syndrome ^ self.raw_syndrome
        self.raw_syndrome = syndrome
        if self.current_events is None:
            self.current_events = events
            self.current_round = 0
            return

        pairs = []
        bitmaps, next_claims = round_pass(
            self.previous_events, self.current_events, events, self.preclaims,
            self.weights, self.shift, self.enable, pairs=pairs)
        records = round_records(self.current_round, bitmaps)
        self.out_beats.extend(pack_round(records))
        self.rounds_out += 1
        self.round_log.append({
            "round": self.current_round,
            "events": int(self.current_events.sum()),
            "residual": len(records) - 1,
            "pairs": pairs,
            "enable": self.enable,
        })

        self.previous_events = self.current_events
        self.current_events = events
        self.current_round += 1
        self.preclaims = next_claims

    def take_beats(self):
        """Residual beats produced since the last call."""
        beats = self.out_beats
        self.out_beats = []
        return beats


def run_segments(segments, hidden_units=HIDDEN_UNITS, model=None):
    """Expected residual beats of each segment of a case.

    A segment is a dict with 'reset' (core reset before it), 'writes'
    [(address, data)] and 'beats' [(first, data)].
    """
    model = model or NpdModel(hidden_units)
    expected = []
    for segment in segments:
        if segment.get("reset"):
            model.core_reset()
        for address, data in segment["writes"]:
            model.write(address, data)
        for first, data in segment["beats"]:
            model.push_beat(first, data)
        expected.append(model.take_beats())
    return expected
