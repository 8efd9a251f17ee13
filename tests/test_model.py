import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import skoll_warp_model as model  # noqa: E402


def pattern(x, y):
    return model.pattern_pixel(x, y, 7)


def channels(pixel):
    return [model.channel_of(pixel, channel) for channel in range(3)]


# WEIGHTS

def test_weights_sum_and_range():
    model.check_weights()
    assert len(model.WEIGHTS) == 64
    for weights in model.WEIGHTS:
        assert sum(weights) == 128
        assert all(-256 <= weight <= 255 for weight in weights)


@pytest.mark.parametrize("phase, weights", [
    (0, (0, 128, 0, 0)),
    (1, (-1, 128, 1, 0)),
    (16, (-9, 111, 29, -3)),
    (32, (-8, 72, 72, -8)),
    (48, (-3, 29, 111, -9)),
])
def test_weight_values(phase, weights):
    assert model.WEIGHTS[phase] == weights


def test_weight_table_prints(capsys):
    assert model.main(["weights"]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert len(lines) == 65
    assert lines[33].split() == ["32", "-8", "72", "72", "-8"]


def test_round_half_away_from_zero():
    assert model.round_half_away(model.Fraction(5, 2)) == 3
    assert model.round_half_away(model.Fraction(-5, 2)) == -3
    assert model.round_half_away(model.Fraction(-7, 3)) == -2


# FILTER

def test_filter_midpoint_and_clamp():
    row = [100, 200, 300, 400]
    assert model.filter_window([row] * 4, 32, 0) == 250
    assert model.filter_window([[value] * 4 for value in row], 0, 32) == 250
    assert model.filter_window([[0, 1023, 1023, 0]] * 4, 32, 0) == 1023
    assert model.filter_window([[1023, 0, 0, 1023]] * 4, 32, 0) == 0


def test_filter_rounding():
    # phase 1 on a step: (-1 * 0 + 128 * 10 + 1 * 74) / 128 = 10.58, rounds to 11
    assert model.filter_window([[0, 10, 74, 74]] * 4, 1, 0) == 11
    # 10.49 rounds to 10
    assert model.filter_window([[0, 10, 63, 63]] * 4, 1, 0) == 10


def test_filter_bounds_fit_widths():
    row_low, row_high, total_low, total_high = model.filter_bounds()
    assert (row_low, row_high) == (-16368, 147312)
    assert -(1 << 25) <= total_low and total_high < (1 << 25)


# VERTEX FORMAT AND INTERPOLATION

def test_vertex_fields():
    coordinates = ((1, -1), (524287, -524288), (-6144, 12345))
    word = model.pack_vertex(coordinates)
    assert word & 0xFFFFF == 1
    assert (word >> 20) & 0xFFFFF == 0xFFFFF
    assert (word >> 100) & 0xFFFFF == 12345
    assert word < (1 << 120)
    assert model.unpack_vertex(word) == coordinates
    registers = model.mesh_data_registers(word)
    assert registers[0] == word & 0xFFFFFFFF
    assert registers[3] == word >> 96


def test_mesh_sram_images():
    mesh = model.random_mesh(3)
    images = mesh.sram_images()
    index = 32 * 17 + 5
    sram, offset = divmod(index, 512)
    assert (images[sram][offset >> 1] >> 128 * (offset & 1)) & ((1 << 120) - 1) == mesh.words[17][5]


def test_cell_weights():
    assert model.CELL_WEIGHTS[:4] == (0, 683, 1366, 2048)
    assert model.CELL_WEIGHTS[95] == 64854
    # 683 u would give 64885 here and overshoot identity coordinates by 2 LSB
    assert model.cell_weight(95) < 683 * 95


def test_identity_coordinates():
    mesh = model.identity_mesh()
    assert model.source_coordinates(mesh, 50, 0)[0] == (3200, 0)
    assert model.source_coordinates(mesh, 96, 95)[1] == (6144, 6080)
    for x in range(model.WIDTH):
        assert model.source_coordinates(mesh, x, x)[2] == (64 * x,) * 2


def test_integer_scale_coordinates():
    mesh = model.scaled_mesh((2.0, 3.0, 1.0))
    for x in range(960, 1920):
        red, green, blue = model.source_coordinates(mesh, x, 1500)
        assert red == (64 * (1440 + 2 * (x - 1440)), 64 * (1440 + 2 * 60))
        assert green == (64 * (1440 + 3 * (x - 1440)), 64 * (1440 + 3 * 60))
        assert blue == (64 * x, 64 * 1500)


def test_arithmetic_shift_floors():
    def vertex(column, row):
        value = -100 if (column, row) == (0, 1) else 0
        return ((value, 0), (0, 0), (0, 0))
    mesh = model.Mesh.from_function(vertex)
    # (-100 * 683) / 65536 = -1.04 floors to -2
    assert model.source_coordinates(mesh, 0, 1)[0][0] == -2


def test_block_coordinates_match_pixels():
    generator = random.Random(5)
    for mesh in (model.lens_mesh(1), model.random_mesh(4)):
        for _ in range(20):
            strip = generator.randrange(4)
            band = generator.randrange(360)
            column = generator.randrange(90)
            x0, y0 = model.block_origin(strip, band, column)
            fast = model.block_coordinates(mesh, x0, y0)
            for index, (x, y) in enumerate(model.block_pixels(strip, band, column)):
                exact = model.source_coordinates(mesh, x, y)
                for channel in range(3):
                    assert (fast[channel][0][index], fast[channel][1][index]) == exact[channel]


# SOURCE BORDER

@pytest.mark.parametrize("coordinate, expected", [
    (-1000, (0, (0, 0, 0, 0), 24)),
    (5, (0, (0, 0, 1, 2), 5)),
    (64 + 5, (0, (0, 1, 2, 3), 5)),
    (64 * 100 + 63, (99, (0, 1, 2, 3), 63)),
    (64 * 2878, (2876, (1, 2, 3, 3), 0)),
    (64 * 2879, (2876, (2, 3, 3, 3), 0)),
    (524287, (2876, (3, 3, 3, 3), 63)),
])
def test_border_rule(coordinate, expected):
    assert model.footprint_axis(coordinate, model.WIDTH) == expected


# PIXELS

def identity_blocks():
    blocks = [(0, band, column) for band in range(2) for column in range(3)]
    # cell offsets of 48 and up, and the bottom right corner of the frame
    blocks += [(1, 5, 0), (2, 200, 47), (3, 359, 89)]
    return blocks


def test_identity_reproduces_source():
    mesh = model.identity_mesh()
    geometry = model.Geometry(64)
    for strip, band, column in identity_blocks():
        pixels, span_error = model.block_output(mesh, pattern, geometry, strip, band, column)
        assert not span_error
        for pixel, (x, y) in zip(pixels, model.block_pixels(strip, band, column)):
            assert pixel == pattern(x, y)


def test_phase_one():
    # a shift of 1 LSB gives phase 1, so the pixel is filtered with (-1, 128, 1, 0)
    mesh = model.identity_mesh(shift_x=1)
    x, y = 40, 3
    expected = []
    for channel in range(3):
        left, centre, right = (model.channel_of(pattern(x + offset, y), channel) for offset in (-1, 0, 1))
        expected.append(model.clamp((128 * (128 * centre + right - left) + 8192) >> 14, 0, 1023))
    assert channels(model.output_pixel(mesh, pattern, x, y)) == expected


def test_half_pixel_shift_gives_midpoint():
    def ramp(x, y):
        red = 100 * (x - 8) if 8 <= x <= 18 else 0
        blue = 1000 if x >= 11 else 0
        return red | (500 << 10) | (blue << 20)

    assert channels(model.output_pixel(model.identity_mesh(shift_x=32), ramp, 10, 3)) == [250, 500, 500]
    assert channels(model.output_pixel(model.identity_mesh(shift_y=32), lambda x, y: ramp(y + 7, x),
                                       3, 3)) == [250, 500, 500]


def test_source_border_repeats_edge():
    # every coordinate far outside the frame takes the corner pixel
    mesh = model.identity_mesh(shift_x=-(1 << 19), shift_y=-(1 << 19))
    assert model.output_pixel(mesh, pattern, 5, 5) == pattern(0, 0)
    mesh = model.identity_mesh(shift_x=(1 << 19), shift_y=(1 << 19))
    assert model.output_pixel(mesh, pattern, 5, 5) == pattern(2879, 2879)


# BOX AND SPAN LIMIT

def test_identity_boxes():
    mesh = model.identity_mesh()
    geometry = model.Geometry(64)
    box = model.block_box(mesh, geometry, 0, 0, 0)
    assert (box.x_lo, box.x_hi, box.y_lo, box.y_hi) == (0, 9, 0, 9)
    assert box.tiles() == [(0, 0), (0, 1)]
    box = model.block_box(mesh, geometry, 0, 0, 1)
    assert (box.x_lo, box.x_hi) == (6, 17)
    assert box.tiles() == [(0, 0), (1, 0), (0, 1), (1, 1)]
    box = model.block_box(mesh, geometry, 3, 359, 89)
    assert (box.x_hi, box.y_hi) == (2879, 2879)


def test_box_margin_and_clamp():
    assert model.box_axis(64 * 10, 64 * 10, 2880) == (8, 12)
    assert model.box_axis(64 * 10 + 4, 64 * 10 + 59, 2880) == (9, 12)
    assert model.box_axis(64 * 10 + 3, 64 * 10 + 60, 2880) == (8, 13)
    assert model.box_axis(-5000, -4000, 2880) == (0, 3)
    assert model.box_axis(500000, 510000, 2880) == (2876, 2879)


def test_span_error_block_is_black():
    mesh = model.scaled_mesh((16.0,) * 3)
    geometry = model.Geometry(64)
    box = model.block_box(mesh, geometry, 2, 180, 0)
    assert box.span_error and box.tiles() == []
    pixels, span_error = model.block_output(mesh, pattern, geometry, 2, 180, 0)
    assert span_error and pixels == [0] * 64

    directory = model.TileDirectory(geometry)
    directory.walk(0, box)
    assert directory.requests == [] and directory.events[0].outcome == "span"


def test_chromatic_spread_uses_hull():
    mesh = model.scaled_mesh((1.0, 1.0, 1.3))
    geometry = model.Geometry(64)
    box = model.block_box(mesh, geometry, 0, 100, 40)
    red, _, blue = box.channel_boxes
    assert box.x_lo == min(red[0], blue[0]) and box.x_hi == max(red[1], blue[1])


# TILE GEOMETRY AND BEATS

@pytest.mark.parametrize("entries, beat, expected", [
    (64, 0, (0, 0, 0, 17 << 2)),
    (64, 4, (0, 1, 0, (17 << 2) | 2)),
    (64, 8, (4, 0, 0, (17 << 2) | 1)),
    (64, 13, (5, 1, 1, 71)),
    (128, 4, (4, 0, 0, (17 << 1) | 1)),
    (128, 7, (7, 0, 3, (17 << 1) | 1)),
    (32, 15, (3, 3, 3, (17 << 3) | 6)),
    (32, 16, (4, 0, 0, (17 << 3) | 1)),
    (32, 31, (7, 3, 3, (17 << 3) | 7)),
])
def test_beat_map(entries, beat, expected):
    assert model.Geometry(entries).beat_map(beat, 17) == expected


@pytest.mark.parametrize("entries", model.ENTRY_SIZES)
def test_beats_fill_and_rotate_pairs(entries):
    model.check_beats(entries, tiles=4)


@pytest.mark.parametrize("entries, columns, tile_bytes, entry", [
    (32, 90, 1024, 9),
    (64, 180, 512, 17),
    (128, 360, 256, 41),
])
def test_tile_address_and_entry(entries, columns, tile_bytes, entry):
    geometry = model.Geometry(entries)
    base = 0x12_3456_7800
    assert geometry.tile_columns == columns
    assert geometry.tile_address(base, 3, 2) == base + (columns * 2 + 3) * tile_bytes
    assert geometry.request_word(base, 3, 2) >> 40 == geometry.beats - 1
    assert geometry.entry(9, 10) == entry


def test_beat_data_layout():
    geometry = model.Geometry(64)
    data = model.beat_data(pattern, geometry, 2, 1, 13)
    # beat 13 holds tile row 5 and word pair 1, which are source row 13 and pixels 40 to 47
    for index in range(8):
        word = (data >> (128 * (index // 4))) & ((1 << 128) - 1)
        assert (word >> (30 * (index % 4))) & 0x3FFFFFFF == pattern(40 + index, 13)
        assert word >> 120 == 0


# TILE DIRECTORY

def test_identity_walk_requests():
    geometry = model.Geometry(64)
    directory, _ = model.slice_walk(model.identity_mesh(), geometry, 0, 0)
    first = [(block, tile, entry) for block, tile, entry in directory.requests[:6]]
    assert first == [(0, (0, 0), 0), (0, (0, 1), 8), (1, (1, 0), 1), (1, (1, 1), 9),
                     (3, (2, 0), 2), (3, (2, 1), 10)]
    hits = [event for event in directory.events if event.block == 2]
    assert [(event.tile, event.outcome, event.references) for event in hits] == [
        ((0, 0), "hit", 3), ((1, 0), "hit", 2), ((0, 1), "hit", 3), ((1, 1), "hit", 2)]
    assert not any(event.outcome == "wait" for event in directory.events)


def test_band_wrap_alias_waits_on_older_block():
    geometry = model.Geometry(64)
    directory, _ = model.slice_walk(model.scaled_mesh((1.1,) * 3), geometry, 1, 11)
    waits = [event for event in directory.events if event.outcome == "wait"]
    assert waits
    for event in waits:
        assert event.block % 90 == 0
        assert 1 <= event.block - event.waited_for <= 3
    first_request_after = {block: tile for block, tile, _ in reversed(directory.requests)}
    assert first_request_after[990] == (40, 0)


def test_request_words():
    geometry = model.Geometry(128)
    directory, _ = model.slice_walk(model.identity_mesh(), geometry, 2, 0)
    words = model.request_stream(geometry, 0x40_0000_0000 - 0x100, directory.requests[:1])
    tile = directory.requests[0][1]
    assert tile == (179, 0)
    assert words[0] == ((0x40_0000_0000 - 0x100 + 179 * 256) % (1 << 40)) | (7 << 40)


# PORT ORDER

def test_port_order_and_sideband():
    order = [(block_x, block_y) for _, _, _, block_x, block_y in model.port_order(0, 1)]
    assert order[:6] == [(0, 0), (90, 0), (180, 0), (270, 0), (1, 0), (91, 0)]
    assert order[359] == (359, 0) and order[360] == (0, 1)
    stream = model.eye_stream(model.identity_mesh(), pattern, model.Geometry(64), 0, 0, limit=130)
    assert stream[0] == (pattern(0, 0), 0, 0, False)
    assert stream[63][1:3] == (0, 0)
    assert stream[64] == (pattern(720, 0), 90, 0, False)
    assert stream[72][0] == pattern(720, 1)


# SELF-CHECK

def test_self_check_passes():
    lines = []
    assert model.self_check(seed=3, blocks=150, reads=3, log=lines.append)
    assert any("lens" in line for line in lines)
    assert any("random" in line for line in lines)


def test_footprint_check_fails_without_margin(monkeypatch):
    # a blue pixel of this block lies 1 LSB left of its corners, across a pixel boundary
    mesh = model.random_mesh(15, spread=64 * 30)
    geometries = [model.Geometry(64)]
    model.check_block(mesh, geometries, 3, 207, 29)
    monkeypatch.setattr(model, "BOX_MARGIN", 0)
    with pytest.raises(model.ModelError, match="blue"):
        model.check_block(mesh, geometries, 3, 207, 29)


def test_self_check_fails_on_bad_beat_order(monkeypatch):
    monkeypatch.setattr(model.Geometry, "beat_row", lambda self, beat: beat % 4 + 4 * (beat // 8))
    with pytest.raises(model.ModelError):
        model.check_beats(128)


def test_command_line_selfcheck(capsys):
    assert model.main(["selfcheck", "--blocks", "40", "--reads", "1"]) == 0
    assert capsys.readouterr().out.splitlines()[-1] == "SELF-CHECK PASS"
