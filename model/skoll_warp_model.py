#!/usr/bin/env python3

import argparse
import random
import signal
import sys
from fractions import Fraction

# FRAME AND MESH SIZES
WIDTH = 2880
HEIGHT = 2880
STRIPS = 4
STRIP_WIDTH = 720
BLOCK = 8
BLOCKS_PER_BAND = 90
BANDS = 360
CELL = 96
MESH_SIZE = 32
COORD_BITS = 20
PHASE_BITS = 6
PHASE_MASK = 63
BOX_MARGIN = 4                    # LSB, covers the pixel pass rounding
PREFETCH_BLOCKS = 3
CHANNELS = ("red", "green", "blue")
CHANNEL_BITS = 10
CHANNEL_MAX = 1023
ENTRY_SIZES = (32, 64, 128)
ADDRESS_BITS = 40


class ModelError(AssertionError):
    pass


def require(condition, message):
    if not condition:
        raise ModelError(message)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# VERTEX FORMAT

def pack_vertex(coordinates):
    """coordinates: ((red x, red y), (green x, green y), (blue x, blue y))"""
    word = 0
    field = 0
    for x, y in coordinates:
        for value in (x, y):
            require(-(1 << 19) <= value < (1 << 19), "vertex field %d out of range" % value)
            word |= (value & 0xFFFFF) << (COORD_BITS * field)
            field += 1
    return word


def unpack_vertex(word):
    fields = [signed(word >> (COORD_BITS * field), COORD_BITS) for field in range(6)]
    return ((fields[0], fields[1]), (fields[2], fields[3]), (fields[4], fields[5]))


