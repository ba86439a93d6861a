#!/usr/bin/env python3
"""Self-test of the reference model."""

import os
import sys
from operator import sub

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import ime_model as model  # noqa: E402


def expect(condition, text):
    if not condition:
        raise AssertionError(text)


def test_binarization():
    golomb = {0: "00", 1: "01", 2: "1000", 5: "1011", 6: "110000", 13: "110111"}
    for value, bins in golomb.items():
        expect(model.exp_golomb_bins(value, 1) == bins, "EG1(%d) is not %s" % (value, bins))
    mvd = {0: "0", 1: "100", -1: "101", 2: "11000", -5: "1110011", 6: "1110100"}
    for value, bins in mvd.items():
        expect(model.mvd_bins(value) == bins, "MVD %d is not %s" % (value, bins))
    lengths = {0: 1, 1: 3, -1: 3, 2: 5, -3: 5, 4: 7, 7: 7, 8: 9, -15: 9, 16: 11,
               2047: 23, -2048: 25, 2048: 25, -2176: 25, 2432: 25}
    for value, length in lengths.items():
        expect(model.bits(value) == length, "bits(%d) is not %d" % (value, length))
    for value in range(-4096, 4097):
        expect(model.bits(value) == len(model.mvd_bins(value)),
               "closed form differs from the bins at %d" % value)
    expect(model.mv_cost(0xFFFF, 2048, -2048) == 204796, "largest MV cost")
    expect(model.mv_cost(16, 0, 0) == 2, "MV cost of a zero MVD at lambda 1.0")
    expect(model.mv_cost(1, 0, 0) == 0, "MV cost rounds down")


def test_partitions():
    table = model.PARTITIONS
    expect(len(table) == 51, "51 partitions")
    groups = [(0, 1, 32, 32), (1, 2, 32, 16), (3, 2, 16, 32), (5, 1, 32, 16), (6, 1, 16, 32),
              (7, 4, 32, 8), (11, 4, 8, 32), (15, 4, 16, 16), (19, 8, 16, 8),
              (27, 8, 8, 16), (35, 16, 8, 8)]
    for first, count, width, height in groups:
        for index in range(first, first + count):
            expect(table[index][:2] == (width, height), "size of partition %d" % index)
    expect(table[5] == (32, 16, 0, 8) and table[6] == (16, 32, 8, 0), "ternary middles")
    for index, (width, height, x, y) in enumerate(table):
        expect(x % 8 == 0 and y % 8 == 0 and x + width <= 32 and y + height <= 32,
               "partition %d lies on the 8x8 grid inside the block" % index)
        expect(len(model.cells_of(table[index])) * 64 == width * height,
               "cells of partition %d" % index)
        if index > 0:
            previous = table[index - 1]
            if previous[:2] == (width, height) and index not in (5, 6):
                expect((previous[3], previous[2]) < (y, x), "raster order at %d" % index)
    tilings = [[0], [1, 2], [3, 4], [7, 5, 10], [11, 6, 14], list(range(7, 11)),
               list(range(11, 15)), list(range(15, 19)), list(range(19, 27)),
               list(range(27, 35)), list(range(35, 51))]
    for tiling in tilings:
        covered = sorted(cell for index in tiling for cell in model.cells_of(table[index]))
        expect(covered == list(range(16)), "partitions %s tile the block" % tiling)
    expect(sum(width * height for width, height, _, _ in table) == 10 * 1024, "total area")


