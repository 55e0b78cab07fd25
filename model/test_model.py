import json
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import irc_model as m

WHITE_S1 = 12570624
WHITE_S2 = 50233344
FULL_BLOCK = 12288


def size_word(width, height):
    return width | (height << 16)


def engine_at(width, height):
    engine = m.Engine()
    assert engine.write("FRAME_SIZE", size_word(width, height))
    return engine


def zero_drops(geometry):
    return [[[0] * geometry.ncols for _ in range(geometry.nrows)] for _ in range(m.PARTS)]


def mesh(drops, geometry):
    return [[drops[part][row][col] for part in range(m.PARTS) for col in range(geometry.ncols)]
            for row in range(geometry.nrows)]


def moment_srams(geometry, s1, s2, gain=m.UNITY):
    srams = [[None] * m.BLOCK_WORDS for _ in range(m.PARTS)]
    for part in range(m.PARTS):
        for row, col in geometry.blocks():
            n = geometry.subpixels(row)
            srams[part][m.address(row, col)] = m.pack_moments(s1 * n // FULL_BLOCK, s2 * n // FULL_BLOCK, gain)
    return srams


# LOAD ESTIMATOR

def test_estimator_reset_tables():
    tables = m.Tables()
    for color in range(3):
        assert m.estimator(0, color, tables) == (0, 0)
        assert m.estimator(300, color, tables) == (300, 366)
        assert m.estimator(512, color, tables) == (512, 1024)
        assert m.estimator(1023, color, tables) == (1023, 4088)


def test_estimator_clamps_and_table_writes():
    engine = m.Engine()
    assert engine.write("CFG", 1000, index=0x00 + 8 * 2 + 7)
    assert engine.write("CFG", 255, index=0x18 + 8 * 2 + 7)
    assert engine.write("CFG", 4000, index=0x30 + 8 * 2 + 7)
    assert engine.write("CFG", 1023, index=0x48 + 8 * 2 + 7)
    assert m.estimator(1023, 2, engine.tables) == (1023, 4095)
    assert m.estimator(1023, 0, engine.tables) == (1023, 4088)


def test_full_white_block_moments():
    engine = engine_at(256, 64)
    engine.step_frame(m.Stimulus("white"))
    for part in range(m.PARTS):
        assert m.unpack_moments(engine.blocks[part][engine.acc][0]) == (WHITE_S1, WHITE_S2, 2048)
    assert WHITE_S1 == FULL_BLOCK * 1023 and WHITE_S2 == FULL_BLOCK * 4088


def test_partial_last_row_moments():
    engine = engine_at(512, 112)
    engine.step_frame(m.Stimulus("grey", level=512))
    assert engine.geometry.last_lines == 48
    sram = engine.blocks[2][engine.acc]
    assert m.unpack_moments(sram[m.address(0, 1)]) == (FULL_BLOCK * 512, FULL_BLOCK * 1024, 2048)
    assert m.unpack_moments(sram[m.address(1, 1)]) == (9216 * 512, 9216 * 1024, 2048)


def test_frame_clears_its_records_first():
    geometry = m.Geometry(512, 128)
    srams = [[m.pack_moments(123, 456, 7)] * m.BLOCK_WORDS for _ in range(m.PARTS)]
    m.accumulate_frame(srams, geometry, m.Stimulus("white"), m.Tables())
    for part in range(m.PARTS):
        for row, col in geometry.blocks():
            assert m.unpack_moments(srams[part][m.address(row, col)]) == (WHITE_S1, WHITE_S2, 2048)
        assert srams[part][m.address(0, 2)] == m.pack_moments(123, 456, 7)


def test_short_first_line_and_unreached_column_leave_no_old_sums():
    luts = m.estimator_luts(m.Tables())
    geometry = m.Geometry(512, 128)
    sram = [m.pack_moments(123, 456, 7)] * m.BLOCK_WORDS
    m.clear_records(sram, geometry)
    short = ([100] * 40, [100] * 40, [100] * 40)
    full = ([100] * 128, [100] * 128, [100] * 128)
    m.accumulate_line(sram, geometry, 0, m.segment_sums(short, luts, 2))
    for y in range(1, 64):
        m.accumulate_line(sram, geometry, y, m.segment_sums(full, luts, 2))
    for y in range(64, 128):
        m.accumulate_line(sram, geometry, y, m.segment_sums(short, luts, 2))
    assert m.unpack_moments(sram[m.address(0, 0)]) == (12000 + 63 * 19200, 6000 + 63 * 9600, 2048)
    assert m.unpack_moments(sram[m.address(0, 1)]) == (63 * 19200, 63 * 9600, 2048)
    assert m.unpack_moments(sram[m.address(1, 0)]) == (64 * 12000, 64 * 6000, 2048)
    assert m.unpack_moments(sram[m.address(1, 1)]) == (0, 0, 2048)
    assert sram[m.address(0, 2)] == m.pack_moments(123, 456, 7)


def test_segment_ends_at_line_end_and_columns_beyond_ncols_drop():
    luts = m.estimator_luts(m.Tables())
    short = ([100] * 40, [100] * 40, [100] * 40)
    assert m.segment_sums(short, luts, 2) == [(40 * 3 * 100, 40 * 3 * 50)]
    long = ([1023] * 200, [1023] * 200, [1023] * 200)
    assert len(m.segment_sums(long, luts, 2)) == 2
    geometry = m.Geometry(512, 64)
    sram = [None] * m.BLOCK_WORDS
    m.clear_records(sram, geometry)
    m.accumulate_line(sram, geometry, 0, m.segment_sums(short, luts, 2))
    m.accumulate_line(sram, geometry, 1, m.segment_sums(short, luts, 2))
    m.accumulate_line(sram, geometry, 64, m.segment_sums(short, luts, 2))
    assert m.unpack_moments(sram[0]) == (24000, 12000, 2048)
    assert m.unpack_moments(sram[1]) == (0, 0, 2048) and sram[2] is None and sram[15] is None


# GAIN UPDATER

def test_current_of_white_block():
    assert m.block_current(WHITE_S1, WHITE_S2, 2048, 0, FULL_BLOCK, 128) == 23
    # t2 50233344, t1 982080, t0 4800, I 49256064
    assert m.block_current(WHITE_S1, WHITE_S2, 2048, 640, FULL_BLOCK, 128) == 23
    assert m.block_current(WHITE_S1, WHITE_S2, 2048, 640, FULL_BLOCK, 1024) == 187


def test_current_clamps():
    assert m.block_current(WHITE_S1, 0, 2048, 65535, FULL_BLOCK, 128) == 0
    # I = 268304380 + 50330064 is above 2^28 - 1
    assert m.block_current(0, 67108863, 4095, 65535, FULL_BLOCK, 128) == 127
    assert m.block_current(0, 67108863, 4095, 65535, FULL_BLOCK, 65535) == 65534


def test_grey_block_gain_above_one():
    grey = FULL_BLOCK * 512
    gain = m.block_gain(grey, 640, FULL_BLOCK)
    assert gain == 2088
    assert m.output_subpixel(512, gain) == 522
    assert m.block_gain(grey, 0, FULL_BLOCK) == 2048


def test_white_block_gain_stays_at_unity():
    for drop in (0, 1, 64, 640, 3000, 65535):
        assert m.block_gain(WHITE_S1, drop, FULL_BLOCK) == 2048


def test_gain_limits():
    assert m.block_gain(0, 5000, FULL_BLOCK) == 2048
    assert m.block_gain(1, 65535, FULL_BLOCK) == 4095


def test_ghosts_hold_present_drops_after_current_walk():
    geometry = m.Geometry(768, 192)
    srams = moment_srams(geometry, WHITE_S1, WHITE_S2)
    drops = [[[1000 * part + 10 * row + col for col in range(3)] for row in range(3)] for part in range(4)]
    ghosts = m.Ghosts()
    m.current_walk(srams, drops, ghosts, geometry, 128)
    for part in range(4):
        for row in range(3):
            if part > 0:
                assert ghosts.west[part][row] == drops[part - 1][row][2]
            if part < 3:
                assert ghosts.east[part][row] == drops[part + 1][row][0]


def test_apply_walk_edge_fields():
    geometry = m.Geometry(512, 64)
    srams = moment_srams(geometry, WHITE_S1, WHITE_S2)
    for part in range(4):
        for col in range(2):
            srams[part][col] = m.pack_moments(1, 1, 2000 + 10 * part + col)
    ghosts = m.Ghosts()
    for part in range(4):
        for col in range(2):
            ghosts.send(part, 0, col, 2, 2000 + 10 * part + col)
    m.apply_walk(srams, ghosts, geometry)
    assert m.unpack_apply(srams[0][0]) == (2000, 2000, 0)
    assert m.unpack_apply(srams[0][1]) == (2001, 0, 2010)
    assert m.unpack_apply(srams[1][0]) == (2010, 2001, 0)
    assert m.unpack_apply(srams[3][1]) == (2031, 0, 2031)


# RELAXATION SOLVER

def test_half_sweeps_by_hand():
    # one node a partition, a row of four global nodes, red at 0 and 2
    geometry = m.Geometry(256, 64)
    drops = zero_drops(geometry)
    currents = [[[100]] for _ in range(4)]
    ghosts = m.Ghosts()
    assert m.half_sweep(drops, currents, ghosts, geometry, m.RED, 192) == [37, 0, 37, 0]
    assert mesh(drops, geometry) == [[37, 0, 37, 0]]
    assert m.half_sweep(drops, currents, ghosts, geometry, m.BLACK, 192) == [0, 64, 0, 51]
    assert mesh(drops, geometry) == [[37, 64, 37, 51]]


def test_relaxation_rounds_down_and_clamps():
    geometry = m.Geometry(256, 64)
    drops = [[[10]] for _ in range(4)]
    currents = [[[16]] for _ in range(4)]
    ghosts = m.Ghosts()
    for part in range(4):
        ghosts.west[part][0] = 10
        ghosts.east[part][0] = 10
    m.half_sweep(drops, currents, ghosts, geometry, m.RED, 192)
    assert mesh(drops, geometry) == [[8, 10, 8, 10]]

    drops = [[[1]] for _ in range(4)]
    currents = [[[0]] for _ in range(4)]
    m.half_sweep(drops, currents, m.Ghosts(), geometry, m.RED, 192)
    assert mesh(drops, geometry)[0][0] == 0

    geometry = m.Geometry(256, 192)
    drops = [[[65535] for _ in range(3)] for _ in range(4)]
    currents = [[[65535] for _ in range(3)] for _ in range(4)]
    ghosts = m.Ghosts()
    for part in range(4):
        ghosts.west[part][:3] = [65535] * 3
        ghosts.east[part][:3] = [65535] * 3
    m.half_sweep(drops, currents, ghosts, geometry, m.BLACK, 192)
    assert mesh(drops, geometry)[1] == [65535] * 4


def one_mesh_half(grid, currents, color, omega):
    # plain red-black half over the whole panel, as a second implementation
    rows = len(grid)
    cols = len(grid[0])
    largest = 0
    for i in range(rows):
        for j in range(cols):
            if (i + j + color) % 2:
                continue
            d = grid[i][j]
            north = grid[i - 1][j] if i > 0 else 0
            south = grid[i + 1][j] if i < rows - 1 else 0
            west = grid[i][j - 1] if j > 0 else d
            east = grid[i][j + 1] if j < cols - 1 else d
            new = d + ((((north + south + west + east + currents[i][j]) >> 2) - d) * omega >> 7)
            new = min(max(new, 0), 65535)
            largest = max(largest, abs(new - d))
            grid[i][j] = new
    return largest


@pytest.mark.parametrize("size", [(256, 64), (512, 300), (1024, 2176), (3840, 640)])
def test_partitions_with_ghosts_match_one_mesh(size):
    geometry = m.Geometry(*size)
    generator = random.Random(size[0] * 7 + size[1])
    drops = [[[generator.randrange(4000) for _ in range(geometry.ncols)] for _ in range(geometry.nrows)]
             for _ in range(4)]
    currents = [[[generator.randrange(200) for _ in range(geometry.ncols)] for _ in range(geometry.nrows)]
                for _ in range(4)]
    srams = moment_srams(geometry, WHITE_S1, WHITE_S2)
    ghosts = m.Ghosts()
    m.current_walk(srams, drops, ghosts, geometry, 128)
    grid = mesh(drops, geometry)
    current_grid = mesh(currents, geometry)
    for _ in range(6):
        for color in (m.RED, m.BLACK):
            largest = m.half_sweep(drops, currents, ghosts, geometry, color, 200)
            assert max(largest) == one_mesh_half(grid, current_grid, color, 200)
            assert mesh(drops, geometry) == grid


def test_drop_word_layout():
    geometry = m.Geometry(3840, 2176)
    assert m.DropMemory.location(geometry, 0, 0, 0) == (m.RED, 0)
    assert m.DropMemory.location(geometry, 0, 0, 2) == (m.RED, 1)
    assert m.DropMemory.location(geometry, 0, 0, 4) == (m.RED, 2)
    assert m.DropMemory.location(geometry, 0, 0, 1) == (m.BLACK, 0)
    assert m.DropMemory.location(geometry, 0, 1, 1) == (m.RED, 8)
    assert m.DropMemory.location(geometry, 1, 0, 0) == (m.BLACK, 0)
    assert m.DropMemory.location(geometry, 0, 33, 14) == (m.BLACK, 2 * 135 + 1)


def white_full_size():
    engine = m.Engine()
    engine.step_frame(m.Stimulus("white"))
    engine.step_sync()
    return engine, engine.solves[-1]


def test_white_full_panel_with_reset_parameters():
    engine, record = white_full_size()
    geometry = engine.geometry
    assert (geometry.ncols, geometry.nrows, geometry.last_lines) == (15, 34, 48)
    result = record.result
    print(f"\nsweeps per pass {result.sweeps}, converged {result.converged}")
    assert result.total_sweeps <= 4 * 128
    assert all(result.converged[1:])
    assert all(gain == 2048 for part in record.gains for row in part for gain in row)

    grid = mesh(record.drops, geometry)
    largest = max(map(max, grid))
    profile = [max(row) for row in grid]
    print(f"largest drop {largest} ({largest / 64:.2f} codes), row maxima {profile}")
    middle = profile.index(largest)
    assert 15 <= middle <= 18
    assert all(a < b for a, b in zip(profile[:middle], profile[1:middle + 1]))
    assert all(a >= b for a, b in zip(profile[middle:], profile[middle + 1:]))
    assert profile[0] < largest // 8 and profile[-1] < largest // 8

    # early stop leaves a residue of the slow mode across the width
    for i in range(geometry.nrows):
        assert max(grid[i]) - min(grid[i]) <= largest // 50
        for j in range(len(grid[i])):
            assert abs(grid[i][j] - grid[geometry.nrows - 1 - i][j]) <= largest // 50


def test_white_full_panel_first_pass_converges_within_128_sweeps():
    _, record = white_full_size()
    assert record.result.converged[0]


@pytest.mark.parametrize("height", [2160, 2176])
def test_white_fixed_point_is_flat_across_and_mirrored(height):
    engine = engine_at(3840, height)
    engine.step_frame(m.Stimulus("white"))
    geometry = engine.geometry
    srams = [list(engine.blocks[part][engine.acc]) for part in range(4)]
    drops = zero_drops(geometry)
    result = m.solve(srams, drops, geometry, 192, 128, 0, 2000, 1)
    assert result.converged == [True]
    grid = mesh(drops, geometry)
    for row in grid:
        assert len(set(row)) == 1
    column = [row[0] for row in grid]
    mirror = [abs(a - b) for a, b in zip(column, reversed(column))]
    if height == 2176:
        assert max(mirror) == 0
    else:
        # the last block row is 48 lines, so its load is three quarters
        assert 0 < max(mirror) <= 8


def test_grey_frame_gets_gain_above_one():
    # with the reset rscale a mid-grey block has RI = 6, and the first sweep already
    # changes no node by more than thresh
    engine = engine_at(1024, 2176)
    assert engine.write("CFG", 1024, index=m.CFG_RSCALE)
    engine.step_frame(m.Stimulus("grey", level=512))
    engine.step_sync()
    record = engine.solves[-1]
    raised = 0
    for part in range(4):
        for row in range(34):
            drop = record.drops[part][row][0]
            gain = record.gains[part][row][0]
            assert gain == m.block_gain(FULL_BLOCK * 512, drop, FULL_BLOCK)
            assert gain > 2048 or drop < 16
            raised += gain > 2048
    assert raised >= 4 * 30


# GAIN APPLIER

def apply_sram(rows):
    sram = [None] * m.BLOCK_WORDS
    for row, (west, gains, east) in enumerate(rows):
        last = len(gains) - 1
        for col, gain in enumerate(gains):
            sram[m.address(row, col)] = m.pack_apply(gain, west if col == 0 else 0, east if col == last else 0)
    return sram


def test_bilinear_gains_by_hand():
    geometry = m.Geometry(512, 128)
    nodes = m.gain_nodes(apply_sram([(2000, [2048, 2176], 2500), (1900, [2304, 2432], 2500)]), geometry)
    assert nodes == [[2000, 2048, 2176, 2500], [1900, 2304, 2432, 2500]]
    line = m.line_gains(nodes, geometry, 0)
    assert line[0] == 2024 and line[32] == 2048 and line[48] == 2080 and line[127] == 2332
    assert m.line_gains(nodes, geometry, 104) == m.line_gains(nodes, geometry, 127)
    assert m.line_gains(nodes, geometry, 104)[32] == 2304
    assert m.line_gains(nodes, geometry, 48)[32] == 2112
    # G(-1) = 2000 + floor(-1700 / 64) = 1973 and G(0) = 2116 at t = 17
    assert m.line_gains(nodes, geometry, 49)[0] == 2044


def test_line_gains_match_pixel_gains():
    generator = random.Random(5)
    for size in [(256, 64), (768, 200), (3840, 2176)]:
        geometry = m.Geometry(*size)
        rows = [(generator.randrange(4096), [generator.randrange(4096) for _ in range(geometry.ncols)],
                 generator.randrange(4096)) for _ in range(geometry.nrows)]
        nodes = m.gain_nodes(apply_sram(rows), geometry)
        for y in list(range(0, min(geometry.height, 130))) + [geometry.height - 1]:
            line = m.line_gains(nodes, geometry, y)
            assert line == [m.pixel_gain(nodes, geometry, x, y) for x in range(geometry.stripe_width)]


def test_output_rounding_and_clamp():
    assert m.output_subpixel(1023, 2100) == 1023
    assert m.output_subpixel(100, 2048) == 100
    assert m.output_subpixel(1, 1024) == 1
    assert m.output_subpixel(1, 1023) == 0
    assert m.output_subpixel(1000, 2100) == 1023
    assert m.output_subpixel(997, 2100) == 1022


def test_output_table_matches_product():
    generator = random.Random(9)
    geometry = m.Geometry(768, 128)
    for spread in (40, 3000):
        def gain():
            return generator.randrange(2048, 2048 + spread)

        rows = [(gain(), [gain() for _ in range(3)], gain()) for _ in range(2)]
        stimulus = m.Stimulus("hash", seed=3)
        applier = m.Applier(apply_sram(rows), True, geometry, stimulus, 1)
        assert (applier.table is None) == (spread > m.Applier.TABLE_GAINS)
        for y in (0, 31, 32, 100):
            codes = stimulus.line(1, y, 192)
            expected = m.sequential_signature(m.output_line(codes, m.line_gains(applier.nodes, geometry, y)))
            assert applier.signature(y) == expected


# STIMULUS AND SIGNATURE

def test_hash_lanes_match_scalar_hash():
    lanes = m.HashLanes(960)
    assert m.hash32(0, 0, 0, 0, 0) == 0
    for seed, part, y, channel in [(0, 0, 0, 0), (1, 2, 3, 1), (0xFFFFFFFF, 3, 2175, 2), (12345, 1, 77, 0)]:
        assert lanes.codes(seed, part, y, channel) == [m.hash32(seed, part, x, y, channel) & 1023
                                                       for x in range(960)]


def test_stimulus_patterns():
    codes = m.Stimulus("blocks", seed=4).line(2, 130, 192)
    for channel in range(3):
        assert codes[channel][70] == m.hash32(4, 2, 1, 2, channel) & 1023
        assert len(set(codes[channel][64:128])) == 1
    assert m.Stimulus("grey", level=77).line(0, 0, 64)[2] == [77] * 64


def test_signature():
    assert m.line_signature(([1], [2], [3])) == 1026
    generator = random.Random(2)
    values = tuple([generator.randrange(1024) for _ in range(960)] for _ in range(3))
    assert m.line_signature(values) == m.sequential_signature(values)


# ENGINE

def test_reset_state():
    engine = m.Engine()
    assert engine.status() == 0x00002400
    assert engine.active_size() == 0x08700F00
    assert (engine.omega, engine.rscale, engine.thresh) == (240, 128, 4)
    assert (engine.sweep_limit, engine.pass_limit, engine.solve_enable) == (128, 4, 1)


def test_first_two_frames_pass_unchanged_and_third_is_corrected():
    engine = engine_at(256, 128)
    assert engine.write("CFG", 4096, index=m.CFG_RSCALE)
    stimulus = m.Stimulus("hash", seed=1)
    unchanged = [m.line_signature(stimulus.line(0, y, 64)) for y in range(128)]
    (valid, _), signatures = engine.step_frame(stimulus, True)
    assert not valid and signatures[0] == unchanged and engine.solves == []
    assert (engine.acc, engine.slv, engine.app) == (2, 0, 1)
    (valid, _), signatures = engine.step_frame(stimulus, True)
    assert not valid and signatures[0] == unchanged and len(engine.solves) == 1
    assert engine.status() & 7 == 1 << engine.solves[0].sram
    (valid, gains), signatures = engine.step_frame(stimulus, True)
    assert valid and signatures[0] != unchanged
    assert gains[0] == [gain for row in engine.solves[0].gains[0] for gain in row]
    srams = [engine.blocks[part][engine.app] for part in range(4)]
    assert m.apply_frame(srams, True, engine.geometry, stimulus) == signatures


def test_sync_leaves_nothing_to_solve():
    engine = engine_at(256, 64)
    engine.step_frame(m.Stimulus("white"))
    engine.step_sync()
    engine.step_sync()
    assert len(engine.solves) == 1
    (valid, _), _ = engine.step_frame(m.Stimulus("white"))
    assert not valid and len(engine.solves) == 1


def test_overrun_swaps_accumulate_and_solve_only():
    engine = engine_at(512, 128)
    for _ in range(3):
        engine.step_frame(m.Stimulus("grey", level=500))
    engine.step_overrun(m.Stimulus("grey", level=200))
    assert engine.status() & 0x40
    app = engine.app
    assert engine.valid[app]
    aborted = engine.slv
    accumulated = engine.acc
    engine.frame_sync()
    assert engine.overrun and engine.app == app and engine.valid[app]
    assert (engine.acc, engine.slv) == (aborted, accumulated)
    assert not engine.valid[aborted] and not engine.accumulated[aborted]
    engine.run_frame(m.Stimulus("grey", level=500))
    engine.finish_solve()

    # the solve after the abort starts from cleared drops
    fresh = engine_at(512, 128)
    fresh.step_frame(m.Stimulus("grey", level=200))
    fresh.step_sync()
    assert engine.solves[-1].result.sweeps == fresh.solves[-1].result.sweeps
    assert engine.solves[-1].drops == fresh.solves[-1].drops
    assert engine.write("FLAGS", 1) and not engine.overrun


def test_overrun_without_a_solve_is_refused():
    engine = engine_at(256, 64)
    with pytest.raises(RuntimeError):
        engine.step_overrun(m.Stimulus("white"))


def test_drops_persist_between_solves_and_clear_after_reset_and_memory_test():
    def first_solve(engine):
        engine.step_frame(m.Stimulus("white"))
        engine.step_sync()
        return engine.solves[-1]

    engine = engine_at(1024, 640)
    first = first_solve(engine)
    second = first_solve(engine)
    assert second.result.sweeps[0] < first.result.sweeps[0]

    engine.reset()
    engine.write("FRAME_SIZE", size_word(1024, 640))
    assert first_solve(engine).result.sweeps == first.result.sweeps

    engine.memory_test()
    assert engine.status() & 0x3F == 0
    assert all(word is None for word in engine.blocks[1][0])
    assert first_solve(engine).result.sweeps == first.result.sweeps


def test_start_frame_keeps_gains_up_to_the_start_beat():
    engine = engine_at(512, 128)
    assert engine.write("CFG", 65535, index=m.CFG_RSCALE)
    for seed in (1, 2):
        engine.step_frame(m.Stimulus("blocks", seed=seed))
    srams = [list(engine.blocks[part][engine.slv]) for part in range(4)]

    stimulus = m.Stimulus("hash", seed=3)
    (valid, _), signatures = engine.step_start(stimulus, True, 37, 21)
    assert valid
    geometry = engine.geometry
    gained = m.apply_frame(srams, True, geometry, stimulus)
    for part in range(4):
        plain = [m.line_signature(stimulus.line(part, y, 128)) for y in range(128)]
        assert signatures[part][:37] == gained[part][:37]
        assert signatures[part][38:] == plain[38:]
        nodes = m.gain_nodes(srams[part], geometry)
        codes = stimulus.line(part, 37, 128)
        split = tuple([m.output_subpixel(c, m.pixel_gain(nodes, geometry, x, 37)) if x < 42 else c
                       for x, c in enumerate(channel)] for channel in codes)
        assert signatures[part][37] == m.sequential_signature(split)
        assert signatures[part][37] not in (gained[part][37], plain[37])
    assert engine.status() & 0x7F == 0 and engine.running is None and engine.bist_done
    with pytest.raises(ValueError):
        engine.step_start(stimulus, True, 37, 64)


def test_size_change_clears_flags_and_drops():
    engine = engine_at(512, 128)
    for _ in range(3):
        engine.step_frame(m.Stimulus("grey", level=600))
    engine.write("FRAME_SIZE", size_word(768, 128))
    (valid, _), _ = engine.step_frame(m.Stimulus("grey", level=600))
    assert not valid and engine.status() & 0x3F == 1 << (3 + engine.acc)

    engine.frame_sync()
    geometry = engine.running.geometry
    assert geometry.ncols == 3
    srams = [list(engine.blocks[part][engine.slv]) for part in range(4)]
    expected = zero_drops(geometry)
    result = m.solve(srams, expected, geometry, 240, 128, 4, 128, 4)
    record = engine.finish_solve()
    assert record.result.sweeps == result.sweeps and record.drops == expected


def test_limits_and_parameters_are_latched_at_solve_start():
    engine = engine_at(1024, 640)
    assert engine.write("LIMITS", 0x103)
    engine.step_frame(m.Stimulus("white"))
    engine.frame_sync()
    assert engine.write("LIMITS", 0x480)
    assert engine.write("CFG", 100, index=m.CFG_OMEGA)
    record = engine.finish_solve()
    assert record.result.sweeps == [3] and record.omega == 240
    assert engine.last_sweeps == 3


def test_register_ranges():
    engine = m.Engine()
    assert not engine.write("FRAME_SIZE", size_word(300, 64))
    assert not engine.write("FRAME_SIZE", size_word(256, 2200))
    assert not engine.write("LIMITS", 0x400)
    assert not engine.write("LIMITS", 0x581)
    assert engine.pending_size == (3840, 2160) and engine.sweep_limit == 128
    assert engine.write("CTRL", 0)
    engine.step_frame(m.Stimulus("white"))
    engine.step_sync()
    assert engine.solves == []


# GENERATOR

def write_scenarios(path, scenarios):
    path.write_text(json.dumps(scenarios))
    return path


def test_generator_writes_signature_and_gain_files(tmp_path, capsys):
    scenarios = write_scenarios(tmp_path / "scenarios.json", {"small": {"steps": [
        {"op": "write", "reg": "FRAME_SIZE", "value": size_word(512, 128)},
        {"op": "frame", "pattern": "white", "check": True},
        {"op": "frame", "pattern": "hash", "seed": 5, "check": False},
        {"op": "frame", "pattern": "grey", "level": 512, "check": True},
    ]}})
    assert gen_cases.main(["--scenarios", str(scenarios), "--out", str(tmp_path)]) == 0
    sig = (tmp_path / "small.sig").read_text().split()
    gain = (tmp_path / "small.gain").read_text().split()
    assert len(sig) == 2 * 4 * 128 and all(len(word) == 8 for word in sig)
    assert len(gain) == 3 * 4 * (1 + 2 * 2)
    assert gain[0] == "000" and gain[-5] == "001"
    assert gen_cases.main(["--scenarios", str(scenarios), "--out", str(tmp_path), "--check"]) == 0
    (tmp_path / "small.sig").write_text("0\n")
    assert gen_cases.main(["--scenarios", str(scenarios), "--out", str(tmp_path), "--check"]) == 1
    assert gen_cases.main(["--scenarios", str(scenarios), "--debug", "small"]) == 0
    assert "sweeps per pass" in capsys.readouterr().out


@pytest.mark.parametrize("step", [
    {"op": "jump"},
    {"op": "frame", "pattern": "stripes"},
    {"op": "frame", "pattern": "grey"},
    {"op": "overrun", "pattern": "white"},
    {"op": "write", "reg": "CFG", "index": 0x18, "value": 256},
    {"op": "write", "reg": "CTRL", "value": 0x100},
    {"op": "write", "reg": "STATUS", "value": 0},
    {"op": "frame", "pattern": "white", "chek": True},
    {"op": "start", "pattern": "white", "line": 64, "beat": 0},
    {"op": "start", "pattern": "white", "line": 0, "beat": 64},
    {"op": "start", "pattern": "white", "line": 0},
])
def test_generator_refuses_bad_steps(tmp_path, step):
    size = {"op": "write", "reg": "FRAME_SIZE", "value": size_word(512, 64)}
    scenarios = write_scenarios(tmp_path / "scenarios.json", {"bad": {"steps": [size, step]}})
    assert gen_cases.main(["--scenarios", str(scenarios), "--out", str(tmp_path)]) == 2
    assert not (tmp_path / "bad.sig").exists()


def test_generator_fails_on_missing_scenarios(tmp_path):
    assert gen_cases.main(["--scenarios", str(tmp_path / "none.json"), "--out", str(tmp_path)]) == 2