class Mesh:
    """Lens mesh of one eye, 32 x 32 vertex words, indexed [row][column]."""

    def __init__(self, words):
        require(len(words) == MESH_SIZE and all(len(row) == MESH_SIZE for row in words),
                "mesh must be 32 x 32")
        self.words = words
        self.vertices = [[unpack_vertex(word) for word in row] for row in words]

    @classmethod
    def from_function(cls, function):
        """function(column, row) gives the vertex coordinates in 14.6 LSB."""
        return cls([[pack_vertex(function(column, row)) for column in range(MESH_SIZE)]
                    for row in range(MESH_SIZE)])

    def sram_images(self):
        """Contents of the eye's two mesh SRAMs, 256 words each, two vertices a word."""
        images = [[0] * 256 for _ in range(2)]
        for index in range(MESH_SIZE * MESH_SIZE):
            sram, offset = divmod(index, 512)
            images[sram][offset >> 1] |= self.words[index // MESH_SIZE][index % MESH_SIZE] << (128 * (offset & 1))
        return images


def mesh_data_registers(word):
    """MESH_DATA0 to MESH_DATA3 values that store one vertex."""
    return [(word >> 32 * index) & 0xFFFFFFFF for index in range(3)] + [(word >> 96) & 0xFFFFFF]


def saturate(value):
    return clamp(value, -(1 << 19), (1 << 19) - 1)


def identity_mesh(shift_x=0, shift_y=0):
    def vertex(column, row):
        x = saturate(CELL * column * 64 + shift_x)
        y = saturate(CELL * row * 64 + shift_y)
        return ((x, y), (x, y), (x, y))
    return Mesh.from_function(vertex)


def scaled_mesh(scales, center=(WIDTH / 2, HEIGHT / 2)):
    """Uniform scale about the centre, one factor for each channel."""
    def vertex(column, row):
        result = []
        for scale in scales:
            x = center[0] + (CELL * column - center[0]) * scale
            y = center[1] + (CELL * row - center[1]) * scale
            result.append((saturate(round(x * 64)), saturate(round(y * 64))))
        return tuple(result)
    return Mesh.from_function(vertex)


def lens_mesh(eye, k1=0.20, k2=0.05, scales=(1.000, 1.012, 1.024)):
    """Radial pre-distortion, with a slightly larger scale for green and blue."""
    center_x = WIDTH / 2 + (36 if eye == 0 else -36)
    center_y = HEIGHT / 2
    radius = WIDTH / 2

    def vertex(column, row):
        dx = (CELL * column - center_x) / radius
        dy = (CELL * row - center_y) / radius
        r2 = dx * dx + dy * dy
        factor = 1 + k1 * r2 + k2 * r2 * r2
        result = []
        for scale in scales:
            x = center_x + dx * radius * factor * scale
            y = center_y + dy * radius * factor * scale
            result.append((saturate(round(x * 64)), saturate(round(y * 64))))
        return tuple(result)
    return Mesh.from_function(vertex)


def random_mesh(seed, spread=None):
    """Whole-range random vertices, or an identity mesh with random offsets of up to spread LSB."""
    generator = random.Random(seed)

    def vertex(column, row):
        if spread is None:
            return tuple((generator.randrange(-(1 << 19), 1 << 19),
                          generator.randrange(-(1 << 19), 1 << 19)) for _ in CHANNELS)
        x = CELL * column * 64
        y = CELL * row * 64
        return tuple((saturate(x + generator.randint(-spread, spread)),
                      saturate(y + generator.randint(-spread, spread))) for _ in CHANNELS)
    return Mesh.from_function(vertex)


# MESH INTERPOLATION

def cell_weight(offset):
    """65536 offset / 96 rounded up, which keeps identity and integer-scale meshes exact."""
    return (2048 * offset + 2) // 3


CELL_WEIGHTS = tuple(cell_weight(offset) for offset in range(CELL))


def lerp(start, end, weight):
    difference = end - start
    require(-(1 << 20) <= difference < (1 << 20), "difference exceeds 21 bits")
    return start + ((difference * weight) >> 16)


def source_coordinates(mesh, x, y):
    """Source (sx, sy) of output pixel (x, y) for each channel, 14.6 LSB."""
    cell_x, u = divmod(x, CELL)
    cell_y, v = divmod(y, CELL)
    weight_u = CELL_WEIGHTS[u]
    weight_v = CELL_WEIGHTS[v]
    a = mesh.vertices[cell_y][cell_x]
    b = mesh.vertices[cell_y][cell_x + 1]
    c = mesh.vertices[cell_y + 1][cell_x]
    d = mesh.vertices[cell_y + 1][cell_x + 1]
    result = []
    for channel in range(3):
        pair = []
        for axis in range(2):
            left = lerp(a[channel][axis], c[channel][axis], weight_v)
            right = lerp(b[channel][axis], d[channel][axis], weight_v)
            value = lerp(left, right, weight_u)
            require(-(1 << 19) <= value < (1 << 19), "coordinate exceeds 20 bits")
            pair.append(value)
        result.append(tuple(pair))
    return tuple(result)


def block_coordinates(mesh, x0, y0):
    """Source coordinates of the 64 pixels of the block at (x0, y0), as [channel][axis][pixel].

    Gives the same values as source_coordinates, with the column sums shared by each row.
    """
    cell_x, u0 = divmod(x0, CELL)
    cell_y, v0 = divmod(y0, CELL)
    a = mesh.vertices[cell_y][cell_x]
    b = mesh.vertices[cell_y][cell_x + 1]
    c = mesh.vertices[cell_y + 1][cell_x]
    d = mesh.vertices[cell_y + 1][cell_x + 1]
    weights_u = CELL_WEIGHTS[u0:u0 + BLOCK]
    result = []
    for channel in range(3):
        axes = []
        for axis in range(2):
            values = []
            top_left = a[channel][axis]
            top_right = b[channel][axis]
            down_left = c[channel][axis] - top_left
            down_right = d[channel][axis] - top_right
            for row in range(BLOCK):
                weight_v = CELL_WEIGHTS[v0 + row]
                left = top_left + ((down_left * weight_v) >> 16)
                across = top_right + ((down_right * weight_v) >> 16) - left
                values.extend(left + ((across * weight_u) >> 16) for weight_u in weights_u)
            axes.append(values)
        result.append(axes)
    return result


# SOURCE BORDER

def footprint_axis(coordinate, size):
    """Window start, tap select (window offset of taps 0..3) and phase along one axis."""
    integer = coordinate >> PHASE_BITS
    phase = coordinate & PHASE_MASK
    start = clamp(integer - 1, 0, size - 4)
    select = tuple(clamp(integer - 1 + tap, 0, size - 1) - start for tap in range(4))
    return start, select, phase


# CATMULL-ROM FILTER

def round_half_away(value):
    magnitude = abs(value)
    rounded = int(magnitude + Fraction(1, 2))
    return rounded if value >= 0 else -rounded


def catmull_rom_weights(phase):
    t = Fraction(phase, 64)
    w0 = round_half_away(128 * (-t ** 3 + 2 * t ** 2 - t) / 2)
    w2 = round_half_away(128 * (-3 * t ** 3 + 4 * t ** 2 + t) / 2)
    w3 = round_half_away(128 * (t ** 3 - t ** 2) / 2)
    w1 = 128 - w0 - w2 - w3
    return (w0, w1, w2, w3)


WEIGHTS = tuple(catmull_rom_weights(phase) for phase in range(64))


def filter_window(window, phase_x, phase_y):
    """window[i][j]: row i, column j of the taps; returns the 10-bit channel value."""
    weights_x = WEIGHTS[phase_x]
    weights_y = WEIGHTS[phase_y]
    rows = [sum(weights_x[j] * window[i][j] for j in range(4)) for i in range(4)]
    total = sum(weights_y[i] * rows[i] for i in range(4))
    return clamp((total + 8192) >> 14, 0, CHANNEL_MAX)


def filter_bounds():
    """Extremes of the horizontal sums and of the accumulator over every phase pair and 10-bit tap."""
    row_ranges = []
    for weights in WEIGHTS:
        row_ranges.append((sum(w for w in weights if w < 0) * CHANNEL_MAX,
                           sum(w for w in weights if w > 0) * CHANNEL_MAX))
    total_low = total_high = 0
    for row_low, row_high in row_ranges:
        for weights in WEIGHTS:
            total_high = max(total_high, sum(w * (row_high if w > 0 else row_low) for w in weights))
            total_low = min(total_low, sum(w * (row_low if w > 0 else row_high) for w in weights))
    return (min(low for low, _ in row_ranges), max(high for _, high in row_ranges), total_low, total_high)


# SOURCE IMAGE

def pattern_pixel(x, y, seed=1):
    """Procedural 30-bit source pixel."""
    value = (x * 0x9E3779B1 + y * 0x85EBCA77 + seed * 0xC2B2AE3D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
    value ^= value >> 12
    value = (value * 0x297A2D39) & 0xFFFFFFFF
    value ^= value >> 15
    return value & 0x3FFFFFFF


def channel_of(pixel, channel):
    return (pixel >> (CHANNEL_BITS * channel)) & CHANNEL_MAX


# PIXELS

class Footprint:
    __slots__ = ("xs", "ys", "column_select", "row_select", "phase_x", "phase_y")

    def __init__(self, sx, sy):
        self.xs, self.column_select, self.phase_x = footprint_axis(sx, WIDTH)
        self.ys, self.row_select, self.phase_y = footprint_axis(sy, HEIGHT)


def filter_channel(source, footprint, channel):
    window = [[channel_of(source(footprint.xs + footprint.column_select[j],
                                 footprint.ys + footprint.row_select[i]), channel)
               for j in range(4)] for i in range(4)]
    return filter_window(window, footprint.phase_x, footprint.phase_y)


def output_pixel(mesh, source, x, y):
    pixel = 0
    for channel, (sx, sy) in enumerate(source_coordinates(mesh, x, y)):
        pixel |= filter_channel(source, Footprint(sx, sy), channel) << (CHANNEL_BITS * channel)
    return pixel


# BLOCKS AND PORT ORDER

def block_origin(strip, band, column):
    return STRIP_WIDTH * strip + BLOCK * column, BLOCK * band


def block_pixels(strip, band, column):
    x0, y0 = block_origin(strip, band, column)
    return [(x0 + index % BLOCK, y0 + index // BLOCK) for index in range(BLOCK * BLOCK)]


def slice_blocks(first_band=0, last_band=BANDS - 1):
    """Blocks of one slice in its own order, as (block number, band, column)."""
    for band in range(first_band, last_band + 1):
        for column in range(BLOCKS_PER_BAND):
            yield BLOCKS_PER_BAND * band + column, band, column


def port_order(first_band=0, last_band=BANDS - 1):
    """Blocks on an eye's port: (band, column, strip, block_x, block_y)."""
    for band in range(first_band, last_band + 1):
        for column in range(BLOCKS_PER_BAND):
            for strip in range(STRIPS):
                yield band, column, strip, BLOCKS_PER_BAND * strip + column, band


# TILE GEOMETRY

class Geometry:
    def __init__(self, entries=64):
        require(entries in ENTRY_SIZES, "TILE_ENTRIES must be 32, 64 or 128")
        self.entries = entries
        self.pairs = 128 // entries           # P, word pairs in a tile row
        self.tile_width = 8 * self.pairs
        self.tile_height = 8
        self.beats = 8 * self.pairs
        self.tile_bytes = 256 * self.pairs
        self.tile_columns = 360 // self.pairs  # C
        self.tile_rows = HEIGHT // 8
        self.window_columns = entries // 8
        self.window_rows = 8
        self.entry_bits = entries.bit_length() - 1
        self.pair_bits = self.pairs.bit_length() - 1

    def entry(self, tile_x, tile_y):
        return (tile_y % 8) * self.window_columns + tile_x % self.window_columns

    def tile_address(self, base, tile_x, tile_y):
        return (base + (self.tile_columns * tile_y + tile_x) * self.tile_bytes) % (1 << ADDRESS_BITS)

    def request_word(self, base, tile_x, tile_y):
        return self.tile_address(base, tile_x, tile_y) | ((self.beats - 1) << 40)

    def beat_row(self, beat):
        return beat % 4 + 4 * (beat // (4 * self.pairs))

    def beat_pair(self, beat):
        return (beat // 4) % self.pairs

    @staticmethod
    def bank(row, word_column):
        return word_column % 2 + 2 * (row % 4)

    def bank_address(self, entry, row, word_column):
        pair = (word_column % (2 * self.pairs)) >> 1
        return (entry << (self.pair_bits + 1)) | (pair << 1) | ((row % 8) >> 2)

    def beat_map(self, beat, entry=0):
        """Beat k to (tile row, word pair, bank pair, bank address)."""
        row = self.beat_row(beat)
        pair = self.beat_pair(beat)
        return row, pair, beat % 4, self.bank_address(entry, row, 2 * pair)

    def tile_of(self, x, y):
        return x // self.tile_width, y // self.tile_height


def bank_word(source, row, word_column):
    word = 0
    for index in range(4):
        word |= source(4 * word_column + index, row) << (30 * index)
    return word


def beat_data(source, geometry, tile_x, tile_y, beat):
    row = geometry.tile_height * tile_y + geometry.beat_row(beat)
    word_column = 2 * geometry.pairs * tile_x + 2 * geometry.beat_pair(beat)
    return bank_word(source, row, word_column) | (bank_word(source, row, word_column + 1) << 128)


# PER-BLOCK BOX

class Box:
    __slots__ = ("channel_boxes", "x_lo", "x_hi", "y_lo", "y_hi",
                 "tile_x_lo", "tile_x_hi", "tile_y_lo", "tile_y_hi", "span_error")

    def tiles(self):
        """Tiles in the directory's walk order (raster)."""
        if self.span_error:
            return []
        return [(tile_x, tile_y)
                for tile_y in range(self.tile_y_lo, self.tile_y_hi + 1)
                for tile_x in range(self.tile_x_lo, self.tile_x_hi + 1)]

    def describe(self):
        return "x %d..%d y %d..%d tiles x %d..%d y %d..%d%s" % (
            self.x_lo, self.x_hi, self.y_lo, self.y_hi, self.tile_x_lo, self.tile_x_hi,
            self.tile_y_lo, self.tile_y_hi, " span error" if self.span_error else "")


def box_axis(low, high, size):
    start = clamp(((low - BOX_MARGIN) >> PHASE_BITS) - 1, 0, size - 4)
    end = clamp(((high + BOX_MARGIN) >> PHASE_BITS) - 1, 0, size - 4) + 3
    return start, end


def channel_boxes(mesh, strip, band, column):
    """Box of each channel from the block's corner coordinates, as (x_lo, x_hi, y_lo, y_hi)."""
    x0, y0 = block_origin(strip, band, column)
    corners = [source_coordinates(mesh, x, y)
               for x, y in ((x0, y0), (x0 + 7, y0), (x0, y0 + 7), (x0 + 7, y0 + 7))]
    boxes = []
    for channel in range(3):
        xs = [corner[channel][0] for corner in corners]
        ys = [corner[channel][1] for corner in corners]
        boxes.append(box_axis(min(xs), max(xs), WIDTH) + box_axis(min(ys), max(ys), HEIGHT))
    return boxes


def tile_box(boxes, geometry):
    box = Box()
    box.channel_boxes = boxes

    # hull of the three channel boxes
    box.x_lo = min(channel[0] for channel in boxes)
    box.x_hi = max(channel[1] for channel in boxes)
    box.y_lo = min(channel[2] for channel in boxes)
    box.y_hi = max(channel[3] for channel in boxes)
    box.tile_x_lo, box.tile_y_lo = geometry.tile_of(box.x_lo, box.y_lo)
    box.tile_x_hi, box.tile_y_hi = geometry.tile_of(box.x_hi, box.y_hi)
    box.span_error = (box.tile_x_hi - box.tile_x_lo + 1 > geometry.window_columns
                      or box.tile_y_hi - box.tile_y_lo + 1 > geometry.window_rows)
    return box


def block_box(mesh, geometry, strip, band, column):
    return tile_box(channel_boxes(mesh, strip, band, column), geometry)


# OUTPUT STREAM

def block_output(mesh, source, geometry, strip, band, column):
    """The 64 pixels of a block and its span error flag."""
    box = block_box(mesh, geometry, strip, band, column)
    if box.span_error:
        return [0] * (BLOCK * BLOCK), True
    return [output_pixel(mesh, source, x, y) for x, y in block_pixels(strip, band, column)], False


def eye_stream(mesh, source, geometry, first_band=0, last_band=0, limit=None):
    """Port stream of one eye: (data, block_x, block_y, span error) for each pixel."""
    stream = []
    for band, column, strip, block_x, block_y in port_order(first_band, last_band):
        pixels, span_error = block_output(mesh, source, geometry, strip, band, column)
        for pixel in pixels:
            stream.append((pixel, block_x, block_y, span_error))
            if limit is not None and len(stream) >= limit:
                return stream
    return stream


# TILE DIRECTORY

class DirectoryEvent:
    __slots__ = ("block", "tile", "entry", "outcome", "references", "waited_for")

    def __init__(self, block, tile, entry, outcome, references, waited_for):
        self.block = block
        self.tile = tile
        self.entry = entry
        self.outcome = outcome
        self.references = references
        self.waited_for = waited_for

    def describe(self):
        tile = "(%d, %d)" % self.tile if self.tile else "-"
        wait = "" if self.waited_for is None else " waited for block %d" % self.waited_for
        entry = "-" if self.entry is None else str(self.entry)
        return "block %5d tile %-11s entry %3s %-5s refs %d%s" % (
            self.block, tile, entry, self.outcome, self.references, wait)


class TileDirectory:
    """Transaction model of one slice's directory walk within a frame.

    Box n is walked while blocks n - 3 to n - 1 still hold their references,
    which is the earliest that the four-box in-flight list allows, so the
    waits found here are the most that the design can meet.
    """

    def __init__(self, geometry):
        self.geometry = geometry
        self.tags = [None] * geometry.entries
        self.holders = [set() for _ in range(geometry.entries)]
        self.released = -1
        self.events = []
        self.requests = []

    def release_through(self, block):
        while self.released < block:
            self.released += 1
            for holders in self.holders:
                holders.discard(self.released)

    def walk(self, block, box):
        self.release_through(block - PREFETCH_BLOCKS - 1)
        if box.span_error:
            self.events.append(DirectoryEvent(block, None, None, "span", 0, None))
            return
        covered = set()
        for tile in box.tiles():
            entry = self.geometry.entry(*tile)
            require(entry not in covered, "box of block %d covers entry %d twice" % (block, entry))
            covered.add(entry)
            holders = self.holders[entry]
            if self.tags[entry] == tile:
                holders.add(block)
                self.events.append(DirectoryEvent(block, tile, entry, "hit", len(holders), None))
                continue
            waited_for = None
            if holders:
                waited_for = max(holders)
                require(waited_for < block, "block %d waits on itself" % block)
                self.release_through(waited_for)
            self.tags[entry] = tile
            holders.add(block)
            self.requests.append((block, tile, entry))
            outcome = "wait" if waited_for is not None else "miss"
            self.events.append(DirectoryEvent(block, tile, entry, outcome, len(holders), waited_for))


def slice_walk(mesh, geometry, strip, last_band=BANDS - 1):
    """Directory walk of one slice from frame start through the last block of last_band."""
    directory = TileDirectory(geometry)
    boxes = []
    for block, band, column in slice_blocks(0, last_band):
        box = block_box(mesh, geometry, strip, band, column)
        boxes.append((block, box))
        directory.walk(block, box)
    return directory, boxes


def request_stream(geometry, base, requests):
    """fab_req_data words of one slice's requests, in its own order."""
    return [geometry.request_word(base, *tile) for _, tile, _ in requests]


# SELF-CHECK

def check_weights():
    for phase, weights in enumerate(WEIGHTS):
        require(sum(weights) == 128, "weights of phase %d sum to %d" % (phase, sum(weights)))
        require(all(-256 <= w <= 255 for w in weights), "weight of phase %d exceeds 9 bits" % phase)
    require(WEIGHTS[0] == (0, 128, 0, 0), "phase 0 is not a copy")
    for phase in range(1, 64):
        mirrored = WEIGHTS[64 - phase]
        require(WEIGHTS[phase][0] == mirrored[3] and WEIGHTS[phase][3] == mirrored[0],
                "outer weights of phases %d and %d differ" % (phase, 64 - phase))


def check_beats(entries, tiles=3):
    geometry = Geometry(entries)
    seen_addresses = {}
    pairs = []
    for tile in range(tiles):
        entry = (5 * tile + 3) % entries
        cells = set()
        for beat in range(geometry.beats):
            row, pair, bank_pair, address = geometry.beat_map(beat, entry)
            require(0 <= address < 256, "bank address exceeds 8 bits")
            require(bank_pair == row % 4, "beat %d goes to the wrong pair" % beat)
            for word_column in (2 * pair, 2 * pair + 1):
                bank = geometry.bank(row, word_column)
                require(bank // 2 == bank_pair, "beat %d word in bank %d" % (beat, bank))
                require(geometry.bank_address(entry, row, word_column) == address,
                        "words of beat %d differ in address" % beat)
                key = (bank, address)
                require(seen_addresses.get(key, entry) == entry,
                        "bank %d address %d shared by two entries" % key)
                seen_addresses[key] = entry
            cells.add((row, pair))
            pairs.append(bank_pair)
        require(len(cells) == 8 * geometry.pairs, "tile rows or pairs left unfilled")
        require({row for row, _ in cells} == set(range(8)), "tile rows left unfilled")

    # four consecutive beats, also across tiles
    for index in range(len(pairs) - 3):
        require(len(set(pairs[index:index + 4])) == 4, "beats %d..%d repeat a pair" % (index, index + 3))

    # each bank address is owned by exactly one (entry, row bit, word pair)
    owners = set()
    for entry in range(entries):
        for row in range(8):
            for word_column in range(2 * geometry.pairs):
                owners.add((geometry.bank(row, word_column), geometry.bank_address(entry, row, word_column)))
    require(len(owners) == 8 * 256, "banks are not exactly full")


def check_block(mesh, geometries, strip, band, column, source=None):
    """Every footprint window of the block inside its channel's box, and cache reads when source is given."""
    boxes = channel_boxes(mesh, strip, band, column)
    x0, y0 = block_origin(strip, band, column)
    coordinates = block_coordinates(mesh, x0, y0)
    for channel, (sx_values, sy_values) in enumerate(coordinates):
        x_lo, x_hi, y_lo, y_hi = boxes[channel]
        window_x = [clamp((sx >> PHASE_BITS) - 1, 0, WIDTH - 4) for sx in sx_values]
        window_y = [clamp((sy >> PHASE_BITS) - 1, 0, HEIGHT - 4) for sy in sy_values]
        require(x_lo <= min(window_x) and max(window_x) + 3 <= x_hi
                and y_lo <= min(window_y) and max(window_y) + 3 <= y_hi,
                "strip %d band %d column %d %s windows x %d..%d y %d..%d outside box %s"
                % (strip, band, column, CHANNELS[channel], min(window_x), max(window_x) + 3,
                   min(window_y), max(window_y) + 3, boxes[channel]))

    results = []
    for geometry in geometries:
        box = tile_box(boxes, geometry)
        entries = set()
        for tile in box.tiles():
            entry = geometry.entry(*tile)
            require(entry not in entries, "box covers an entry twice")
            entries.add(entry)
        if source is not None and not box.span_error:
            check_block_reads(geometry, box, coordinates, source)
        results.append(box)
    return results


def check_block_reads(geometry, box, coordinates, source):
    """Fill the box's tiles beat by beat into eight banks and read every footprint back."""
    banks = [dict() for _ in range(8)]
    for tile in box.tiles():
        entry = geometry.entry(*tile)
        for beat in range(geometry.beats):
            data = beat_data(source, geometry, tile[0], tile[1], beat)
            row, pair, bank_pair, address = geometry.beat_map(beat, entry)
            banks[2 * bank_pair][address] = data & ((1 << 128) - 1)
            banks[2 * bank_pair + 1][address] = data >> 128
    for sx_values, sy_values in coordinates:
        for sx, sy in zip(sx_values, sy_values):
            check_cache_read(geometry, banks, box, Footprint(sx, sy), source)


def check_cache_read(geometry, banks, box, footprint, source):
    first_word = footprint.xs >> 2
    word_columns = [first_word] if footprint.xs % 4 == 0 else [first_word, first_word + 1]
    used = set()
    words = {}
    for row in range(footprint.ys, footprint.ys + 4):
        for word_column in word_columns:
            bank = geometry.bank(row, word_column)
            require(bank not in used, "footprint reads bank %d twice" % bank)
            used.add(bank)
            tile_x, tile_y = geometry.tile_of(4 * word_column, row)
            require(box.tile_x_lo <= tile_x <= box.tile_x_hi and box.tile_y_lo <= tile_y <= box.tile_y_hi,
                    "footprint tile outside box")
            address = geometry.bank_address(geometry.entry(tile_x, tile_y), row, word_column)
            words[(row, word_column)] = banks[bank][address]
    for i in range(4):
        for j in range(4):
            x = footprint.xs + footprint.column_select[j]
            y = footprint.ys + footprint.row_select[i]
            word = words[(y, x >> 2)]
            pixel = (word >> (30 * (x % 4))) & 0x3FFFFFFF
            require(pixel == source(x, y), "tap (%d, %d) reads the wrong pixel" % (i, j))
            require((word >> 120) == 0, "bank word bits 127:120 are not zero")


def self_check_meshes(seed):
    meshes = [("identity", 0, identity_mesh())]
    for eye in (0, 1):
        meshes.append(("lens", eye, lens_mesh(eye)))
    meshes.append(("scale 3.9", 0, scaled_mesh((3.90, 3.92, 3.94))))
    meshes.append(("scale 0.3", 1, scaled_mesh((0.30, 0.31, 0.32))))
    meshes.append(("random offsets", 0, random_mesh(seed, spread=64 * 40)))
    meshes.append(("random offsets", 1, random_mesh(seed + 1, spread=64 * 200)))
    meshes.append(("random", 0, random_mesh(seed + 2)))
    meshes.append(("random", 1, random_mesh(seed + 3)))
    return meshes


def sample_blocks(generator, count):
    """Corner and cell-edge blocks of every strip, then random blocks."""
    blocks = []
    for strip in range(STRIPS):
        for band in (0, 11, 12, 179, 347, 359):
            for column in (0, 1, 11, 12, 88, 89):
                blocks.append((strip, band, column))
    while len(blocks) < count:
        blocks.append((generator.randrange(STRIPS), generator.randrange(BANDS),
                       generator.randrange(BLOCKS_PER_BAND)))
    return blocks


def self_check(seed=1, blocks=600, reads=12, log=print):
    check_weights()
    row_low, row_high, total_low, total_high = filter_bounds()
    log("weights: 64 phases sum to 128, 9-bit signed, horizontal sums %d..%d, accumulator within %d..%d"
        % (row_low, row_high, total_low, total_high))
    for entries in ENTRY_SIZES:
        check_beats(entries)
        log("beats: TILE_ENTRIES %d, rows and pairs filled once, four consecutive beats on four pairs"
            % entries)

    generator = random.Random(seed)
    source = lambda x, y: pattern_pixel(x, y, seed)
    geometries = [Geometry(entries) for entries in ENTRY_SIZES]
    for name, eye, mesh in self_check_meshes(seed):
        sampled = sample_blocks(generator, blocks)
        span_errors = [0] * len(geometries)
        for index, (strip, band, column) in enumerate(sampled):
            boxes = check_block(mesh, geometries, strip, band, column, source if index < reads else None)
            for size, box in enumerate(boxes):
                span_errors[size] += box.span_error
        log("footprints: %s mesh eye %d, %d blocks inside their boxes, %d read back through the banks, "
            "span errors %s at TILE_ENTRIES %s"
            % (name, eye, len(sampled), min(reads, len(sampled)),
               "/".join(str(count) for count in span_errors), "/".join(str(size) for size in ENTRY_SIZES)))

    # every waiting miss waits on an older block, across band wraps too
    for name, mesh in (("lens", lens_mesh(0)), ("1.1x", scaled_mesh((1.1,) * 3))):
        for geometry in geometries:
            directory, _ = slice_walk(mesh, geometry, 1, 12)
            waits = sum(event.outcome == "wait" for event in directory.events)
            log("directory: %s mesh strip 1, TILE_ENTRIES %d, bands 0 to 12, %d requests, %d waits, all on older blocks"
                % (name, geometry.entries, len(directory.requests), waits))
    return True


# COMMAND LINE

def make_mesh(arguments, eye):
    if arguments.mesh == "identity":
        return identity_mesh(arguments.shift_x, arguments.shift_y)
    if arguments.mesh == "scale":
        return scaled_mesh((arguments.scale,) * 3)
    if arguments.mesh == "lens":
        return lens_mesh(eye)
    return random_mesh(arguments.seed, arguments.spread)


def parse_bands(text):
    if "-" in text:
        first, last = text.split("-")
        return int(first), int(last)
    return int(text), int(text)


def command_weights(arguments):
    print("%5s %5s %5s %5s %5s" % ("phase", "w0", "w1", "w2", "w3"))
    for phase, weights in enumerate(WEIGHTS):
        print("%5d %5d %5d %5d %5d" % ((phase,) + weights))


def command_beats(arguments):
    geometry = Geometry(arguments.entries)
    print("TILE_ENTRIES %d: %d x 8 tiles, %d beats, %d tile columns, entry %d"
          % (geometry.entries, geometry.tile_width, geometry.beats, geometry.tile_columns, arguments.entry))
    print("%4s %4s %5s %9s %12s" % ("beat", "row", "pair", "bank pair", "bank address"))
    for beat in range(geometry.beats):
        row, pair, bank_pair, address = geometry.beat_map(beat, arguments.entry)
        print("%4d %4d %5d %9d %12d" % (beat, row, pair, bank_pair, address))


def command_walk(arguments):
    geometry = Geometry(arguments.entries)
    eye = 1 if arguments.eye == "r" else 0
    mesh = make_mesh(arguments, eye)
    first, last = parse_bands(arguments.bands)
    first_block = BLOCKS_PER_BAND * first
    directory, boxes = slice_walk(mesh, geometry, arguments.strip, last)
    events = [event for event in directory.events if event.block >= first_block]
    for block, box in boxes[first_block:]:
        if arguments.verbose:
            print("block %5d box %s" % (block, box.describe()))
        for event in events:
            if event.block == block and (arguments.verbose or event.outcome != "hit"):
                print(event.describe())

    counts = {}
    for event in events:
        counts[event.outcome] = counts.get(event.outcome, 0) + 1
    requests = [request for request in directory.requests if request[0] >= first_block]
    print("summary: bands %d to %d, %d blocks, %s, %d requests, %d beats"
          % (first, last, len(boxes) - first_block,
             ", ".join("%d %s" % (counts.get(name, 0), name) for name in ("hit", "miss", "wait", "span")),
             len(requests), len(requests) * geometry.beats))
    if arguments.requests:
        base = int(arguments.base, 0)
        for (block, tile, entry), word in zip(requests, request_stream(geometry, base, requests)):
            print("request block %5d tile (%d, %d) entry %3d fab_req_data 0x%012x"
                  % (block, tile[0], tile[1], entry, word))


def command_stream(arguments):
    geometry = Geometry(arguments.entries)
    eye = 1 if arguments.eye == "r" else 0
    mesh = make_mesh(arguments, eye)
    first, last = parse_bands(arguments.bands)
    source = lambda x, y: pattern_pixel(x, y, arguments.seed)
    for pixel, block_x, block_y, span_error in eye_stream(mesh, source, geometry, first, last,
                                                          arguments.limit):
        print("%08x %3d %3d %d" % (pixel, block_x, block_y, span_error))


def command_selfcheck(arguments):
    try:
        self_check(arguments.seed, arguments.blocks, arguments.reads)
    except ModelError as error:
        print("SELF-CHECK FAIL: %s" % error)
        return 1
    print("SELF-CHECK PASS")
    return 0


def main(argv=None):
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser(description="Skoll-WARP reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("weights", help="print the Catmull-Rom weight table")

    beats = commands.add_parser("beats", help="print the beat order of a tile")
    beats.add_argument("--entries", type=int, default=64, choices=ENTRY_SIZES)
    beats.add_argument("--entry", type=int, default=0)

    for name, text in (("walk", "walk one slice's tile directory"),
                       ("stream", "print an eye's output stream")):
        command = commands.add_parser(name, help=text)
        command.add_argument("--entries", type=int, default=64, choices=ENTRY_SIZES)
        command.add_argument("--mesh", default="lens", choices=("identity", "scale", "lens", "random"))
        command.add_argument("--eye", default="l", choices=("l", "r"))
        command.add_argument("--bands", default="0")
        command.add_argument("--scale", type=float, default=1.1)
        command.add_argument("--shift-x", type=int, default=0)
        command.add_argument("--shift-y", type=int, default=0)
        command.add_argument("--spread", type=int, default=None)
        command.add_argument("--seed", type=int, default=1)
        if name == "walk":
            command.add_argument("--strip", type=int, default=0, choices=range(STRIPS))
            command.add_argument("--base", default="0")
            command.add_argument("--requests", action="store_true")
            command.add_argument("--verbose", action="store_true")
        else:
            command.add_argument("--limit", type=int, default=None)

    check = commands.add_parser("selfcheck", help="check boxes, weights and beat order")
    check.add_argument("--seed", type=int, default=1)
    check.add_argument("--blocks", type=int, default=600)
    check.add_argument("--reads", type=int, default=12)

    arguments = parser.parse_args(argv)
    handler = {"weights": command_weights, "beats": command_beats, "walk": command_walk,
               "stream": command_stream, "selfcheck": command_selfcheck}[arguments.command]
    return handler(arguments) or 0


if __name__ == "__main__":
    sys.exit(main())