def test_clamp():
    center = model.search_center
    expect(center(-2048, 0, 0, 32)[2] == 8, "left clamp")
    expect(center(2047, 0, 0, 32)[2] == 56, "right clamp")
    expect(center(0, -2048, 0, 32)[3] == 8, "top clamp")
    expect(center(0, 2047, 1, 32)[3] == 88, "bottom clamp")
    expect(center(-96, 0, 0, 32)[2] == 8 and center(-99, 0, 0, 32)[2] == 8, "left edge")
    expect(center(-94, 0, 0, 32)[2] == 9, "one inside the left edge")
    expect(center(94, 0, 0, 32)[2] == 56 and center(93, 0, 0, 32)[2] == 55, "right edge")
    expect(center(0, -96, 0, 32)[3] == 8 and center(0, -92, 0, 32)[3] == 9, "top edge")
    expect(center(0, 96, 1, 32)[3] == 88 and center(0, 93, 1, 32)[3] == 87, "bottom edge")
    expect(center(0, 0, 1, 112)[1:] == (144, 32, 88), "bottom block below the region")
    expect(center(0, 0, 0, 0)[3] == 8, "block at window row 0")
    rounding = {-10: -2, -6: -1, -3: -1, -2: 0, 1: 0, 2: 1, 6: 2, -2048: -512, 2047: 512}
    for quarter, whole in rounding.items():
        expect(model.whole_samples(quarter) == whole, "rounding of %d" % quarter)


def test_ties():
    flat = model.search(lambda mvx, mvy: [100] * 16, 0, 0, 0, 32, 0)
    expect(all(vector == (-32, -32) for vector in flat.vectors), "all-equal SADs keep the first candidate")
    expect(all(count == 289 for count in flat.ties), "all 289 candidates tie")

    def two_minima(first, second):
        return lambda mvx, mvy: [0 if (mvx, mvy) in (first, second) else 50] * 16

    same_row = model.search(two_minima((3, 0), (-3, 0)), 0, 0, 0, 32, 0)
    expect(all(vector == (-12, 0) for vector in same_row.vectors), "tie within a row goes left")
    two_rows = model.search(two_minima((-5, 1), (5, 0)), 0, 0, 0, 32, 0)
    expect(all(vector == (20, 0) for vector in two_rows.vectors), "tie across rows goes up")
    weighted = model.search(two_minima((-5, 1), (5, 0)), 0, 0, 0, 32, 16)
    expect(weighted.vectors[0] == (20, 0) and weighted.costs[0] == 12, "MV cost added to a tie")
    lower = model.search(two_minima((-5, 1), (5, 0)), -4, 4, 0, 32, 16)
    expect(lower.vectors[0] == (-20, 4) and lower.costs[0] == 12, "MV cost breaks a SAD tie")


def test_packing():
    word = model.pred_word(-2048, 2047, 3, 1, 0, 0xA)
    expect(word == 0xA77FF800, "pred_data layout")
    expect(model.unpack_pred(word) == {"px": -2048, "py": 2047, "pos": 3, "last": 1, "first": 0},
           "pred_data fields")
    word = model.result_word(50, 2, -128, 252, (1 << 19) - 1, 4097)
    fields = model.unpack_result(word)
    expect(fields == {"partition": 50, "last": 1, "pos": 2, "mvx": -128, "mvy": 252,
                      "cost": (1 << 19) - 1, "number": 1}, "res_data fields")
    expect(word >> 64 == 0, "res_data width")
    expect(model.result_word(0, 0, 0, 0, 0, 0) == 0, "empty result")


def test_registers():
    writes = [(gen_cases.BEFORE_FIRST, model.LAMBDA_ADDR, 0x12345678),
              (0, model.LAMBDA_ADDR, 0x0100),
              (1, model.WINDOW_BASE_ADDR, 0xFFFFFFAC),
              (1, model.STATUS_ADDR, 0xFFFFFFFF),
              (3, model.LAMBDA_ADDR, 0x0003),
              (4, model.LAMBDA_ADDR, 0x0009)]
    scenario = gen_cases.Scenario("registers", 1, [(1, False), (1, True), ], writes=writes)
    blocks = gen_cases.layout(scenario.rows)
    fabric = gen_cases.apply_registers(scenario, blocks)
    values = [(block.lam, block.window_base) for block in blocks]
    expect(values == [(0x5678, 32)] * 4 + [(0x0003, 0x2C)] * 2, "values by row: %s" % values)
    expect(fabric == (0x0009, 0x2C), "fabric at the end")
    scenario.fabric_reset_before = 4
    fabric = gen_cases.apply_registers(scenario, blocks)
    values = [(block.lam, block.window_base) for block in blocks]
    expect(values[4:] == [(0x0003, 32)] * 2 and fabric == (0x0009, 32),
           "a fabric reset sends WINDOW_BASE back with the next write")
    registers = model.Registers(7, 9)
    registers.fabric_reset()
    expect(registers.next == (7, 9) and registers.fabric == (0, 32), "fabric reset keeps the core copies")

    # Write during a crossing, then resend
    registers = model.Registers(7, 9)
    registers.write(model.LAMBDA_ADDR, 0x11)
    registers.write(model.WINDOW_BASE_ADDR, 0x22, in_flight=True)
    expect(registers.next == (0x11, 9), "a write during a crossing waits for the resend")
    registers.crossing_done()
    expect(registers.next == (0x11, 0x22), "the resend carries the last values written")

    # Fabric reset before the resend starts
    registers = model.Registers(7, 9)
    registers.write(model.LAMBDA_ADDR, 0x11)
    registers.write(model.LAMBDA_ADDR, 0x33, in_flight=True)
    registers.fabric_reset()
    registers.crossing_done()
    expect(registers.next == (0x11, 9), "a fabric reset leaves the core the pair that crossed")


def window_cell_sads(columns, left, window_base, current_block, pos):
    """Cell SADs read from the 96x128 window region, not from the picture."""
    region = [columns[left][y] + columns[left + 1][y] + columns[left + 2][y] for y in range(128)]
    by = window_base + 32 * (pos & 1)

    def cell_sads(mvx, mvy):
        sads = [0] * 16
        for j in range(32):
            row = region[by + mvy + j][32 + mvx:64 + mvx]
            expect(len(row) == 32 and 0 <= by + mvy + j < 128, "candidate leaves the region")
            difference = list(map(abs, map(sub, current_block[j], row)))
            for n in range(4):
                sads[(j >> 3) * 4 + n] += sum(difference[8 * n:8 * n + 8])
        return sads

    return cell_sads


def check_stream(scenario):
    """Rebuild the window from the beats and recompute every reported cost from it."""
    files, counts, blocks, _ = gen_cases.build(scenario)
    beats = [int(line, 16) for line in files["beats.hex"].split()]
    preds = [int(line, 16) for line in files["preds.hex"].split()]
    results = [int(line, 16) for line in files["results.hex"].split()]
    expect(counts[:3] == (len(beats), len(preds), len(results)), "counts.hex")

    # Unpack the stream
    columns = []
    row_starts = []
    current_blocks = []
    for index, beat in enumerate(beats):
        pixels = [(beat >> (8 * i)) & 0xFF for i in range(32)]
        tdest, tuser, tlast = (beat >> 256) & 1, (beat >> 257) & 1, (beat >> 258) & 1
        expect(beat >> 259 == 0, "beat %d has spare bits set" % index)
        if tdest == 0:
            if not columns or len(columns[-1]) == 128:
                expect(not current_blocks or len(current_blocks[-1]) == 32, "window beat inside a block")
                columns.append([])
                if tuser:
                    row_starts.append(len(columns) - 1)
            else:
                expect(tuser == 0, "tuser inside a column at beat %d" % index)
            columns[-1].append(pixels)
            expect(tlast == (len(columns[-1]) == 128), "window tlast at beat %d" % index)
        else:
            expect(not columns or len(columns[-1]) == 128, "current beat inside a column")
            if not current_blocks or len(current_blocks[-1]) == 32:
                current_blocks.append([])
            current_blocks[-1].append(pixels)
            expect(tuser == 0 and tlast == (len(current_blocks[-1]) == 32), "current flags at beat %d" % index)
    expect(len(current_blocks) == len(preds), "one current block per predictor")

    # Check each reported cost against the window
    left = 0
    rows_seen = 0
    for k, word in enumerate(preds):
        fields = model.unpack_pred(word)
        if fields["first"]:
            left = row_starts[rows_seen]
            rows_seen += 1
        elif fields["pos"] in (0, 2):
            left += 1
        expect(left + 2 < len(columns), "block %d needs a column that is not sent" % k)
        block = blocks[k]
        cell_sads = window_cell_sads(columns, left, block.window_base, current_blocks[k], fields["pos"])
        for index, word in enumerate(results[51 * k:51 * k + 51]):
            result = model.unpack_result(word)
            expect((result["partition"], result["last"], result["pos"], result["number"])
                   == (index, int(index == 50), fields["pos"], k), "tags of block %d" % k)
            mvx, mvy = result["mvx"] // 4, result["mvy"] // 4
            sads = cell_sads(mvx, mvy)
            cost = (sum(sads[cell] for cell in model.cells_of(model.PARTITIONS[index]))
                    + model.mv_cost(block.lam, result["mvx"] - fields["px"], result["mvy"] - fields["py"]))
            expect(cost == result["cost"], "block %d partition %d cost %d, window gives %d"
                   % (k, index, result["cost"], cost))


def test_streams():
    scenario = gen_cases.Scenario(
        "selftest", 0x51, [(1, False), (1, True)],
        writes=[(gen_cases.BEFORE_FIRST, model.LAMBDA_ADDR, 0x30),
                (gen_cases.BEFORE_FIRST, model.WINDOW_BASE_ADDR, 0),
                (1, model.WINDOW_BASE_ADDR, 112)],
        predictors=[(-2048, -2048), (2047, 2047), (-96, 354), (101, -98), (-2048, 2047), (0, 0)])
    check_stream(scenario)


def test_stream_order():
    scenario = gen_cases.scenarios()[1]
    files = gen_cases.build(scenario)[0]
    beats = [int(line, 16) for line in files["beats.hex"].split()]
    preds = [int(line, 16) for line in files["preds.hex"].split()]
    errors = model.stream_order_errors(beats, preds)
    expect(errors == [], "need-order stream of %s breaks the order rule: %s" % (scenario.name, errors))

    # Interleave window and current beats at the row start
    windows = [beat for beat in beats if not (beat >> 256) & 1]
    currents = [beat for beat in beats if (beat >> 256) & 1]
    mixed = []
    while windows or currents:
        if windows:
            mixed.append(windows.pop(0))
        if currents:
            mixed.append(currents.pop(0))
    errors = model.stream_order_errors(mixed, preds)
    expect(errors and errors[0].startswith("beat 1: current block 0"),
           "an interleaved stream is not caught: %s" % errors)

    # Send a later window column ahead of a current block
    swapped = beats[:384] + beats[384 + 64:384 + 64 + 128] + beats[384:384 + 64] + beats[384 + 64 + 128:]
    errors = model.stream_order_errors(swapped, preds)
    expect(errors and "window column 3" in errors[0], "an early window column is not caught: %s" % errors)


def test_realign():
    scenarios = {scenario.name: scenario for scenario in gen_cases.scenarios()}
    old, _, _, fabric = gen_cases.build(scenarios["short"])
    scenarios["short_b"].initial = fabric
    new = gen_cases.build(scenarios["short_b"])[0]
    old_beats = [int(line, 16) for line in old["beats.hex"].split()]
    old_preds = [int(line, 16) for line in old["preds.hex"].split()]
    new_beats = [int(line, 16) for line in new["beats.hex"].split()]
    new_preds = [int(line, 16) for line in new["preds.hex"].split()]
    beats, preds = model.realign(old_beats[200:230] + new_beats, old_preds[2:] + new_preds)
    expect(beats == new_beats and preds == new_preds, "leftover items are taken after a core reset")
    beats, preds = model.realign(new_beats, new_preds)
    expect(beats == new_beats and preds == new_preds, "a stream that starts a row loses nothing")


def main():
    tests = [test_binarization, test_partitions, test_clamp, test_ties, test_packing,
             test_registers, test_streams, test_stream_order, test_realign]
    failed = 0
    for test in tests:
        try:
            test()
            print("ok      %s" % test.__name__)
        except AssertionError as error:
            failed += 1
            print("FAILED  %s: %s" % (test.__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
